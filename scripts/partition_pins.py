#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import re
import sys


# The top cuts the paths through the partitions' scan inputs in func and through their other inputs in shift. Both
# cuts stand if every scan input reaches only SI pins whose flop ignores SI with SE at 0, every other input reaches
# only D pins whose flop ignores D with SE at 1 or clock gate enables that the test enable overrides, and SE is
# scan_en itself. A path on through a partition to an output would be cut as well, so none may exist.


def fail(message):
    print(f"partition_pins: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# liberty

GROUP = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|\{|\}")
BRACE = re.compile(r"[{}]")
ATTRIBUTE = re.compile(r"([A-Za-z_]\w*)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;")


def groups(body):
    """each group one level down as (kind, name, text), and where the groups start and end"""
    found, depth, start, kind, name, outer = [], 0, 0, "", "", []
    for match in GROUP.finditer(body):
        token = match.group(0)
        if token == "}":
            depth -= 1
            if depth < 0:
                return None
            if depth == 0:
                found.append((kind, name, body[start:match.start()]))
                outer.append(match.end())
            continue
        if depth == 0:
            if not match.group(1):
                return None
            kind, name, start = match.group(1), match.group(2).strip().strip('"'), match.end()
            outer.append(match.start())
        depth += 1
    if depth:
        return None
    return found, outer


def attributes(body):
    """attributes of the group itself, not of the groups inside it"""
    parsed = groups(body)
    if parsed is None:
        return None
    spans = [0] + parsed[1] + [len(body)]
    text = "".join(body[spans[index]:spans[index + 1]] for index in range(0, len(spans), 2))
    return {key: value.strip('"') for key, value in ATTRIBUTE.findall(text)}


def liberty_cells(paths, wanted):
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    for path in paths:
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            for brace in BRACE.finditer(text, match.end()):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    body = text[match.end():brace.start()]
                    break
            else:
                fail(f"{path}: cell {name} does not end")
            cells[name] = liberty_cell(path, name, body)
    missing = set(wanted) - set(cells)
    if missing:
        fail(f"no Liberty cell for {', '.join(sorted(missing))}")
    return cells


def liberty_cell(path, name, body):
    parsed = groups(body)
    top = attributes(body)
    if parsed is None or top is None:
        fail(f"{path}: unparsed braces in cell {name}")
    cell = {"pins": {}, "buses": {}, "state": None, "gate": top.get("clock_gating_integrated_cell", "")}
    for kind, group_name, text in parsed[0]:
        if kind in ("pin", "bus"):
            values = attributes(text)
            if values is None or "direction" not in values:
                fail(f"{path}: no direction for {kind} {group_name} of cell {name}")
            cell["pins" if kind == "pin" else "buses"][group_name] = values
        elif kind in ("ff", "latch", "statetable"):
            values = attributes(text) or {}
            cell["state"] = (kind, values)
    return cell


def direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]["direction"]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if bus in cell["buses"]:
        return cell["buses"][bus]["direction"]
    return None


def single_input(cell):
    """the input pin of a buffer or an inverter, and whether it inverts"""
    inputs = [pin for pin, values in cell["pins"].items() if values["direction"] == "input"]
    outputs = [values for values in cell["pins"].values() if values["direction"] == "output"]
    if cell["state"] or cell["buses"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "")
    if function.strip("()") == inputs[0]:
        return inputs[0], False
    if function.strip("()") in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], True
    return None


def combinational(cell):
    outputs = [values for values in cell["pins"].values() if values["direction"] == "output"]
    return not cell["state"] and not cell["buses"] and outputs and all("function" in values for values in outputs)


def scan_flop(cell):
    return cell["state"] and cell["state"][0] == "ff" and {"D", "SI", "SE"} <= set(cell["pins"])


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if not re.fullmatch(r"[\w\s()]+", python):
        fail(f"unparsed Liberty function '{expression}'")
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", python)) - {"not", "and", "or"}
    if names - set(values):
        fail(f"Liberty function '{expression}' reads {', '.join(sorted(names - set(values)))}")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def ignores(expression, ignored, enable):
    """the next state with SE at enable is the same for both values of the ignored pin"""
    other = "D" if ignored == "SI" else "SI"
    for value in (0, 1):
        low = evaluate(expression, {ignored: 0, other: value, "SE": enable})
        high = evaluate(expression, {ignored: 1, other: value, "SE": enable})
        if low != high:
            return False
    return True


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*\]|\[\s*\d+\s*:\s*\d+\s*\]|[{}(),.]|\S")


def tokens(text):
    return [token.strip() for token in TOKEN.findall(text)]


def net_names(items, ranges):
    """the bits of one connection, most significant first"""
    bits, index = [], 0
    while index < len(items):
        item = items[index]
        if item in ("{", "}", ","):
            index += 1
            continue
        if item.startswith("["):
            return None
        if re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", item):
            bits.append(None)
            index += 1
            continue
        name = item[1:] if item.startswith("\\") else item
        if not re.fullmatch(r"\S+", name) or item in "()[]":
            return None
        if index + 1 < len(items) and re.fullmatch(r"\[\s*\d+\s*\]", items[index + 1]):
            bits.append(f"{name}[{items[index + 1].strip('[] ')}]")
            index += 2
            continue
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def connections(text, ranges):
    """{pin: [nets]} of one instance"""
    items, pins, index = tokens(text), {}, 0
    while index < len(items):
        if items[index] == ",":
            index += 1
            continue
        if items[index] != "." or index + 2 >= len(items) or items[index + 2] != "(":
            return None
        pin, depth, end = items[index + 1], 1, index + 3
        while end < len(items) and depth:
            depth += {"(": 1, ")": -1}.get(items[end], 0)
            end += 1
        if depth:
            return None
        bits = net_names(items[index + 3:end - 1], ranges)
        if bits is None:
            return None
        pins[pin] = bits
        index = end
    return pins


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module {top}")
    ports, ranges, aliases, instances = {"input": [], "output": []}, {}, [], {}
    statements = module.group(1).split(";")
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement)
        if declaration:
            kind, high, low = declaration.group(1), declaration.group(3), declaration.group(4)
            for name in declaration.group(5).split(","):
                name = name.strip().lstrip("\\")
                if not name:
                    fail(f"{path}: unparsed statement '{statement[:80]}'")
                bits = [name]
                if high is not None:
                    ranges[name] = (int(high), int(low))
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                if kind == "inout":
                    fail(f"{path}: inout port {name} is not handled")
                if kind in ports:
                    ports[kind].extend(bits)
            continue
        if statement.startswith("assign "):
            sides = statement[7:].split("=", 1)
            left = net_names(tokens(sides[0]), ranges) if len(sides) == 2 else None
            right = net_names(tokens(sides[1]), ranges) if len(sides) == 2 else None
            if not left or not right or len(left) != len(right):
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            aliases.extend(zip(left, right))
            continue
        head = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
        pins = connections(head.group(3), ranges) if head else None
        if pins is None:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        instances[head.group(2).lstrip("\\")] = (head.group(1), pins)
    return ports, aliases, instances


class Design:
    def __init__(self, path, top, liberty):
        self.path, self.top = path, top
        self.ports, aliases, self.instances = read_netlist(path, top)
        self.cells = liberty_cells(liberty, {cell for cell, _ in self.instances.values()})
        self.parent = {}
        for left, right in aliases:
            if left is not None and right is not None and self.net(left) != self.net(right):
                self.parent[self.net(left)] = self.net(right)
        self.loads, self.drivers = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    way = direction(self.cells[cell], pin_bit)
                    if way is None:
                        fail(f"{path}: {cell} has no pin {pin_bit} ({name})")
                    if way == "input":
                        self.loads.setdefault(self.net(bit), []).append((name, pin_bit))
                    elif way == "output":
                        self.drivers[self.net(bit)] = (name, pin_bit)
                    else:
                        fail(f"{path}: {way} pin {pin_bit} of {cell} {name} is not handled")
        self.outputs = {self.net(bit): bit for bit in self.ports["output"]}
        self.se_traces = {}

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 and bits[0] else None

    def trace_to_port(self, net, port):
        """buffers between the net and the input port, or an error"""
        count = 0
        for _ in range(256):
            if net == self.net(port):
                return None
            if net not in self.drivers:
                return f"net {net} is neither driven nor the input {port}"
            instance, _pin = self.drivers[net]
            cell = self.instances[instance][0]
            shape = single_input(self.cells[cell])
            if not shape or shape[1]:
                return f"{cell} {instance} drives it"
            net = self.pin_net(instance, shape[0])
            if net is None:
                return f"{cell} {instance} has no input net"
            count += 1
        return f"no end after {count} buffers"

    def enable_from(self, instance, pin, port):
        net = self.pin_net(instance, pin)
        if net is None:
            return f"{pin} of {instance} is not connected"
        if net not in self.se_traces:
            self.se_traces[net] = self.trace_to_port(net, port)
        return self.se_traces[net]


def reach_scan_inputs(design, port, enable):
    """each scan input's SI pins, through buffers and inverters alone"""
    flops, cells = 0, set()
    scan_inputs = [bit for bit in design.ports["input"] if fnmatch.fnmatchcase(bit, "scan_in*")]
    if not scan_inputs:
        fail(f"{design.path}: {design.top} has no scan_in port")
    for bit in scan_inputs:
        seen, waiting, reached, stages = set(), [design.net(bit)], [], 0
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in design.outputs:
                fail(f"{bit} reaches the output port {design.outputs[net]}")
            for instance, pin in design.loads.get(net, []):
                cell = design.instances[instance][0]
                library = design.cells[cell]
                if single_input(library):
                    output = [name for name, values in library["pins"].items() if values["direction"] == "output"][0]
                    waiting.append(design.pin_net(instance, output))
                    stages += 1
                elif scan_flop(library) and pin == "SI":
                    reached.append((instance, cell))
                else:
                    fail(f"{bit} reaches {pin} of {cell} {instance}; a scan input may pass only buffers and inverters "
                         f"on its way to SI pins")
        if not reached:
            fail(f"{bit} reaches no SI pin")
        for instance, cell in reached:
            error = design.enable_from(instance, "SE", port)
            if error:
                fail(f"SE of {instance}, behind {bit}, does not take {port} through buffers alone: {error}")
            cells.add(cell)
        flops += len(reached)
        pins = "SI pin" if len(reached) == 1 else "SI pins"
        print(f"partition_pins: {bit} reaches {len(reached)} {pins} through {stages} buffers and inverters")
    for cell in sorted(cells):
        state = design.cells[cell]["state"][1].get("next_state", "")
        if not state or not ignores(state, "SI", enable):
            fail(f"{cell}: next state '{state}' depends on SI with SE at {enable}")
    return flops, cells


def reach_functional_inputs(design, port, skipped, enable):
    """each other input's fan-out through combinational cells"""
    functional = [bit for bit in design.ports["input"]
                  if not any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", bit), pattern) for pattern in skipped)]
    flops, gates, cells, unread = set(), set(), set(), []
    for bit in functional:
        seen, waiting, ends = set(), [design.net(bit)], 0
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in design.outputs:
                fail(f"{bit} reaches the output port {design.outputs[net]}, and the cut at {bit} would take that "
                     f"path with it")
            for instance, pin in design.loads.get(net, []):
                cell = design.instances[instance][0]
                library = design.cells[cell]
                pin_values = library["pins"].get(pin, {})
                if combinational(library):
                    for name, values in library["pins"].items():
                        if values["direction"] == "output":
                            waiting.append(design.pin_net(instance, name))
                elif scan_flop(library) and pin == "D":
                    flops.add((instance, cell))
                    ends += 1
                elif library["gate"] and pin_values.get("clock_gate_enable_pin") == "true":
                    gates.add((instance, cell))
                    ends += 1
                else:
                    what = "clock pin" if pin_values.get("clock") == "true" else "pin"
                    fail(f"{bit} reaches {what} {pin} of {cell} {instance}; a functional input may reach only D pins "
                         f"of scan flops and clock gate enables")
        if not ends:
            unread.append(bit)
    for instance, cell in sorted(flops):
        error = design.enable_from(instance, "SE", port)
        if error:
            fail(f"SE of {instance} does not take {port} through buffers alone: {error}")
        cells.add(cell)
    for cell in sorted(cells):
        state = design.cells[cell]["state"][1].get("next_state", "")
        if not state or not ignores(state, "D", enable):
            fail(f"{cell}: next state '{state}' depends on D with SE at {enable}")
    for instance, cell in sorted(gates):
        library = design.cells[cell]
        tests = [name for name, values in library["pins"].items() if values.get("clock_gate_test_pin") == "true"]
        if not tests or not re.search(r"(pre|post)control", library["gate"]):
            fail(f"{cell} {instance} has no test enable that opens it")
        error = design.enable_from(instance, tests[0], port)
        if error:
            fail(f"{tests[0]} of clock gate {instance} does not take {port} through buffers alone: {error}")
    return functional, flops, gates, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--partition", default="bus_group")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files or globs")
    args = parser.parse_args()

    libraries = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not libraries:
        fail("no Liberty file given or found")
    design = Design(args.netlist, args.partition, libraries)
    for name in ("clk", args.port):
        if name not in design.ports["input"]:
            fail(f"{args.partition} has no input {name}")

    flops, cells = reach_scan_inputs(design, args.port, 0)
    print(f"partition_pins: scan_in: {flops} SI pins, SE on {args.port} through buffers alone, "
          f"{', '.join(sorted(cells))} ignores SI with SE at 0")

    functional, flops, gates, unread = reach_functional_inputs(design, args.port, ("clk", args.port, "scan_in"), 1)
    names = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in functional})
    print(f"partition_pins: {len(functional)} functional inputs ({' '.join(names)})")
    print(f"partition_pins: they reach D of {len(flops)} scan flops, SE on {args.port} through buffers alone, "
          f"{', '.join(sorted({cell for _, cell in flops}))} ignores D with SE at 1")
    print(f"partition_pins: clock gate enables: {len(gates)}, with the test enable on {args.port} through buffers alone")
    print("partition_pins: no input reaches an output port")
    if unread:
        print(f"partition_pins: inputs that reach nothing: {' '.join(unread)}")
    print("partition_pins: PASS")


if __name__ == "__main__":
    main()
