import collections
import os
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DATABASE"])
block = database.getChip().getBlock()
units = ["lane[0].solver", "lane[1].solver", "lane[2].solver", "rsqrt", "sequencer", "channel_store", "weight_store",
         "axi_regs"]


def is_clock(net):
    return net is not None and net.getSigType() == "CLOCK"


def connected(inst, output):
    terms = inst.getITerms()
    if output:
        return [term.getNet() for term in terms if term.isOutputSignal() and term.getNet() is not None]
    return [term.getNet() for term in terms if term.isInputSignal() and term.getNet() is not None]


def box(shape):
    return f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}"


lines = [f"dbu {block.getDbUnitsPerMicron()}", f"die {box(block.getDieArea())}"]

# ROWS
# Filler cells take up every free site, so the rows stand for them and the 1.2 million fillers are not listed.
for row in block.getRows():
    lines.append(f"row {box(row.getBBox())}")

# CELLS
# A clock cell drives a clock net. A clock load cell drives nothing and hangs on clock nets only.
drivers = set()
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    name = inst.getName().replace("\\", "")
    if kind == "BLOCK":
        lines.append(f"macro {box(inst.getBBox())} {name}")
        continue
    if kind == "CORE_SPACER":
        continue
    outputs = connected(inst, True)
    inputs = connected(inst, False)
    if any(is_clock(net) for net in outputs):
        drivers.add(inst.getId())
        unit = "clock"
    elif not outputs and inputs and all(is_clock(net) for net in inputs):
        unit = "clock"
    elif inst.getSourceType() == "TIMING":
        unit = "repair"
    else:
        unit = next((prefix for prefix in units if name.startswith(prefix + "/")), "other")
    lines.append(f"cell {unit} {box(inst.getBBox())}")

# CLOCK TRUNK
# The trunk is every clock net that feeds a clock buffer or gate. Leaf nets to the flops are left out.
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    if not is_clock(net) or net.getWire() is None:
        continue
    if not any(term.isInputSignal() and term.getInst().getId() in drivers for term in net.getITerms()):
        continue
    walk = odb.dbWirePathItr()
    walk.begin(net.getWire())
    while walk.getNextPath(path):
        while walk.getNextShape(segment):
            if not segment.shape.isVia():
                lines.append(f"trunk {box(segment.shape.getBox())}")

# COUNTS
# A unit, the clock or the macros that come out empty mean a renamed prefix or a database from before routing, and
# the picture would be wrong without showing it.
counts = collections.Counter(line.split()[1] if line.startswith("cell ") else line.split()[0] for line in lines)
for name in units + ["clock", "repair", "other", "macro", "trunk"]:
    print(f"layout picture {name} {counts[name]}")
missing = [name for name in units + ["clock", "macro", "trunk"] if counts[name] == 0]
if missing:
    raise SystemExit("layout picture: nothing found for " + ", ".join(missing))

with open(os.environ["SHAPES"], "w") as listing:
    listing.write("\n".join(lines) + "\n")
