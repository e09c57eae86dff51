#!/usr/bin/env python3
import argparse
import re
import sys

from derate_sdf import read_derates

# LOAD SLOPE OF THE CLOCK-TO-OUTPUT TABLES
# write_timing_model builds each table from the arc's annotated delay at no load plus the output driver's own Liberty
# delay at each load, and the Liberty delay carries no derate. Each step above the value at no load is scaled by
# the late cell derate of the constraints. The value at no load is extrapolated from the first two load points.
TABLE = re.compile(r"\s*cell_(rise|fall)\((\w+)\) \{$")
NUMBERS = re.compile(r'(\s*)(index_1|values)\("([^"]*)"\);$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    derates = read_derates(arguments.sdc)
    late = derates.get(("cell_delay", None), {}).get("late")
    if late is None:
        sys.exit("derate_model: no late cell derate in %s" % arguments.sdc)

    with open(arguments.liberty) as handle:
        lines = handle.readlines()
    templates = {}
    template = None
    for line in lines:
        start = re.match(r"\s*lu_table_template\((\w+)\) \{$", line)
        if start:
            template = start.group(1)
        variable = re.match(r"\s*variable_1 : (\w+);$", line)
        if template and variable:
            templates[template] = variable.group(1)
            template = None

    scaled = 0
    index = None
    table = None
    output = []
    for line in lines:
        start = TABLE.match(line)
        if start and start.group(2) != "scalar":
            if templates.get(start.group(2)) != "total_output_net_capacitance":
                sys.exit("derate_model: table %s is not indexed by output load" % start.group(2))
            table = start.group(2)
            index = None
        numbers = NUMBERS.match(line)
        if table and numbers:
            values = [float(number) for number in numbers.group(3).split(",")]
            if numbers.group(2) == "index_1":
                index = values
            else:
                if index is None or len(index) != len(values) or len(values) < 2:
                    sys.exit("derate_model: table without a load index: %s" % line.strip())
                slope = (values[1] - values[0]) / (index[1] - index[0])
                unloaded = values[0] - slope * index[0]
                values = [unloaded + late * (value - unloaded) for value in values]
                line = '%s%s("%s");\n' % (numbers.group(1), numbers.group(2),
                                          ",".join("%.5f" % value for value in values))
                scaled += 1
                table = None
        output.append(line)
    if not scaled:
        sys.exit("derate_model: no clock-to-output table in %s" % arguments.liberty)
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print("derate_model: %d delay tables of %s scaled above no load by %s" % (scaled, arguments.liberty, late))


if __name__ == "__main__":
    main()
