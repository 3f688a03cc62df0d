# ============================================================================
# mou_model.py             Transaction-level reference model of the MOU
# ============================================================================

from dataclasses import dataclass, field

RELAXED = 0
RELEASE = 1
ACQUIRE = 2
ILLEGAL = 3

LANES = 4
TAGS = 1024
TARGETS = 4096
COUNTER_MASK = 0xFFFF_FFFF


class OrderingError(Exception):
    pass


def command_word(op_class, target, tag, payload=0):
    return (payload << 24) | (tag << 14) | (target << 2) | op_class


@dataclass
class Operation:
    tag: int
    op_class: int
    target: int
    word: int
    epoch: int = 0
    issued: bool = False


@dataclass
class Target:
    epoch: int = 0
    count: list = field(default_factory=lambda: [0, 0])
    closing: bool = False
    acquire: int | None = None
    held: list = field(default_factory=list)


@dataclass
class Completion:
    tag: int
    op_class: int
    target: int
    epoch: int


class Mou:

    def __init__(self):
        self.targets = {}
        self.in_flight = {}
        self.candidates = []
        self.completions = []
        self.counters = dict.fromkeys(
            ("CMD_COUNT", "ISS_COUNT", "CPL_COUNT", "ACK_DROP", "HELD_COUNT", "ILLEGAL"), 0)
        self.clearing = False

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def accept(self, word):
        op_class = word & 0x3
        target = (word >> 2) & 0xFFF
        tag = (word >> 14) & 0x3FF

        if op_class == ILLEGAL:
            self._count("CMD_COUNT")
            self._count("ILLEGAL")
            return True
        if tag in self.in_flight:
            return False
        self._count("CMD_COUNT")

        operation = Operation(tag, op_class, target, word)
        self.in_flight[tag] = operation
        state = self.targets.setdefault(target, Target())

        if state.held:
            head = state.held[0]
            if (op_class == RELAXED and head.op_class == RELEASE and len(state.held) == 1
                    and state.acquire is None):
                self._issue(state, operation)
            else:
                self._hold(state, operation)
        elif state.acquire is not None:
            self._hold(state, operation)
            self._judge(state)
        elif op_class == RELEASE:
            state.epoch ^= 1
            if state.count[state.epoch ^ 1]:
                state.closing = True
                self._hold(state, operation)
            else:
                self._issue(state, operation)
        else:
            self._issue(state, operation)
        return True

    def _hold(self, state, operation):
        state.held.append(operation)
        self._count("HELD_COUNT")

    def _issue(self, state, operation):
        if operation.op_class == ACQUIRE:
            state.acquire = operation.tag
        else:
            operation.epoch = state.epoch
            state.count[state.epoch] += 1
        self.candidates.append(operation)

    # Judge held heads until one has to wait
    def _judge(self, state):
        while state.held:
            head = state.held[0]
            if head.op_class == RELEASE:
                if not state.closing:
                    state.epoch ^= 1
                    state.closing = True
                if state.acquire is not None or state.count[state.epoch ^ 1]:
                    return
                state.closing = False
            elif state.acquire is not None:
                return
            state.held.pop(0)
            self._issue(state, head)

    # ------------------------------------------------------------------------
    # Issue link
    # ------------------------------------------------------------------------
    def issue_candidates(self):
        return [operation.tag for operation in self.candidates]

    def issue(self, tag):
        for operation in self.candidates:
            if operation.tag == tag:
                self.candidates.remove(operation)
                operation.issued = True
                self._count("ISS_COUNT")
                return operation.word
        raise OrderingError(f"tag {tag} is not allowed to issue")

    # ------------------------------------------------------------------------
    # Acknowledgments
    # ------------------------------------------------------------------------
    def ack(self, lane, tag):
        if self.clearing:
            return None
        operation = self.in_flight.get(tag)
        if operation is None or lane != (tag & 0x3) or not operation.issued:
            self._count("ACK_DROP")
            return None

        del self.in_flight[tag]
        state = self.targets[operation.target]
        if operation.op_class == ACQUIRE:
            state.acquire = None
            epoch = 0
        else:
            state.count[operation.epoch] -= 1
            epoch = operation.epoch

        completion = Completion(tag, operation.op_class, operation.target, epoch)
        self.completions.append(completion)
        self._count("CPL_COUNT")
        self._judge(state)
        return completion

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------
    # Acknowledgments are dropped and not counted from the reset to the end
    # of the counter clear that follows it.
    def core_reset(self):
        self.__init__()
        self.clearing = True

    def clear_done(self):
        self.clearing = False

    # ------------------------------------------------------------------------
    # Registers and status
    # ------------------------------------------------------------------------
    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def held(self, target):
        return [operation.tag for operation in self.targets.get(target, Target()).held]

    def quiescent(self):
        return not self.in_flight
