#!/usr/bin/env python3
import argparse
import re
import sys

# DERATES FROM THE SDC
# The derates are read from write_sdc's output, as the constraints and the grade left them. Only the forms that the
# project's constraints use are understood. Any other stops the run, since it would be left out of the delays.
DERATE = re.compile(r"set_timing_derate\s+(?P<options>(?:-\S+\s+)*)(?P<value>[\d.]+)"
                    r"(?:\s+\[get_lib_cells \{(?P<cells>[^}]*)\}\])?\s*$")


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("set_timing_derate"):
                continue
            match = DERATE.fullmatch(line)
            if not match:
                sys.exit("derate_sdf: unread derate in %s: %s" % (path, line))
            options = match.group("options").split()
            sides = [option[1:] for option in options if option in ("-early", "-late")]
            kinds = [option[1:] for option in options if option in ("-cell_delay", "-net_delay")]
            others = [option for option in options if option not in ("-early", "-late", "-cell_delay", "-net_delay")]
            if len(sides) != 1 or others:
                sys.exit("derate_sdf: derate form not handled in %s: %s" % (path, line))
            kinds = kinds or ["cell_delay", "net_delay"]
            cells = match.group("cells")
            for kind in kinds:
                if cells and kind != "cell_delay":
                    sys.exit("derate_sdf: net derate on library cells in %s: %s" % (path, line))
                scope = (kind, cells.split("/")[-1] if cells else None)
                derates.setdefault(scope, {})[sides[0]] = float(match.group("value"))
    return derates


def factor(derates, kind, cell, side):
    for scope in ((kind, cell), (kind, None)):
        if scope in derates and side in derates[scope]:
            return derates[scope][side]
    return 1.0


# SDF
TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def scale_line(line, early, late):
    def scale(match):
        low, typical, high = match.groups()
        low = "%.3f" % (float(low) * early) if low else low
        high = "%.3f" % (float(high) * late) if high else high
        return "(%s:%s:%s)" % (low, typical, high)

    scaled, count = TRIPLE.subn(scale, line)
    if count == 0:
        sys.exit("derate_sdf: no delay triple in: %s" % line.strip())
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    derates = read_derates(arguments.sdc)
    if not derates:
        sys.exit("derate_sdf: no set_timing_derate in %s" % arguments.sdc)

    design = None
    cell = None
    counts = {"cell": 0, "net": 0, "check": 0}
    skipped = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        for line in source:
            # Timing checks are left to the Liberty, which evaluates them at the slews of the session; the SDF's
            # rounded copies would only stand in for them.
            if skipped or line.lstrip().startswith("(TIMINGCHECK"):
                skipped += line.count("(") - line.count(")")
                counts["check"] += 1
                continue
            celltype = re.match(r'\s*\(CELLTYPE "([^"]+)"\)', line)
            if celltype:
                cell = celltype.group(1)
            design_line = re.match(r'\s*\(DESIGN "([^"]+)"\)', line)
            if design_line:
                design = design_line.group(1)
            if "(IOPATH" in line:
                line = scale_line(line, factor(derates, "cell_delay", cell, "early"),
                                  factor(derates, "cell_delay", cell, "late"))
                counts["cell"] += 1
            elif "(INTERCONNECT" in line:
                if cell != design:
                    sys.exit("derate_sdf: interconnect outside the top cell, in %s" % cell)
                line = scale_line(line, factor(derates, "net_delay", None, "early"),
                                  factor(derates, "net_delay", None, "late"))
                counts["net"] += 1
            output.write(line)
    if not counts["cell"] or not counts["net"]:
        sys.exit("derate_sdf: %d cell and %d net delays in %s" % (counts["cell"], counts["net"], arguments.sdf))
    for (kind, cells), sides in sorted(derates.items(), key=str):
        print("derate %s%s: early %s, late %s" % (kind, " of " + cells if cells else "",
                                                  sides.get("early", 1.0), sides.get("late", 1.0)))
    print("derated %d cell arcs and %d nets into %s; left out %d lines of timing checks"
          % (counts["cell"], counts["net"], arguments.output, counts["check"]))


if __name__ == "__main__":
    main()
