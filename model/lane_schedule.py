import argparse
import re
import sys

# PIPELINE LATENCIES (cycles after the issue cycle t of an op)
INIT_READ = 1          # init value read at t+1
SHIFT_READ = 1         # exponent and column scale of the writeback shift read at t+1
WRITEBACK = 3          # destination written at the end of t+3
W_PORT = WRITEBACK + 1  # W port register (w_data) written at the end of t+4, from a staging register
READ_AFTER_WRITE = WRITEBACK + 1
RSQRT_OPERAND_READ = 0  # operand read from D[j] in the request cycle p
RSQRT_LATENCY = 16     # schedule margin: valid for any R up to 16
FIRST_ISSUE = 2        # start at 0, h_load at 1
LOOKAHEAD = 4
LENGTH_LIMIT = 160     # start to w_req, w_req at most in cycle 159
TONE_PERIODS = {3: 54, 4: 40, 5: 32}

# REGISTERS
# X[i][c]: H_ci, then U_ic, Y_ic, V_ic, W'_ic in place
# O[i][j] (i > j): G'_ij, T_ij, L_ij in place
# D[j]: G'_jj, then d_j
# R[j]: reciprocal of d_j, K[j]: column scale exponent
OFF_DIAGONAL = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def x(i, c):
    return "X%d%d" % (i, c)


def o(i, j):
    return "O%d%d" % (i, j)


def d(j):
    return "D%d" % j


def r(j):
    return "R%d" % j


def k(j):
    return "K%d" % j


class Op:
    """One complex MAC issue."""

    def __init__(self, a, b, conjugate, subtract):
        self.a = a
        self.b = b
        self.conjugate = conjugate
        self.subtract = subtract


class Block:
    """One dot product: ops into one accumulator, then one writeback."""

    def __init__(self, name, category, init, ops, dest, shift, shift_reads=()):
        self.name = name
        self.category = category
        self.init = init          # (mode, register or None)
        self.ops = ops
        self.dest = dest
        self.shift = shift
        self.shift_reads = list(shift_reads)
        self.writes = [dest] + ([k(int(dest[1]))] if shift == "GRAM_DIAGONAL" else [])


def init_reads(init):
    mode, register = init
    reads = [] if register is None else [register]
    if mode == "FORWARD":
        reads.append(k(int(register[1])))
    return reads


def build_blocks():
    blocks = []

    # GRAM
    for j in range(4):
        ops = [Op(x(j, row), x(j, row), True, False) for row in range(4)]
        blocks.append(Block("G%d%d" % (j, j), "gram", ("SIGMA2", None), ops, d(j), "GRAM_DIAGONAL"))
    for (i, j) in OFF_DIAGONAL:
        ops = [Op(x(i, row), x(j, row), True, False) for row in range(4)]
        blocks.append(Block("G%d%d" % (i, j), "gram", ("ZERO", None), ops, o(i, j), "GRAM_OFF",
                            [k(i), k(j)]))

    # CHOLESKY
    for j in range(4):
        if j > 0:
            ops = [Op(o(j, m), o(j, m), True, True) for m in range(j)]
            blocks.append(Block("d%d" % j, "cholesky", ("DIAGONAL", d(j)), ops, d(j), "DOT"))
        for i in range(j + 1, 4):
            if j > 0:
                ops = [Op(o(j, m), o(i, m), True, True) for m in range(j)]
                blocks.append(Block("T%d%d" % (i, j), "cholesky", ("OFF", o(i, j)), ops, o(i, j), "DOT"))
            blocks.append(Block("L%d%d" % (i, j), "cholesky", ("ZERO", None), [Op(o(i, j), r(j), False, False)],
                                o(i, j), "SCALE", [r(j)]))

    # FORWARD
    for c in range(4):
        blocks.append(Block("Y0%d" % c, "forward", ("ZERO", None), [Op(x(0, c), r(0), True, False)],
                            x(0, c), "SCALE_FORWARD", [r(0), k(0)]))
        for i in range(1, 4):
            ops = [Op(o(i, m), x(m, c), False, True) for m in range(i)]
            blocks.append(Block("U%d%d" % (i, c), "forward", ("FORWARD", x(i, c)), ops, x(i, c), "DOT"))
            blocks.append(Block("Y%d%d" % (i, c), "forward", ("ZERO", None), [Op(x(i, c), r(i), False, False)],
                                x(i, c), "SCALE", [r(i)]))

    # BACK
    for c in range(4):
        blocks.append(Block("W3%d" % c, "back", ("ZERO", None), [Op(x(3, c), r(3), False, False)],
                            x(3, c), "SCALE_BACK", [r(3), k(3)]))
        for i in range(2, -1, -1):
            ops = [Op(o(m, i), x(m, c), True, True) for m in range(i + 1, 4)]
            blocks.append(Block("V%d%d" % (i, c), "back", ("BACK", x(i, c)), ops, x(i, c), "DOT"))
            blocks.append(Block("W%d%d" % (i, c), "back", ("ZERO", None), [Op(x(i, c), r(i), False, False)],
                                x(i, c), "SCALE_WEIGHT", [r(i), k(i)]))
    return blocks


def dependencies(blocks):
    """Producer block of every value a block reads, and the readers each write must follow."""
    by_name = {block.name: block for block in blocks}
    order = [block.name for block in blocks]
    last_writer = {}
    readers = {}
    produced_by = {}
    follows = {}
    requests = {}
    for name in order:
        block = by_name[name]
        reads = init_reads(block.init) + block.shift_reads
        for op in block.ops:
            reads += [op.a, op.b]
        producers = set()
        for register in reads:
            if register in last_writer:
                producers.add(last_writer[register])
            if register.startswith("R"):
                producers.add("rsqrt%s" % register[1])
        produced_by[name] = producers
        war = set()
        for register in block.writes:
            war |= readers.get(register, set()) - {name}
        follows[name] = war
        for register in set(reads):
            readers.setdefault(register, set()).add(name)
        for register in block.writes:
            last_writer[register] = name
            readers[register] = set()
        if block.category == "cholesky" and block.dest.startswith("D") and block.shift == "DOT":
            requests[int(block.dest[1])] = name
    requests[0] = "G00"
    return produced_by, follows, requests


def schedule(rsqrt_latency=RSQRT_LATENCY):
    """List scheduler: longest remaining path first, one block at a time on the MAC."""
    blocks = build_blocks()
    by_name = {block.name: block for block in blocks}
    produced_by, follows, requests = dependencies(blocks)

    # remaining path length for priority
    consumers = {name: set() for name in by_name}
    for name, producers in produced_by.items():
        for producer in producers:
            consumers.setdefault(producer, set()).add(name)
    for j, name in requests.items():
        consumers[name].add("rsqrt%d" % j)
    remaining = {}

    def path(name):
        if name in remaining:
            return remaining[name]
        if name.startswith("rsqrt"):
            own = rsqrt_latency + 1 - RSQRT_OPERAND_READ
        else:
            own = len(by_name[name].ops) - 1 + READ_AFTER_WRITE
        tail = max((path(consumer) for consumer in consumers.get(name, ())), default=0)
        remaining[name] = own + tail
        return remaining[name]

    for name in by_name:
        path(name)

    ready_time = {}      # register -> first cycle it can be read
    block_issue = {}
    request_cycle = {}
    pending = [block.name for block in blocks]
    cycle = FIRST_ISSUE
    busy_until = FIRST_ISSUE
    table = {}

    def register_ready(register):
        return ready_time.get(register, FIRST_ISSUE)

    def can_start(block, start):
        for producer in produced_by[block.name]:
            if producer.startswith("rsqrt"):
                if int(producer[5]) not in request_cycle:
                    return None
            elif producer not in block_issue:
                return None
        for earlier in follows[block.name]:
            if earlier not in block_issue:
                return None
        if any(register_ready(register) > start + INIT_READ for register in init_reads(block.init)):
            return None
        # order ops by operand readiness
        ops = sorted(block.ops, key=lambda op: max(register_ready(op.a), register_ready(op.b)))
        for index, op in enumerate(ops):
            if max(register_ready(op.a), register_ready(op.b)) > start + index:
                return None
        last = start + len(ops) - 1
        if any(register_ready(register) > last + SHIFT_READ for register in block.shift_reads):
            return None
        return ops

    def place_requests(now):
        for j in sorted(requests):
            if j in request_cycle or (j > 0 and j - 1 not in request_cycle):
                continue
            producer = requests[j]
            if producer not in block_issue:
                continue
            earliest = register_ready(d(j)) - RSQRT_OPERAND_READ
            if earliest > now:
                continue
            slots = {period: {p % period for p in request_cycle.values()} for period in TONE_PERIODS.values()}
            if any(now % period in used for period, used in slots.items()):
                continue
            request_cycle[j] = now
            ready_time[r(j)] = now + rsqrt_latency + 1
            table.setdefault(now, {})["rsqrt"] = (j, d(j))

    while pending:
        place_requests(cycle)
        if cycle >= busy_until:
            candidates = []
            for name in pending:
                ops = can_start(by_name[name], cycle)
                if ops is not None:
                    candidates.append((-remaining[name], pending.index(name), name, ops))
            # Skip a candidate that would hold the MAC while a block of higher
            # priority becomes ready; a shorter one may fill the gap instead.
            future = []
            for name in pending:
                for delay in range(1, LOOKAHEAD + 1):
                    if can_start(by_name[name], cycle + delay) is not None:
                        future.append((delay, remaining[name]))
                        break
            fitting = []
            for candidate in sorted(candidates):
                priority = -candidate[0]
                length = len(candidate[3])
                if all(length <= delay or other <= priority for delay, other in future):
                    fitting.append(candidate)
            if fitting:
                _, _, name, ops = fitting[0]
                block = by_name[name]
                for index, op in enumerate(ops):
                    table.setdefault(cycle + index, {})["op"] = (block, index, op)
                last = cycle + len(ops) - 1
                block_issue[name] = (cycle, last)
                for register in block.writes:
                    ready_time[register] = last + READ_AFTER_WRITE
                busy_until = last + 1
                pending.remove(name)
        cycle += 1
        if cycle > 400:
            raise SystemExit("FAIL scheduler found no schedule")
    last_writeback = max(last for (_, last) in block_issue.values()) + WRITEBACK
    last_port = max(last for name, (_, last) in block_issue.items()
                    if by_name[name].shift in ("SCALE_WEIGHT", "SCALE_BACK")) + W_PORT
    weight_request = max(last_writeback, last_port) + 1
    return table, weight_request


# RTL ROM
def rom_lines(table):
    lines = []
    for cycle in sorted(table):
        entry = table[cycle]
        word = None
        if "op" in entry:
            block, index, op = entry["op"]
            first = index == 0
            last = index == len(block.ops) - 1
            init_mode, init_register = block.init if first else ("ACCUMULATE", None)
            assert init_register in (None, block.dest)
            word = "mac(%s, %s, %s, %s, INIT_%s, %s, %s, SHIFT_%s)" % (
                op.a, op.b,
                "CONJUGATE" if op.conjugate else "DIRECT",
                "SUBTRACT" if op.subtract else "ADD",
                init_mode,
                "LAST" if last else "MORE",
                block.dest, block.shift)
        if "rsqrt" in entry:
            j, _ = entry["rsqrt"]
            word = "with_request(%s, 2'd%d)" % (word, j) if word else "request(2'd%d)" % j
        lines.append("      8'd%d: word_next = %s;" % (cycle, word))
    return lines


def write_rtl(path, table, weight_request):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(  // SCHEDULE ROM\n.*?    case \(position_next\)\n).*?(      default: word_next = )", re.S)
    if not pattern.search(text):
        raise SystemExit("FAIL no SCHEDULE ROM case in %s" % path)
    body = "\n".join(rom_lines(table)) + "\n"
    text = pattern.sub(lambda match: match.group(1) + body + match.group(2), text)
    length = re.compile(r"localparam int WEIGHT_REQUEST = \d+;")
    if not length.search(text):
        raise SystemExit("FAIL no WEIGHT_REQUEST parameter in %s" % path)
    text = length.sub("localparam int WEIGHT_REQUEST = %d;" % weight_request, text)
    with open(path, "w") as handle:
        handle.write(text)


def markdown(table, weight_request):
    rows = ["| cycle | op | operands | destination |", "|---|---|---|---|"]
    rows.append("| 0 | start | channel read | |")
    rows.append("| 1 | h_load | h_data | X |")
    for cycle in sorted(table):
        entry = table[cycle]
        if "op" in entry:
            block, index, op = entry["op"]
            operands = "%s%s x %s" % (op.a, "*" if op.conjugate else "", op.b)
            if index == 0:
                mode, register = block.init
                init = {"ZERO": "0", "SIGMA2": "sigma2"}.get(mode, register)
                operands = "%s %s %s" % (init, "-" if op.subtract else "+", operands)
            else:
                operands = "%s %s" % ("-" if op.subtract else "+", operands)
            text = "%s %d/%d" % (block.name, index + 1, len(block.ops))
            dest = "%s (%s)" % (block.dest, block.shift.lower()) if index == len(block.ops) - 1 else ""
            rows.append("| %d | %s | %s | %s |" % (cycle, text, operands, dest))
        if "rsqrt" in entry:
            j, register = entry["rsqrt"]
            rows.append("| %d | rsqrt request %d | %s | R%d, read from cycle %d |" % (
                cycle, j, register, j, cycle + RSQRT_LATENCY + 1))
    rows.append("| %d | w_req | W output register | weight store |" % weight_request)
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--rtl")
    arguments = parser.parse_args()
    table, weight_request = schedule()
    if arguments.table:
        print(markdown(table, weight_request))
    if arguments.rtl:
        write_rtl(arguments.rtl, table, weight_request)
    issues = sum(1 for entry in table.values() if "op" in entry)
    print("ops %d, w_req in cycle %d" % (issues, weight_request), file=sys.stderr)


if __name__ == "__main__":
    main()
