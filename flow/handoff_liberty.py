import argparse
import re
import sys
import tomllib

CLOCKS = ("clk_pix", "clk_apb")
# Asynchronous resets carry only the recovery check of their synchronizer,
# and the test inputs are constant in func.
RESETS = ("rst_pix_n", "rst_apb_n")
TEST_INPUTS = ("scan_en", "test_mode")
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("--arcs", required=True)
parser.add_argument("--late", required=True)
parser.add_argument("--early", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--parasitics", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("handoff_liberty: ERROR " + message)


with open(args.model) as model:
    text = model.read()

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.S | re.M)
TIMING = re.compile(r"^      timing\(\) \{\n(.*?)^      \}\n", re.S | re.M)

# PORTS WITHOUT A FUNCTION
# The sign-off configuration lists the port bits that are never read and the
# outputs that are tied, which have no arc.
with open(args.config, "rb") as config:
    allowed = tomllib.load(config).get("allow", [])
unread = {name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]}
constant = {name for entry in allowed if entry["what"] == "constant_output" for name in entry["names"]}

# ARCS BY PIN
pins = {}
for match in PIN.finditer(text):
    name, body = match.groups()
    direction = re.search(r"direction : (\w+);", body).group(1)
    capacitance = float(re.search(r"capacitance : ([0-9.]+);", body).group(1))
    arcs = set(re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', body))
    tree = set(re.findall(r"timing_type : (\w+_clock_tree_path);", body))
    pins[name] = (direction, capacitance, arcs, tree)

problems = []
clocked_inputs = set()
clocked_outputs = set()
for name, (direction, capacitance, arcs, tree) in sorted(pins.items()):
    types = {kind for _, kind in arcs}
    if name in SUPPLIES:
        continue
    if name in CLOCKS:
        if capacitance <= 0 or tree != {"min_clock_tree_path", "max_clock_tree_path"}:
            problems.append("clock %s has capacitance %s and %s" % (name, capacitance, sorted(tree) or "no insertion"))
        continue
    if direction == "input":
        if name in RESETS:
            if types != {"setup_rising"}:
                problems.append("reset %s has %s" % (name, sorted(arcs)))
        elif name in TEST_INPUTS or name in unread:
            if arcs:
                problems.append("%s has arcs %s but should have none" % (name, sorted(arcs)))
        elif {"setup_rising", "hold_rising"} <= types:
            clocked_inputs.add(name)
        else:
            problems.append("input %s has %s" % (name, sorted(arcs) or "no arc"))
    elif direction == "output":
        if name in constant:
            if arcs:
                problems.append("tied output %s has arcs %s" % (name, sorted(arcs)))
        elif "rising_edge" in types:
            clocked_outputs.add(name)
        else:
            problems.append("output %s has %s" % (name, sorted(arcs) or "no arc"))
    else:
        problems.append("pin %s has direction %s" % (name, direction))
for name in CLOCKS + RESETS + TEST_INPUTS + tuple(SUPPLIES):
    if name not in pins:
        problems.append("no pin %s" % name)
if problems:
    fail("; ".join(problems))

# DERATED VALUES
measured = {}
with open(args.arcs) as arcs:
    for line in arcs:
        port, kind, edge, load, value = line.rstrip("\n").split("\t")
        measured.setdefault((port, kind, edge), {})[load] = float(value)
for port in clocked_inputs:
    for key in [(port, kind, edge) for kind in ("setup", "hold") for edge in ("rise", "fall")]:
        if key not in measured:
            fail("no derated %s %s value of %s" % key[1:] + (port,))
for port in clocked_outputs:
    for key in [(port, kind, edge) for kind in ("late", "early", "late_slew", "early_slew") for edge in ("rise", "fall")]:
        if key not in measured:
            fail("no derated %s %s values of %s" % key[1:] + (port,))


def derated(view):
    replaced = {"constraints": 0, "tables": 0}

    def timing_group(port, group):
        body = group.group(1)
        kind = re.search(r"timing_type : (\w+);", body).group(1)
        if kind in ("setup_rising", "hold_rising") and port in clocked_inputs:
            check = kind.split("_")[0]

            def constraint(match):
                replaced["constraints"] += 1
                return '%s_constraint(scalar) {\n          values("%.5f");' % (
                    match.group(1), measured[(port, check, match.group(1))]["-"])

            body = re.sub(r'(rise|fall)_constraint\(scalar\) \{\n\s*values\("[^"]+"\);', constraint, body)
        elif kind == "rising_edge" and port in clocked_outputs:

            def values_at(kind, edge, index):
                values = measured[(port, kind, edge)]
                loads = [load.strip() for load in index.split(",")]
                if any(load not in values for load in loads):
                    fail("%s %s %s has no value at one of the loads %s" % (port, kind, edge, index))
                replaced["tables"] += 1
                return ",".join("%.5f" % values[load] for load in loads)

            def table(match):
                edge, index = match.group(1), match.group(2)
                return 'cell_%s(template_1) {\n          index_1("%s");\n          values("%s");' % (
                    edge, index, values_at(view, edge, index))

            def slew_table(match):
                edge, index = match.group(1), match.group(2)
                return '%s_transition(template_1) {\n          index_1("%s");\n          values("%s");' % (
                    edge, index, values_at(view + "_slew", edge, index))

            body = re.sub(r'cell_(rise|fall)\(template_1\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\("[^"]+"\);', table, body)
            body = re.sub(r'(rise|fall)_transition\(template_1\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\("[^"]+"\);', slew_table, body)
        return "      timing() {\n" + body + "      }\n"

    def pin(match):
        port = match.group(1)
        body = TIMING.sub(lambda group: timing_group(port, group), match.group(2))
        if pins[port][0] == "output":
            body = re.sub(r"capacitance : [0-9.]+;", "capacitance : 0.0000;", body, count=1)
        return '    pin("%s") {\n%s    }\n' % (port, body)

    result = PIN.sub(pin, text)
    if replaced["constraints"] != 4 * len(clocked_inputs) or replaced["tables"] != 4 * len(clocked_outputs):
        fail("replaced %d constraints and %d tables, expected %d and %d" % (
            replaced["constraints"], replaced["tables"], 4 * len(clocked_inputs), 4 * len(clocked_outputs)))
    return result


# SUPPLY PINS
# The model writes the supplies as plain inputs, which a top netlist with
# supplies would then connect as signals. They become pg_pins.
def supplies(model):
    for name, kind in SUPPLIES.items():
        model = re.sub(r'^    pin\("%s"\) \{\n.*?^    \}\n' % name,
                       '    pg_pin("%s") {\n      voltage_name : %s;\n      pg_type : %s;\n    }\n' % (name, name, kind),
                       model, count=1, flags=re.S | re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+);", model, re.M)
    if voltage is None:
        fail("no nom_voltage in %s" % args.model)
    voltages = "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.00);\n" % voltage.group(1)
    model = re.sub(r"(^\s*nom_voltage\s*:.*\n)", lambda line: line.group(1) + voltages, model, count=1, flags=re.M)
    if "voltage_map (VDD" not in model or model.count("pg_pin(") != 2:
        fail("supply pins of %s not converted" % args.model)
    return model


# HEADER
with open(args.grade) as grade:
    grade_text = grade.read()
cell_derates = dict(re.findall(r"set_timing_derate -(late|early) -cell_delay ([0-9.]+)\s*$", grade_text, re.M))
net_derates = dict(re.findall(r"set_timing_derate -(late|early) -net_delay ([0-9.]+)\s*$", grade_text, re.M))
memory_derates = dict(re.findall(r"set_timing_derate -(late|early) -cell_delay ([0-9.]+) \[get_lib_cells \*/sky130_sram", grade_text))
for found in (cell_derates, net_derates, memory_derates):
    if sorted(found) != ["early", "late"]:
        fail("no late and early derates of cells, nets and SRAMs in %s" % args.grade)

for view, path in (("late", args.late), ("early", args.early)):
    other = "early" if view == "late" else "late"
    header = (
        "/*\n"
        " transom_nuc at %s in mode func, from the routed block with %s parasitics.\n"
        " This is the %s view: read it with read_liberty -%s, and the %s view with -%s.\n"
        " The two differ only in clock-to-output, timed %s here.\n"
        " Setup, hold and clock-to-output carry the grade's derates (cells %s and %s, nets %s\n"
        " and %s), timed on the block without uncertainty, so the cell must not be derated\n"
        " again at the top. Clock tree paths and the reset arcs are the timing model's own,\n"
        " without derates. Arcs are timed at ideal input transitions. Outputs carry no pin\n"
        " capacitance, since the wire inside the block is in their arcs, whose tables are\n"
        " indexed by the load outside the port.\n"
        " The SRAM macros have a typical view only, derated by %s and %s inside the block.\n"
        " No port arc passes through a macro, but the clock tree delays include the macros'\n"
        " clock pin loads from that view, and the block's internal slack rests on their timing.\n"
        " Both are estimates.\n"
        "*/\n" % (args.corner, args.parasitics, view, "max" if view == "late" else "min", other, "min" if view == "late" else "max", view,
                  cell_derates["late"], cell_derates["early"], net_derates["late"], net_derates["early"],
                  memory_derates["late"], memory_derates["early"])
    )
    model = supplies(derated(view))
    if view == "early":
        library = "library (transom_nuc_%s) {" % args.corner
        if library not in model:
            fail("no %s in %s" % (library, args.model))
        model = model.replace(library, "library (transom_nuc_%s_early) {" % args.corner, 1)
    with open(path, "w") as out:
        out.write(header + model)

print("handoff_liberty: %d inputs with setup and hold, %d outputs with clock to output" % (len(clocked_inputs), len(clocked_outputs)))
for name in CLOCKS:
    print("handoff_liberty: clock %s, %.4f pF" % (name, pins[name][1]))
print("handoff_liberty: without arcs: %s" % " ".join(sorted(TEST_INPUTS + tuple(unread | constant))))
