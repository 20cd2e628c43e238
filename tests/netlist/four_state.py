import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402

CONTROL = ["s_raw_tready", "s_coef_tready", "s_prev_tready", "s_prevbin_tready",
           "m_pix_tvalid", "m_pix_tuser", "m_pix_tlast",
           "m_coef_tvalid", "m_coef_tuser", "m_coef_tlast", "m_coef_tkeep",
           "m_bin_tvalid", "m_bin_tuser", "m_bin_tlast",
           "apb_pready", "apb_pslverr", "irq"]
DATA = ["m_pix_tdata", "m_coef_tdata", "m_bin_tdata"]
READS = ["ID", "STATUS", "ID", "STATUS", "STATUS"]
ID_UPPER = 0x4E5503

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default=str(netlist.DEFAULT_NETLIST))
parser.add_argument("--no-reset", action="store_true", help="never assert the resets, which must fail")
parser.add_argument("--work", default=str(netlist.ROOT / "build" / "netlist" / "four_state"))
args = parser.parse_args()

started = time.time()
work = Path(args.work) / ("no_reset" if args.no_reset else "normal")
if not Path(args.netlist).is_file():
    netlist.fail(f"netlist {args.netlist} is missing")
print(f"netlist {args.netlist}{', resets never asserted' if args.no_reset else ''}")
output = netlist.compile_and_run(work, Path(__file__).with_name("four_state_tb.sv"), "four_state_tb",
                                 Path(args.netlist), ["+no_reset"] if args.no_reset else [], "simulation.log")

failures = []


def report(name, ok, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# OUTPUTS
for line in re.findall(r"^(?:pixel|apb) checks from .*$", output, re.M):
    print(line)
outputs = {}
for match in re.finditer(r"^output (\w+) samples (\d+) unknown (\d+) first_unknown (-?[\d.]+)$", output, re.M):
    outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))

first = None
for name in CONTROL + DATA:
    if name not in outputs:
        report(name, False, "no result in the simulation log")
        continue
    samples, unknown, when = outputs[name]
    if unknown and (first is None or when < first[1]):
        first = (name, when)
    if name in CONTROL:
        report(name, samples > 0 and unknown == 0, f"{samples} samples, {unknown} unknown"
               + (f", first at {when:.3f} ns" if unknown else ""))
    else:
        report(name, unknown == 0, f"{samples} samples with tvalid high, {unknown} unknown"
               + (f", first at {when:.3f} ns" if unknown else ""))

# REGISTER READS
reads = re.findall(r"^read (\w+) address (\w+) done (\d) waits (\d+) data (\w+) pslverr (\S) time ([\d.]+)$", output, re.M)
report("read count", [read[0] for read in reads] == READS, f"{len(reads)} reads completed, {len(READS)} issued")
for register, address, done, waits, data, error, when in reads:
    known = re.fullmatch(r"[0-9a-f]{8}", data) is not None
    value = int(data, 16) if known else None
    if register == "ID":
        right = known and value >> 8 == ID_UPPER
        expected = f"{ID_UPPER:06x}nn"
    else:
        right = known and value >> 2 == 0
        expected = "0000000x with bits 31:2 clear"
    if not known and (first is None or float(when) < first[1]):
        first = (f"apb_prdata ({register})", float(when))
    report(f"read {register} at {float(when):.1f} ns", done == "1" and error == "0" and right,
           f"{data} after {waits} wait states, pslverr {error}, expected {expected}")
summary = re.search(r"^reads (\d+) unknown (\d+) first_unknown (-?[\d.]+)$", output, re.M)
if summary is None:
    report("apb_prdata", False, "no result in the simulation log")
else:
    unknown, when = int(summary.group(2)), float(summary.group(3))
    if unknown and (first is None or when < first[1]):
        first = ("apb_prdata", when)
    report("apb_prdata", unknown == 0, f"{unknown} unknown samples in the access phases")

# The flop or gate behind each unknown output, found through buffers, names
# the register that lacks a reset.
unknown_outputs = [name for name in CONTROL + DATA if name in outputs and outputs[name][1]]
if unknown_outputs:
    design = netlist.Netlist(args.netlist)
    for name in unknown_outputs:
        origins = set()
        for bit in design.port_bits(name):
            net = design.find(bit)
            while len(design.drivers.get(net, [])) == 1:
                instance, _ = design.drivers[net][0]
                if netlist.BUFFER.match(instance.cell) or netlist.INVERTER.match(instance.cell):
                    net = design.net(instance, "A")
                    continue
                origins.add(f"{instance.name} ({instance.cell})")
                break
        print(f"{name} unknown, driven by {', '.join(sorted(origins)[:4]) or 'no cell'}")

end = re.search(r"^end ([\d.]+)$", output, re.M)
print(f"simulated {float(end.group(1)) if end else 0:.0f} ns of design time, run took {time.time() - started:.0f} s")
if first:
    print(f"first unknown output: {first[0]} at {first[1]:.3f} ns")
if failures or end is None:
    print(f"FAIL: {len(failures)} checks failed")
    sys.exit(1)
print(f"PASS: no control output unknown after reset, {len(reads)} register reads known")
