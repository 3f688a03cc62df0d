# ==============================================================================
# gds_merge.py             Final DEF and cell layouts into one GDS
# ==============================================================================

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=D -rd gds_file=G

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef")
              for macro in ("fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x128")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the standard cells
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavour in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), cell_options)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell_rec(cell.cell_index())

# The kit's SRAMs have no layout at all, so only they may stay empty
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fake")]
# A failed script ends with exit code 0 under klayout unless it raises
if empty:
    raise RuntimeError(f"gds merge: cells without layout: {' '.join(sorted(empty)[:8])}")
layout.write(gds_file)
print(f"gds merge: {top.name} with {len(list(top.each_inst()))} instances into {gds_file}")
