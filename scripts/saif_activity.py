#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as mmse_solver_tb/dut")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # PINS FROM SAIF
    # OpenSTA's SAIF reader stops at a name that holds the divider, and every cell of a flat netlist written from the
    # database has one (lane[1].solver/_0123_). The SAIF is turned into lines of pin path, density in transitions per
    # second and duty instead, and the power script sets them pin by pin.
    scope = arguments.scope.split("/")
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TZ \d+\))?(?: \(TX (\d+)\))?.*\(TC (\d+)\)")
    duration = None
    timescale = None
    path = []
    pending = None
    written = 0
    unknown = 0

    with open(arguments.saif) as source, open(arguments.output, "w") as output:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = float(stripped.split()[1].rstrip(")"))
                continue
            if stripped.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", stripped)
                timescale = int(match.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match.group(2)]
                continue
            if stripped.startswith("(INSTANCE"):
                path.append(stripped.split(None, 1)[1])
                continue
            if stripped == "(NET":
                pending = "net"
                continue
            if stripped == ")":
                if pending == "net":
                    pending = None
                elif path:
                    path.pop()
                continue
            match = entry.match(line)
            if not match or pending != "net":
                continue

            # Only the design: its ports, and the ports of its cells one level down.
            if path[:len(scope)] != scope or len(path) > len(scope) + 1:
                continue
            if duration is None or timescale is None:
                sys.exit("SAIF without DURATION or TIMESCALE ahead of its nets")
            name, high, unknown_time, toggles = match.group(1), int(match.group(3)), match.group(4), int(match.group(5))
            if unknown_time and int(unknown_time) > 0:
                unknown += 1
            name = name.replace("\\[", "[").replace("\\]", "]")
            pin = name if len(path) == len(scope) else path[-1] + "/" + name
            density = toggles / (duration * timescale)
            output.write("%s %.6g %.6f\n" % (pin, density, high / duration))
            written += 1

    if written == 0:
        sys.exit("no net of scope %s in %s" % (arguments.scope, arguments.saif))
    print("activity: %d pins from %s, %d with unknown time" % (written, arguments.saif, unknown))


if __name__ == "__main__":
    main()
