import hashlib
import tempfile
from dataclasses import replace
from pathlib import Path

import numpy as np

try:
    from . import harness
except ImportError:
    import harness

import cases
from closed_loop import write_expected
from transom_nuc import (CONTROL, GEOMETRY, LMS, LMS_GAIN_HOLD, RESET_SET, RESET_VALUES, TAU, Block, ParameterSet,
                         geometry_value, id_value, with_parity)

# Release 1.4's expected files, hashed run by run in the order pix, coef, bin, frame, then the alternative set.
# Where the ECO lengthened a run, the frames of release 1.4 are compared. The pixel reset in the blanking of
# reset_pix moved from frame 3 to frame 5, so its first four frames are compared.
RELEASE_1_4 = {
    "workload": "9f9eb076c93c7e6aa2d6f01489afa62f",
    "gaps": "ab90ebd54e330723952b0ad23a4584f3",
    "stalls": "484e7d5725652e3227a76d90a5f7f568",
    "framing": "d4fb188c5a476ac7c8018076944ccb10",
    "overrun": "e76ad542df1501dbf4f8eeb69e64f2ec",
    "reset_pix": "5b331e6a4653eafdc0d9834e513589eb",
    "reset_apb": "b0822353392021550ac7d6fba8739789",
    "late_start": "2d469b3216d385d529afb818671ed415",
    "shift_change": "f33c6507b9d334b5bb225c44db62a9e1",
    "registers": "0e3682745968b95e0a2dcad3e85bbd17",
    "lms": "6eb1874888349b735e39eaccb607770c",
    "vote": "1762c51b6cface54a022af4bfdc1dc28",
}
RELEASE_1_4_FRAMES = {"gaps": 3, "reset_pix": 4, "registers": 3, "lms": 5}


def registers(**changes):
    values = dict(RESET_VALUES)
    values[GEOMETRY] = geometry_value(128, 128)
    names = {"control": CONTROL, "tau": TAU, "lms": LMS}
    for name, value in changes.items():
        values[names[name]] = value
    return values


def held_lms(value=RESET_VALUES[LMS]):
    return with_parity(value | LMS_GAIN_HOLD)


def digest(records, alternative=None):
    hashed = hashlib.sha256()
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        write_expected(folder, records)
        if alternative is not None:
            write_expected(folder, alternative, suffix="_alt")
        for suffix in ("", "_alt"):
            for name in ("pix", "coef", "bin", "frame"):
                path = folder / f"expect_{name}{suffix}.hex"
                if path.exists():
                    hashed.update(path.read_bytes())
    return hashed.hexdigest()[:32]


def open_block(faults=(), width=128, height=128):
    block = Block(faults)
    block.history = (True, True)
    block.voted = ((0, 0), (0, 0))
    for address in range(height // 64 * -(-width // 128)):
        block.flags[address] = (0, 0)
    return block


def frame_inputs(width=128, height=128, seed=15):
    rng = np.random.RandomState(seed)
    n = width * height
    scene = np.repeat(np.linspace(3000, 3400, width, dtype=np.int64)[None, :], height, axis=0).reshape(n)
    raw = scene + rng.randint(-40, 41, n)
    coefficients = np.zeros((n, 6), dtype=np.int64)
    coefficients[:, 0:4] = rng.randint(-2000, 2001, (n, 4))
    coefficients[:, 4] = rng.randint(-800, 801, n)
    coefficients[:, 5] = rng.randint(15000, 18000, n)
    previous = scene + rng.randint(-20, 21, n)
    real = np.ones(n, dtype=bool)
    real[n // 3:n // 3 + 200] = False
    return raw, real, coefficients, real, previous, real, None, None


# REGISTER FIELD AND ID
def test_field_and_reset_value():
    assert RESET_VALUES[LMS] & LMS_GAIN_HOLD == 0 and not RESET_SET.gain_hold
    held = ParameterSet.from_registers(registers(lms=held_lms()))
    assert held.gain_hold and replace(held, gain_hold=False) == ParameterSet.from_registers(registers())


def test_id_reads_version_3():
    assert id_value() == 0x4E55_0309
    assert id_value(11) >> 8 == 0x4E55_03


# COMMIT
def test_hold_commits_with_the_rest_of_lms():
    block = Block()
    parameters, error = block.commit(registers(lms=held_lms()))
    assert not error and parameters.gain_hold
    parameters, error = block.commit(registers(control=1, lms=RESET_VALUES[LMS]))
    assert not error and parameters.gain_hold
    parameters, error = block.commit(registers())
    assert not error and not parameters.gain_hold
    parameters, error = block.commit(registers(control=1, lms=held_lms()))
    assert not error and not parameters.gain_hold


def test_hold_falls_back_on_a_parameter_error_and_a_reset():
    for bad in (registers(lms=held_lms() ^ 0x8000_0000), registers(lms=held_lms(), tau=with_parity(5) ^ 1)):
        block = Block()
        block.commit(registers(lms=held_lms()))
        parameters, error = block.commit(bad)
        assert error and parameters == RESET_SET and not parameters.gain_hold
        wrong = Block(["gain_hold_kept_on_error"])
        wrong.commit(registers(lms=held_lms()))
        parameters, error = wrong.commit(bad)
        assert error and parameters.gain_hold
    block = Block()
    block.commit(registers(lms=held_lms()))
    block.reset_pixel()
    assert block.in_force == RESET_SET
    parameters, _ = block.commit(registers(control=1, lms=held_lms()))
    assert not parameters.gain_hold


# FRAME
def test_hold_passes_gains_and_refines_offsets():
    inputs = frame_inputs()
    parameters = ParameterSet.from_registers(registers())
    plain = open_block().process(parameters, *inputs)
    held = open_block().process(replace(parameters, gain_hold=True), *inputs)
    coefficients, real = inputs[2], inputs[3]
    assert plain.updated > 10000 and plain.gain_changes > 5000 and plain.offset_changes > 5000
    assert held.updated == plain.updated and held.gain_changes == 0
    assert held.offset_changes == plain.offset_changes
    assert (held.coefficient_words & 0xFFFF == plain.coefficient_words & 0xFFFF).all()
    assert (held.coefficient_words[real] >> 16 == coefficients[real, 5]).all()
    assert (held.keep == plain.keep).all() and held.keep_low == plain.keep_low == 200
    assert (held.pixels == plain.pixels).all() and (held.bin_words == plain.bin_words).all()
    # a pixel that makes no update keeps both terms, whatever the hold
    still = open_block()
    still.history = (True, False)
    both = still.process(replace(parameters, gain_hold=True), *inputs)
    assert both.updated == 0 and both.offset_changes == 0 and both.gain_changes == 0


def test_faults_of_the_hold_change_the_frame():
    inputs = frame_inputs()
    parameters = replace(ParameterSet.from_registers(registers()), gain_hold=True)
    held = open_block().process(parameters, *inputs)
    assert open_block(["gain_hold_ignored"]).process(parameters, *inputs).gain_changes > 0
    assert open_block(["gain_hold_freezes_offset"]).process(parameters, *inputs).offset_changes == 0
    assert held.offset_changes > 0


# RUNS
def run_named(name):
    return next(run for run in cases.RUNS if run["name"] == name)


def test_write_in_frame_waits_for_the_next_start_of_frame():
    run = run_named("gaps")
    _, records = cases.simulate(run)
    _, ignored = cases.simulate(run, faults=["gain_hold_ignored"])
    _, at_once = cases.simulate(run, faults=["frame_write_at_once"])
    assert cases.lines_of(records[:3]) == cases.lines_of(ignored[:3])
    assert records[3].pixel_lines == ignored[3].pixel_lines
    assert records[3].coefficient_lines != ignored[3].coefficient_lines
    assert records[2].coefficient_lines != at_once[2].coefficient_lines


def test_held_frames_refine_offsets_as_release_1_4():
    # the first held frame of each run that updates, after frames that the hold cannot have changed
    for name, frame in (("gaps", 3), ("lms", 5), ("registers", 5), ("reset_apb", 3)):
        run = run_named(name)
        _, records = cases.simulate(run)
        _, ignored = cases.simulate(run, faults=["gain_hold_ignored"])
        held, plain = records[frame], ignored[frame]
        assert held.parameters.gain_hold and held.gain_changes == 0 and plain.gain_changes > 0, name
        assert (held.updated, held.offset_changes) == (plain.updated, plain.offset_changes), name
        assert held.pixel_lines == plain.pixel_lines and held.coefficient_lines != plain.coefficient_lines, name


def test_release_1_4_results_with_the_bit_reserved():
    # With the bit of no effect, every run repeats release 1.4's files over release 1.4's frames, and a run that
    # never sets the bit repeats them as it stands.
    for run in cases.RUNS:
        frames = RELEASE_1_4_FRAMES.get(run["name"], run["frames"])
        sets_hold = any(e[0].startswith("write") and e[2] == LMS and e[3] & LMS_GAIN_HOLD for e in run["events"])
        for faults in [["gain_hold_ignored"]] + ([] if sets_hold else [[]]):
            _, records = cases.simulate(run, faults=faults)
            alternative = None
            if run.get("alternative"):
                _, alternative = cases.simulate(run, faults=faults, alternative=True)
                alternative = alternative[:frames]
            assert digest(records[:frames], alternative) == RELEASE_1_4[run["name"]], (run["name"], faults)


def test_fallback_line_runs_on_the_reset_values():
    run = run_named("registers")
    _, records = cases.simulate(run)
    _, kept = cases.simulate(run, faults=["gain_hold_kept_on_error"])
    assert cases.lines_of(records[:-1]) == cases.lines_of(kept[:-1])
    pixel, coefficient = records[-1].fallback_lines
    assert kept[-1].fallback_lines == (pixel, kept[-1].fallback_lines[1]) and kept[-1].fallback_lines[1] != coefficient


if __name__ == "__main__":
    harness.main(globals())
