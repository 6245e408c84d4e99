#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS", "VDDA")
KIT_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_VTS = ("LVT", "SLVT", "RVT")
# The drop is taken at the typical corner and its supply, where the sign-off takes power.
SUPPLY_V = 0.70
PARTITION = "bus_group"
SRAM = "fakeram_256x128"
PMA = "uplink_pma"

# The PMA draws 8 mW on VDD and 40 mW on VDDA, and both return on VSS.
PMA_MW = {"VDD": 8.0, "VDDA": 40.0, "VSS": 48.0}
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class CannotRun(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except FileNotFoundError:
        raise CannotRun(f"missing {path}")
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path} is not TOML: {error}")


def bump_sites(config):
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        raise CannotRun("no [power] sources in the sign-off configuration")
    sites = {}
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise CannotRun(f"no [power] sources.{net} in the sign-off configuration")
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise CannotRun(f"sources.{net} holds {point!r}, not [layer, x, y]")
        sites[net] = points
    return sites


def limits(config_path, config):
    include = config.get("include")
    if not include:
        raise CannotRun(f"{config_path} includes no limits file")
    locked = read_toml(include)
    percent = locked.get("limits", {}).get("ir_drop_pct")
    sram_mw = locked.get("power", {}).get("macro_mw", {}).get(SRAM)
    pma_mw = locked.get("power", {}).get("macro_mw", {}).get(PMA)
    if percent is None or sram_mw is None or pma_mw is None:
        raise CannotRun(f"{include} lacks limits.ir_drop_pct or power.macro_mw of {SRAM} and {PMA}")
    if abs(pma_mw - PMA_MW["VSS"]) > 1e-6:
        raise CannotRun(f"{include} gives the PMA {pma_mw} mW, not the {PMA_MW['VSS']} mW split here")
    return float(percent), float(sram_mw)


def partition_power(table):
    if not Path(table).is_file():
        raise CannotRun(f"missing {table}")
    with open(table) as stream:
        for row in csv.DictReader(stream):
            if row.get("name") == PARTITION and row.get("figure") == "power_mw":
                return float(row["value"])
    raise CannotRun(f"no {PARTITION} power_mw in {table}")


def saif_tree(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise CannotRun(f"missing or empty activity trace {path}; make ir-activity-chromite_gw writes it")
    text = Path(path).read_text()
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()])+', text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CannotRun(f"{path} closes more lists than it opens")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(re.sub(r"\\(.)", r"\1", token))
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise CannotRun(f"{path} is not a SAIF file")
    return stack[0][0]


# every net below the scope, as its path from there, transitions a second and duty
def workload_activity(path, scope):
    root = saif_tree(path)
    fields = {entry[0]: entry[1:] for entry in root[1:] if isinstance(entry, list) and entry and entry[0] != "INSTANCE"}
    try:
        duration = float(fields["DURATION"][0])
        number, unit = re.match(r"(\d+)\s*(\w+)$", " ".join(fields["TIMESCALE"])).groups()
        seconds = duration * int(number) * UNITS[unit]
    except (KeyError, IndexError, ValueError, AttributeError):
        raise CannotRun(f"{path} lacks a DURATION or TIMESCALE that can be read")
    if seconds <= 0:
        raise CannotRun(f"{path} covers no time")
    node = root
    for part in scope.split("/"):
        found = [entry for entry in node[1:] if isinstance(entry, list) and entry[:2] == ["INSTANCE", part]]
        if not found:
            raise CannotRun(f"{path} has no scope {scope}")
        node = found[0]
    activity = {}

    def walk(node, prefix):
        for entry in node[1:]:
            if not isinstance(entry, list):
                continue
            if entry[:1] == ["INSTANCE"]:
                walk(entry, f"{prefix}{entry[1]}/")
            elif entry[:1] == ["NET"]:
                for net in entry[1:]:
                    states = {state[0]: float(state[1]) for state in net[1:] if len(state) == 2}
                    if "TC" not in states or "T1" not in states:
                        raise CannotRun(f"{path}: net {prefix}{net[0]} lacks TC or T1")
                    activity[prefix + net[0]] = (states["TC"] / seconds, states["T1"] / duration)

    walk(node, "")
    if not activity:
        raise CannotRun(f"{path} holds no net below {scope}")
    return activity, seconds


# an openroad session on one script; its log must end with the script's own last line
def run_openroad(script, environment, log_path, threads, timeout, done):
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(min(threads, 4)),
                                     str(script)],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad ran past {timeout} s; see {log_path}")
    log = log_path.read_text()
    errors = [line for line in log.splitlines() if re.match(r"\[ERROR|Error", line)]
    if result.returncode != 0 or errors or done not in log:
        raise CannotRun(f"openroad stopped (exit {result.returncode}): {errors[0] if errors else log.splitlines()[-1:]}; see {log_path}")
    return log


def liberty_files(project, partition):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for family in KIT_FAMILIES:
        for vt in KIT_VTS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {family} {vt} TT Liberty under {folder}")
            files.append(found[0])
    files += [folder / f"{SRAM}.lib", project / "views/uplink_pma_tt.lib", Path(partition).resolve()]
    for file in files:
        if not file.is_file():
            raise CannotRun(f"missing Liberty {file}")
    return files


def stamp(files):
    return [(file.stat().st_size, file.stat().st_mtime_ns) for file in files]


def psm_reports(log):
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", log, re.S):
        fields = dict(re.findall(r"^(.+?)\s*: (\S+)", block, re.M))
        try:
            reports[fields["Net"]] = {key: float(fields[key].rstrip("%")) for key in
                                      ("Total power", "Supply voltage", "Worstcase IR drop", "Average IR drop")}
        except (KeyError, ValueError):
            raise CannotRun(f"unparsed psm report: {block!r}")
    return reports


def worst_pins(path, loads, nominal):
    if not path.is_file():
        raise CannotRun(f"psm wrote no {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    drops = []
    for row in rows:
        if row["Instance"] not in loads:
            continue
        try:
            drops.append((abs(float(row["Voltage"]) - nominal), row))
        except (TypeError, ValueError):
            raise CannotRun(f"unparsed row in {path}: {row}")
    if not drops:
        raise CannotRun(f"{path} has no pin of a cell or macro")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/chromite_gw.toml")
    parser.add_argument("--results", default="build/flow/chromite_gw/results/asap7/chromite_gw/base")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--runs", default="runs/signoff.csv")
    parser.add_argument("--partition-liberty", default="build/flow/bus_group/views/bus_group_tt.lib")
    parser.add_argument("--out", default="build/own_checks/ir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--activity", default="build/own_checks/ir/activity/workload.saif")
    parser.add_argument("--scope", default="bench_trace/bench/dut", help="the top's instance in the activity trace")
    parser.add_argument("--min-registers", type=float, default=0.9,
                        help="least share of the top's register outputs that the trace must annotate")
    args = parser.parse_args()
    project = Path.cwd()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    config = read_toml(args.config)
    sites = bump_sites(config)
    activity, window = workload_activity(args.activity, args.scope)
    percent, sram_mw = limits(args.config, config)
    group_mw = partition_power(args.runs)
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    liberty = liberty_files(project, args.partition_liberty)
    inputs = [Path(args.results) / f"{args.stage}.{kind}" for kind in ("odb", "sdc", "spef")]
    for file in inputs:
        if not file.is_file():
            raise CannotRun(f"missing {file}")
    before = stamp(inputs)

    macro_mw = {PARTITION: {"VDD": group_mw, "VSS": group_mw, "VDDA": 0.0},
                SRAM: {"VDD": sram_mw, "VSS": sram_mw, "VDDA": 0.0},
                PMA: PMA_MW}
    (out / "nets.txt").write_text("".join(f"{{{name}}} {density:.6g} {duty:.6g}\n"
                                          for name, (density, duty) in sorted(activity.items())))
    (out / "sites.txt").write_text("".join(f"{net} {layer} {x} {y}\n" for net in NETS for layer, x, y in sites[net]))
    environment = dict(os.environ,
                       PLATFORM_DIR=str(Path(os.environ["FLOW_HOME"]) / "platforms/asap7"),
                       IR_LIBERTY=" ".join(str(file) for file in liberty),
                       IR_ODB=str(inputs[0].resolve()), IR_SDC=str(inputs[1].resolve()),
                       IR_SPEF=str(inputs[2].resolve()), IR_PROJECT=str(project),
                       IR_THREADS=str(min(args.threads, 4)), IR_OUT=str(out), IR_VOLTS=str(SUPPLY_V),
                       IR_SITES=str(out / "sites.txt"), ACTIVITY_SAIF=str(Path(args.activity).resolve()),
                       ACTIVITY_SCOPE=args.scope, ACTIVITY_NETS=str(out / "nets.txt"),
                       ACTIVITY_MACROS=" ".join(macro_mw),
                       IR_MACRO_MW=" ".join(f"{ref} {{{' '.join(f'{net} {mw}' for net, mw in nets.items())}}}"
                                            for ref, nets in macro_mw.items()))
    for name in ["loads.txt"] + [f"{net}.{kind}" for net in NETS for kind in ("vsrc", "voltage.csv")]:
        (out / name).unlink(missing_ok=True)

    log_path = out / "ir_drop.log"
    log = run_openroad(project / "scripts/ir_drop.tcl", environment, log_path, args.threads, args.timeout, "ir_drop done")
    if stamp(inputs) != before:
        raise CannotRun(f"{args.results}/{args.stage}.* changed during the run; run again")

    reports = psm_reports(log)
    vectorless = re.search(r"^power cells vectorless (\S+)$", log, re.M)
    cells = re.search(r"^power cells workload (\S+)$", log, re.M)
    capped_cells = re.search(r"^power cells capped (\S+)$", log, re.M)
    if set(reports) != set(NETS) or not cells or not capped_cells or not vectorless:
        raise CannotRun(f"the log holds psm reports of {sorted(reports)} only; see {log_path}")

    # the trace must reach the netlist
    pins = re.findall(r"^Annotated (\d+) pin activities", log, re.M)
    registers = re.search(r"^activity registers (\d+) (\d+)$", log, re.M)
    if len(pins) != 1 or not registers:
        raise CannotRun(f"the log gives no count of annotated pins and registers; see {log_path}")
    pins = int(pins[0])
    matched, total = int(registers.group(1)), int(registers.group(2))
    if total == 0:
        raise CannotRun("the netlist holds no register of the top")
    if pins == 0 or matched < args.min_registers * total:
        raise CannotRun(f"the trace annotates {pins} pins and {matched} of {total} register outputs "
                        f"({matched / total:.1%}), under {args.min_registers:.0%}; is {args.scope} the top in "
                        f"{args.activity}? see {log_path}")
    capped = re.search(r"^activity capped (\d+) (\d+)$", log, re.M)
    if not capped:
        raise CannotRun(f"the log gives no count of capped pins; see {log_path}")
    macros = re.findall(r"^power macro (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)
    counts = {ref: len({name for net, name, kind, *_ in macros if kind == ref}) for ref in macro_mw}
    if counts != {PARTITION: 4, SRAM: 4, PMA: 1}:
        raise CannotRun(f"expected 4 partitions, 4 SRAMs and the PMA, found {counts}")
    mapped = dict(re.findall(r"^sources (\S+) (\d+)$", log, re.M))
    if mapped != {net: str(len(sites[net])) for net in NETS}:
        raise CannotRun(f"the session mapped bump sites {mapped}; see {log_path}")
    loads = set((out / "loads.txt").read_text().split())

    lines = [f"static IR drop of chromite_gw at {args.stage}, TT Liberty, supply {SUPPLY_V:.2f} V",
             f"activity: {args.activity} below {args.scope}, {window * 1e9:.0f} ns of the workload, "
             f"{pins} port and macro pins, {matched} of {total} register outputs ({matched / total:.1%}), "
             f"{capped.group(1)} of {capped.group(2)} pins capped at one change a clock cycle",
             f"power: own cells {float(capped_cells.group(1)):.2f} mW with the workload "
             f"({float(cells.group(1)):.2f} mW before the cap, {float(vectorless.group(1)):.2f} mW vectorless), "
             f"bus_group {group_mw:.2f} mW each, "
             f"{SRAM} {sram_mw:.1f} mW each, PMA {PMA_MW['VDD']:.0f} mW on VDD and {PMA_MW['VDDA']:.0f} mW on VDDA",
             "sources: " + ", ".join(f"{net} {len(sites[net])} points" for net in NETS),
             f"limit: {percent:g}% of {SUPPLY_V:.2f} V on every net, {percent / 100 * SUPPLY_V * 1e3:.1f} mV", ""]
    failed = []
    for net in NETS:
        nominal = 0.0 if net == "VSS" else SUPPLY_V
        report = reports[net]
        if abs(report["Supply voltage"] - nominal) > 1e-3 and net != "VSS":
            raise CannotRun(f"psm solved {net} at {report['Supply voltage']} V, not {nominal} V")
        drops = worst_pins(out / f"{net}.voltage.csv", loads, nominal)
        drop, row = max(drops, key=lambda entry: entry[0])
        share = 100 * drop / SUPPLY_V
        verdict = "PASS" if share <= percent else "FAIL"
        if verdict == "FAIL":
            failed.append(net)
        lines.append(f"{verdict} {net:<4} {drop * 1e3:6.2f} mV ({share:.2f}%) at ({float(row['X location']):.2f}, "
                     f"{float(row['Y location']):.2f}) {row['Layer']}, {row['Instance']}/{row['Terminal']}; "
                     f"{report['Total power'] * 1e3:.1f} mW drawn, average drop {report['Average IR drop'] * 1e3:.2f} mV")
        for ref in macro_mw:
            names = {name for _, name, kind, *_ in macros if kind == ref}
            pins = [entry for entry in drops if entry[1]["Instance"] in names]
            if pins and net != "VDDA":
                drop, row = max(pins, key=lambda entry: entry[0])
                lines.append(f"     {net:<4} {drop * 1e3:6.2f} mV worst {ref} pin, {row['Instance']} "
                             f"({float(row['X location']):.2f}, {float(row['Y location']):.2f})")
    verdict = f"FAIL, {', '.join(failed)} over {percent:g}%" if failed else f"PASS, every net within {percent:g}%"
    lines += ["", f"ir_drop: {verdict}"]
    (out / "ir_drop.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ir_drop: FAIL cannot run: {error}")
        sys.exit(1)
