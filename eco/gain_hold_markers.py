import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--out", required=True)
parser.add_argument("--halo", type=float, default=20.0)
args = parser.parse_args()


def block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start = block(args.start)
final = block(args.final)
old = {inst.getName() for inst in start.getInsts()}
units = final.getDbUnitsPerMicron()

# MARKERS
# One box a new cell, in the detailed router's report format, which the
# layout picture reads as markers.
count = 0
with open(args.out, "w") as report:
    for inst in final.getInsts():
        name = inst.getName()
        if name in old or inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        report.write("violation type: ECO cell\n")
        report.write(f"\tsrcs: inst:{name}\n")
        report.write("\tbbox = ({:.4f}, {:.4f}) - ({:.4f}, {:.4f}) on Layer met1\n".format(
            box.xMin() / units - args.halo, box.yMin() / units - args.halo,
            box.xMax() / units + args.halo, box.yMax() / units + args.halo))
        count += 1
print(f"gain_hold_markers: {count} new cells")
if count == 0:
    raise SystemExit("no new cell found")
