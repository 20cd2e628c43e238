import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("block", help="the block's netlist from synthesis, changed in place")
parser.add_argument("unit", help="the netlist of nuc_drift synthesized on its own")
parser.add_argument("--instance", default="drift")
args = parser.parse_args()


def fail(message):
    print(f"drift_netlist: ERROR {message}")
    sys.exit(1)


def modules(text):
    found = {}
    for match in re.finditer(r"^module (\S+?)\s*\((.*?)\);\n(.*?)^endmodule\n", text, re.M | re.S):
        found[match.group(1)] = match
    return found


def ports(body):
    return sorted(re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M))


block_text = open(args.block).read()
unit_text = open(args.unit).read()
block_modules = modules(block_text)
unit_modules = modules(unit_text)

name = f"\\nuc_drift$transom_nuc.{args.instance}"
if name not in block_modules:
    fail(f"no module {name} in {args.block}")
if list(unit_modules) != ["nuc_drift"]:
    fail(f"{args.unit} holds {', '.join(unit_modules) or 'no module'}, not nuc_drift alone")
old = block_modules[name]
new = unit_modules["nuc_drift"]
if ports(old.group(3)) != ports(new.group(3)):
    fail("the ports of the two netlists differ")

replacement = f"module {name} ({new.group(2)});\n{new.group(3)}endmodule\n"
block_text = block_text[:old.start()] + replacement + block_text[old.end():]
open(args.block, "w").write(block_text)
cells = len(re.findall(r"^\s+sky130_fd_sc_hd__\w+\s", new.group(3), re.M))
print(f"drift_netlist: {name} replaced by the unit's own synthesis, {cells} cells, ports equal")
