import argparse
import copy
import filecmp
import functools
import sys
import tempfile
from collections import deque
from pathlib import Path

import numpy as np

from closed_loop import COEF, PREV, ClosedLoop, RunSpec, write_expected
from scenes import SCENE_TAU, SCENES, SHARED_COEFFICIENTS
from timing import Timeline
from transom_nuc import BINNING, CONTROL, GATES, LMS, SEARCH_RANGE, TAU, Block, ModelError, Segment, with_parity

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/cases.py"


def tau(value):
    return with_parity(value & 0xFFFF)


def lms(offset_step, gain_step, enable=1, gain_hold=0):
    return with_parity(enable | gain_hold << 1 | offset_step << 4 | gain_step << 8)


def gates(gradient, motion, reserved=0):
    return with_parity(reserved | motion << 16 | gradient)


def binning(shift):
    return with_parity(shift)


def write(frame, address, value):
    return ("write", frame, address, value, 0)


def write_in_frame(frame, address, value, position):
    return ("write_in_frame", frame, address, value, position)


def base(scene):
    return [write(0, TAU, tau(SCENE_TAU[scene]))]


SMALL_TIMING = (0, 1024)
STALL_CLOCKS = 1000  # the bench's long stalls and starvations


# RUNS
# Each run names the faults of the design that must change its expected results (checked by --mutants), and
# a check on its own records that keeps the point of the run from being lost when a scene changes.
# The late_start run carries a second set of expected files (expect_*_alt.hex), and the bench passes a run that
# matches either set in whole: the main set has TAU in force in frame 4, the other has it not yet in force.
# The reset_apb run carries one too. Its frame 4 starts inside an APB reset, after the reset but before the
# pixel domain can see it: the main set takes the history of before the reset for that frame's updates, the
# other takes it cleared. Both run frame 4 on the set staged before the reset.
# The registers run also carries expect_fallback.hex, line 0 of m_pix_ and of m_coef_ in the frame that the bench
# starts after the run on an LMS of the wrong parity. That frame runs on the reset values, GAIN_HOLD clear.
def frames_with(records, attribute):
    return [r.index for r in records if getattr(r, attribute)]


def expect(condition, message):
    if not condition:
        raise ModelError(message)


def decisive_columns(record):
    """Block columns whose vote for the global shift alone decides it: without it another shift wins."""
    columns = set()
    for (k, b), shift in record.block_shifts.items():
        rest = [s for key, s in record.block_shifts.items() if key != (k, b)]
        if shift == record.global_shift and Block().vote(rest)[0] != shift:
            columns.add(b)
    return columns


def check_workload(records):
    expect([r.global_shift for r in records] == [(0, 0), (0, 0), (0, 2)], "workload shifts")
    expect(frames_with(records, "changed") == [2] and records[2].changed > 20000, "workload updates in frame 2")
    expect(records[2].updated < 1280 * 128 * 9 // 10, "workload: gates shut some pixels of frame 2")
    expect(decisive_columns(records[1]) | decisive_columns(records[2]) == set(range(20)),
           "workload: every block column decides the vote of frame 1 or frame 2")
    expect(0 in decisive_columns(records[2]) and (records[2].global_shift[1] + SEARCH_RANGE) & 2,
           "workload: the west block decides frame 2 on a shift with bit 1 of dy + R set")


def held_gains(record):
    return record.gate_open and record.parameters.gain_hold and record.gain_changes == 0 \
        and record.offset_changes > 0


def check_update_in_frame_2(records):
    pixels = records[2].parameters.width * records[2].parameters.height
    expect(frames_with(records, "changed") == [2], "updates in frame 2 only")
    expect(records[2].updated < pixels * 9 // 10, "gates shut some pixels of frame 2")


def check_framing(records):
    expect(records[2].changed > 0, "framing: frame 2 updates where its inputs are real")
    expect([r.error for r in records] == [0, 0, 0x0F, 0], "framing error bits")
    expect(records[2].keep_low > 128 - 70, "framing: tkeep low on the short line and after the early start")


def check_overrun(records):
    expect([r.error for r in records] == [0x27, 0, 0x20], "overrun bits")
    expect(records[1].keep_low == 0, "overrun: frame 1 takes its coefficients after a long last line")
    expect([r.votes for r in records] == [0, 6, 3], "overrun votes")
    expect(records[1].global_shift == (1, 0), "overrun: frame 1 votes the pan")


def check_gaps(records):
    expect(frames_with(records, "changed") == [2, 3], "gaps: updates in frames 2 and 3")
    expect(not records[2].parameters.gain_hold and records[2].parameters.gain_step == 18
           and records[2].gain_changes > 0, "gaps: the LMS written while frame 2 runs is not in force in it")
    expect(held_gains(records[3]) and records[3].parameters.gain_step == 17,
           "gaps: frame 3 takes the new steps and refines the offsets alone")


def check_reset_pix(records):
    expect(records[2].cut and records[2].mask == 0, "reset_pix: frame 2 is cut")
    expect(frames_with(records, "changed") == [5], "reset_pix: updates in the third frame after the reset only")
    expect(held_gains(records[5]), "reset_pix: frame 5 refines the offsets alone")
    expect(records[3].error == 0, "reset_pix: the beats dropped before the first start of frame are no errors")
    expect(records[6].error == 0x06 and records[6].keep_low == 128 * 128,
           "reset_pix: s_coef_ and s_prev_ are filler in the frame after the blanking reset")


def check_reset_apb(records):
    expect(frames_with(records, "changed") == [3, 4], "reset_apb: updates resume in frame 3")
    expect(records[4].parameters == records[3].parameters and records[4].parameters.tau == SCENE_TAU[1],
           "reset_apb: frame 4 starts inside an APB reset on the set staged before it")
    expect(held_gains(records[3]) and held_gains(records[4]), "reset_apb: frames 3 and 4 refine the offsets alone")


def check_late_start(records):
    expect([r.error for r in records[:4]] == [0, 0x06, 0, 0], "late_start: framing errors in frame 1 only")
    expect(records[1].keep_low == 128 * 128, "late_start: s_coef_ is filler for the whole of frame 1")
    expect(records[2].late_again == {COEF, PREV}, "late_start: both streams keep their late timing in frame 2")
    expect(records[2].keep_low == 0 and records[3].keep_low == 0, "late_start: s_coef_ is real in frames 2 and 3")
    expect(frames_with(records, "changed") == [4], "late_start: updates in frame 4 only")
    # Fetch 4 of both streams carries a short line. A stream left one frame behind would bring it only in a
    # frame 5, and frame 4 would run on fetch 3.
    expect(records[4].error == 0x06, "late_start: frame 4 takes the short lines of its own fetches")
    expect(records[4].keep_low == 128 - 30, "late_start: frame 4 takes its own s_coef_ fetch")


def check_shift_change(records):
    expect([r.global_shift for r in records] == [(0, 0), (0, 0), (2, 0), (0, 0)], "shift sequence")
    expect(frames_with(records, "changed") == [2], "shift_change: no update after a change")


def check_registers(records):
    expect(frames_with(records, "changed") == [2, 5], "registers: updates in frames 2 and 5")
    held, landed = records[1].parameters, records[2].parameters
    expect(held.tau == SCENE_TAU[1] and held.binning_shift == 12, "registers: frame 1 runs on the held set")
    expect(landed.tau == -32768 and landed.tau2 == 32767 and landed.binning_shift == 10,
           "registers: the group lands in frame 2")
    expect(records[2].gain_changes > 0 and held_gains(records[5]), "registers: frame 5 refines the offsets alone")
    expect(len(records[-1].fallback_lines) == 2, "registers: line 0 of the frame on reset values")


def check_lms(records):
    expect(frames_with(records, "changed") == [3, 4, 5], "lms: updates in frames 3 to 5")
    expect(records[4].parameters == records[3].parameters, "lms: frame 4 runs on the held set")
    expect(records[4].gain_changes > 0, "lms: the gain hold written under HOLD is not in force in frame 4")
    expect(held_gains(records[5]) and records[5].parameters.gradient_threshold == 40
           and records[5].parameters.gain_step == 17, "lms: frame 5 takes the staged set and refines the offsets alone")
    expect(records[4].residual_rms < records[3].residual_rms - 5, "lms: the residual falls")


def check_vote(records):
    ties = set(records[1].block_shifts.values())
    expect(len(ties) == 4 and len({abs(dx) + abs(dy) for dx, dy in ties}) == 1, "vote: a four-way tie in frame 1")
    west = [records[2].block_shifts[k, 0] for k in (0, 1)]
    expect((-2, 0) not in west, "vote: the west blocks of frame 2 cannot reach their motion")
    expect((-4, 0) in records[2].block_shifts.values(), "vote: a shift of 4 in frame 2")


RUNS = [
    dict(name="workload", scene=4, width=1280, frames=3, timing=(16, 20736), events=base(4),
         points=["round_down", "gradient_ignored", "flags_ignored", "west_vote_zero", "west_vote_dy_bit"],
         check=check_workload,
         summary="1280-pixel lines at the frame timing; the west half of each period moves in frame 1, which "
                 "votes (0, 0) on a tie; frame 2 updates, and every quadrant moves by its own shift, the north-west "
                 "one by (0, 2)"),
    dict(name="gaps", scene=1, frames=4, timing=SMALL_TIMING, modes=[("gaps", 1)],
         events=base(1) + [write(0, LMS, lms(2, 18)), write_in_frame(2, LMS, lms(3, 17, gain_hold=1), 64 * 128)],
         points=["round_down", "gradient_ignored", "flags_ignored", "gain_hold_ignored", "frame_write_at_once",
                 "gain_hold_freezes_offset"],
         check=check_gaps,
         summary="one-cycle gaps inside pixel pairs on every input while frames 2 and 3 update; LMS written "
                 "halfway through frame 2 with other steps and GAIN_HOLD, which frame 3 takes"),
    dict(name="stalls", scene=1, height=256, frames=3, timing=SMALL_TIMING, modes=[("stalls", 1)],
         events=base(1) + [write(0, LMS, lms(3, 18))],
         points=["round_down", "gradient_ignored", "band_frees_early"],
         check=check_update_in_frame_2,
         summary="long stalls on each output while frame 2 updates; frames of 256 lines, whose s_prevbin_ frame "
                 "runs ahead until the band holds it back"),
    dict(name="framing", scene=1, frames=4, timing=SMALL_TIMING, modes=[("stalls", 2)],
         events=base(1) + [
             ("short", 0, 2, 20, 50),
             ("short", 1, 2, 40, 70),
             ("long", 2, 2, 60, 5),
             ("starve_prevbin", 2, 12, 3000, 0),
             ("short", 3, 2, 13, 2),
             ("early", 1, 2, 64 * 128 + 33, 0),
             ("early", 2, 2, 80 * 128 + 9, 0),
             ("early", 0, 2, 96 * 128 + 5, 0),
         ],
         points=["filler_updates", "tkeep_high_filler", "framing_keeps_clean"],
         check=check_framing,
         summary="frame 2 updates with short raw, s_coef_ and s_prevbin_ lines, a long s_prev_ line and early "
                 "starts of frame on s_coef_, s_prev_ and s_raw_; starved inputs; frame 3 is clean"),
    dict(name="overrun", scene=2, width=192, frames=3, timing=SMALL_TIMING,
         events=base(2) + [
             ("starve_prevbin", 0, 11, 40000, 0),
             ("back_to_back", 2, 0, 0, 0),
             ("starve_prevbin", 2, 11, 19725, 0),
             ("long", 0, 0, 127, 3),
             ("long", 1, 0, 127, 4),
             ("long", 2, 0, 127, 5),
         ],
         points=["abandoned_rows_vote", "late_prevbin_error", "late_prevbin_filler", "long_last_line_aligned"],
         check=check_overrun,
         summary="frame 0: s_prevbin_ starved for 208 lines, so both block rows are abandoned and its last rows "
                 "come after the vote done, and long last lines on s_raw_, s_coef_ and s_prev_; frame 1 is "
                 "clean; frame 2: block row 0 starts just before its ring slot is reused"),
    dict(name="reset_pix", scene=1, frames=7, timing=SMALL_TIMING,
         events=base(1) + [
             write(0, LMS, lms(4, 20, gain_hold=1)),
             ("reset_pix", 2, 100 * 128, 20, 0),
             ("reset_pix", 5, 128 * 128, 20, 0),
         ],
         points=["history_kept_on_pixel_reset", "reset_drops_are_errors", "no_error_dropping_at_open",
                 "gain_hold_ignored"],
         check=check_reset_pix,
         summary="GAIN_HOLD set throughout; a pixel reset in frame 2, after which frame 5 updates with the gains "
                 "held, and one in the blanking after frame 5, once the DMA has begun frame 6"),
    dict(name="reset_apb", scene=1, frames=5, timing=SMALL_TIMING, alternative="apb_start",
         events=base(1) + [write(0, LMS, lms(4, 20, gain_hold=1)), ("reset_apb", 0, 6000, 20, 0),
                           ("reset_apb", 4, 0, 40, 0)],
         points=["apb_reset_ignored", "apb_reset_restages", "gain_hold_ignored"],
         check=check_reset_apb,
         summary="GAIN_HOLD set throughout; APB reset in frame 0: frames 1 and 2 make no update, frame 3 does; "
                 "frame 4 starts inside a second APB reset"),
    dict(name="late_start", scene=1, frames=5, timing=SMALL_TIMING, alternative="race",
         events=base(1) + [
             ("stray", COEF, 1, 0, 0),
             ("late", COEF, 1, 200, 0),
             ("stray", PREV, 1, 0, 0),
             ("late", PREV, 1, 200, 0),
             ("late", COEF, 2, 200, 0),
             ("late", PREV, 2, 200, 0),
             ("back_to_back", 3, 0, 0, 0),
             ("late", COEF, 3, 1000, 0),
             ("tau_race", 4, -20000 & 0xFFFF, 0, 0),
             ("short", COEF, 4, 100, 30),
             ("short", PREV, 4, 110, 50),
         ],
         points=["round_down", "late_start_kept"],
         check=check_late_start,
         summary="stray s_coef_ and s_prev_ beats before frame 1, whose fetches start 200 clocks after its raw "
                 "start of frame, and so do those of frame 2; frame 3 starts right after the last pixel, with both "
                 "streams after its open; TAU races the start of frame 4, whose fetches carry short lines"),
    dict(name="shift_change", scene=0, frames=4, timing=SMALL_TIMING, modes=[("gaps", 2)],
         events=base(0),
         points=["no_shift_gate"],
         check=check_shift_change,
         summary="a pan of (2, 0) in frame 2 only while one quadrant keeps moving: no update in frame 3"),
    dict(name="registers", scene=1, frames=6, timing=SMALL_TIMING, fallback=(LMS, 0x8000_0000),
         events=base(1) + [
             write(0, GATES, gates(200, 40, reserved=0x4400_4000)),
             write(1, CONTROL, 1),
             write(1, TAU, tau(-32768)),
             write(1, LMS, lms(1, 16)),
             write(1, GATES, gates(400, 90)),
             write(1, BINNING, binning(10)),
             write(2, CONTROL, 0),
             write(3, LMS, lms(1, 16, gain_hold=1)),
         ],
         points=["hold_ignored", "binning_unsaturated", "tau_unsaturated", "gain_hold_ignored",
                 "gain_hold_kept_on_error"],
         check=check_registers,
         summary="reserved bits in GATES; a group of writes under HOLD in frame 1 lands in frame 2: tau -32768, "
                 "binning shift 10; GAIN_HOLD from frame 3 on, and frame 5 updates with the gains held; the bench "
                 "then flips the parity of LMS, and the frame after runs on the reset values with the hold clear"),
    dict(name="lms", scene=2, width=192, frames=6, timing=SMALL_TIMING,
         events=base(2) + [write(0, LMS, lms(2, 18)), write(4, CONTROL, 1), write(4, GATES, gates(40, 20)),
                           write(4, LMS, lms(3, 17, gain_hold=1)), write(5, CONTROL, 0)],
         points=["round_down", "no_shift_gate", "outside_not_flagged", "gates_unheld", "gain_hold_unheld",
                 "steps_unheld", "gain_hold_ignored", "gain_hold_freezes_offset"],
         check=check_lms,
         summary="offset and gain converge under a pan of one binned pixel a frame; frame 4 runs under HOLD "
                 "with other GATES, other steps and GAIN_HOLD staged, which frame 5 takes"),
    dict(name="vote", scene=3, frames=3, timing=SMALL_TIMING, events=base(3),
         points=["tie_dx_first", "tie_magnitude", "edge_all_candidates"],
         check=check_vote,
         summary="each quadrant moves by its own shift: a four-way tie, corner blocks, shifts out of reach"),
]


# GENERATION
@functools.lru_cache(maxsize=None)
def scene_of(index):
    return SCENES[index]()


def geometry_of(run):
    return run.get("width", 128), run.get("height", 128)


def spec_of(run):
    width, height = geometry_of(run)
    scene = scene_of(run["scene"])
    spec = RunSpec(run["name"], run["scene"], scene, width, height, run["frames"], run["timing"],
                   list(run["events"]), list(run.get("modes", [])))
    timeline = timeline_of(run)
    spec.overruns = timeline.overruns()
    spec.late_prevbin = timeline.late_prevbin()
    return spec


# DMA OF THE BENCH
# The bench's DMA can send one stray beat without tuser between two frames of s_coef_ or s_prev_ ("stray"), and
# can start a frame of either stream some clocks after the raw start of that frame ("late"). ClosedLoop hands
# every frame to its tracker before the frame opens. A late frame is handed over then only when the tracker
# would wait for it at the open, which gives the results of a frame on time. When the tracker would be dropping
# at the open (after a stray beat, or still after a late frame of its own), the frame is handed over once the
# frame has run, marked as come before its last position. The bench fails a run in which a dropped late frame
# is not taken whole before the next raw start of frame, since the tracker would still be dropping at that open.
class BenchLoop(ClosedLoop):
    def _index_events(self):
        super()._index_events()
        self.strays = {(a, b) for keyword, a, b, c, d in self.spec.events if keyword == "stray"}
        self.lates = {(a, b) for keyword, a, b, c, d in self.spec.events if keyword == "late"}
        for stream, frame in self.strays | self.lates:
            if stream not in (COEF, PREV) or frame < 1:
                raise ModelError(f"a stray beat or a late start on stream {stream} before frame {frame}")
        # a reset or an early start of frame would fetch the same frame again
        if self.strays | self.lates and (self.reset_pix or any(s in (COEF, PREV) for s, _ in self.early)):
            raise ModelError("stray beats and late starts do not mix with pixel resets or early starts of frame")
        self.held = set()
        self.waited = set()

    def _reset_trackers(self, trackers):
        super()._reset_trackers(trackers)
        self.trackers = trackers

    def _job(self, stream, job):
        if (stream, job) in self.held:
            return []
        if (stream, job) in self.lates and (stream, job) not in self.waited:
            if self._dropping_at_open(stream):
                self.held.add((stream, job))
                return []
            self.waited.add((stream, job))
        return self._fetch(stream, job)

    def _dropping_at_open(self, stream):
        probe = copy.copy(self.trackers[stream])
        probe.queue = deque(probe.queue)
        probe.settle()
        return probe.state == "dropping"

    def _fetch(self, stream, job):
        segments = super()._job(stream, job)
        if (stream, job + 1) in self.strays:
            stray = np.zeros((1,) + segments[0].data.shape[1:], dtype=np.int64)
            segments = segments + [Segment(stray, user=False, last=False)]
        return segments

    def _record(self, f, result, carried):
        for stream in (COEF, PREV):
            if (stream, f) in self.held:
                self.trackers[stream].push(self._fetch(stream, f), in_frame=True)
        record = super()._record(f, result, carried)
        # streams late again right after a late frame of their own that the tracker dropped
        record.late_again = {s for s in (COEF, PREV) if (s, f) in self.waited and (s, f - 1) in self.held}
        return record


# TIMING
# The results of the model do not depend on time, except where a block row runs out of time or s_prevbin_
# is still sending a frame at its vote done. Those cases are built from the timeline of timing.py, each time
# with a lower and an upper bound, and the result is taken only when the bounds agree with a margin. Its
# figures:
#
# From the specification:
#   a binned row j is written during pixel line 8 j + 7, its first word once the line's 32nd pixel has been
#   corrected and binned, 8 to 40 clocks after that pixel is admitted;
#   a block takes 72 to 320 clocks (8 SAD_COLUMNS steps at least);
#   block row k starts when binned rows 8k to 8k + 7 are in the ring, the band holds previous rows up to
#   8k + 7 + R and block row k - 1 is done; it is abandoned at the first word of binned row 8k + 12, the last
#   one 8,192 clocks after the frame's last pixel;
#   binned row j of s_prevbin_, from row 24 on, is written into the band once the block rows that need row
#   j - 24 have finished (block row (j - 24 + R) / 8 and those before it), and s_prevbin_ waits until then;
#   the vote is done 165 to 282 clocks after the last block row (flag fill, the row's votes, read-out);
#   a start of frame waiting for the vote is taken 4 to 16 clocks after it.
# From the bench:
#   the raw source sends W beats a line and then idles HB clocks, and offers the next frame's start HB + VB
#   clocks after the last beat (at once for back_to_back); the sources never pause otherwise;
#   the DMA starts s_prev_ and s_prevbin_ 40 to 150 clocks after a vote done (it reads SHIFT first), and sends
#   s_prevbin_ at one word a clock, each word in the band 2 to 8 clocks later; a pixel is admitted 2 to 10
#   clocks after its s_prev_ beat is offered.
# Frame 2 of the overrun run has the narrow margin, since "just before" leaves little room. Its block row 0
# starts before its ring slot is reused and cannot finish within the 216 clocks of three blocks, with 164
# clocks to spare. A later start gives the same result. The report below gives every margin under 4,000
# clocks.


def timeline_of(run):
    width, height = geometry_of(run)
    starves = {(e[1], e[2]): e[3] for e in run["events"] if e[0] == "starve_prevbin"}
    back_to_back = {e[1] for e in run["events"] if e[0] == "back_to_back"}
    modes = dict(run.get("modes", []))
    # Gaps and stalls only slow the lines down and hold s_prevbin_ for at most the bench's 1,000 stall clocks.
    line_factor = 2 if modes.get("gaps") else 1
    band_slack = STALL_CLOCKS if modes.get("stalls") == 2 else 0
    timeline = Timeline(width, height, *run["timing"], back_to_back=back_to_back, starves=starves,
                        line_factor=line_factor, band_slack=band_slack)
    return timeline.run(run["frames"])


def simulate(run, faults=(), alternative=False):
    spec = spec_of(run)
    loop = BenchLoop(spec, faults, race_late=alternative and run.get("alternative") == "race",
                     reset_before_start=alternative and run.get("alternative") == "apb_start")
    records = loop.run()
    if run.get("fallback"):
        records[-1].fallback_lines = loop.fallback_lines(*run["fallback"])
    if not faults and not alternative:
        run["check"](records)
    return spec, records


def frames_needed(index):
    return max(run["frames"] for run in RUNS if run["scene"] == index)


def write_scene(folder, index, scene):
    folder.mkdir(parents=True, exist_ok=True)
    written = {folder / "raw.hex", folder / "scene.txt"}
    with open(folder / "raw.hex", "w") as handle:
        for frame in scene.raw[:frames_needed(index)]:
            handle.writelines(f"{int(v):04x}\n" for v in frame.reshape(-1))
    lines = [f"tile {scene.width} {scene.height} 0 0"]
    if index in SHARED_COEFFICIENTS:
        owner = SHARED_COEFFICIENTS[index]
        if not (scene.coefficients == scene_of(owner).coefficients).all():
            raise ModelError(f"scene {index} does not share the coefficients of scene {owner}")
        lines.append(f"coef {owner} 0 0 0")
    else:
        written.add(folder / "coef.hex")
        with open(folder / "coef.hex", "w") as handle:
            for a1, a2, a3, g1, o, g in scene.coefficients.tolist():
                handle.write("".join(f"{v & 0xFFFF:04x}" for v in (g, o, g1, a3, a2, a1)) + "\n")
    (folder / "scene.txt").write_text("\n".join(lines) + "\n")
    return written


def run_lines(run):
    width, height = geometry_of(run)
    lines = [f"# generated by {GENERATOR}", f"# {run['summary']}",
             f"scene {run['scene']} 0 0 0",
             f"geometry {width} {height} 0 0",
             f"frames {run['frames']} 0 0 0",
             f"timing {run['timing'][0]} {run['timing'][1]} 0 0"]
    lines += [f"{keyword} {mode} 0 0 0" for keyword, mode in run.get("modes", [])]
    lines += [" ".join(str(v) for v in event) for event in run["events"]]
    return "\n".join(lines) + "\n"


def generate(target, runs=None, quiet=False):
    runs = RUNS if runs is None else runs
    target.mkdir(parents=True, exist_ok=True)
    written = set()
    for index in sorted({run["scene"] for run in runs}):
        written |= write_scene(target / f"scene_{index}", index, scene_of(index))
        owner = SHARED_COEFFICIENTS.get(index)
        if owner is not None and owner not in {run["scene"] for run in runs}:
            written |= write_scene(target / f"scene_{owner}", owner, scene_of(owner))
    summaries = []
    for run in runs:
        folder = target / run["name"]
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "run.txt").write_text(run_lines(run))
        spec, records = simulate(run)
        write_expected(folder, records)
        written |= {folder / name for name in ("run.txt", "expect_pix.hex", "expect_coef.hex", "expect_bin.hex",
                                               "expect_frame.hex")}
        if run.get("fallback"):
            written.add(folder / "expect_fallback.hex")
        if run.get("alternative"):
            _, alternative = simulate(run, alternative=True)
            write_expected(folder, alternative, suffix="_alt")
            written |= {folder / f"expect_{name}_alt.hex" for name in ("pix", "coef", "bin", "frame")}
        summaries.append((run, spec, records))
    (target / "GENERATED").write_text(f"tests/cases/*.hex and *.txt generated by {GENERATOR}\n")
    written.add(target / "GENERATED")
    if not quiet:
        report(summaries)
    return written


def report(summaries):
    for run, spec, records in summaries:
        timeline = timeline_of(run)
        print(f"{run['name']}: scene {run['scene']}, {run['frames']} frames, about {clocks(run, timeline)} clocks")
        for r in records:
            if r.cut:
                print(f"  frame {r.index}: cut by a pixel reset, not compared")
                continue
            print(f"  frame {r.index}: shift {r.global_shift} votes {r.votes} error {r.error:02x} "
                  f"tkeep low {r.keep_low} gate {'open' if r.gate_open else 'shut'} "
                  f"updated {r.updated} changed {r.changed} (o {r.offset_changes}, g {r.gain_changes}) "
                  f"residual {r.residual_rms:.1f} DN")
        for outcome in timeline.outcomes:
            if outcome.abandoned or outcome.margin < 4000:
                print(f"  frame {outcome.frame} block row {outcome.row}: "
                      f"{'abandoned' if outcome.abandoned else 'finishes'} with {outcome.margin} clocks to spare"
                      + (", started before its deadline" if outcome.abandoned and outcome.started_before else ""))
        for frame, margin in sorted(timeline.late.items()):
            print(f"  frame {frame}: s_prevbin_ still sending at the vote done, its last row {margin} clocks later")


def clocks(run, timeline):
    # the timeline's late bounds, plus the bench's stalls
    stalls = {1: 6, 2: 4}.get(dict(run.get("modes", [])).get("stalls"), 0)
    return timeline.clocks + STALL_CLOCKS * stalls


# CHECKS
def compare(written, fresh, committed):
    problems = []
    for path in sorted(written):
        relative = path.relative_to(fresh)
        if not (committed / relative).exists():
            problems.append(f"missing {relative}")
        elif not filecmp.cmp(path, committed / relative, shallow=False):
            problems.append(f"differs {relative}")
    for folder in sorted({p.relative_to(fresh).parts[0] for p in written if p.parent != fresh}):
        if (committed / folder).is_dir():
            for path in sorted((committed / folder).iterdir()):
                if fresh / folder / path.name not in written:
                    problems.append(f"not generated {folder}/{path.name}")
    return problems


def check():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch) / "cases"
        written = generate(fresh, quiet=True)
        problems = compare(written, fresh, CASES)
    for problem in problems:
        print(problem)
    print(f"{len(written)} files compared with {CASES.relative_to(ROOT)}, {len(problems)} differ")
    return not problems


MUTANTS = ["round_down", "no_shift_gate", "history_kept_on_pixel_reset", "apb_reset_ignored", "filler_updates",
           "framing_keeps_clean", "abandoned_rows_vote", "tie_dx_first", "tie_magnitude", "edge_all_candidates",
           "gradient_ignored", "flags_ignored", "inside_ignored", "outside_not_flagged", "tkeep_high_filler",
           "hold_ignored", "binning_unsaturated", "tau_unsaturated", "reset_drops_are_errors",
           "no_error_dropping_at_open", "late_prevbin_error", "late_prevbin_filler", "west_vote_zero",
           "west_vote_dy_bit", "band_frees_early", "gates_unheld", "long_last_line_aligned", "apb_reset_restages",
           "late_start_kept", "gain_hold_ignored", "gain_hold_unheld", "gain_hold_kept_on_error",
           "gain_hold_freezes_offset", "frame_write_at_once", "steps_unheld"]


def lines_of(records):
    return [(r.frame_line(), tuple(r.pixel_lines), tuple(r.coefficient_lines), tuple(r.bin_lines), r.fallback_lines)
            for r in records]


def mutants(names):
    failed = []
    for run in RUNS:
        if names and run["name"] not in names:
            continue
        _, reference = simulate(run)
        caught = []
        refused = []
        for mutant in MUTANTS:
            # a fault that the model cannot run this case with is no catch
            try:
                _, records = simulate(run, faults=[mutant])
            except ModelError as error:
                refused.append(f"{mutant} ({error})")
                continue
            if lines_of(records) != lines_of(reference):
                caught.append(mutant)
        missed = [m for m in run["points"] if m not in caught]
        print(f"{run['name']}: caught {', '.join(caught) or 'none'}"
              + (f"; model refuses {', '.join(refused)}" if refused else "")
              + (f"; MISSED {', '.join(missed)}" if missed else ""))
        if missed:
            failed.append(run["name"])
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Writes the scenes, runs and expected results of tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--mutants", nargs="*", metavar="RUN",
                        help="show which faults of the design change each run's expected results")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(0 if check() else 1)
    if arguments.mutants is not None:
        sys.exit(0 if mutants(arguments.mutants) else 1)
    generate(CASES)


if __name__ == "__main__":
    main()
