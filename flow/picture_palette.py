# ==============================================================================
# picture_palette.py       Layout picture as a small palette PNG
# ==============================================================================

import argparse
import collections
import struct
import zlib

COLORS = 256


def read_ppm(path):
    with open(path, "rb") as stream:
        data = stream.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        raise SystemExit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = data[position + 1:position + 1 + 3 * width * height]
    return width, height, [pixels[i:i + 3] for i in range(0, len(pixels), 3)]


def nearest(color, palette):
    return min(range(len(palette)),
               key=lambda i: sum((a - b) ** 2 for a, b in zip(color, palette[i])))


def chunk(kind, body):
    return (struct.pack(">I", len(body)) + kind + body
            + struct.pack(">I", zlib.crc32(kind + body)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ppm")
    parser.add_argument("png")
    arguments = parser.parse_args()

    width, height, pixels = read_ppm(arguments.ppm)

    # Most common colors
    counts = collections.Counter(pixels)
    palette = [color for color, _ in counts.most_common(COLORS)]
    index = {color: i for i, color in enumerate(palette)}
    for color in counts:
        if color not in index:
            index[color] = nearest(color, palette)

    # One filter byte of zero ahead of each row
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        rows.extend(index[color] for color in pixels[y * width:(y + 1) * width])

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(arguments.png, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", b"".join(palette)))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        stream.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
