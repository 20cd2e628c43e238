import argparse
import re
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description="count the logic cells of a synthesized netlist")
parser.add_argument("netlist", help="Verilog netlist from synthesis (1_2_yosys.v)")
parser.add_argument("--top", default="transom_nuc")
args = parser.parse_args()

text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(args.netlist).read_text(), flags=re.S)
modules = {}
for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
    name = match.group(1).lstrip("\\")
    modules[name] = Counter(
        kind.lstrip("\\")
        for kind in re.findall(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", match.group(2), re.M | re.S)
        if kind not in ("input", "output", "inout", "wire", "reg", "assign", "module"))

# Submodules of a hierarchical netlist count once for every instance.
def flatten(name, seen=()):
    if name in seen:
        raise SystemExit(f"recursive module {name}")
    total = Counter()
    for kind, count in modules[name].items():
        if kind in modules:
            for inner, inner_count in flatten(kind, seen + (name,)).items():
                total[inner] += count * inner_count
        else:
            total[kind] += count
    return total

cells = flatten(args.top)

def role(kind):
    base = re.sub(r"^sky130_fd_sc_hd__", "", kind)
    if not kind.startswith("sky130_fd_sc_hd__"):
        return "macro"
    if re.match(r"(fill|decap|tapvpwrvgnd|diode)", base):
        return "fill and tap"
    if re.match(r"(clk)?(dly)?buf|dlygate|dlymetal|clkdlybuf", base):
        return "buffer"
    if base.startswith("conb"):
        return "tie"
    if re.match(r"s?e?df|s?dl[a-z]*clkp|dl[xr]", base):
        return "sequential"
    return "combinational"

roles = Counter()
for kind, count in cells.items():
    roles[role(kind)] += count
logic = roles["sequential"] + roles["combinational"]

print(f"logic cells     {logic:7d}")
for name in ("combinational", "sequential", "buffer", "tie", "fill and tap", "macro"):
    print(f"  {name:<14}{roles[name]:7d}{'' if name in ('combinational', 'sequential') else '  (not counted)'}")
