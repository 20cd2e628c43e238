import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "crossing"
BUILD = ROOT / "build" / "crossing"
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"

# Wire delay of every synchronizer input, then the extra delay of the
# peer-down and of the alive flag. The last row has both flags arrive 5 ns
# after the toggles, within the 6 ns bound of the constraints.
DELAYS = [(1.5, 0.3, 0.0), (1.5, 0.5, 0.0), (2.0, 0.5, 0.0), (0.5, 5.0, 5.0)]
# Clock edge of the APB reset on which the framing error and the vote done
# come: the defaults of the bench, 24 and 40, and the first edge
EVENT_EDGES = [None, 1]
PHASES = 400
WORKERS = 2
RUN_LIMIT_SECONDS = 600

# Each guard holds the first copy after a restart back by a cycle
GUARDS = [("param_send", "~apb_peer_down_q & "), ("status_send", "~pixel_peer_down_q & ")]
RETURN = ("wire status_return = ~pixel_up & status_pending_q;", "wire status_return = 1'b0;")
VOTE_RESET = "sticky_vote_q    <= 1'b0;"
# Enough phases to meet every reset slip of the bench, 0 to 12, twice
UNRESET_PHASES = 26

RESULT = re.compile(r"^crossing result: delays (\S+)/(\S+)/(\S+) phases (\d+) status_lost (\d+) parameter_dropped (\d+) "
                    r"status_kept (\d+) bench_errors (\d+) worst_status_ns (\S+) worst_staged_ns (\S+)$", re.M)


def fail(message):
    print(f"crossing: FAIL: {message}")
    sys.exit(1)


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def unguarded_copy(work):
    text = (ROOT / "rtl" / "nuc_param_cdc.sv").read_text()
    for signal, term in GUARDS:
        lines = re.findall(rf"^\s*wire {signal}\s*=.*$", text, re.M)
        if len(lines) != 1 or lines[0].count(term) != 1:
            fail(f"no single '{term.strip()}' in the {signal} assignment of rtl/nuc_param_cdc.sv")
        text = text.replace(lines[0], lines[0].replace(term, ""), 1)
    copy = work / "nuc_param_cdc_unguarded.sv"
    copy.write_text(text)
    return copy


def unreturned_copy(work):
    text = (ROOT / "rtl" / "nuc_param_cdc.sv").read_text()
    if text.count(RETURN[0]) != 1:
        fail(f"no single '{RETURN[0]}' in rtl/nuc_param_cdc.sv")
    copy = work / "nuc_param_cdc_unreturned.sv"
    copy.write_text(text.replace(RETURN[0], RETURN[1]))
    return copy


def unreset_copy(work):
    lines = (ROOT / "rtl" / "nuc_param_cdc.sv").read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == VOTE_RESET]
    if len(found) != 1:
        fail(f"no single '{VOTE_RESET}' in rtl/nuc_param_cdc.sv")
    branch = next((line.strip() for line in reversed(lines[:found[0]]) if line.rstrip().endswith("begin")), "")
    if branch != "if (!pixel_reset_n) begin":
        fail(f"'{VOTE_RESET}' is not in the pixel reset branch of rtl/nuc_param_cdc.sv")
    del lines[found[0]]
    copy = work / "nuc_param_cdc_unreset.sv"
    copy.write_text("".join(lines))
    return copy


def compile_bench(work, crossing):
    files = [BENCH / "crossing_tb.sv", BENCH / "sync_model.sv",
             ROOT / "rtl" / "nuc_reset_sync.sv", ROOT / "rtl" / "nuc_clock_gate.sv",
             ROOT / "rtl" / "nuc_apb_regs.sv", crossing,
             CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    for path in files:
        if not path.is_file():
            fail(f"{path} is missing")
    image = work / "crossing.vvp"
    image.unlink(missing_ok=True)
    command = [tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "crossing_tb", "-o", str(image)]
    command += [str(path) for path in files]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        print(compiled.stdout + compiled.stderr)
        fail(f"iverilog failed, see {work / 'compile.log'}")
    return image


def simulate(work, image, case, dump_phase, phases):
    delays, event_edge = case
    wire_delay, peer_down_extra, alive_extra = delays
    name = f"delays_{wire_delay}_{peer_down_extra}_{alive_extra}_edge_{event_edge or 'default'}"
    command = [tool("vvp"), "-n", str(image), f"+wire_delay={wire_delay}", f"+peer_down_extra={peer_down_extra}",
               f"+alive_extra={alive_extra}", f"+phases={phases}"]
    if event_edge is not None:
        command += [f"+framing_edge={event_edge}", f"+vote_edge={event_edge}"]
    if dump_phase is not None:
        command += [f"+dump_phase={dump_phase}", f"+dump_file={work / name}.vcd"]
    log = work / f"{name}.log"
    try:
        ran = subprocess.run(command, capture_output=True, text=True, cwd=work, timeout=RUN_LIMIT_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + "\nstopped after the run limit\n")
        return case, None, f"no result within {RUN_LIMIT_SECONDS} s"
    log.write_text(" ".join(command) + "\n" + ran.stdout + ran.stderr)
    results = RESULT.findall(ran.stdout)
    if ran.returncode != 0:
        return case, None, f"vvp exited with {ran.returncode}, see {log}"
    if len(results) != 1:
        return case, None, f"no result line, see {log}"
    try:
        result = results[0]
        used = tuple(float(value) for value in result[0:3])
        counts = [int(value) for value in result[3:8]]
        worst = [float(value) for value in result[8:10]]
    except ValueError:
        return case, None, f"unreadable result line, see {log}"
    if any(abs(value - wanted) > 1e-6 for value, wanted in zip(used, delays)):
        return case, None, f"the synchronizers ran with {used[0]}/{used[1]}/{used[2]} ns, see {log}"
    if counts[0] != phases:
        return case, None, f"{counts[0]} phases run of {phases}, see {log}"
    return case, {"status_lost": counts[1], "parameter_dropped": counts[2], "status_kept": counts[3],
                  "bench_errors": counts[4], "worst_status": worst[0], "worst_staged": worst[1]}, None


def sweep(name, crossing, dump_phase, phases=PHASES):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    image = compile_bench(work, crossing)
    cases = [(delays, edge) for edge in EVENT_EDGES for delays in DELAYS]
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        runs = list(pool.map(lambda case: simulate(work, image, case, dump_phase, phases), cases))
    print(f"crossing: {crossing.relative_to(ROOT) if crossing.is_relative_to(ROOT) else crossing}")
    totals = {"status_lost": {}, "parameter_dropped": {}, "status_kept": {}}
    for ((wire_delay, peer_down_extra, alive_extra), edge), counts, problem in runs:
        label = (f"crossing: delays {wire_delay}/{peer_down_extra}/{alive_extra} ns, "
                 f"events on edge {edge or '24 and 40'}")
        if counts is None:
            fail(f"{label}: {problem}")
        if counts["bench_errors"]:
            fail(f"{label}: {counts['bench_errors']} bench errors, see {work}")
        print(f"{label}: status lost in {counts['status_lost']} of {phases} phases, "
              f"parameter copy dropped in {counts['parameter_dropped']} of {phases}, "
              f"status kept through a pixel reset in {counts['status_kept']} of {phases} "
              f"(latest status read {counts['worst_status']:.0f} ns after release, "
              f"latest staged {counts['worst_staged']:.0f} ns)")
        for key in totals:
            totals[key][edge] = totals[key].get(edge, 0) + counts[key]
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-fail", action="store_true",
                        help="run on three broken copies of the crossing, each of which must fail")
    parser.add_argument("--cdc", type=Path, help="run on this crossing source instead of rtl/nuc_param_cdc.sv")
    parser.add_argument("--dump", type=int, metavar="PHASE", help="write a VCD of this phase for each run")
    args = parser.parse_args()
    if args.expect_fail and args.cdc:
        fail("--expect-fail and --cdc do not go together")

    started = time.time()
    BUILD.mkdir(parents=True, exist_ok=True)
    if args.expect_fail:
        # Without the guards the first copy after a restart can be acknowledged
        # without being taken, and without the return a copy sent between the
        # APB reset and the pixel side seeing it is lost with its events.
        # Without the pixel reset of the sticky vote done, a vote done held
        # through the APB reset is still reported after a pixel reset.
        unguarded = sweep("unguarded", unguarded_copy(BUILD), args.dump)
        unreturned = sweep("unreturned", unreturned_copy(BUILD), args.dump)
        unreset = sweep("unreset", unreset_copy(BUILD), args.dump, UNRESET_PHASES)
        print(f"crossing: {time.time() - started:.1f} s")
        misses = []
        if not unguarded["status_lost"][None]:
            misses.append("the copy without the guards lost no status")
        if not unguarded["parameter_dropped"][None]:
            misses.append("the copy without the guards dropped no parameter copy")
        if not unreturned["status_lost"][1]:
            misses.append("the copy without the return lost no status on the first edge")
        if not sum(unreset["status_kept"].values()):
            misses.append("the copy without the pixel reset of the vote done kept no status")
        if misses:
            fail(", ".join(misses))
        print("crossing: pass, each broken copy loses what the rule keeps or keeps what it discards")
        return 0

    crossing = Path(os.path.abspath(args.cdc)) if args.cdc else ROOT / "rtl" / "nuc_param_cdc.sv"
    if not crossing.is_file():
        fail(f"{crossing} is missing")
    totals = sweep(crossing.stem if args.cdc else "rtl", crossing, args.dump)
    print(f"crossing: {time.time() - started:.1f} s")
    status_lost = sum(totals["status_lost"].values())
    parameter_dropped = sum(totals["parameter_dropped"].values())
    status_kept = sum(totals["status_kept"].values())
    if status_lost or parameter_dropped or status_kept:
        fail(f"status lost in {status_lost}, parameter copy dropped in {parameter_dropped} "
             f"and status kept through a pixel reset in {status_kept} phases over all runs")
    print("crossing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
