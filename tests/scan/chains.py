import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_fe"] + ["clk_core"] * (CHAINS - 1)

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]")
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")


class NetlistError(Exception):
    pass


def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for kind, pin in DIRECTION.findall(match.group(2)):
                pins[pin] = kind
    return directions


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * bits_per_digit
            else:
                bits += format(int(digit, 16), "0%db" % bits_per_digit)
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("const", bit) for bit in bits]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        if "(*" in text:
            text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise NetlistError("expected '%s' but found '%s' at token %d" % (token, found, self.position))

    def name(self):
        token = self.next()
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.expect("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module; a flat netlist is expected")
            self.top = self.name()
            while self.next() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement()
            self.next()

    def bus_range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.next()
            width = self.bus_range()
            while True:
                name = self.name()
                self.ranges[name] = width
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = keyword
                if self.next() == ";":
                    break
        elif keyword == "assign":
            self.next()
            while True:
                left = self.expression()
                self.expect("=")
                right = self.expression()
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d bits" % (len(left), len(right)))
                self.assigns.extend(zip(left, right))
                if self.next() == ";":
                    break
        else:
            master = self.next()
            if self.peek() == "#":
                raise NetlistError("parameterized instance of %s" % master)
            token = self.next()
            name = token[1:] if token.startswith("\\") else token
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                if self.next() != ".":
                    raise NetlistError("instance %s connects by position" % name)
                pin = self.next()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                if self.peek() == ",":
                    self.next()
            self.next()
            self.expect(";")
            self.instances.append((master, name, token, pins))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if "'" in token:
            self.next()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [("net", "%s[%d]" % (name, index)) for index in range(high, low + step, step)]
        width = self.ranges.get(name)
        if width is None:
            return [("net", name)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [("net", "%s[%d]" % (name, index)) for index in range(msb, lsb + step, step)]


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            if left[0] == "net" and right[0] == "net":
                self.union(left[1], right[1])

        self.driver = {}
        self.loads = {}
        self.port_of = {}
        for name, kind in netlist.ports.items():
            width = netlist.ranges[name]
            if width is None:
                bits = [name]
            else:
                low, high = min(width), max(width)
                bits = ["%s[%d]" % (name, index) for index in range(low, high + 1)]
            for bit in bits:
                net = self.find(bit)
                self.port_of.setdefault(net, []).append((bit, kind))

        self.pins = []
        for index, (master, name, token, pins) in enumerate(netlist.instances):
            known = directions.get(master, {})
            resolved = {}
            for pin, bit in pins.items():
                if bit[0] != "net":
                    continue
                net = self.find(bit[1])
                resolved[pin] = net
                kind = known.get(pin.split("[")[0])
                if kind == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            self.pins.append(resolved)

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            following = parent[net]
            parent[net] = root
            net = following
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


def stubs(netlist, directions):
    # filler, tap and decap cells have no Liberty function, so they get
    # empty modules as long as no instance connects a pin
    masters = {}
    for master, name, token, pins in netlist.instances:
        if master not in directions:
            masters.setdefault(master, []).append(pins)
    lines = []
    for master, connections in sorted(masters.items()):
        if any(connections):
            raise NetlistError("cell %s has no model but its instances connect pins" % master)
        lines.append("module %s();\nendmodule\n" % master)
    return lines


def clock_source(graph, net, memo):
    path = []
    inverted = 0
    for depth in range(64):
        if net in memo:
            source, tail_inverted = memo[net]
            break
        path.append((net, inverted))
        ports = [bit for bit, kind in graph.port_of.get(net, []) if kind == "input"]
        if ports:
            source, tail_inverted = ports[0], 0
            break
        if net not in graph.driver:
            source, tail_inverted = "undriven net %s" % net, 0
            break
        index, pin = graph.driver[net]
        master = graph.netlist.instances[index][0]
        if CLOCK_GATE.match(master):
            net = graph.pins[index].get("CLK")
        elif BUFFER.match(master):
            net = graph.pins[index].get("A")
        elif INVERTER.match(master):
            net = graph.pins[index].get("A")
            inverted ^= 1
        else:
            source, tail_inverted = "cell %s (%s)" % (graph.netlist.instances[index][1], master), 0
            break
        if net is None:
            source, tail_inverted = "open clock input of %s" % graph.netlist.instances[index][1], 0
            break
    else:
        source, tail_inverted = "clock path deeper than 64 cells", 0
    for step_net, step_inverted in path:
        memo[step_net] = (source, tail_inverted ^ (inverted ^ step_inverted))
    return source, tail_inverted ^ inverted


def chain_sinks(graph, net):
    # follow a scan net through buffers and inverters to the next SI pins and
    # scan_out ports, with the inversion on the way
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, kind in graph.port_of.get(net, []):
            if kind == "output":
                sinks.append(("port", bit, inverted))
        for index, pin in graph.loads.get(net, []):
            master = graph.netlist.instances[index][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", index, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = graph.pins[index].get("Y")
                if output is not None:
                    pending.append((output, inverted ^ (1 if INVERTER.match(master) else 0)))
    return sinks


def trace(graph):
    netlist = graph.netlist
    errors = []
    flops = [index for index, instance in enumerate(netlist.instances) if SCAN_FLOP.match(instance[0])]
    owner = {}
    chains = []
    memo = {}
    for chain in range(CHAINS):
        start = graph.find("scan_in[%d]" % chain)
        members = []
        inversions = 0
        net = start
        while True:
            sinks = [sink for sink in chain_sinks(graph, net) if sink[0] == "flop" or sink[1].startswith("scan_out")]
            if not sinks:
                end = "net %s, which reaches no SI pin or scan_out port" % net
                break
            if len(sinks) > 1:
                names = [sink[1] if sink[0] == "port" else netlist.instances[sink[1]][1] for sink in sinks]
                end = "net %s, which fans out to %s" % (net, ", ".join(sorted(names)[:4]))
                break
            kind, target, inverted = sinks[0]
            inversions += inverted
            if kind == "port":
                end = target
                break
            if target in owner:
                end = "flop %s, already on chain %d" % (netlist.instances[target][1], owner[target])
                break
            owner[target] = chain
            members.append(target)
            inversions += 1
            net = graph.pins[target].get("QN")
            if net is None:
                end = "flop %s, whose QN is open" % netlist.instances[target][1]
                break

        expected_end = "scan_out[%d]" % chain
        if end != expected_end:
            errors.append("chain %d: after %d flops the chain ends at %s" % (chain, len(members), end))

        clocks = {}
        for index in members:
            clock_net = graph.pins[index].get("CLK")
            if clock_net is None:
                source = ("open CLK", 0)
            else:
                source = clock_source(graph, clock_net, memo)
            clocks.setdefault(source, []).append(netlist.instances[index][1])
        expected_clock = (CHAIN_CLOCKS[chain], 0)
        for source, names in sorted(clocks.items()):
            if source != expected_clock:
                label = ("inverted " if source[1] else "") + source[0]
                errors.append("chain %d: %d flops clocked from %s instead of %s (%s)"
                              % (chain, len(names), label, CHAIN_CLOCKS[chain], names[0]))
        chains.append((len(members), inversions % 2, CHAIN_CLOCKS[chain]))

    stray = [netlist.instances[index][1] for index in flops if index not in owner]
    if stray:
        errors.append("%d of %d scan flops are on no chain (%s)"
                      % (len(stray), len(flops), ", ".join(stray[:3])))
    return chains, len(flops), errors


def chain_members(graph):
    members = []
    for chain in range(CHAINS):
        flops = []
        net = graph.find("scan_in[%d]" % chain)
        while True:
            sinks = [sink for sink in chain_sinks(graph, net) if sink[0] == "flop"]
            if len(sinks) != 1 or sinks[0][1] in flops:
                break
            flops.append(sinks[0][1])
            net = graph.pins[sinks[0][1]].get("QN")
        members.append(flops)
    return members


def command_trace(arguments):
    directions = read_directions(arguments.models)
    try:
        netlist = Netlist(arguments.netlist)
        stub_lines = stubs(netlist, directions)
        graph = Graph(netlist, directions)
    except NetlistError as error:
        print("scan: %s: %s" % (arguments.netlist, error))
        return 1
    if netlist.top != "swale_doa":
        print("scan: top module is %s, not swale_doa" % netlist.top)
        return 1
    for port in ("scan_in", "scan_out", "clk_core", "clk_fe"):
        if port not in netlist.ports:
            print("scan: the netlist has no port %s" % port)
            return 1

    with open(arguments.stubs, "w") as stub_file:
        stub_file.writelines(stub_lines)

    chains, total, errors = trace(graph)
    print("scan: %d instances, %d scan flops" % (len(netlist.instances), total))
    for chain, (length, inverted, clock) in enumerate(chains):
        print("scan: chain %d  %5d flops  %s  %s" % (chain, length, clock, "inverting" if inverted else "non-inverting"))
    print("scan: %d flops on the chains" % sum(length for length, inverted, clock in chains))
    for error in errors:
        print("scan: %s" % error)

    plusargs = []
    for chain, (length, inverted, clock) in enumerate(chains):
        plusargs.append("+length%d=%d +invert%d=%d" % (chain, length, chain, inverted))
    with open(arguments.plusargs, "w") as plusarg_file:
        plusarg_file.write(" ".join(plusargs) + "\n")
    return 1 if errors else 0


def pin_span(text, instance, pin):
    master, name, token, pins = instance
    start = text.find(" %s %s " % (master, token))
    if start < 0:
        start = text.find(" %s %s(" % (master, token))
    if start < 0:
        raise NetlistError("instance %s not found in the text" % name)
    end = text.index(";", start)
    match = re.compile(r"\.%s\s*\(([^()]*)\)" % pin).search(text, start, end)
    if match is None:
        raise NetlistError("instance %s has no pin %s" % (name, pin))
    return match.start(1), match.end(1)


def replace_pin(text, instance, pin, value):
    start, end = pin_span(text, instance, pin)
    return text[:start] + value + text[end:]


def command_break(arguments):
    directions = read_directions(arguments.models)
    try:
        netlist = Netlist(arguments.netlist)
        graph = Graph(netlist, directions)
    except NetlistError as error:
        print("scan: %s: %s" % (arguments.netlist, error))
        return 1
    members = chain_members(graph)[arguments.chain]
    if len(members) < 16:
        print("scan: chain %d has only %d flops" % (arguments.chain, len(members)))
        return 1
    text = open(arguments.netlist).read()
    # two flops five apart near the middle of the chain
    middle = len(members) // 2
    first = netlist.instances[members[middle]]
    second = netlist.instances[members[middle + 5]]

    if arguments.mode == "swap-si":
        start, end = pin_span(text, first, "SI")
        first_net = text[start:end]
        start, end = pin_span(text, second, "SI")
        second_net = text[start:end]
        text = replace_pin(text, first, "SI", second_net)
        text = replace_pin(text, second, "SI", first_net)
        print("scan: chain %d, SI of %s and %s swapped" % (arguments.chain, first[1], second[1]))
    else:
        text = replace_pin(text, first, "SE", "1'b0")
        print("scan: chain %d, SE of %s tied low" % (arguments.chain, first[1]))

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--models", nargs="+", required=True)
    trace_parser.add_argument("--stubs", required=True)
    trace_parser.add_argument("--plusargs", required=True)

    break_parser = commands.add_parser("break")
    break_parser.add_argument("netlist")
    break_parser.add_argument("output")
    break_parser.add_argument("--models", nargs="+", required=True)
    break_parser.add_argument("--mode", choices=["swap-si", "tie-se"], required=True)
    break_parser.add_argument("--chain", type=int, default=3)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_break(arguments)


if __name__ == "__main__":
    sys.exit(main())
