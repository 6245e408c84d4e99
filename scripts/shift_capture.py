#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import re
import sys


# In shift scan_en is 1, so a hold exception on the scan flops' D pins stands if every SE pin takes
# scan_en through buffers alone and the flop's next state with SE at 1 does not read D. Every clock
# gate's SE must take scan_en or scan_mode the same way, so that every gate is open in shift.


def fail(message):
    print(f"shift_capture: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def liberty_states(paths, wanted):
    """next_state of each wanted cell, with its pin names"""
    states = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = text[match.end():match.end() + 200000]
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
            end = re.search(r"\n  cell\s*\(", body)
            if not state or (end and state.start() > end.start()):
                fail(f"{path}: no next_state in cell {name}")
            states[name] = state.group(1)
    missing = wanted - set(states)
    if missing:
        fail(f"no Liberty function for {', '.join(sorted(missing))}")
    return states


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if not re.fullmatch(r"[\w\s()]+", python):
        fail(f"unparsed Liberty function '{expression}'")
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", python)) - {"not", "and", "or"}
    if names - set(values):
        fail(f"Liberty function '{expression}' reads {', '.join(sorted(names - set(values)))}")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def ignores_data(expression):
    for data, scan in itertools.product((0, 1), repeat=2):
        if evaluate(expression, {"D": data, "SI": scan, "SE": 1}) != evaluate(expression, {"D": 1 - data, "SI": scan, "SE": 1}):
            return False
    return True


def read_netlist(path, top):
    """instances {name: (cell, {pin: net})}, nets driven by assigns, and the module's inputs"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module {top}")
    inputs, assigns, instances = set(), {}, {}
    for statement in module.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("input "):
            for name in re.sub(r"\[[^]]*\]", "", statement[6:]).split(","):
                inputs.add(name.strip())
            continue
        if statement.startswith(("output ", "wire ", "inout ")) or statement.startswith("("):
            continue
        if statement.startswith("assign "):
            target, source = [side.strip() for side in statement[7:].split("=", 1)]
            assigns[target] = source
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not head:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", head.group(3))}
        instances[head.group(2).strip()] = (head.group(1), pins)
    return inputs, assigns, instances


def driver_map(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, cell)
    return drivers


def trace(net, port, inputs, assigns, drivers, instances):
    """the cells between net and the port, or an error"""
    seen = []
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
            continue
        if net == port and net in inputs:
            return None
        if net not in drivers:
            return f"net {net} has no driver and is not the input {port}"
        name, cell = drivers[net]
        # the kit's buffers and its hold buffers (HB), whose Liberty function is A
        if not cell.startswith(("BUF", "HB")):
            return f"{cell} {name} drives it"
        seen.append(name)
        net = instances[name][1].get("A", "")
    return f"no end after {len(seen)} buffers"


def check_level(path, top, port, gate_ports, partition=None):
    inputs, assigns, instances = read_netlist(path, top)
    if port not in inputs:
        fail(f"{path}: {top} has no input {port}")
    drivers = driver_map(instances)
    flops, gates, cells = 0, 0, set()
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG"):
            gates += 1
            errors = [trace(pins.get("SE", ""), gate_port, inputs, assigns, drivers, instances)
                      for gate_port in gate_ports if gate_port in inputs]
            if not errors or all(errors):
                fail(f"{top}: SE of gate {name} takes none of {', '.join(gate_ports)} through buffers alone: "
                     f"{errors[0] if errors else 'no such input'}")
            continue
        if partition and cell == partition:
            error = trace(pins.get(port, ""), port, inputs, assigns, drivers, instances)
            if error:
                fail(f"{top}: {port} of {name} does not take the port through buffers alone: {error}")
            continue
        if not cell.startswith("SDF"):
            continue
        flops += 1
        cells.add(cell)
        error = trace(pins.get("SE", ""), port, inputs, assigns, drivers, instances)
        if error:
            fail(f"{top}: SE of {name} does not take {port} through buffers alone: {error}")
    if not flops:
        fail(f"{path}: no scan flop in {top}")
    return flops, gates, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--top", default="chromite_gw")
    parser.add_argument("--partition-netlist", help="the partition's final netlist")
    parser.add_argument("--partition", default="bus_group")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--gate-port", action="append", default=[], help="an input that may open the clock gates "
                        "in shift (default scan_en and scan_mode)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files or globs")
    args = parser.parse_args()

    libraries = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not libraries:
        fail("no Liberty file given or found")
    levels = [(args.netlist, args.top, args.partition if args.partition_netlist else None)]
    if args.partition_netlist:
        levels.append((args.partition_netlist, args.partition, None))
    cells = set()
    for path, top, partition in levels:
        flops, gates, used = check_level(path, top, args.port, args.gate_port or [args.port, "scan_mode"], partition)
        cells |= used
        print(f"shift_capture: {top}: SE of {flops} scan flops takes {args.port} through buffers alone, "
              f"and SE of {gates} clock gates the same")
    states = liberty_states(libraries, cells)
    for cell in sorted(cells):
        if not ignores_data(states[cell]):
            fail(f"{cell}: next state '{states[cell]}' depends on D with SE at 1")
    print(f"shift_capture: {len(cells)} scan flop cells ignore D with SE at 1 ({', '.join(sorted(cells))})")
    print("shift_capture: PASS")


if __name__ == "__main__":
    main()
