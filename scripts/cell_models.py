#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of every group of this kind, by brace depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def top_level(body):
    """The body with every nested group removed."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, top_level(body))
    return match.group(1).strip() if match else None


# EXPRESSIONS
def expression(text, names):
    """A Liberty boolean function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        # Two operands side by side mean AND.
        if operand_start and previous is not None and (re.match(r"[A-Za-z0-9_]", previous) or previous in ")'"):
            output.append("&")
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ValueError("unknown name %s in '%s'" % (token, text))
            output.append(names[token])
        elif token in "01":
            output.append("1'b" + token)
        elif token == "!":
            output.append("~")
        elif token in "*&":
            output.append("&")
        elif token in "+|":
            output.append("|")
        elif token in "^()":
            output.append(token)
        else:
            raise ValueError("operator %s in '%s'" % (token, text))
        previous = token
    return " ".join(output)


# MODELS
def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = pin_body
    ports = []
    lines = []
    names = {}
    for pin, pin_body in pins.items():
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise ValueError("pin %s of %s has direction %s" % (pin, name, direction))
        ports.append("  %s logic %s" % (direction, pin))
        names[pin] = pin

    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    integrated_gate = attribute(body, "clock_gating_integrated_cell")

    if integrated_gate:
        if integrated_gate != "latch_posedge_precontrol":
            raise ValueError("%s is a %s clock gate" % (name, integrated_gate))
        clock = enable = test = output = None
        for pin, pin_body in pins.items():
            if attribute(pin_body, "clock_gate_clock_pin") == "true":
                clock = pin
            elif attribute(pin_body, "clock_gate_enable_pin") == "true":
                enable = pin
            elif attribute(pin_body, "clock_gate_test_pin") == "true":
                test = pin
            elif attribute(pin_body, "clock_gate_out_pin") == "true":
                output = pin
        if None in (clock, enable, output):
            raise ValueError("clock gate %s lacks a clock, enable or output pin" % name)
        opened = enable if test is None else "%s | %s" % (enable, test)
        lines.append("  logic state;")
        lines.append("  always_latch if (!%s) state = %s;" % (clock, opened))
        lines.append("  assign %s = %s & state;" % (output, clock))
    else:
        for states, state_body in flops + latches:
            state, inverse = [part.strip() for part in states.split(",")]
            names[state] = "state"
            names[inverse] = "~state"
            for forbidden in ("clear", "preset"):
                if attribute(state_body, forbidden):
                    raise ValueError("%s has a %s, which no model here handles" % (name, forbidden))
        if len(flops) + len(latches) > 1:
            raise ValueError("%s holds more than one state" % name)
        if flops:
            state_body = flops[0][1]
            clocked_on = attribute(state_body, "clocked_on")
            match = re.fullmatch(r"(!?)\s*([A-Za-z_]\w*)", clocked_on)
            if not match:
                raise ValueError("%s is clocked on '%s'" % (name, clocked_on))
            edge = "negedge" if match.group(1) else "posedge"
            lines.append("  logic state;")
            lines.append("  always @(%s %s) state <= %s;" % (edge, match.group(2),
                                                             expression(attribute(state_body, "next_state"), names)))
        if latches:
            state_body = latches[0][1]
            lines.append("  logic state;")
            lines.append("  always_latch if (%s) state = %s;" % (expression(attribute(state_body, "enable"), names),
                                                                   expression(attribute(state_body, "data_in"), names)))
        for pin, pin_body in pins.items():
            if attribute(pin_body, "direction") != "output":
                continue
            function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            if function is None:
                raise ValueError("output %s of %s has no function" % (pin, name))
            lines.append("  assign %s = %s;" % (pin, expression(function, names)))

    return "module %s (\n%s\n);\n%s\nendmodule\n" % (name, ",\n".join(ports), "\n".join(lines))


# NETLIST
def used_cells(paths):
    used = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z_]\w*_ASAP7_75t_\w+)\s", line)
                if match:
                    used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()

    used = used_cells(arguments.netlist)
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_%s_nldm_*.lib*" % arguments.corner)))
    if not paths:
        sys.exit("no Liberty files in %s" % library)

    models = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            if name in used and name not in models:
                models[name] = model(name, body)

    missing = sorted(used - set(models))
    if missing:
        sys.exit("no Liberty model for: %s" % " ".join(missing))
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/cell_models.py from the kit's Liberty (%s).\n" % arguments.corner)
        for name in sorted(models):
            handle.write(models[name])
    print("cell models: %d written to %s" % (len(models), arguments.output))


if __name__ == "__main__":
    main()
