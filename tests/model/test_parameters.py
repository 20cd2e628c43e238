try:
    from . import harness
except ImportError:
    import harness

from transom_nuc import (BINNING, CONTROL, GATES, GEOMETRY, LMS, PARAMETERS, RESET_SET, RESET_VALUES, TAU, Block,
                         consistent, geometry_value, with_parity)


def registers(**changes):
    values = dict(RESET_VALUES)
    values[GEOMETRY] = geometry_value(128, 128)
    names = {"control": CONTROL, "geometry": GEOMETRY, "tau": TAU, "lms": LMS, "gates": GATES, "binning": BINNING}
    for name, value in changes.items():
        values[names[name]] = value
    return values


def test_reset_values():
    assert all(consistent(RESET_VALUES[a]) for a in PARAMETERS)
    assert (RESET_SET.width, RESET_SET.height) == (1280, 1024)
    assert (RESET_SET.enable, RESET_SET.offset_step, RESET_SET.gain_step) == (True, 4, 20)
    assert (RESET_SET.gradient_threshold, RESET_SET.motion_threshold, RESET_SET.binning_shift) == (256, 64, 12)
    assert RESET_SET.tau == 0


def test_parity():
    for value in (0, 1, 0x7FFF_FFFF, 0x0400_0500, 0x1234_5678):
        good = with_parity(value)
        assert consistent(good)
        for bit in range(32):
            assert not consistent(good ^ 1 << bit)
    assert with_parity(0x0400_0500) == 0x8400_0500


def test_commit_takes_a_consistent_set():
    block = Block()
    parameters, error = block.commit(registers(tau=with_parity(0x8000), gates=with_parity(0x4400_4000 | 90 << 16 | 400)))
    assert not error and parameters.tau == -32768 and (parameters.tau2, parameters.tau3) == (32767, -32767)
    assert (parameters.gradient_threshold, parameters.motion_threshold) == (400, 90)


def test_commit_falls_back_on_parity_and_geometry():
    for bad in (registers(lms=RESET_VALUES[LMS] ^ 0x8000_0000), registers(geometry=geometry_value(100, 128)),
                registers(geometry=geometry_value(1344, 128)), registers(geometry=geometry_value(128, 1088)),
                registers(geometry=geometry_value(192, 96))):
        block = Block()
        block.commit(registers())
        parameters, error = block.commit(bad)
        assert error and parameters == RESET_SET


def test_hold_keeps_the_set_and_skips_the_check():
    block = Block()
    first, _ = block.commit(registers(tau=with_parity(1000)))
    held, error = block.commit(registers(control=1, tau=with_parity(2000) ^ 0x8000_0000, binning=with_parity(10)))
    assert held == first and not error
    group, error = block.commit(registers(tau=with_parity(2000), binning=with_parity(10)))
    assert not error and group.tau == 2000 and group.binning_shift == 10
    # a deliberately wrong block that ignores HOLD takes the inconsistent TAU and falls back
    wrong = Block(["hold_ignored"])
    wrong.commit(registers(tau=with_parity(1000)))
    parameters, error = wrong.commit(registers(control=1, tau=with_parity(2000) ^ 0x8000_0000))
    assert error and parameters == RESET_SET


if __name__ == "__main__":
    harness.main(globals())
