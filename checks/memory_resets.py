#!/usr/bin/env python3

import re
import sys

# A flop that drives a memory input through logic may take an asynchronous reset only from flops of
# core_clk without an asynchronous reset of their own, tie cells or the static test ports. Any other
# source, such as a reset port or a flop cleared from one, changes the memory's inputs between edges.
MEMORY_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_CLK"]
STATIC_PORTS = {"test_mode", "scan_en"}
CLOCK_PORT = "core_clk"

# The memory side's reset is the OR of the core synchronizer's second stage, which is cleared at
# once, and of a clean flop that follows it two edges later. The synchronizer releases the core
# only after that flop has fallen, so at an assertion the clean flop holds the OR inactive until a
# clock edge. A cleared flop is taken as clean only where its masking flop reaches the same clear.
MASKED_RESETS = {"u_core_reset_sync.stage2_q": "u_core_reset_sync.memory_stage2_q"}


class CheckError(Exception):
    pass


# liberty
def read_liberty(path, cells):
    cell = None
    pin = None
    group = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = {"pins": {}, "ff": None, "sequential": False, "clock_gate": False}
                cells[match.group(1)] = cell
                pin = None
                group = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None and pin not in cell["pins"]:
                cell["pins"][pin] = match.group(1)
                continue
            match = re.match(r'\s*(ff|latch)\s*\(', line)
            if match:
                group = match.group(1)
                cell["sequential"] = True
                if group == "ff":
                    cell["ff"] = {"clear": [], "preset": [], "clock": []}
                continue
            if re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                cell["sequential"] = True
                cell["clock_gate"] = True
                continue
            if re.match(r'\s*is_macro_cell\s*:\s*true', line) or re.match(r'\s*memory\s*\(', line):
                cell["sequential"] = True
                continue
            match = re.match(r'\s*(clear|preset|clocked_on)\s*:\s*"([^"]*)"', line)
            if match and group == "ff":
                key = "clock" if match.group(1) == "clocked_on" else match.group(1)
                cell["ff"][key] = re.findall(r"[A-Za-z_]\w*", match.group(2))


# netlist
def split_connections(text):
    connections = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 1
        index = open_paren + 1
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        connections[pin] = nets_of(text[open_paren + 1:index - 1])
        position = index
    return connections


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for item in expression.split(","):
        item = item.strip()
        if not item:
            continue
        if item.startswith("\\"):
            item = item[1:]
        nets.append(item)
    return nets


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    ports = {}
    instances = {}
    statements = []
    current = []
    index = 0
    # statements end at a semicolon outside an escaped name
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)

    modules = 0
    for statement in statements:
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            modules += 1
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            name = match.group(4).lstrip("\\")
            if match.group(2) is None:
                ports[name] = match.group(1)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            continue
        if re.match(r"wire\s", statement):
            if re.match(r"wire\s+\[", statement):
                raise CheckError(f"bus wire not handled: {statement[:80]}")
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            instances[f"assign {match.group(1)}"] = ("assign", {"A": nets_of(match.group(2)), "X": nets_of(match.group(1))})
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if match and match.group(1) in cells:
            instances[match.group(2).lstrip("\\")] = (match.group(1), split_connections(match.group(3)))
            continue
        if match:
            raise CheckError(f"cell {match.group(1)} is in no liberty file")
        raise CheckError(f"netlist statement not understood: {statement[:80]}")
    if modules != 1:
        raise CheckError(f"{modules} modules in the netlist, a flat netlist has one")
    return ports, instances


class Design:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.driver = {}
        for name, (cell, connections) in instances.items():
            for pin, nets in connections.items():
                if self.direction(cell, pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "X" else "input"
        direction = self.cells[cell]["pins"].get(pin)
        if direction is None:
            raise CheckError(f"cell {cell} has no pin {pin} in its liberty file")
        return direction

    def kind(self, name):
        cell = self.instances[name][0]
        if cell == "assign":
            return "logic"
        if self.cells[cell]["ff"] is not None:
            return "flop"
        if self.cells[cell]["sequential"]:
            return "sequential"
        return "logic"

    def sources(self, net, through_gates=False):
        """startpoints of a net's fan-in: ("port", name), ("tie", name), (kind, instance)"""
        found = set()
        seen = set()
        front = [net]
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                if self.ports.get(net) == "input":
                    found.add(("port", net))
                    continue
                raise CheckError(f"net {net} has no driver")
            name, _ = self.driver[net]
            cell, connections = self.instances[name]
            kind = self.kind(name)
            gate = through_gates and cell != "assign" and self.cells[cell]["clock_gate"]
            if kind == "logic" or gate:
                inputs = [pin for pin in connections if self.direction(cell, pin) == "input"]
                if gate:
                    inputs = ["CLK"]
                if not inputs:
                    found.add(("tie", name))
                for pin in inputs:
                    front.extend(connections[pin])
            else:
                found.add((kind, name))
        return found

    def async_nets(self, name):
        cell, connections = self.instances[name]
        ff = self.cells[cell]["ff"]
        nets = []
        for pin in ff["clear"] + ff["preset"]:
            nets.extend(connections.get(pin, []))
        return nets

    def clock_ports(self, name):
        cell, connections = self.instances[name]
        ports = set()
        for pin in self.cells[cell]["ff"]["clock"]:
            for net in connections.get(pin, []):
                for kind, source in self.sources(net, through_gates=True):
                    if kind == "port":
                        ports.add(source)
        return ports


def main():
    if len(sys.argv) < 4:
        print("usage: memory_resets.py NETLIST REPORT LIBERTY...", file=sys.stderr)
        return 2
    netlist, report_path = sys.argv[1], sys.argv[2]
    lines = []
    status = 0
    try:
        cells = {}
        for path in sys.argv[3:]:
            read_liberty(path, cells)
        ports, instances = read_netlist(netlist, cells)
        design = Design(cells, ports, instances)

        memories = sorted(name for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13"))
        if not memories:
            raise CheckError("no memory macro in the netlist")

        verdicts = {}

        def base_name(instance):
            return re.sub(r"\$.*$", "", instance).replace("\\", "")

        def masking_instance(sources, name):
            return next(source for kind, source in sources if kind == "flop" and base_name(source) == name)

        # a flop without an asynchronous reset of its own, clocked by core_clk
        def clean_flop(name):
            own = [item for net in design.async_nets(name) for item in design.sources(net)]
            return all(item[0] == "tie" for item in own) and CLOCK_PORT in design.clock_ports(name)

        # a flop's reset is clean if it changes only just after a core_clk edge
        def reset_verdict(flop):
            if flop in verdicts:
                return verdicts[flop]
            reasons = set()
            for net in design.async_nets(flop):
                sources = design.sources(net)
                names = {base_name(source) for kind, source in sources if kind == "flop"}
                for kind, source in sources:
                    if kind == "tie":
                        continue
                    masking = MASKED_RESETS.get(base_name(source))
                    if kind == "flop" and masking in names and clean_flop(masking_instance(sources, masking)):
                        continue
                    if kind == "port":
                        if source not in STATIC_PORTS:
                            reasons.add(f"port {source}")
                        continue
                    if kind != "flop":
                        reasons.add(f"{kind} {source}")
                        continue
                    own = [item for net in design.async_nets(source) for item in design.sources(net)]
                    if any(item[0] != "tie" for item in own):
                        reasons.add(f"flop {source}, itself cleared asynchronously")
                    elif CLOCK_PORT not in design.clock_ports(source):
                        reasons.add(f"flop {source}, not clocked by {CLOCK_PORT}")
            verdicts[flop] = sorted(reasons)
            return verdicts[flop]

        faulty_pins = 0
        checked_flops = set()
        for memory in memories:
            cell, connections = instances[memory]
            for pin in MEMORY_PINS:
                if pin not in connections:
                    raise CheckError(f"{memory} has no connection on {pin}")
                flops = set()
                for net in connections[pin]:
                    for kind, source in design.sources(net):
                        if kind == "flop":
                            flops.add(source)
                        elif kind not in ("port", "tie"):
                            raise CheckError(f"{memory}/{pin} is reached from {kind} {source}")
                checked_flops |= flops
                bad = {flop: reset_verdict(flop) for flop in sorted(flops) if reset_verdict(flop)}
                if bad:
                    faulty_pins += 1
                    flop, reasons = next(iter(bad.items()))
                    lines.append(f"memory {memory} pin {pin}: {len(bad)} of {len(flops)} flops in its fan-in"
                                 f" are reset between clock edges, for example {flop} from {', '.join(reasons)}")
                else:
                    lines.append(f"memory {memory} pin {pin}: {len(flops)} flops in its fan-in, every reset clean")

        if faulty_pins:
            status = 1
            lines.append(f"MEMORY RESETS FAIL: {faulty_pins} memory pins of {len(memories)} memories are reached"
                         f" from flops whose reset is asserted between core_clk edges")
        else:
            lines.append(f"MEMORY RESETS PASS: {len(checked_flops)} flops reach the inputs of {len(memories)} memories,"
                         f" and each is reset only just after a core_clk edge")
    except (CheckError, OSError, ValueError, IndexError) as error:
        status = 1
        lines.append(f"MEMORY RESETS FAIL: the check did not run to its end: {error}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
