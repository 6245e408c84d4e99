#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre"}
KIT_CELLS = "models/kit_cells.sv"
SCOPE = "bench_trace/bench/dut"
LINKS = {"down-link": ("dn_valid", "dn_ready"), "up-link": ("up_valid", "up_ready")}


class CannotRun(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def module_header(path, name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(name), text, flags=re.S)
    if not match:
        return None
    return match.group(0)


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M)


# blackbox stubs with the ports of the macro models, the kit cells and any partition
def write_stubs(config, design, path):
    macros = [macro["name"] for macro in config.get("macro", [])]
    sources = [KIT_CELLS] + [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    sources += design["files"]
    stubs = []
    defining = {}
    for name in module_names(KIT_CELLS) + macros:
        for source in sources:
            if not Path(source).is_file():
                raise CannotRun(f"missing source {source}")
            header = module_header(source, name)
            if header:
                stubs.append(f"(* blackbox *)\n{header}\nendmodule\n")
                defining[name] = source
                break
        else:
            raise CannotRun(f"no source defines the macro {name}")
    path.write_text("\n".join(stubs))
    return defining


def synthesize(design, stubs, defining, out):
    stubbed = set(defining.values())
    files = [source for source in design["files"] if source not in stubbed]
    named_json = out / "named_flops.json"
    banks_json = out / "flops.json"
    script = out / "flops.ys"

    # memory_map turns the register arrays into flops, as synthesis does
    script.write_text("\n".join([
        f"read_slang {stubs} {' '.join(files)} --top {design['top']}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {named_json}",
        "opt_dff",
        "opt_clean",
        f"write_json {banks_json}",
        ""]))
    code, log = run(["yosys", "-q", "-s", str(script)], out / "flops.log")
    if code != 0 or not banks_json.is_file():
        raise CannotRun(f"yosys stopped with exit {code}, see {out / 'flops.log'}")
    netlist = json.loads(banks_json.read_text())
    if design["top"] not in netlist["modules"]:
        raise CannotRun(f"{banks_json} has no module {design['top']}")
    return netlist, register_labels(json.loads(named_json.read_text())["modules"][design["top"]])


# opt_dff slices the flops and drops their names, so the register of each
# bit is taken from the flop cell's name before, e.g. $driver$u_regs.counter
def register_labels(module):
    level = Level(module)
    labels = set()
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            for label in level.names.get(bit, []):
                if base_name(label) in name:
                    labels.add(label)
    return labels


def depth(name):
    return name.count(".")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


class Level:
    def __init__(self, module):
        self.module = module
        self.names = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if net.get("upto"):
                    index = width - 1 - index
                if isinstance(bit, int):
                    label = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names.setdefault(bit, []).append(label)

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda name: (depth(name), len(name), name))

    def register_name(self, bit, registers):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda name: (name not in registers, -depth(name), len(name), name))


def parameter(cell, name, default=1):
    value = cell["parameters"].get(name)
    return default if value is None else int(value, 2)


# each flop bit keyed by its clock and its load condition
def find_banks(netlist, registers, top):
    level = Level(netlist["modules"][top])
    flops = []
    for cell in level.module["cells"].values():
        if cell["type"] not in FLOPS:
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
                raise CannotRun(f"unhandled storage cell type {cell['type']}")
            continue
        connections = cell["connections"]
        clock = (connections["CLK"][0], parameter(cell, "CLK_POLARITY"))
        enable = None
        if "EN" in connections:
            enable = (connections["EN"][0], parameter(cell, "EN_POLARITY"))

        # an $sdffe also loads while its reset is asserted, an $sdffce only when enabled
        reset = None
        if cell["type"] == "$sdffe":
            reset = (connections["SRST"][0], parameter(cell, "SRST_POLARITY"))
        for bit in connections["Q"]:
            flops.append((clock, enable, reset, level.register_name(bit, registers)))
    if not flops:
        raise CannotRun(f"{top} has no flops")

    bits_per_clock = {}
    for clock, enable, reset, name in flops:
        bits_per_clock[clock] = bits_per_clock.get(clock, 0) + 1
    main = max(bits_per_clock, key=bits_per_clock.get)

    groups = {}
    for clock, enable, reset, name in flops:
        if enable is None and clock == main:
            key = (clock, None, None, base_name(name))
        else:
            key = (clock, enable, reset, None)
        groups.setdefault(key, []).append(name)

    banks = []
    for (clock, enable, reset, register), names in groups.items():
        bank_name = readable(names)
        if clock != main:
            bank_name = f"{level.net_name(clock[0])}: {bank_name}"
        units = {}
        for name in names:
            units[unit(name, top)] = units.get(unit(name, top), 0) + 1
        label = max(units, key=units.get) + (f" +{len(units) - 1}" if len(units) > 1 else "")
        banks.append({"name": bank_name, "unit": label, "units": units, "bits": len(names), "clock": clock,
                      "enable": enable, "reset": reset, "every_cycle": enable is None and clock == main})
    return level, main, banks


# the first instance on the path, with the generate blocks above it
def unit(name, top):
    parts = name.split(".")[:-1]
    for index, part in enumerate(parts):
        if not re.match(r"g_\w+\[\d+\]$", part):
            return ".".join(parts[:index + 1])
    return ".".join(parts) or top


def readable(names):
    ranges = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        register, index = (match.group(1), int(match.group(2))) if match else (name, None)
        ranges.setdefault(register, []).append(index)
    labels = []
    for register in sorted(ranges):
        indices = sorted(index for index in ranges[register] if index is not None)
        if not indices:
            labels.append(register)
        elif len(indices) == 1:
            labels.append(f"{register}[{indices[0]}]")
        elif indices == list(range(indices[0], indices[-1] + 1)):
            labels.append(f"{register}[{indices[-1]}:{indices[0]}]")
        else:
            labels.append(f"{register}[{len(indices)} bits]")
    if len(labels) == 1:
        return labels[0]
    parts = [label.split(".") for label in labels]
    common = 0
    while all(len(part) > common + 1 for part in parts) and len({part[common] for part in parts}) == 1:
        common += 1
    prefix = "".join(part + "." for part in parts[0][:common])
    shown = [label[len(prefix):] for label in labels[:3]]
    more = f" +{len(labels) - 3} more" if len(labels) > 3 else ""
    return prefix + "{" + ", ".join(shown) + more + "}"


# named wires for every enable, reset and clock that a bank needs, so that the bench traces them
def mark(netlist, top, main, banks, out):
    module = netlist["modules"][top]
    signals = {}

    def wire(kind, bit):
        if isinstance(bit, str):
            return None
        key = (kind, bit)
        if key not in signals:
            signals[key] = f"bank_{kind}_{sum(1 for other in signals if other[0] == kind)}"
        return signals[key]

    main_wire = wire("clock", main[0])
    for bank in banks:
        bank["clock_wire"] = wire("clock", bank["clock"][0])
        if bank["clock_wire"] is None:
            raise CannotRun(f"bank {bank['name']} has a constant clock")
        for role in ("enable", "reset"):
            if bank[role]:
                bit, polarity = bank[role]
                bank[f"{role}_signal"] = ("constant", int(bit)) if isinstance(bit, str) else ("wire", wire(role, bit))

    # the other names are hidden, and Verilator does not trace the netlist's _N_ wires
    module["netnames"] = {name if name in module["ports"] or name.startswith("$") else f"$hidden${name}": net
                          for name, net in module["netnames"].items()}
    for (kind, bit), name in signals.items():
        module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {"keep": "1"}}

    marked = out / "marked.json"
    marked.write_text(json.dumps(netlist))
    netlist_path = out / f"{top}_banks.v"
    script = out / "netlist.ys"

    # write_verilog has no expression for these word-level cells
    script.write_text("\n".join([f"read_json {marked}", "bmuxmap", "demuxmap", "bwmuxmap",
                                 f"write_verilog -noattr {netlist_path}", ""]))
    code, log = run(["yosys", "-q", "-s", str(script)], out / "netlist.log")
    if code != 0 or not netlist_path.is_file():
        raise CannotRun(f"yosys could not write the netlist, see {out / 'netlist.log'}")
    return netlist_path, main_wire


def toml_list(values):
    return "[" + ", ".join(json.dumps(value) for value in values) + "]"


# the configuration and design of the level with the netlist in place of the RTL
def write_bench_config(config, design, defining, netlist_path, out):
    files = [str(netlist_path.resolve())]
    for name, source in defining.items():
        if source in design["files"]:
            partition = Path("designs") / f"{name}.json"
            if not partition.is_file():
                raise CannotRun(f"the partition {name} has no {partition} to simulate it from")
            files += [path for path in json.loads(partition.read_text())["files"] if path not in files]
    netlist_design = dict(design)
    netlist_design["files"] = files
    design_path = out / "netlist_design.json"
    design_path.write_text(json.dumps(netlist_design, indent=1))
    lines = [f"design = {json.dumps(str(design_path.resolve()))}", ""]
    for macro in config.get("macro", []):
        lines += ["[[macro]]", f"name = {json.dumps(macro['name'])}"]
        if macro.get("model"):
            lines.append(f"model = {toml_list(macro['model'])}")
        lines.append("")
    config_path = out / "netlist.toml"
    config_path.write_text("\n".join(lines))
    return config_path


def fingerprint(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def run_bench(args, config_path, trace):
    command = [sys.executable, "tb/bench_debug.py", "--config", str(config_path), "--run", args.run,
               "--out", str(args.out / "bench"), "--jobs", str(min(args.jobs, 4)), "--timeout", str(args.timeout),
               "--trace", str(trace.resolve()), "--trace-scope", "dut"]
    if args.window:
        command += ["--trace-window", str(args.window[0]), str(args.window[1])]
    for pattern in args.trace_off:
        command += ["--trace-off", pattern]
    trace.unlink(missing_ok=True)
    code, log = run(command, args.out / "bench.log")
    failures = [line for line in log.splitlines() if re.match(r"BENCH (ERROR|FAIL)", line)]
    if failures:
        raise CannotRun(f"the bench on the netlist reported {failures[0]!r}, see {args.out / 'bench.log'}")
    if args.window:
        if f"trace of cycles {args.window[0]} to {sum(args.window)}" not in log:
            raise CannotRun(f"the run stopped before the window closed (exit {code}), see {args.out / 'bench.log'}")
    elif code != 0 or "BENCH PASS" not in log:
        raise CannotRun(f"the bench on the netlist did not pass (exit {code}), see {args.out / 'bench.log'}")


def read_header(stream):
    scopes = []
    codes = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 5:
                raise CannotRun(f"unparsed trace line {line.strip()!r}")
            codes["/".join(scopes + [words[4]])] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return codes
    raise CannotRun("the trace ends inside its header")


class Condition:
    def __init__(self, clock, terms, every=False, joint=False):
        self.clock = clock
        self.terms = terms
        self.every = every
        self.joint = joint
        self.value = None
        self.mark = 0
        self.high = 0

    def evaluate(self, state):
        if self.every:
            return True
        values = [state[signal] == polarity for signal, polarity in self.terms]
        return all(values) if self.joint else any(values)


# an active clock edge samples the values from before its time step. each
# condition adds up its clock's edges between its own changes, so the work
# follows the trace's changes rather than cycles times banks
def count(trace, banks, main_wire, link_scopes):
    if not trace.is_file() or trace.stat().st_size == 0:
        raise CannotRun(f"missing or empty trace {trace}")
    with open(trace) as stream:
        codes = read_header(stream)

        def code(path):
            if path not in codes:
                raise CannotRun(f"the trace has no {path}")
            if codes[path][1] != 1:
                raise CannotRun(f"{path} is {codes[path][1]} bits wide in the trace")
            return codes[path][0]

        if not any(path.startswith(SCOPE + "/") for path in codes):
            raise CannotRun(f"the trace has no scope {SCOPE}")
        main = (code(f"{SCOPE}/{main_wire}"), 1)
        reset = code(f"{SCOPE}/rst_n")
        conditions = []
        for bank in banks:
            clock = (code(f"{SCOPE}/{bank['clock_wire']}"), bank["clock"][1])
            terms = []
            every = bank["enable"] is None
            for role in ("enable", "reset"):
                if not bank[role]:
                    continue
                kind, name = bank[f"{role}_signal"]
                if kind == "wire":
                    terms.append((code(f"{SCOPE}/{name}"), bank[role][1]))
                elif name == bank[role][1]:
                    every = True
            conditions.append(Condition(clock, terms, every))
        links = {}
        for scope in link_scopes:
            for link, (valid, ready) in LINKS.items():
                terms = [(code(f"{scope}/{valid}"), 1), (code(f"{scope}/{ready}"), 1)]
                links[(scope, link)] = Condition(main, terms, joint=True)

        clocks = {condition.clock for condition in conditions} | {main}
        edges = dict.fromkeys(clocks, 0)
        watchers = {}
        for condition in conditions + list(links.values()):
            for signal, polarity in condition.terms:
                watchers.setdefault(signal, []).append(condition)
        pending = conditions + list(links.values())
        state = {}
        step = {}

        def advance():
            nonlocal pending
            for clock in clocks:
                signal, polarity = clock
                if signal in step and signal in state and state[signal] != step[signal] \
                        and step[signal] == polarity and state.get(reset) == 1:
                    edges[clock] += 1
            affected = {}
            for signal, value in step.items():
                if state.get(signal) != value:
                    state[signal] = value
                    for condition in watchers.get(signal, []):
                        affected[id(condition)] = condition
            for condition in pending or affected.values():
                if any(signal not in state for signal, polarity in condition.terms):
                    continue
                value = condition.evaluate(state)
                if condition.value is None:
                    condition.value = value
                    condition.mark = edges[condition.clock]
                elif value != condition.value:
                    if condition.value:
                        condition.high += edges[condition.clock] - condition.mark
                    condition.value = value
                    condition.mark = edges[condition.clock]
            pending = []
            step.clear()

        for line in stream:
            head = line[:1]
            if head == "#":
                advance()
            elif head in "01":
                step[line[1:].strip()] = int(head)
            elif head in "xzXZ":
                raise CannotRun(f"the trace takes {line.strip()!r}; it must be two-state")
            elif head in "bB":
                text, signal = line[1:].split()
                if set(text) <= {"0", "1"}:
                    step[signal] = int(text, 2)
            elif head in "rRs$\n":
                continue
            else:
                raise CannotRun(f"unparsed trace line {line.strip()!r}")
        advance()
    cycles = edges[main]
    if cycles == 0:
        raise CannotRun(f"{trace} holds no core cycle out of reset")
    for condition in conditions + list(links.values()):
        if condition.value is None:
            raise CannotRun("a traced enable never takes a value")
        if condition.value:
            condition.high += edges[condition.clock] - condition.mark
    return cycles, [condition.high for condition in conditions], {key: link.high for key, link in links.items()}


def report(level_name, run_name, banks, cycles, loads, transfers, csv_path):
    for bank, load in zip(banks, loads):
        bank["share"] = load / cycles
    banks.sort(key=lambda bank: (bank["unit"], bank["share"], -bank["bits"], bank["name"]))
    width = min(max(len(bank["name"]) for bank in banks), 72)
    print(f"register banks of {level_name}, {run_name}, {cycles} core cycles out of reset")
    print(f"{'bank':<{width}}  {'unit':<20} {'bits':>6} {'loads in':>9}")
    for bank in banks:
        share = "every" if bank["every_cycle"] else f"{bank['share']:.1%}"
        print(f"{bank['name'][:width]:<{width}}  {bank['unit'][:20]:<20} {bank['bits']:>6} {share:>9}")

    buckets = {}
    for bank in banks:
        bucket = 0 if bank["share"] < 0.1 else 1 if bank["share"] < 0.5 else 2
        for name, bits in bank["units"].items():
            buckets.setdefault(name, [0, 0, 0])[bucket] += bits
    total = [sum(per_unit[index] for per_unit in buckets.values()) for index in range(3)]
    print()
    print(f"{'unit':<24} {'bits':>6} {'under 10%':>10} {'10 to 50%':>10} {'50% and up':>11}")
    for name, per_unit in sorted(buckets.items()) + [("total", total)]:
        print(f"{name[:24]:<24} {sum(per_unit):>6} {per_unit[0]:>10} {per_unit[1]:>10} {per_unit[2]:>11}")
    print(f"bits in banks loading in under 10% of cycles: {total[0]}, under 50%: {total[0] + total[1]}, "
          f"the rest: {total[2]}, of {sum(total)} in {len(banks)} banks")
    for (scope, link), count in sorted(transfers.items()):
        owner = scope[len(SCOPE):].strip("/") or level_name
        print(f"{owner} {link}: valid and ready in {count / cycles:.1%} of cycles")

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bank", "unit", "bits", "share"])
        for bank in banks:
            writer.writerow([bank["name"], bank["unit"], bank["bits"], f"{bank['share']:.5f}"])
    print(f"register banks: PASS, {csv_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/bus_group.toml")
    parser.add_argument("--run", default="test=burst")
    parser.add_argument("--window", type=int, nargs=2, metavar=("FIRST", "CYCLES"),
                        help="trace these core cycles only")
    parser.add_argument("--trace-off", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--trace", type=Path, help="count this trace of the netlist and run no bench")
    parser.add_argument("--out", type=Path, default=Path("build/own_checks/banks/bus_group"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    if not Path(config.get("design", "")).is_file():
        raise CannotRun(f"{args.config} names no design file that exists")
    design = json.loads(Path(config["design"]).read_text())
    top = design["top"]

    stubs = args.out / "stubs.sv"
    defining = write_stubs(config, design, stubs)
    netlist, registers = synthesize(design, stubs, defining, args.out)
    level, main_clock, banks = find_banks(netlist, registers, top)
    netlist_path, main_wire = mark(netlist, top, main_clock, banks, args.out)
    print(f"register banks: {len(banks)} banks on {top}, main clock {level.net_name(main_clock[0])}, "
          f"netlist {netlist_path}")

    # the partitions' links, at their ports
    partitions = [name for name, source in defining.items() if source in design["files"]]
    link_scopes = [SCOPE]
    if partitions:
        cells = netlist["modules"][top]["cells"]
        link_scopes = sorted(f"{SCOPE}/{name}" for name, cell in cells.items() if cell["type"] in partitions)

    # a trace counts only against the netlist that it was taken from, since the wire numbers change
    trace = args.trace
    if trace is None:
        trace = args.out / "netlist.vcd"
        config_path = write_bench_config(config, design, defining, netlist_path, args.out)
        run_bench(args, config_path, trace)
        Path(f"{trace}.netlist").write_text(fingerprint(netlist_path) + "\n")
    record = Path(f"{trace}.netlist")
    cycles, loads, transfers = count(trace, banks, main_wire, link_scopes)
    if not record.is_file() or record.read_text().strip() != fingerprint(netlist_path):
        raise CannotRun(f"{trace} was not taken from the netlist {netlist_path} as now written")
    run_name = args.run + (f", cycles {args.window[0]} to {sum(args.window)}" if args.window else "")
    report(top, run_name, banks, cycles, loads, transfers, args.out / f"{top}_{args.run.replace('=', '_')}.csv")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"register banks: FAIL cannot run: {error}")
        sys.exit(1)
