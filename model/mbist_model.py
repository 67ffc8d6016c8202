from dataclasses import dataclass, field, replace

# SHAPES
FIRST_ACCESS = 3      # edge of the first access of both shapes, counted from the start at edge 0
SELECT_RISE = 1
STOP_LIMIT = 6        # BUSY falls within this many cycles of the failing compare with injection

STATUS_DONE = 1 << 10
STATUS_INJECT = 1 << 14


@dataclass(frozen=True)
class Shape:
    name: str
    words: int
    bits: int
    latency: int
    macros: tuple
    masked: bool = False    # runs the masked-write check between the backgrounds


LINE = Shape("line", 1024, 32, 3, (0, 1, 2, 3, 4, 5))
COEF = Shape("coef", 64, 64, 2, (6, 7, 8))
LINE_2K = Shape("line", 1024, 64, 3, (0, 1, 2, 3, 4, 5), masked=True)
SHAPES = (LINE, COEF)
MACROS = 9


@dataclass(frozen=True)
class Chip:
    name: str
    shapes: tuple
    fail_detail: bool       # MBIST_FAIL_INFO 11:8 gives the step and the failing halves


STANDARD = Chip("standard", SHAPES, False)
CHIP_2K = Chip("2k", (LINE_2K, COEF), True)
CHIPS = {chip.name: chip for chip in (STANDARD, CHIP_2K)}


def shape_of(macro, chip=STANDARD):
    return next((shape for shape in chip.shapes if macro in shape.macros), chip.shapes[-1])


# SEQUENCE
# element: (operations, descending)
ELEMENTS = (
    (("w0",), False),
    (("r0", "w1"), False),
    (("r1", "w0"), False),
    (("r0", "w1"), True),
    (("r1", "w0"), True),
    (("r0",), False),
)
ELEMENT_OFFSET = (0, 1, 3, 5, 7, 9)   # in units of N

# MASKED-WRITE CHECK
# Element 6, between the backgrounds: per word four steps of (half written, data), each followed by a
# read of the whole word. Upper after lower and upper cleared before lower, so that each half is
# written once while the other holds the opposite value.
MASKED_ELEMENT = 6
MASKED_STEPS = ((0, 1), (1, 1), (1, 0), (0, 0))    # half 0 is bits 31:0, half 1 bits 63:32
MASKED_LENGTH = 8                                  # cycles a word
BACKGROUND_LENGTH = 11                             # cycles a word


@dataclass(frozen=True)
class Access:
    edge: int
    write: bool
    address: int
    data: int          # 0 for the background word, 1 for its complement
    element: int
    background: int
    step: int = 0      # of the masked-write check
    half: int = None   # half written by a masked write, None for a whole word


def half_mask(shape, half):
    if half is None:
        return (1 << shape.bits) - 1
    width = shape.bits // 2
    return ((1 << width) - 1) << (width * half)


def masked_expected(shape, step):
    """Word that the read of a step expects, from the all-zero array."""
    word = 0
    for half, data in MASKED_STEPS[:step + 1]:
        mask = half_mask(shape, half)
        word = (word & ~mask) | (mask if data else 0)
    return word


def expected_word(shape, access):
    if access.element == MASKED_ELEMENT and not access.write:
        return masked_expected(shape, access.step)
    return background_word(shape, access.background, access.address, access.data)


def background_word(shape, background, address, data):
    """Bit i is data ^ ((i + address) mod 2) on the checkerboard, data on the solid background."""
    full = (1 << shape.bits) - 1
    odd_bits = full // 3 << 1 & full          # 0xAAAA...
    pattern = 0
    if background:
        pattern = odd_bits if address % 2 == 0 else full ^ odd_bits
    return pattern ^ (full if data else 0)


def sequence(shape):
    if shape not in _SEQUENCES:
        _SEQUENCES[shape] = list(_march(shape))
    return _SEQUENCES[shape]


_SEQUENCES = {}


def _march(shape):
    words = shape.words
    for background in (0, 1):
        begin = FIRST_ACCESS + BACKGROUND_LENGTH * words * background
        if background and shape.masked:
            yield from _masked_check(shape, begin)
            begin += MASKED_LENGTH * words
        for element, (operations, descending) in enumerate(ELEMENTS):
            start = begin + ELEMENT_OFFSET[element] * words
            order = range(words - 1, -1, -1) if descending else range(words)
            for index, address in enumerate(order):
                if element == 0:
                    yield Access(start + index, True, address, 0, element, background)
                    continue
                for step, operation in enumerate(operations):
                    yield Access(start + 2 * index + step, operation[0] == "w", address,
                                 int(operation[1]), element, background)


def _masked_check(shape, start):
    for address in range(shape.words):
        for step, (half, data) in enumerate(MASKED_STEPS):
            edge = start + MASKED_LENGTH * address + 2 * step
            yield Access(edge, True, address, data, MASKED_ELEMENT, 0, step, half)
            yield Access(edge + 1, False, address, data, MASKED_ELEMENT, 0, step)


def sequence_length(shape):
    """Cycles from the first access to the end of the last element's idle cycle."""
    return sequence(shape)[-1].edge + 2 - FIRST_ACCESS


def last_compare(shape):
    return max(access.edge for access in sequence(shape) if not access.write) + shape.latency


def full_test_cycles(chip=STANDARD):
    """BUSY falls one edge after the last compare of the longer shape."""
    return max(last_compare(shape) for shape in chip.shapes) + 1


# SIGNATURE
# Both the reference and the memory model in the testbench fold every access a macro takes through
# its BIST port into one 32-bit word, with the edge counted from the start.
def fold_word(word, bits):
    folded = 0
    for low in range(0, bits, 32):
        folded ^= (word >> low) & 0xFFFFFFFF
    return folded


# After a masked write the running value also has bit 15 inverted for the lower half or bit 26 for
# the upper half. An inversion, not a term, because the sum of such terms cancels over the array.
def signature(shape):
    value = 0
    for access in sequence(shape):
        data = fold_word(background_word(shape, access.background, access.address, access.data), shape.bits) \
            if access.write else 0
        term = (access.edge ^ (access.address << 16) ^ (int(access.write) << 30) ^ data) & 0xFFFFFFFF
        value = (value * 33 + term) & 0xFFFFFFFF
        if access.write and access.half is not None:
            value ^= 1 << (26 if access.half else 15)
    return value


def access_summary(shape, chip=STANDARD):
    """What each macro of a shape sees at its BIST port in a full test."""
    accesses = list(sequence(shape))
    return {
        "select_first": SELECT_RISE + 1,
        "select_last": full_test_cycles(chip) - 1,
        "first_access": accesses[0].edge,
        "last_access": accesses[-1].edge,
        "reads": sum(not access.write for access in accesses),
        "writes": sum(access.write for access in accesses),
        "signature": signature(shape),
    }


# FAULTS
# A mask fault holds the macro's write mask bits bit to bit2 (bit alone when bit2 is lower) at value
# on both ports: 1 writes them on every write, 0 never writes them. Cells that are never written hold
# 0 from the start, as the fault bench's model sets them, so the prediction has no unknown read.
KINDS = (
    "stuck", "transition_up", "transition_down", "alias_also", "alias_instead",
    "inversion_up", "inversion_down", "idempotent_up", "idempotent_down", "dout", "mask",
)


@dataclass(frozen=True)
class Fault:
    kind: str
    macro: int
    address: int = 0
    bit: int = 0
    address2: int = 0
    bit2: int = 0
    value: int = 0

    def plusargs(self):
        return [f"+fault={self.kind}", f"+fault_macro={self.macro}", f"+fault_addr={self.address}",
                f"+fault_bit={self.bit}", f"+fault_addr2={self.address2}", f"+fault_bit2={self.bit2}",
                f"+fault_value={self.value}"]

    def mask_bits(self):
        last = max(self.bit, self.bit2)
        return ((1 << (last + 1)) - 1) ^ ((1 << self.bit) - 1)

    def check(self, chip=STANDARD):
        shape = shape_of(self.macro, chip)
        if self.kind not in KINDS:
            raise ValueError(f"unknown fault kind {self.kind}")
        if not 0 <= self.macro < MACROS:
            raise ValueError(f"macro {self.macro} out of range")
        for address in (self.address, self.address2):
            if not 0 <= address < shape.words:
                raise ValueError(f"address {address} out of range for macro {self.macro}")
        for bit in (self.bit, self.bit2):
            if not 0 <= bit < shape.bits:
                raise ValueError(f"bit {bit} out of range for macro {self.macro}")
        if self.value not in (0, 1):
            raise ValueError("value must be 0 or 1")
        if self.kind.startswith("alias") and self.address == self.address2:
            raise ValueError(f"{self.kind} needs two different words")
        coupling = self.kind.startswith(("inversion", "idempotent"))
        if coupling and (self.address, self.bit) == (self.address2, self.bit2):
            raise ValueError(f"{self.kind} needs two different cells")


class UnknownRead(Exception):
    pass


class MacroMemory:
    """Words of one macro, with unknown bits tracked as a mask of known ones."""

    def __init__(self, shape, faults=()):
        self.shape = shape
        self.full = (1 << shape.bits) - 1
        self.value = [0] * shape.words
        self.known = [0] * shape.words
        self.faults = list(faults)
        for fault in self.faults:
            if fault.kind == "stuck":
                self._set_bit(fault.address, fault.bit, fault.value)
            elif fault.kind == "mask" and not fault.value:
                self.known = [known | fault.mask_bits() for known in self.known]

    def _bit(self, address, bit):
        if not (self.known[address] >> bit) & 1:
            return None
        return (self.value[address] >> bit) & 1

    def _set_bit(self, address, bit, value):
        mask = 1 << bit
        self.known[address] |= mask
        self.value[address] = (self.value[address] & ~mask) | (value << bit)

    def _invert_bit(self, address, bit):
        self.value[address] ^= (1 << bit)

    def _store(self, address, data, mask):
        old_bits = {}
        for fault in self.faults:
            if fault.address == address:
                old_bits[fault.bit] = self._bit(address, fault.bit)
        self.value[address] = (self.value[address] & ~mask) | (data & mask)
        self.known[address] |= mask

        for fault in self.faults:
            if fault.address != address:
                continue
            before = old_bits[fault.bit]
            wanted = (self.value[address] >> fault.bit) & 1
            if fault.kind == "transition_up" and before == 0 and wanted == 1:
                self._set_bit(address, fault.bit, 0)
            elif fault.kind == "transition_down" and before == 1 and wanted == 0:
                self._set_bit(address, fault.bit, 1)
            elif fault.kind == "stuck":
                self._set_bit(address, fault.bit, fault.value)

        for fault in self.faults:
            if fault.address != address or not fault.kind.startswith(("inversion", "idempotent")):
                continue
            before = old_bits[fault.bit]
            after = self._bit(address, fault.bit)
            rising = before == 0 and after == 1
            falling = before == 1 and after == 0
            if not (rising if fault.kind.endswith("_up") else falling):
                continue
            if fault.kind.startswith("inversion"):
                self._invert_bit(fault.address2, fault.bit2)
            else:
                self._set_bit(fault.address2, fault.bit2, fault.value)

    def write(self, address, data, mask=None):
        mask = self.full if mask is None else mask
        for fault in self.faults:
            if fault.kind == "mask":
                bits = fault.mask_bits()
                mask = (mask | bits) if fault.value else (mask & ~bits)
        targets = [address]
        for fault in self.faults:
            if fault.kind == "alias_also" and address == fault.address:
                targets = [address, fault.address2]
            elif fault.kind == "alias_instead" and address == fault.address:
                targets = [fault.address2]
        for target in targets:
            self._store(target, data, mask)

    def read(self, address):
        """The word on A_DOUT after a read, and the mask of its known bits."""
        value, known = self.value[address], self.known[address]
        for fault in self.faults:
            if fault.kind == "alias_instead" and address == fault.address:
                value, known = self.value[fault.address2], self.known[fault.address2]
            elif fault.kind == "alias_also" and address == fault.address:
                other, other_known = self.value[fault.address2], self.known[fault.address2]
                # wired AND: a known 0 on either side is a known 0
                zeros = (known & ~value) | (other_known & ~other)
                value = value & other
                known = (known & other_known) | zeros
        for fault in self.faults:
            if fault.kind == "dout":
                mask = 1 << fault.bit
                value = (value & ~mask) | (fault.value << fault.bit)
                known |= mask
        return value, known


# PREDICTION
@dataclass(frozen=True)
class Fail:
    edge: int          # compare edge
    macro: int
    address: int
    element: int
    background: int
    step: int = 0
    halves: int = 0    # bit 0 lower half, bit 1 upper half differs, where the chip records it


@dataclass
class Result:
    status: int
    fail_addr: int
    fail_info: int
    fail_mask: int
    first: Fail = None
    busy_edges: tuple = (0, 0)         # BUSY falls at an edge in this range, counted from the start
    fails: list = field(default_factory=list)

    def registers(self):
        return {"status": self.status, "fail_addr": self.fail_addr, "fail_info": self.fail_info}


@dataclass(frozen=True)
class Injection:
    macro: int
    address: int
    element: int
    background: int

    def names_read(self, chip=STANDARD):
        if self.macro >= MACROS:
            return False
        shape = shape_of(self.macro, chip)
        if self.element == MASKED_ELEMENT:
            if not shape.masked or self.background:
                return False
        elif not 1 <= self.element <= 5:
            return False
        return self.address < shape.words

    def names(self, access):
        """The injected read is the named one, and in the masked-write check that of step 0."""
        return (self.address == access.address and self.element == access.element
                and self.background == access.background and access.step == 0)


def macro_fails(macro, faults, injection=None, chip=STANDARD):
    """Every compare of one macro that fails, in edge order."""
    shape = shape_of(macro, chip)
    memory = MacroMemory(shape, [fault for fault in faults if fault.macro == macro])
    fails = []
    for access in sequence(shape):
        expected = expected_word(shape, access)
        if access.write:
            memory.write(access.address, expected, half_mask(shape, access.half))
            continue
        value, known = memory.read(access.address)
        injected = (injection is not None and injection.names_read(chip) and injection.macro == macro
                    and injection.names(access))
        if injected:
            expected ^= memory.full
        if known != memory.full:
            raise UnknownRead(f"macro {macro} reads unknown bits {memory.full & ~known:#x} at address "
                              f"{access.address}, element {access.element}, background {access.background}")
        if value != expected:
            difference = value ^ expected
            halves = 0
            if chip.fail_detail:
                halves = int(bool(difference & half_mask(shape, 0))) | int(bool(difference & half_mask(shape, 1))) << 1
            fails.append(Fail(access.edge + shape.latency, macro, access.address, access.element,
                              access.background, access.step, halves))
    return fails


# A macro without a fault or an injection behaves as every other of its shape.
_FAULT_FREE = {}


def _fault_free_fails(shape, chip):
    if (shape, chip) not in _FAULT_FREE:
        _FAULT_FREE[shape, chip] = macro_fails(shape.macros[0], (), None, chip)
    return _FAULT_FREE[shape, chip]


def predict(faults=(), injection=None, chip=STANDARD):
    for fault in faults:
        fault.check(chip)
    fails = []
    for macro in range(MACROS):
        own = [fault for fault in faults if fault.macro == macro]
        if own or (injection is not None and injection.macro == macro):
            fails.extend(macro_fails(macro, own, injection, chip))
        else:
            fails.extend(replace(fail, macro=macro) for fail in _fault_free_fails(shape_of(macro, chip), chip))
    fails.sort(key=lambda fail: (fail.edge, fail.macro))

    # An injection that names no read changes nothing, the stop at the first fail included.
    inject_on = injection is not None
    stop = inject_on and injection.names_read(chip)
    if stop and fails:
        fails = [fail for fail in fails if fail.edge == fails[0].edge]

    fail_mask = 0
    for fail in fails:
        fail_mask |= 1 << fail.macro
    first = fails[0] if fails else None
    status = fail_mask | STATUS_DONE | (STATUS_INJECT if inject_on else 0)
    if first is None:
        fail_addr = fail_info = 0
    else:
        fail_addr = first.address
        fail_info = first.macro | (first.element << 4) | (first.background << 7)
        if chip.fail_detail:
            fail_info |= (first.step << 8) | (first.halves << 10)
    if stop and first is not None:
        busy_edges = (first.edge + 1, first.edge + STOP_LIMIT)
    else:
        busy_edges = (full_test_cycles(chip), full_test_cycles(chip))
    return Result(status, fail_addr, fail_info, fail_mask, first, busy_edges, fails)


# COMMAND LINE
def main(argv=None):
    import argparse
    import json

    parser = argparse.ArgumentParser(description="March C- prediction of the memory test registers")
    parser.add_argument("--fault", action="append", default=[],
                        help="KIND:MACRO:ADDR:BIT[:ADDR2:BIT2[:VALUE]], KIND:MACRO:ADDR:BIT:VALUE for stuck, "
                             "or mask:MACRO:BIT:BIT2:VALUE")
    parser.add_argument("--inject", help="MACRO:ADDR:ELEMENT:BACKGROUND")
    parser.add_argument("--chip", choices=sorted(CHIPS), default="standard")
    arguments = parser.parse_args(argv)

    faults = []
    for text in arguments.fault:
        kind, *numbers = text.split(":")
        numbers = [int(number, 0) for number in numbers]
        if kind in ("stuck", "dout", "transition_up", "transition_down"):
            names = ("macro", "address", "bit", "value")
        elif kind == "mask":
            names = ("macro", "bit", "bit2", "value")
        else:
            names = ("macro", "address", "bit", "address2", "bit2", "value")
        faults.append(Fault(kind, **dict(zip(names, numbers))))
    injection = Injection(*[int(number, 0) for number in arguments.inject.split(":")]) if arguments.inject else None

    result = predict(faults, injection, CHIPS[arguments.chip])
    report = dict(result.registers())
    report["fail_mask"] = result.fail_mask
    report["busy_edges"] = list(result.busy_edges)
    if result.first:
        report["first"] = vars(result.first)
    print(json.dumps(report, indent=1))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
