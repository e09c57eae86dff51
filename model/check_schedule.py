import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_model  # noqa: E402
import lane_schedule  # noqa: E402
from lane_schedule import (FIRST_ISSUE, INIT_READ, LENGTH_LIMIT, READ_AFTER_WRITE,  # noqa: E402
                           RSQRT_LATENCY, SHIFT_READ, TONE_PERIODS, W_PORT, WRITEBACK)
from rsqrt import rsqrt  # noqa: E402

HANDOFF_LIMIT = 6
MAC_COUNTS = {"gram": 40, "cholesky": 16, "forward": 40, "back": 40}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Entry:
    def __init__(self, cycle):
        self.cycle = cycle
        self.op = None
        self.request = None


def rom_text(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"  // SCHEDULE ROM\n.*?    case \(position_next\)\n(.*?)      default: word_next = ", text, re.S)
    return match.group(1) if match else None


def parse_rom(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"  // SCHEDULE ROM\n.*?    case \(position_next\)\n(.*?)      default: word_next = ", text, re.S)
    if not match:
        raise SystemExit("FAIL no SCHEDULE ROM in %s" % path)
    weight = re.search(r"localparam int WEIGHT_REQUEST = (\d+);", text)
    if not weight:
        raise SystemExit("FAIL no WEIGHT_REQUEST in %s" % path)
    entries = {}
    for line in match.group(1).splitlines():
        found = re.fullmatch(r"\s*8'd(\d+): word_next = (.*);", line)
        if not found:
            raise SystemExit("FAIL unparsed ROM line: %s" % line.strip())
        cycle = int(found.group(1))
        body = found.group(2)
        entry = Entry(cycle)
        request = re.fullmatch(r"request\(2'd(\d)\)", body)
        if request:
            entry.request = int(request.group(1))
        else:
            wrapped = re.fullmatch(r"with_request\((mac\(.*\)), 2'd(\d)\)", body)
            if wrapped:
                body = wrapped.group(1)
                entry.request = int(wrapped.group(2))
            mac = re.fullmatch(r"mac\(([^)]*)\)", body)
            if not mac:
                raise SystemExit("FAIL unparsed ROM word: %s" % body)
            fields = [field.strip() for field in mac.group(1).split(",")]
            if len(fields) != 8:
                raise SystemExit("FAIL ROM word with %d fields: %s" % (len(fields), body))
            a, b, conjugate, subtract, init, last, dest, shift = fields
            entry.op = {
                "a": a, "b": b,
                "conjugate": conjugate == "CONJUGATE",
                "subtract": subtract == "SUBTRACT",
                "init": init[len("INIT_"):], "source": dest,
                "last": last == "LAST", "dest": dest, "shift": shift[len("SHIFT_"):],
            }
        if cycle in entries:
            raise SystemExit("FAIL cycle %d twice in the ROM" % cycle)
        entries[cycle] = entry
    return entries, int(weight.group(1))


def move_early(entries, cycle):
    if cycle not in entries:
        raise SystemExit("no ROM entry at cycle %d" % cycle)
    moved = entries.pop(cycle)
    previous = entries.pop(cycle - 1, None)
    moved.cycle = cycle - 1
    entries[cycle - 1] = moved
    if previous is not None:
        previous.cycle = cycle
        entries[cycle] = previous
    print("moved the entry of cycle %d to cycle %d" % (cycle, cycle - 1))


# STATIC CHECKS
def op_reads(op):
    reads = [op["a"], op["b"]]
    return reads


def init_reads(op):
    mode, source = op["init"], op["source"]
    if mode in ("DIAGONAL", "OFF", "BACK"):
        return [source]
    if mode == "FORWARD":
        return [source, "K%s" % source[1]]
    return []


def shift_reads(op):
    mode = op["shift"]
    if mode == "GRAM_OFF":
        return ["K%s" % op["dest"][1], "K%s" % op["dest"][2]]
    if mode == "SCALE":
        return ["E%s" % op["b"][1]]
    if mode == "SCALE_FORWARD":
        return ["E0", "K0"]
    if mode == "SCALE_WEIGHT":
        return ["E%s" % op["b"][1], "K%s" % op["dest"][1]]
    if mode == "SCALE_BACK":
        return ["E3", "K3"]
    return []


def static_check(entries, weight_request, failures):
    def fail(text):
        failures.append(text)

    writes = {}        # register -> list of (cycle the value lands, writer cycle)
    reads = []         # (register, read cycle, reader description)
    blocks = []
    current = None
    requests = []
    for cycle in sorted(entries):
        entry = entries[cycle]
        if cycle < FIRST_ISSUE:
            fail("entry at cycle %d before the first issue cycle %d" % (cycle, FIRST_ISSUE))
        if entry.request is not None:
            requests.append((cycle, entry.request))
            reads.append(("D%d" % entry.request, cycle, "rsqrt request %d at %d" % (entry.request, cycle)))
        op = entry.op
        if op is None:
            continue
        starts = op["init"] != "ACCUMULATE"
        if starts and current is not None:
            fail("cycle %d starts a dot product while the one from cycle %d is open" % (cycle, current["first"]))
            current = None
        if not starts and current is None:
            fail("cycle %d accumulates with no open dot product" % cycle)
            continue
        if starts:
            current = {"first": cycle, "ops": [], "dest": op["dest"], "shift": op["shift"], "init": op["init"],
                       "source": op["source"]}
            for register in init_reads(op):
                reads.append((register, cycle + INIT_READ, "init of cycle %d" % cycle))
        if op["dest"] != current["dest"] or op["shift"] != current["shift"]:
            fail("cycle %d changes destination or shift inside the dot product from %d" % (cycle, current["first"]))
        current["ops"].append(cycle)
        for register in op_reads(op):
            if register.startswith("R"):
                reads.append(("R%s" % register[1], cycle, "operand of cycle %d" % cycle))
            else:
                reads.append((register, cycle, "operand of cycle %d" % cycle))
        if op["last"]:
            for register in shift_reads(op):
                reads.append((register, cycle + SHIFT_READ, "shift of cycle %d" % cycle))
            landed = cycle + WRITEBACK
            writes.setdefault(op["dest"], []).append((landed, cycle))
            if op["shift"] == "GRAM_DIAGONAL":
                writes.setdefault("K%s" % op["dest"][1], []).append((landed, cycle))
            if op["shift"] in ("SCALE_WEIGHT", "SCALE_BACK"):
                writes.setdefault("W%s" % op["dest"][1:], []).append((cycle + W_PORT, cycle))
            current["last"] = cycle
            blocks.append(current)
            current = None
    if current is not None:
        fail("dot product from cycle %d never ends" % current["first"])

    # rsqrt requests, results and slots
    if [index for _, index in requests] != [0, 1, 2, 3]:
        fail("rsqrt requests are %s, expected 0, 1, 2, 3 in order" % [index for _, index in requests])
    for cycle, index in requests:
        landed = cycle + RSQRT_LATENCY
        writes.setdefault("R%d" % index, []).append((landed, cycle))
        writes.setdefault("E%d" % index, []).append((landed, cycle))
    for period in TONE_PERIODS.values():
        slots = [cycle % period for cycle, _ in requests]
        if len(set(slots)) != len(slots):
            fail("rsqrt requests share a slot modulo %d: %s" % (period, slots))

    # read after write against the last writer issued before the reader
    for register, read_cycle, reader in reads:
        if register == "NONE":
            continue
        issued = int(reader.split()[-1])
        earlier = [item for item in writes.get(register, []) if item[1] < issued]
        if not earlier:
            if register[0] != "X":
                fail("%s reads %s, which no earlier op writes" % (reader, register))
            continue
        landed, writer = max(earlier, key=lambda item: item[1])
        if landed >= read_cycle:
            fail("%s reads %s in cycle %d, but the write from cycle %d lands at the end of cycle %d" % (
                reader, register, read_cycle, writer, landed))

    # MAC counts
    counts = {name: 0 for name in MAC_COUNTS}
    x_writes = {}
    for block in blocks:
        dest, shift, init = block["dest"], block["shift"], block["init"]
        if shift.startswith("GRAM"):
            category = "gram"
        elif dest[0] in "OD":
            category = "cholesky"
        else:
            previous = x_writes.get(dest)
            if init == "FORWARD" or shift == "SCALE_FORWARD" or (shift == "SCALE" and previous == "forward"):
                category = "forward"
            else:
                category = "back"
            x_writes[dest] = category
        counts[category] += len(block["ops"])
    for name, expected in MAC_COUNTS.items():
        if counts[name] != expected:
            fail("%s has %d MACs, expected %d" % (name, counts[name], expected))

    # length, hand-off and shared slots
    last_landing = max(landed for items in writes.values() for landed, _ in items)
    if weight_request > LENGTH_LIMIT - 1:
        fail("w_req in cycle %d, after cycle %d" % (weight_request, LENGTH_LIMIT - 1))
    if last_landing >= weight_request:
        fail("a write lands in cycle %d, not before w_req in cycle %d" % (last_landing, weight_request))
    if READ_AFTER_WRITE > HANDOFF_LIMIT:
        fail("substitution hand-off of %d cycles, limit %d" % (READ_AFTER_WRITE, HANDOFF_LIMIT))
    for lanes, period in TONE_PERIODS.items():
        if weight_request % period == 0:
            fail("weight write in the channel read slot modulo %d" % period)
        if weight_request + 1 > lanes * period:
            fail("lane still busy at its next start %d with %d lanes" % (lanes * period, lanes))
    return {"requests": requests, "weight_request": weight_request, "blocks": blocks}


# CYCLE-LEVEL EXECUTION
def register_value(state, name):
    kind = name[0]
    if kind == "X":
        return state["X"][int(name[1]), int(name[2])]
    if kind == "O":
        return state["O"][int(name[1]), int(name[2])]
    if kind == "R":
        result = state["R"][int(name[1])]
        return None if result is None else (result[0], 0)
    raise KeyError(name)


def execute(entries, weight_request, h, sigma2, latency, stall_chance, generator):
    state = {
        "X": {(i, c): h[c][i] for i in range(4) for c in range(4)},
        "O": {}, "D": {}, "R": {}, "K": {}, "P": {},
    }
    for key in ("O", "D", "R", "K"):
        state[key] = {index: None for index in ([(i, j) for i in range(4) for j in range(i)]
                                                if key == "O" else range(4))}
    pending = []      # (cycle, action)
    accumulator = [0, 0]
    position = FIRST_ISSUE
    cycle = FIRST_ISSUE
    results = 0

    def read(name):
        value = register_value(state, name)
        if value is None:
            raise ValueError("read of %s before it was written" % name)
        return value

    def base_value(op):
        mode, source = op["init"], op["source"]
        if mode == "ZERO":
            return (0, 0)
        if mode == "SIGMA2":
            return (sigma2 << lane_model.SIGMA2_ALIGN, 0)
        if mode == "DIAGONAL":
            return (state["D"][int(source[1])] << lane_model.G_ALIGN, 0)
        if mode == "OFF":
            real, imag = read(source)
            return (real << lane_model.G_ALIGN, imag << lane_model.G_ALIGN)
        if mode == "FORWARD":
            real, imag = read(source)
            shift = lane_model.H_ALIGN + state["K"][int(source[1])]
            return (real << shift, -imag << shift)
        if mode == "BACK":
            real, imag = read(source)
            return (real << lane_model.Y_ALIGN, imag << lane_model.Y_ALIGN)
        raise ValueError(mode)

    def shift_value(op):
        mode = op["shift"]
        if mode == "GRAM_OFF":
            return lane_model.GRAM_SHIFT - state["K"][int(op["dest"][1])] - state["K"][int(op["dest"][2])]
        if mode in ("SCALE", "SCALE_WEIGHT"):
            return lane_model.SCALE_BASE - state["R"][int(op["b"][1])][1]
        if mode == "SCALE_FORWARD":
            return lane_model.SCALE_BASE - state["R"][0][1] - state["K"][0]
        if mode == "SCALE_BACK":
            return lane_model.SCALE_BASE_Y_TO_W - state["R"][3][1]
        if mode == "DOT":
            return lane_model.DOT_SHIFT
        return None

    def land(op, shift, values):
        dest = op["dest"]
        if op["shift"] == "GRAM_DIAGONAL":
            k = lane_model.column_scale(values[0])
            state["K"][int(dest[1])] = k
            shift = lane_model.GRAM_SHIFT - 2 * k
        real = lane_model.writeback(values[0], shift)
        imag = lane_model.writeback(values[1], shift)
        if op["shift"] in ("SCALE_WEIGHT", "SCALE_BACK"):
            row = int(dest[1])
            output = shift - state["K"][row]
            state["P"][row, int(dest[2])] = (lane_model.writeback(values[0], output, lane_model.W_PORT_BITS),
                                             lane_model.writeback(values[1], output, lane_model.W_PORT_BITS))
        if dest[0] == "D":
            state["D"][int(dest[1])] = real
        elif dest[0] == "O":
            state["O"][int(dest[1]), int(dest[2])] = (real, imag)
        else:
            state["X"][int(dest[1]), int(dest[2])] = (real, imag)

    while position < weight_request or pending:
        actions = []
        entry = entries.get(position) if position < weight_request else None
        advance = position < weight_request
        if entry is not None and entry.request is not None:
            if generator.random() < stall_chance:
                advance = False
            else:
                operand = state["D"][entry.request]
                if operand is None:
                    raise ValueError("rsqrt request %d before D%d was written" % (entry.request, entry.request))
                result = rsqrt(lane_model.clamp_pivot(operand))
                target = results
                results += 1
                pending.append((cycle + latency, "rsqrt", (target, result)))
        if advance and entry is not None and entry.op is not None:
            op = entry.op
            a = read(op["a"])
            b = read(op["b"])
            product = lane_model.cmul(a, b, op["conjugate"])
            if op["subtract"]:
                product = (-product[0], -product[1])
            pending.append((cycle + 1, "stage1", (op, product)))
        for item in [item for item in pending if item[0] == cycle]:
            actions.append(item)
            pending.remove(item)
        # reads of this cycle happen before the writes at its end
        staged = []
        for _, kind, payload in actions:
            if kind == "stage1":
                op, product = payload
                base = base_value(op) if op["init"] != "ACCUMULATE" else None
                shift = shift_value(op) if op["last"] else None
                staged.append((cycle + 1, "stage2", (op, product, base, shift)))
            elif kind == "stage2":
                op, product, base, shift = payload
                start = base if base is not None else tuple(accumulator)
                accumulator = [start[0] + product[0], start[1] + product[1]]
                if op["last"]:
                    staged.append((cycle + 1, "writeback", (op, shift, tuple(accumulator))))
            elif kind == "writeback":
                op, shift, values = payload
                staged.append((cycle, "land", (op, shift, values)))
            elif kind == "rsqrt":
                staged.append((cycle, "result", payload))
        for when, kind, payload in staged:
            if when > cycle:
                pending.append((when, kind, payload))
            elif kind == "land":
                land(*payload)
            elif kind == "result":
                target, result = payload
                state["R"][target] = result
        if advance:
            position += 1
        cycle += 1
        if cycle > 1000:
            raise ValueError("execution did not end")
    w = [[state["X"][i, c] for c in range(4)] for i in range(4)]
    k = [state["K"][i] for i in range(4)]
    port = [[state["P"].get((i, c)) for c in range(4)] for i in range(4)]
    return (w, k, port), cycle


def random_tone(generator, kind):
    if kind == "full":
        values = [generator.choice([-32768, 32767, -32767, 0]) for _ in range(32)]
    elif kind == "zero":
        values = [0] * 32
    else:
        level = {"typical": 0.25, "small": 0.002}[kind]
        values = [max(-32768, min(32767, round(generator.gauss(0, level) * 32768))) for _ in range(32)]
    return [[(values[8 * r + 2 * c], values[8 * r + 2 * c + 1]) for c in range(4)] for r in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "mmse_lane.sv"))
    parser.add_argument("--move-early", type=int, metavar="CYCLE",
                        help="move the ROM entry of CYCLE one cycle earlier, a bad schedule that must fail")
    parser.add_argument("--tones", type=int, default=200)
    arguments = parser.parse_args()

    entries, weight_request = parse_rom(arguments.rtl)
    if arguments.move_early is not None:
        move_early(entries, arguments.move_early)
    failures = []
    table, generated_request = lane_schedule.schedule()
    generated = "\n".join(lane_schedule.rom_lines(table)) + "\n"
    if rom_text(arguments.rtl) != generated or generated_request != weight_request:
        failures.append("the ROM in %s is not the generator's schedule, run model/lane_schedule.py --rtl" % arguments.rtl)
    summary = static_check(entries, weight_request, failures)

    generator = random.Random(7)
    runs = 0
    mismatches = 0
    for tone in range(arguments.tones):
        kind = ["typical", "typical", "full", "small", "zero"][tone % 5]
        h = random_tone(generator, kind)
        sigma2 = generator.choice([0, 1, 16, 256, 4096, 16384, 65535])
        expected = lane_model.solve_tone(h, sigma2)
        for latency, stall_chance in ((RSQRT_LATENCY, 0.0), (8, 0.0), (8, 0.5), (RSQRT_LATENCY, 0.3)):
            runs += 1
            try:
                result, _ = execute(entries, weight_request, h, sigma2, latency, stall_chance, generator)
            except ValueError as error:
                failures.append("tone %d, R %d, stalls %.1f: %s" % (tone, latency, stall_chance, error))
                mismatches += 1
                continue
            if result != expected:
                mismatches += 1
                if mismatches <= 5:
                    failures.append("tone %d (%s, sigma2 %d), R %d, stalls %.1f: executed ROM differs from the model"
                                    % (tone, kind, sigma2, latency, stall_chance))

    requests = summary["requests"]
    print("rsqrt requests in cycles %s" % ", ".join(str(cycle) for cycle, _ in requests))
    for lanes, period in TONE_PERIODS.items():
        print("  slots modulo %d (%d lanes): %s, weight write slot %d" % (
            period, lanes, ", ".join(str(cycle % period) for cycle, _ in requests), weight_request % period))
    print("w_req in cycle %d (limit %d), substitution hand-off %d cycles (limit %d)" % (
        weight_request, LENGTH_LIMIT - 1, READ_AFTER_WRITE, HANDOFF_LIMIT))
    print("executed %d tone runs against the model, %d mismatches" % (runs, mismatches))
    for text in failures[:20]:
        print("FAIL " + text)
    if failures:
        print("FAIL schedule check: %d problems" % len(failures))
        return 1
    print("PASS schedule check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
