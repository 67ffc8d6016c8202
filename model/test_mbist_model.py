import sys
import types
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mbist_model as model  # noqa: E402

MODEL_SOURCE = Path(model.__file__).read_text()


# CHECKS
# Each check takes a model module, so the same checks also run on broken copies below.
def check_timing(m):
    assert m.full_test_cycles() == 22533
    assert m.sequence_length(m.LINE) == 22528
    assert m.sequence_length(m.COEF) == 1408
    assert m.last_compare(m.LINE) == 22532
    line = m.sequence(m.LINE)
    assert (line[0].edge, line[0].write, line[0].address) == (3, True, 0)
    assert line[-1].edge == 22529 and not line[-1].write
    coef = m.sequence(m.COEF)
    assert coef[-1].edge == 3 + 1408 - 2


def check_element_order(m):
    # element 3 of the checkerboard: descending, read at 5N + 2i, written at 5N + 2i + 1
    start = 3 + 11 * 64 + 5 * 64
    accesses = [access for access in m.sequence(m.COEF) if access.edge in (start, start + 1, start + 2)]
    assert [(access.write, access.address, access.data, access.element, access.background)
            for access in accesses] == [(False, 63, 0, 3, 1), (True, 63, 1, 3, 1), (False, 62, 0, 3, 1)]
    last = [access for access in m.sequence(m.LINE) if access.element == 5 and access.background == 0]
    assert [access.address for access in last[:2]] == [0, 1]
    assert last[1].edge - last[0].edge == 2


def check_backgrounds(m):
    assert m.background_word(m.LINE, 1, 0, 0) == 0xAAAAAAAA
    assert m.background_word(m.LINE, 1, 7, 0) == 0x55555555
    assert m.background_word(m.COEF, 1, 2, 1) == 0x5555555555555555
    assert m.background_word(m.LINE, 0, 3, 1) == 0xFFFFFFFF


def check_fault_free(m):
    result = m.predict()
    assert result.registers() == {"status": 0x0400, "fail_addr": 0, "fail_info": 0}
    assert result.busy_edges == (22533, 22533)


def check_stuck(m):
    result = m.predict([m.Fault("stuck", 3, 100, 5, value=1)])
    # r0 of element 1 at 3 + 1024 + 200, compared 3 edges later
    assert result.first == m.Fail(1230, 3, 100, 1, 0)
    assert result.registers() == {"status": 0x0408, "fail_addr": 100, "fail_info": 0x13}
    result = m.predict([m.Fault("stuck", 6, 17, 40, value=0)])
    assert (result.first.element, result.first.background, result.first.edge) == (2, 0, 3 + 3 * 64 + 34 + 2)


def check_transitions(m):
    up = m.predict([m.Fault("transition_up", 1, 512, 7)]).first
    down = m.predict([m.Fault("transition_down", 4, 300, 16)]).first
    assert (up.element, up.background) == (2, 0)
    assert (down.element, down.background) == (3, 0)


def check_coupling(m):
    # an aggressor below its victim inverts it in element 1, before the victim's r0
    first = m.predict([m.Fault("inversion_up", 0, 10, 3, 20, 3)]).first
    assert (first.address, first.element) == (20, 1)
    # inside one word, bits of opposite parity are found by the checkerboard alone
    first = m.predict([m.Fault("idempotent_up", 0, 333, 3, 333, 8, value=1)]).first
    assert (first.address, first.element, first.background) == (333, 2, 1)
    # and bits of equal parity by neither background
    assert m.predict([m.Fault("idempotent_up", 3, 600, 2, 600, 4, value=1)]).first is None


def check_alias(m):
    first = m.predict([m.Fault("alias_instead", 7, 0, 0, 63, 0)]).first
    assert (first.macro, first.address, first.element) == (7, 63, 1)
    result = m.predict([m.Fault("alias_also", 2, 5, 0, 700, 0)])
    assert (result.first.address, result.first.element) == (700, 1)


def check_tie(m):
    # the same fault in two line memories fails at the same edges: the lower macro is recorded
    result = m.predict([m.Fault("stuck", 4, 77, 4, value=1), m.Fault("stuck", 2, 77, 4, value=1)])
    assert result.fail_mask == 0b10100
    assert result.first.macro == 2
    # a coefficient memory's fail compared earlier goes first, whatever its number
    result = m.predict([m.Fault("stuck", 0, 500, 0, value=1), m.Fault("stuck", 8, 3, 0, value=1)])
    assert result.first.macro == 8 and result.fail_mask == 0b100000001


def check_injection(m):
    result = m.predict([], m.Injection(2, 513, 3, 1))
    read_edge = 3 + 11 * 1024 + 5 * 1024 + 2 * (1023 - 513)
    assert result.first == m.Fail(read_edge + 3, 2, 513, 3, 1)
    assert result.status == 0x4000 | 0x0400 | 0x0004
    assert result.fail_info == 2 | (3 << 4) | (1 << 7)
    assert result.busy_edges == (read_edge + 4, read_edge + 9)
    # an injection that names no read changes nothing
    for injection in (m.Injection(2, 5, 0, 0), m.Injection(9, 5, 1, 0), m.Injection(6, 64, 1, 0),
                      m.Injection(1, 5, 6, 1)):
        result = m.predict([], injection)
        assert result.status == 0x4400 and result.first is None and result.busy_edges == (22533, 22533)


def check_injection_stops(m):
    # a real fail ahead of the injected one is the first fail, and the test stops there
    faults = [m.Fault("stuck", 3, 100, 5, value=1), m.Fault("stuck", 5, 900, 0, value=1)]
    result = m.predict(faults, m.Injection(0, 2, 4, 1))
    assert result.first == m.Fail(1230, 3, 100, 1, 0)
    assert result.fail_mask == 1 << 3
    # without injection the test runs on and records the later macro as well
    assert m.predict(faults).fail_mask == (1 << 3) | (1 << 5)


def check_dout(m):
    first = m.predict([m.Fault("dout", 6, bit=33, value=0)]).first
    assert (first.address, first.element, first.background) == (0, 2, 0)
    first = m.predict([m.Fault("dout", 4, bit=12, value=1)]).first
    assert (first.address, first.element) == (0, 1)


def check_unknown(m):
    memory = m.MacroMemory(m.COEF)
    value, known = memory.read(5)
    assert known == 0
    memory.write(5, 0x1234)
    assert memory.read(5) == (0x1234, (1 << 64) - 1)


def check_signature(m):
    assert m.access_summary(m.LINE)["signature"] == 0x365D7600
    assert m.access_summary(m.COEF)["signature"] == 0xB08A5C40
    assert m.access_summary(m.COEF)["reads"] == 640


# STANWOOD-PCD 2K
def check_2k_timing(m):
    chip = m.CHIP_2K
    assert m.full_test_cycles(chip) == 30725
    assert m.sequence_length(m.LINE_2K) == 30720
    assert m.last_compare(m.LINE_2K) == 30724
    line = m.sequence(m.LINE_2K)
    masked = [access for access in line if access.element == 6]
    assert len(masked) == 8 * 1024 and all(access.background == 0 for access in masked)
    assert (masked[0].edge, masked[-1].edge) == (11267, 19458)
    second = next(access for access in line if access.background == 1)
    assert (second.edge, second.element, second.write) == (19459, 0, True)
    assert line[-1].edge == 30721 and not line[-1].write
    assert m.sequence(m.COEF)[-1].edge == 1409
    assert m.full_test_cycles() == 22533


def check_2k_masked_steps(m):
    word = [access for access in m.sequence(m.LINE_2K) if access.element == 6 and access.address == 5]
    lower, upper, full = 0xFFFFFFFF, 0xFFFFFFFF << 32, (1 << 64) - 1
    assert [(access.edge - 11267 - 40, access.write, access.step) for access in word] == \
        [(0, True, 0), (1, False, 0), (2, True, 1), (3, False, 1), (4, True, 2), (5, False, 2), (6, True, 3), (7, False, 3)]
    writes = [(m.half_mask(m.LINE_2K, access.half), m.expected_word(m.LINE_2K, access)) for access in word[0::2]]
    assert writes == [(lower, full), (upper, full), (upper, 0), (lower, 0)]
    assert [m.expected_word(m.LINE_2K, access) for access in word[1::2]] == [lower, full, lower, 0]


def check_2k_mask_faults(m):
    chip = m.CHIP_2K
    # a lower mask bit that always writes is seen when the upper half is cleared, step 2
    result = m.predict([m.Fault("mask", 2, bit=8, value=1)], chip=chip)
    assert result.first == m.Fail(11275, 2, 0, 6, 0, 2, 1)
    assert result.registers() == {"status": 0x0404, "fail_addr": 0, "fail_info": 0x0662}
    # an upper one when the lower half is set, step 0
    result = m.predict([m.Fault("mask", 5, bit=40, value=1)], chip=chip)
    assert result.first == m.Fail(11271, 5, 0, 6, 0, 0, 2)
    assert result.fail_info == 0x0865
    # a whole half-select net behaves as one of its bits
    assert m.predict([m.Fault("mask", 4, bit=0, bit2=31, value=1)], chip=chip).first == m.Fail(11275, 4, 0, 6, 0, 2, 1)
    assert m.predict([m.Fault("mask", 4, bit=32, bit2=63, value=1)], chip=chip).first == m.Fail(11271, 4, 0, 6, 0, 0, 2)
    # a mask bit that never writes fails the first r1 of March C-
    assert m.predict([m.Fault("mask", 0, bit=8, value=0)], chip=chip).first == m.Fail(3078, 0, 0, 2, 0, 0, 1)
    assert m.predict([m.Fault("mask", 1, bit=40, value=0)], chip=chip).first == m.Fail(3078, 1, 0, 2, 0, 0, 2)
    # the standard chip writes whole words only, so a mask bit that always writes shows nothing
    assert m.predict([m.Fault("mask", 2, bit=8, value=1)]).first is None


def check_2k_faults(m):
    chip = m.CHIP_2K

    def first(*faults):
        return m.predict(list(faults), chip=chip).first

    assert first(m.Fault("stuck", 3, 100, 50, value=1)) == m.Fail(1230, 3, 100, 1, 0, 0, 2)
    assert first(m.Fault("stuck", 3, 100, 5, value=0)) == m.Fail(3278, 3, 100, 2, 0, 0, 1)
    assert first(m.Fault("transition_up", 1, 512, 45)) == m.Fail(4102, 1, 512, 2, 0, 0, 2)
    assert first(m.Fault("transition_down", 4, 300, 60)) == m.Fail(6572, 4, 300, 3, 0, 0, 2)
    assert first(m.Fault("inversion_up", 0, 10, 35, 20, 35)) == m.Fail(1070, 0, 20, 1, 0, 0, 2)
    assert first(m.Fault("alias_also", 2, 5, 0, 700, 0)) == m.Fail(2430, 2, 700, 1, 0, 0, 3)
    assert first(m.Fault("dout", 4, bit=44, value=1)) == m.Fail(1030, 4, 0, 1, 0, 0, 2)
    # equal parity inside a word, across the halves, is found by the masked-write check alone
    assert first(m.Fault("idempotent_up", 3, 600, 2, 600, 34, value=1)) == m.Fail(16071, 3, 600, 6, 0, 0, 2)
    assert first(m.Fault("idempotent_up", 3, 600, 34, 600, 2, value=1)) is None
    assert first(m.Fault("stuck", 7, 3, 60, value=1)) == m.Fail(75, 7, 3, 1, 0, 0, 2)


def check_2k_fail_record(m):
    chip = m.CHIP_2K
    assert m.predict([m.Fault("stuck", 7, 3, 60, value=1)], chip=chip).fail_info == 0x0817
    assert m.predict([m.Fault("stuck", 3, 100, 5, value=0)], chip=chip).fail_info == 0x0423
    assert m.predict([m.Fault("alias_also", 2, 5, 0, 700, 0)], chip=chip).fail_info == 0x0C12
    # bits 15:8 stay 0 in the standard chip
    assert m.predict([m.Fault("stuck", 3, 100, 5, value=0)]).fail_info == 0x0023
    assert m.predict([m.Fault("stuck", 3, 100, 5, value=0)]).first == m.Fail(3278, 3, 100, 2, 0)


def check_2k_injection(m):
    chip = m.CHIP_2K
    result = m.predict([], m.Injection(1, 300, 6, 0), chip)
    assert result.first == m.Fail(11271 + 8 * 300, 1, 300, 6, 0, 0, 3)
    assert result.registers() == {"status": 0x4402, "fail_addr": 300, "fail_info": 0x0C61}
    assert result.busy_edges == (13672, 13677)
    result = m.predict([], m.Injection(2, 513, 3, 1), chip)
    assert result.first == m.Fail(3 + 19 * 1024 + 5 * 1024 + 2 * 510 + 3, 2, 513, 3, 1, 0, 3)
    assert result.fail_info == 0x0CB2
    for injection in (m.Injection(1, 300, 6, 1), m.Injection(7, 3, 6, 0), m.Injection(1, 300, 7, 0),
                      m.Injection(0, 5, 0, 0)):
        result = m.predict([], injection, chip)
        assert result.status == 0x4400 and result.first is None and result.busy_edges == (30725, 30725)
    # the standard chip has no element 6
    assert m.predict([], m.Injection(1, 300, 6, 0)).first is None
    # an injection that names no read does not stop the test at a real fail
    faults = [m.Fault("stuck", 3, 100, 5, value=1), m.Fault("stuck", 5, 900, 40, value=1)]
    assert m.predict(faults, m.Injection(1, 300, 6, 1), chip).fail_mask == (1 << 3) | (1 << 5)


def check_2k_signature(m):
    chip = m.CHIP_2K
    summary = m.access_summary(m.LINE_2K, chip)
    assert summary["signature"] == 0x55FB1400
    assert (summary["reads"], summary["writes"], summary["select_last"]) == (14336, 14336, 30724)
    assert m.access_summary(m.COEF, chip)["signature"] == 0xB08A5C40


CHECKS = [value for name, value in sorted(globals().items()) if name.startswith("check_")]


# BROKEN COPIES
# Each copy changes one rule of the reference; at least one check must catch it.
MUTANTS = {
    "coefficient latency 3": ('COEF = Shape("coef", 64, 64, 2,', 'COEF = Shape("coef", 64, 64, 3,'),
    "highest macro first": ("fails.sort(key=lambda fail: (fail.edge, fail.macro))",
                            "fails.sort(key=lambda fail: (fail.edge, -fail.macro))"),
    "checkerboard from 0x5555": ("pattern = odd_bits if address % 2 == 0 else full ^ odd_bits",
                                 "pattern = full ^ odd_bits if address % 2 == 0 else odd_bits"),
    "element 3 ascending": ('(("r0", "w1"), True),', '(("r0", "w1"), False),'),
    "no stop after injection": ("stop = inject_on and injection.names_read(chip)", "stop = False"),
    "victim forced to the other value": ("self._set_bit(fault.address2, fault.bit2, fault.value)",
                                         "self._set_bit(fault.address2, fault.bit2, 1 - fault.value)"),
    "masked-write check left out": ("yield from _masked_check(shape, begin)", "yield from ()"),
    "background 1 not moved": ("            begin += MASKED_LENGTH * words\n", "            pass\n"),
    "lower half cleared before the upper": ("MASKED_STEPS = ((0, 1), (1, 1), (1, 0), (0, 0))",
                                            "MASKED_STEPS = ((0, 1), (1, 1), (0, 0), (1, 0))"),
    "data on the written half alone": ("memory.write(access.address, expected, half_mask(shape, access.half))",
                                       "memory.write(access.address, expected & half_mask(shape, access.half), "
                                       "half_mask(shape, access.half))"),
    "never-written cells unknown": ("self.known = [known | fault.mask_bits() for known in self.known]", "pass"),
    "halves swapped": ("int(bool(difference & half_mask(shape, 0))) | int(bool(difference & half_mask(shape, 1))) << 1",
                       "int(bool(difference & half_mask(shape, 1))) | int(bool(difference & half_mask(shape, 0))) << 1"),
    "injection at the last step": ("and self.background == access.background and access.step == 0)",
                                   "and self.background == access.background and access.step == 3)"),
    "element 6 injected with background 1": ("if not shape.masked or self.background:", "if not shape.masked:"),
    "half not in the signature": ("            value ^= 1 << (26 if access.half else 15)", "            pass"),
    "halves swapped in the signature": ("value ^= 1 << (26 if access.half else 15)",
                                        "value ^= 1 << (15 if access.half else 26)"),
}

# Every check of Stanwood-PCD 2K, and a broken copy that it fails on.
CHECKS_2K = {
    "check_2k_timing": "background 1 not moved",
    "check_2k_masked_steps": "lower half cleared before the upper",
    "check_2k_mask_faults": "data on the written half alone",
    "check_2k_faults": "masked-write check left out",
    "check_2k_fail_record": "halves swapped",
    "check_2k_injection": "injection at the last step",
    "check_2k_signature": "half not in the signature",
}


def broken_copy(name):
    old, new = MUTANTS[name]
    assert MODEL_SOURCE.count(old) == 1, f"mutant {name} does not apply"
    module = types.ModuleType(f"mbist_model_broken_{len(name)}")
    module.__dict__["__name__"] = module.__name__
    sys.modules[module.__name__] = module
    exec(compile(MODEL_SOURCE.replace(old, new), f"<{name}>", "exec"), module.__dict__)
    return module


def fails(check, module):
    try:
        check(module)
    except (AssertionError, AttributeError, TypeError, module.UnknownRead):
        return True
    return False


def caught(module):
    return any(fails(check, module) for check in CHECKS)


# TESTS
def test_reference():
    for check in CHECKS:
        check(model)


def test_broken_copies_fail():
    for name in MUTANTS:
        assert caught(broken_copy(name)), f"broken copy '{name}' passes every check"


def test_2k_checks_fail_on_broken_copies():
    for name, mutant in CHECKS_2K.items():
        assert fails(globals()[name], broken_copy(mutant)), f"{name} passes on broken copy '{mutant}'"


def test_fault_arguments():
    for fault, chip in ((model.Fault("alias_also", 2, 5, 0, 5, 0), model.STANDARD),
                        (model.Fault("stuck", 6, 64, 0), model.STANDARD),
                        (model.Fault("inversion_up", 1, 3, 4, 3, 4), model.STANDARD),
                        (model.Fault("stuck", 0, 0, 32), model.STANDARD),
                        (model.Fault("mask", 0, bit=40, value=1), model.STANDARD),
                        (model.Fault("mask", 0, bit=64, value=1), model.CHIP_2K)):
        try:
            fault.check(chip)
        except ValueError:
            continue
        raise AssertionError(f"{fault} accepted")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
