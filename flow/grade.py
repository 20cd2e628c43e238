#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# AUTOMOTIVE GRADE
DATA_TRANSITION_NS = 0.75
CLOCK_TRANSITION_NS = 0.40
CELL_DERATE = (1.09, 0.91)
SRAM_DERATE = (1.14, 0.86)
NET_DERATE = (1.05, 0.95)
ANTENNA_GATE_AREA = 0.06

# Below this an SRAM pin limit is one that no driving cell meets.
UNREACHABLE_NS = 0.1


def fail(message):
    sys.exit(f"grade: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth, index = 0, text.index("{", start)
    while True:
        match = re.compile(r"[{}]").search(text, index)
        if match is None:
            fail("unbalanced braces in a Liberty group")
        depth += 1 if match.group() == "{" else -1
        index = match.end()
        if depth == 0:
            return index


def groups(text, keyword):
    """(name, body) of each top group of that keyword inside text."""
    pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    position = 0
    while match := pattern.search(text, position):
        end = group_end(text, match.start())
        yield match.group(1), text[match.end():end - 1]
        position = end


def attribute(body, name):
    """The value of a simple attribute at this level of the group, or None."""
    flat = re.sub(r"\{[^{}]*\}", "", body)
    while (nested := re.sub(r"\{[^{}]*\}", "", flat)) != flat:
        flat = nested
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", flat)
    return match.group(1).strip() if match else None


def kit_limits(folder):
    """Smallest default, clock-pin and data-pin transition limits over every corner of the kit."""
    paths = sorted(folder.glob("*.lib"))
    if not paths:
        fail(f"no Liberty files in {folder}")
    defaults, clock_pins, data_pins = {}, {}, {}
    cells_seen = 0
    for path in paths:
        text = read(path)
        value = attribute(text[:text.find("cell (") if "cell (" in text else len(text)], "default_max_transition")
        if value is None:
            fail(f"{path.name} has no default_max_transition")
        defaults[path.name] = float(value)
        for cell, body in groups(text, "cell"):
            sequential = re.search(r"\bff\s*\(", body) or "clock_gating_integrated_cell" in body
            if not sequential:
                continue
            cells_seen += 1
            for pin, pin_body in groups(body, "pin"):
                if attribute(pin_body, "direction") != "input":
                    continue
                limit = attribute(pin_body, "max_transition")
                limit = float(limit) if limit is not None else defaults[path.name]
                table = clock_pins if attribute(pin_body, "clock") == "true" else data_pins
                key = f"{path.name} {cell}/{pin}"
                table[key] = min(limit, table.get(key, limit))
    if not cells_seen or not clock_pins or not data_pins:
        fail(f"found no flip-flop or clock gate with clock and data pins in {folder}")
    return defaults, clock_pins, data_pins


def sram_copy(name, lib_folder, lef_folder, out):
    """Run-time Liberty and LEF of one SRAM, and the input buses whose unreachable limit was taken out."""
    libs = sorted(lib_folder.glob(f"{name}_*.lib"))
    if len(libs) != 1:
        fail(f"expected one Liberty view of {name} in {lib_folder}, found {[path.name for path in libs]}")
    text = read(libs[0])
    cells = dict(groups(text, "cell"))
    if name not in cells:
        fail(f"{libs[0].name} has no cell {name}")
    removed, kept = [], []
    pattern = re.compile(r"\b(bus|pin)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position, pieces = 0, []
    while match := pattern.search(text, position):
        end = group_end(text, match.start())
        body = text[match.start():end]
        limit = attribute(body[body.index("{") + 1:-1], "max_transition")
        if limit is not None and float(limit) < UNREACHABLE_NS:
            if attribute(body[body.index("{") + 1:-1], "direction") != "input":
                fail(f"{name} sets {limit} ns on its output {match.group(2)}")
            head = body.index("{") + 1
            inner = re.sub(r"\n[ \t]*max_transition\s*:\s*[0-9.eE+-]+\s*;[^\n]*", "", body[head:], count=1)
            pieces.append(text[position:match.start()] + body[:head] + inner)
            removed.append((match.group(2).split("[")[0], float(limit)))
        else:
            pieces.append(text[position:end])
            if limit is not None:
                kept.append((match.group(2), float(limit)))
        position = end
    pieces.append(text[position:])
    if not removed:
        fail(f"{libs[0].name} has no input limit under {UNREACHABLE_NS} ns; the macro pin list would be stale")
    lib_out = out / libs[0].name
    lib_out.write_text("".join(pieces))

    lef_path = lef_folder / f"{name}.lef"
    lef = read(lef_path)
    inputs = re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+INPUT\s*;", lef, re.M)
    if not inputs:
        fail(f"{lef_path.name} has no input pins")
    if "ANTENNAGATEAREA" in lef:
        fail(f"{lef_path.name} already carries antenna values; check whether the copy is still needed")
    # LEF 5.4 has no antenna gate area on a macro pin, so the copy says 5.7.
    lef = re.sub(r"^VERSION\s+\S+\s*;", "VERSION 5.7 ;", lef, count=1, flags=re.M)
    lef = re.sub(r"^NAMESCASESENSITIVE\s+ON\s*;\n", "", lef, flags=re.M)
    lef = re.sub(r"^(\s*)(DIRECTION\s+INPUT\s*;)", rf"\1\2\n\1ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;", lef, flags=re.M)
    lef_out = out / lef_path.name
    lef_out.write_text(lef)
    buses = sorted({bus for bus, _ in removed})
    return lib_out, lef_out, buses, len(inputs), sorted({limit for _, limit in removed})


def locked(limits_path):
    try:
        return tomllib.loads(read(limits_path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{limits_path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "grade"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "transom_nuc.limits.toml"))
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A" / "libs.ref"
    out = Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)

    # KIT LIMITS
    defaults, clock_pins, data_pins = kit_limits(kit / "sky130_fd_sc_hd" / "lib")
    data_ns = min([DATA_TRANSITION_NS, *defaults.values(), *data_pins.values()])
    clock_ns = min([CLOCK_TRANSITION_NS, *clock_pins.values()])

    # The locked limits may only be met or tightened.
    limits = locked(arguments.limits)
    locked_slew = limits.get("timing", {}).get("max_slew_ns")
    if locked_slew is not None:
        data_ns = min(data_ns, locked_slew)
    typical_percent = limits.get("limits", {}).get("typical_view_derate_percent", 10)
    derate_percent = limits.get("limits", {}).get("derate_percent", 5)
    cell = (max(CELL_DERATE[0], 1 + derate_percent / 100), min(CELL_DERATE[1], 1 - derate_percent / 100))
    net = (max(NET_DERATE[0], 1 + derate_percent / 100), min(NET_DERATE[1], 1 - derate_percent / 100))
    sram = (max(SRAM_DERATE[0], 1 + typical_percent / 100), min(SRAM_DERATE[1], 1 - typical_percent / 100))

    # SRAM VIEWS
    try:
        macros = json.loads(read(arguments.design))["macros"] or []
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{arguments.design}: no macro list ({error})")
    if not macros:
        fail(f"{arguments.design} names no macros")
    views = [sram_copy(name, kit / "sky130_sram_macros" / "lib", kit / "sky130_sram_macros" / "lef", out) for name in macros]
    pins = sorted({bus for view in views for bus in view[2]})

    # SDC
    lines = [
        "# MAXIMUM TRANSITION",
        f"set_max_transition {data_ns:.2f} [current_design]",
        f"set_max_transition -clock_path {clock_ns:.2f} [all_clocks]",
        "",
        "# DERATES",
        f"set_timing_derate -late -cell_delay {cell[0]:.2f}",
        f"set_timing_derate -early -cell_delay {cell[1]:.2f}",
        f"set_timing_derate -late -net_delay {net[0]:.2f}",
        f"set_timing_derate -early -net_delay {net[1]:.2f}",
        "",
        "# SRAM TYPICAL VIEWS",
    ]
    for name in macros:
        lines.append(f"set_timing_derate -late -cell_delay {sram[0]:.2f} [get_lib_cells */{name}]")
        lines.append(f"set_timing_derate -early -cell_delay {sram[1]:.2f} [get_lib_cells */{name}]")
    (out / "grade.tcl").write_text("\n".join(lines) + "\n")

    # FLOW
    make = [
        f"export GRADE_TCL = {out / 'grade.tcl'}",
        f"export GRADE_DATA_TRANSITION = {data_ns:.2f}",
        f"export GRADE_CLOCK_TRANSITION = {clock_ns:.2f}",
        f"export GRADE_CELL_DERATE = {cell[0]:.2f} {cell[1]:.2f}",
        f"export GRADE_SRAM_DERATE = {sram[0]:.2f} {sram[1]:.2f}",
        f"export GRADE_NET_DERATE = {net[0]:.2f} {net[1]:.2f}",
        f"export GRADE_SRAM_LIBS = {' '.join(str(view[0]) for view in views)}",
        f"export GRADE_SRAM_LEFS = {' '.join(str(view[1]) for view in views)}",
        f"export GRADE_SRAM_PINS = {' '.join(pins)}",
    ]
    (out / "grade.mk").write_text("\n".join(make) + "\n")

    tightest_clock = min(clock_pins, key=clock_pins.get)
    print(f"kit default_max_transition {min(defaults.values()):g} ns over {len(defaults)} Liberty files")
    print(f"kit clock pin limit {clock_pins[tightest_clock]:g} ns ({tightest_clock})")
    print(f"transition: data {data_ns:.2f} ns, clock {clock_ns:.2f} ns")
    print(f"derates: cells {cell[0]:.2f}/{cell[1]:.2f}, SRAM {sram[0]:.2f}/{sram[1]:.2f}, nets {net[0]:.2f}/{net[1]:.2f}")
    for name, view in zip(macros, views):
        print(f"{name}: limit {view[4]} ns taken off {' '.join(view[2])}; antenna area on {view[3]} inputs")
    print(f"wrote {out / 'grade.tcl'} and {out / 'grade.mk'}")


if __name__ == "__main__":
    main()
