import argparse
import math
import re
import sys

CLOCK_CHAINS = 7
CLOCK_PORTS = ("clk", "apb_clk")
Q_DELAY_NS = 0.5


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gate_clock = None


# liberty
def read_liberty(paths):
    cells = {}
    group_re = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                text = re.sub(r'"[^"]*"', '""', line)
                match = group_re.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell" and not stack[1:]:
                        cell = Cell(name)
                        cells[name] = cell
                    if kind in ("ff", "latch") and stack[-1:] == [("cell", cell.name)]:
                        cell.sequential = True
                    stack.append((kind, name))
                    opened = text.count("{") - 1
                else:
                    opened = text.count("{")
                    attribute = attribute_re.match(line)
                    if attribute and cell is not None and len(stack) == 3 and stack[1][0] == "cell" \
                            and stack[2][0] in ("pin", "bus"):
                        key, value = attribute.group(1), attribute.group(2).strip()
                        pin = stack[2][1]
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = pin
                for _ in range(opened):
                    stack.append(("", ""))
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
    return cells


# input, output and polarity of a buffer, inverter or delay cell
def single_input(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.sequential or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[ ()]", "", cell.functions.get(outputs[0], ""))
    if function == inputs[0]:
        return inputs[0], outputs[0], 0
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0], 1
    return None


# netlist
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                      re.S)


def tokens(text):
    for token in TOKEN_RE.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root


# bit nets of a connection, and the position after it
def parse_expression(items, position):
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = parse_expression(items, position)
            bits.extend(part)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if token.startswith("\\"):
        # a bit of an escaped vector is written with a space before its select, as in
        # "\u_notch_1/check_ksel [1]", which names a net of its own
        if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            return ["%s [%s]" % (token, items[position + 2])], position + 4
        return [token], position + 1
    if "'" in token:
        return ["const:" + token], position + 1
    if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
        return ["%s[%s]" % (token, items[position + 2])], position + 4
    return [token], position + 1


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit("scan_trace: %s is not a flat netlist of one module" % path)
    statement = []
    for token in tokens(text):
        if token != ";":
            statement.append(token)
            continue
        keyword = statement[0] if statement else ""
        if keyword in ("input", "output", "inout"):
            names = [item for item in statement[1:] if item not in ("[", "]", ":", ",", "wire")]
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                for name in names[2:]:
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports["%s[%d]" % (name, bit)] = keyword
            else:
                for name in names:
                    netlist.ports[name] = keyword
        elif keyword == "assign":
            left, position = parse_expression(statement, 1)
            right, _ = parse_expression(statement, position + 1)
            if len(left) != 1 or len(right) != 1:
                sys.exit("scan_trace: unsupported assign: %s" % " ".join(statement))
            netlist.alias[netlist.find(left[0])] = netlist.find(right[0])
        elif keyword and keyword not in ("module", "wire", "endmodule", "supply0", "supply1"):
            if keyword not in cells:
                sys.exit("scan_trace: cell %s is in no Liberty view read" % keyword)
            name = statement[1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                bits, position = parse_expression(statement, position + 3)
                pins[pin] = bits
                position += 1
                if position < len(statement) and statement[position] == ",":
                    position += 1
            netlist.instances[name] = (keyword, pins)
        statement = []
        if keyword == "endmodule":
            break
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--annotate", required=True)
    parser.add_argument("--sdf-dir", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, cells)

    # connectivity
    loads = {}
    drivers = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers.setdefault(netlist.find(port), []).append(("port", port))
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                sys.exit("scan_trace: %s (%s) has no pin %s" % (name, master, pin))
            for bit in bits:
                net = netlist.find(bit)
                if direction == "output":
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
    outputs = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            outputs.setdefault(netlist.find(port), []).append(port)

    def net_of(name, pin):
        bits = netlist.instances[name][1].get(pin, [])
        return netlist.find(bits[0]) if len(bits) == 1 else None

    def is_scan(name):
        cell = cells[netlist.instances[name][0]]
        return cell.sequential and "SCD" in cell.directions

    # forward through buffers and inverters to scan data inputs and output ports
    def reach(net, polarity):
        found = []
        pending = [(net, polarity)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in outputs.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for name, pin in loads.get(current, []):
                cell = cells[netlist.instances[name][0]]
                if pin == "SCD" and is_scan(name):
                    found.append(("flop", name, parity))
                    continue
                through = single_input(cell)
                if through and through[0] == pin:
                    following = net_of(name, through[1])
                    if following is not None:
                        pending.append((following, parity ^ through[2]))
        return found

    # clock port behind a clock pin
    clock_cache = {}

    def clock_port(net):
        trail = []
        while net not in clock_cache:
            trail.append(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                result = "undriven" if not sources else "multiply driven"
                break
            name, pin = sources[0]
            if name == "port":
                result = pin
                break
            cell = cells[netlist.instances[name][0]]
            through = single_input(cell)
            if through and through[1] == pin:
                net = net_of(name, through[0])
            elif cell.gate_clock:
                net = net_of(name, cell.gate_clock)
            else:
                result = "cell %s" % name
                break
            if net is None or len(trail) > 64:
                result = "unconnected"
                break
        else:
            result = clock_cache[net]
        for item in trail:
            clock_cache[item] = result
        return result

    failures = []

    # scan cells by clock
    domains = {}
    scan_flops = [name for name in netlist.instances if is_scan(name)]
    for name in scan_flops:
        domain = clock_port(net_of(name, "CLK"))
        domains[name] = domain
        if domain not in CLOCK_PORTS:
            failures.append("%s is clocked from %s" % (name, domain))
    for name, (master, _) in netlist.instances.items():
        cell = cells[master]
        if cell.sequential and "SCD" not in cell.directions and not cell.gate_clock:
            failures.append("%s (%s) is not a scan flop" % (name, master))

    # trace
    chains = []
    placed = {}
    for chain in range(args.chains):
        port = "scan_in[%d]" % chain
        if port not in netlist.ports:
            sys.exit("scan_trace: no port %s" % port)
        flops = []
        polarity = 0
        found = reach(netlist.find(port), 0)
        while True:
            if len(found) != 1:
                where = "reaches no port" if not found else "forks to " + ", ".join(item[1] for item in found[:4])
                failures.append("chain %d %s after %d flops" % (chain, where, len(flops)))
                break
            kind, name, polarity = found[0]
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    failures.append("chain %d ends on %s" % (chain, name))
                break
            if name in placed:
                failures.append("chain %d reaches %s, already on chain %d" % (chain, name, placed[name]))
                break
            placed[name] = chain
            flops.append(name)
            q_net = net_of(name, "Q")
            qn_net = net_of(name, "Q_N")
            found = (reach(q_net, polarity) if q_net else []) + (reach(qn_net, polarity ^ 1) if qn_net else [])
        chains.append((flops, polarity))

    # coverage and chain plan
    unplaced = [name for name in scan_flops if name not in placed]
    if unplaced:
        failures.append("%d scan flops are on no chain, first %s" % (len(unplaced), unplaced[0]))
    clock_flops = sum(1 for name in scan_flops if domains[name] == "clk")
    per_chain = math.ceil(clock_flops / CLOCK_CHAINS)
    for chain, (flops, _) in enumerate(chains):
        clock = "apb_clk" if chain == args.chains - 1 else "clk"
        if chain == args.chains - 1:
            expected = sum(1 for name in scan_flops if domains[name] == "apb_clk")
        elif chain < CLOCK_CHAINS - 1:
            expected = per_chain
        else:
            expected = clock_flops - (CLOCK_CHAINS - 1) * per_chain
        if len(flops) != expected:
            failures.append("chain %d has %d flops, the chain plan gives %d" % (chain, len(flops), expected))
        wrong = [name for name in flops if domains.get(name) != clock]
        if wrong:
            failures.append("chain %d holds %d flops not clocked from %s, first %s" % (chain, len(wrong), clock, wrong[0]))
        if flops and "stage1" in flops[-1]:
            failures.append("chain %d ends on the synchronizer stage %s" % (chain, flops[-1]))

    print("chain  clock    flops  inverted  first / last")
    for chain, (flops, polarity) in enumerate(chains):
        clock = "apb_clk" if chain == args.chains - 1 else "clk"
        ends = "%s / %s" % (flops[0], flops[-1]) if flops else "-"
        print("%5d  %-7s  %5d  %8d  %s" % (chain, clock, len(flops), polarity, ends))
    print("scan flops: %d (clk %d, apb_clk %d)" % (len(scan_flops), clock_flops, len(scan_flops) - clock_flops))

    for failure in failures[:40]:
        print("scan_trace: FAIL %s" % failure)
    if len(failures) > 40:
        print("scan_trace: FAIL and %d more" % (len(failures) - 40))
    if failures:
        sys.exit(1)

    # plusargs for the shift testbench
    with open(args.plusargs, "w") as stream:
        for chain, (flops, polarity) in enumerate(chains):
            stream.write("+chain_length%d=%d +chain_invert%d=%d\n" % (chain, len(flops), chain, polarity))

    # clock-to-output delays
    # the kit models have zero delays, so a flop clocked a few deltas late behind the zero-delay
    # clock tree would take its neighbour's new value; a small Q delay restores shift order
    masters = {}
    with open(args.annotate, "w") as stream:
        for name, (master, _) in sorted(netlist.instances.items()):
            cell = cells[master]
            if not cell.sequential or cell.gate_clock or "CLK" not in cell.directions:
                continue
            if master not in masters:
                masters[master] = "%s/%s.sdf" % (args.sdf_dir, master)
                paths = "".join(" (IOPATH (posedge CLK) %s (%.3f) (%.3f))" % (pin, Q_DELAY_NS, Q_DELAY_NS)
                                for pin in ("Q", "Q_N") if cell.directions.get(pin) == "output")
                with open(masters[master], "w") as sdf:
                    sdf.write('(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1ns)\n')
                    sdf.write(' (CELL (CELLTYPE "%s") (INSTANCE) (DELAY (ABSOLUTE%s))))\n' % (master, paths))
            reference = name + " " if name.startswith("\\") else name
            stream.write('$sdf_annotate("%s", dut.%s);\n' % (masters[master], reference))


if __name__ == "__main__":
    main()
