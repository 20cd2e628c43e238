#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import json
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# AUTOMOTIVE GRADE
CELL_DERATE = (1.09, 0.91)
SRAM_DERATE = (1.14, 0.86)
NET_DERATE = (1.05, 0.95)
DATA_TRANSITION_NS = 0.75
CLOCK_TRANSITION_NS = 0.40
ROUNDING = 1e-6

# Every SDC command is recorded instead of run, and object queries return their pattern, so that
# the file and all it sources are read as the timer would read them, without a netlist.
HARNESS = r"""
proc emit {args} { puts [string map {\n { }} [join $args \x1f]] }
proc record {command args} { emit CALL $command {*}$args }
foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_max_transition
                 set_input_delay set_output_delay set_driving_cell set_load set_case_analysis set_false_path
                 set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing
                 set_input_transition set_max_fanout set_max_capacitance set_propagated_clock set_clock_latency} {
    proc $command {args} [format {record %s {*}$args} $command]
}
foreach kind {ports pins cells nets clocks lib_cells lib_pins} {
    proc get_$kind {args} [format {return "%s:[lindex $args end]"} $kind]
}
proc all_clocks {} { return "clocks:*" }
proc all_inputs {args} { return "ports:<inputs>" }
proc all_outputs {args} { return "ports:<outputs>" }
proc all_registers {args} { return "cells:<registers>" }
proc current_design {args} { return "design:" }
proc get_property {args} { return 1.0 }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {args} { return 0.0 }
rename source real_source
proc source {args} {
    set file [lindex $args end]
    if {[file normalize $file] eq [file normalize /opt/signoff/sdc.tcl]} { return }
    if {![file readable $file]} { error "cannot read $file" }
    emit SOURCE [file join [pwd] $file]
    uplevel #0 [list real_source $file]
}
set ::env(SIGNOFF_MODE) [lindex $argv 0]
set ::SIGNOFF_MODE [lindex $argv 0]
cd [lindex $argv 1]
if {[catch { uplevel #0 [list source [lindex $argv 2]] } message]} {
    emit ERROR $message
    exit 1
}
"""


def read_sdc(sdc, mode, tclsh):
    """The commands that the SDC and every file it sources give in this mode."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as harness:
        harness.write(HARNESS)
    try:
        result = subprocess.run([tclsh, harness.name, mode, str(ROOT), str(sdc)], capture_output=True, text=True, timeout=60)
    finally:
        Path(harness.name).unlink()
    calls, sources, errors = [], [], []
    for line in result.stdout.splitlines():
        words = line.split("\x1f")
        if words[0] == "CALL":
            calls.append(words[1:])
        elif words[0] == "SOURCE":
            sources.append(words[1])
        elif words[0] == "ERROR":
            errors.append(words[1])
    if result.returncode and not errors:
        errors.append(result.stderr.strip() or f"tclsh exited {result.returncode}")
    return calls, sources, errors


def options(words, flags_with_value=()):
    """({flag: value or True}, [positional words])."""
    found, rest, items = {}, [], iter(words)
    for word in items:
        if word.startswith("-") and word[1:2].isalpha():
            found[word[1:]] = next(items) if word[1:] in flags_with_value else True
        else:
            rest.append(word)
    return found, rest


def clock_periods(calls):
    periods = {}
    for command, *words in calls:
        if command == "create_clock":
            found, rest = options(words, ("name", "period", "waveform", "comment"))
            name = found.get("name") or (rest[-1].partition(":")[2] if rest else "")
            periods[name] = float(found["period"])
    return periods


def covers(target, clock):
    kind, _, pattern = target.partition(":")
    return kind == "clocks" and (fnmatch.fnmatchcase(clock, pattern) or clock in pattern.split())


def uncertainties(calls, clocks):
    held = {clock: {"setup": None, "hold": None} for clock in clocks}
    for command, *words in calls:
        if command != "set_clock_uncertainty":
            continue
        found, rest = options(words, ("from", "to", "rise_from", "fall_from", "rise_to", "fall_to"))
        if any(key in found for key in ("from", "to", "rise_from", "fall_from", "rise_to", "fall_to")):
            continue
        sides = [side for side in ("setup", "hold") if side in found] or ["setup", "hold"]
        value, targets = float(rest[0]), rest[1:]
        for clock in clocks:
            if any(covers(target, clock) for target in targets):
                for side in sides:
                    held[clock][side] = value
    return held


def derates(calls):
    """{(target, what, path, side, edge): value}, later commands replacing earlier ones."""
    held = {}
    for command, *words in calls:
        if command != "set_timing_derate":
            continue
        found, rest = options(words)
        value, target = float(rest[0]), rest[1] if len(rest) > 1 else "design:"
        what = [key for key in ("cell_delay", "net_delay", "cell_check") if key in found] or ["cell_delay", "net_delay"]
        paths = [key for key in ("clock", "data") if key in found] or ["clock", "data"]
        sides = [key for key in ("early", "late") if key in found] or ["early", "late"]
        edges = [key for key in ("rise", "fall") if key in found] or ["rise", "fall"]
        for case in itertools.product(what, paths, sides, edges):
            held[(target, *case)] = value
    return held


def transitions(calls):
    design, clock = None, {}
    for command, *words in calls:
        if command != "set_max_transition":
            continue
        found, rest = options(words)
        value, targets = float(rest[0]), rest[1:]
        for target in targets:
            if target.startswith("design:") and "clock_path" not in found:
                design = value
            elif target.startswith("clocks:") and "data_path" not in found:
                clock[target] = value
    return design, clock


def weakest(values, pick):
    return "unset" if None in values else f"{pick(values):g}"


def judge(sdc, mode, limits, macros, tclsh):
    calls, sources, errors = read_sdc(sdc, mode, tclsh)
    faults = [f"the SDC cannot be read: {message}" for message in errors]
    if errors:
        return faults, sources[1:]

    # CLOCKS
    periods = clock_periods(calls)
    entries = [entry for entry in limits.get("timing", {}).get("clock", []) if mode in entry.get("modes", [mode])]
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        matched = [clock for clock in periods if any(fnmatch.fnmatchcase(clock, name) for name in names)]
        if not matched:
            faults.append(f"no clock matches the locked {names}")
    held = uncertainties(calls, periods)
    for clock, period in periods.items():
        entry = next((entry for entry in entries if any(fnmatch.fnmatchcase(clock, name) for name in
                      (entry["name"] if isinstance(entry["name"], list) else [entry["name"]]))), None)
        if entry is None:
            faults.append(f"{clock} has no locked period")
            continue
        if "period_ns" in entry and period > entry["period_ns"] + ROUNDING:
            faults.append(f"{clock} period {period:g} ns, locked at {entry['period_ns']:g}")
        hold, setup = entry.get("uncertainty_ns", [0, 0])
        for side, bar in (("setup", setup), ("hold", hold)):
            value = held[clock][side]
            if value is None or value < bar - ROUNDING:
                faults.append(f"{clock} {side} uncertainty {value} ns, locked at {bar:g}")

    # DERATES
    table = derates(calls)
    cases = list(itertools.product(("clock", "data"), ("rise", "fall")))
    for what, (late, early) in (("cell_delay", CELL_DERATE), ("net_delay", NET_DERATE)):
        values = [table.get(("design:", what, *case[:1], "late", *case[1:])) for case in cases]
        if None in values or min(values) < late - ROUNDING:
            faults.append(f"-late -{what} on the design is {weakest(values, min)}, the grade needs {late:g}")
        values = [table.get(("design:", what, *case[:1], "early", *case[1:])) for case in cases]
        if None in values or max(values) > early + ROUNDING:
            faults.append(f"-early -{what} on the design is {weakest(values, max)}, the grade needs {early:g}")
    for macro in macros:
        own = {key[1:]: value for key, value in table.items() if key[0].startswith("lib_cells:")
               and fnmatch.fnmatchcase(macro, key[0].partition(":")[2].rpartition("/")[2])}
        values = [own.get(("cell_delay", path, "late", edge)) for path, edge in cases]
        if None in values or min(values) < SRAM_DERATE[0] - ROUNDING:
            faults.append(f"-late -cell_delay on {macro} is {weakest(values, min)}, the grade needs {SRAM_DERATE[0]:g}")
        values = [own.get(("cell_delay", path, "early", edge)) for path, edge in cases]
        if None in values or max(values) > SRAM_DERATE[1] + ROUNDING:
            faults.append(f"-early -cell_delay on {macro} is {weakest(values, max)}, the grade needs {SRAM_DERATE[1]:g}")

    # TRANSITION
    design, clock = transitions(calls)
    if design is None or design > DATA_TRANSITION_NS + ROUNDING:
        faults.append(f"max transition on the design is {design}, the grade needs {DATA_TRANSITION_NS:g} ns")
    for name in periods:
        value = min((value for target, value in clock.items() if covers(target, name)), default=None)
        value = value if value is not None else design
        if value is None or value > CLOCK_TRANSITION_NS + ROUNDING:
            faults.append(f"max transition on {name}'s clock nets is {value}, the grade needs {CLOCK_TRANSITION_NS:g} ns")
    return faults, sources[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="?", default="constraints/transom_nuc.sdc")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only when the SDC is rejected")
    parser.add_argument("--limits", default="signoff/transom_nuc.limits.toml")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    tclsh = shutil.which("tclsh")
    if tclsh is None:
        sys.exit("check_grade: no tclsh on PATH")
    sdc = (ROOT / arguments.sdc) if not Path(arguments.sdc).is_absolute() else Path(arguments.sdc)
    if not sdc.is_file():
        sys.exit(f"check_grade: no SDC at {arguments.sdc}")
    limits = tomllib.loads((ROOT / arguments.limits).read_text())
    macros = json.loads((ROOT / arguments.design).read_text()).get("macros") or []
    modes = sorted({mode for entry in limits.get("timing", {}).get("clock", []) for mode in entry.get("modes", [])}) or ["func"]

    rejected = False
    for mode in modes:
        faults, sources = judge(sdc, mode, limits, macros, tclsh)
        read = ", ".join(Path(path).relative_to(ROOT).as_posix() if Path(path).is_relative_to(ROOT) else path for path in sources)
        print(f"{mode}: read {arguments.sdc}" + (f" and {read}" if read else ""))
        for fault in faults:
            print(f"  FAIL {fault}")
        if not faults:
            print("  grade held: derates, transitions, periods and uncertainties")
        rejected |= bool(faults)

    if arguments.expect_fail:
        print("rejected, as expected" if rejected else "accepted, but it should have been rejected")
        sys.exit(0 if rejected else 1)
    sys.exit(1 if rejected else 0)


if __name__ == "__main__":
    main()
