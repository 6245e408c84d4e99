#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from ir_drop import CannotRun, KIT_FAMILIES, KIT_VTS, read_toml, run_openroad, workload_activity

GROUPS = ("clock", "register", "combinational", "macro")
VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
POWER_REPORT = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def cell_vt(cell):
    for suffix, vt in VT_SUFFIXES.items():
        if cell.endswith(suffix):
            return vt
    return None


# first level of hierarchy; a cell at the level's own top is either a clock buffer or a repair buffer
def unit_of(instance, cell, group, sram_mw):
    if cell in sram_mw:
        return "SRAMs, Liberty"
    if group == "clock":
        return "clock tree"
    if "/" in instance:
        return instance.split("/")[0]
    return "top-level cells" if group is None else "top-level buffers"


def read_instances(path, sram_mw):
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                figures = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"unparsed row in {path}: {row}")
            group = row.get("group") or ("macro" if row["cell"] in sram_mw else None)
            rows.append((row["instance"], row["cell"], group, figures))
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


def summarize(rows, sram_mw):
    by_group = defaultdict(lambda: [0.0] * 4)
    by_unit = defaultdict(lambda: [0.0] * 5)
    by_vt = defaultdict(lambda: [0, 0.0])
    srams = 0
    for instance, cell, group, figures in rows:
        if group is not None:
            for index, value in enumerate(figures):
                by_group[group][index] += value
        unit = unit_of(instance, cell, group, sram_mw)
        for index, value in enumerate(figures):
            by_unit[unit][index] += value
        if cell in sram_mw:
            srams += 1
        if group == "macro" or cell in sram_mw:
            continue
        vt = cell_vt(cell)
        if vt and figures[3] > 0:
            by_vt[vt][0] += 1
            by_vt[vt][1] += figures[2]
        elif figures[3] > 0:
            raise CannotRun(f"{instance} ({cell}) draws power and is of no known Vt")
    estimate = sum(sram_mw[cell] for _, cell, _, _ in rows if cell in sram_mw)
    return by_group, by_unit, by_vt, srams, estimate


def table_lines(title, rows, sram_mw, groups_from=None):
    by_group, by_unit, by_vt, srams, estimate = summarize(rows, sram_mw)
    total = sum(figures[3] for _, _, _, figures in rows)
    lines = [title, "", f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}"]
    source = groups_from or by_group
    for group in GROUPS:
        if group in source:
            internal, switching, leakage, group_total = source[group]
            if groups_from:
                lines.append(f"{group:<16}{'':31}{group_total:10.3f}")
            else:
                lines.append(f"{group:<16}{internal:10.3f}{switching:11.3f}{leakage:10.4f}{group_total:10.3f}")
    lines.append(f"{'cells and SRAMs':<16}{'':31}{total:10.3f}")
    lines.append(f"{'SRAM estimates':<16}{'':31}{estimate:10.3f}  ({srams} SRAMs)")
    lines.append(f"{'level':<16}{'':31}{total + estimate:10.3f}")
    lines += ["", f"{'unit':<28}{'internal':>10}{'switching':>11}{'leakage':>10}{'total mW':>10}"]
    for unit, (internal, switching, leakage, unit_total, _) in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        if unit_total > 0:
            lines.append(f"{unit:<28}{internal:10.3f}{switching:11.3f}{leakage:10.4f}{unit_total:10.3f}")
    cells = sum(count for count, _ in by_vt.values())
    leakage = sum(value for _, value in by_vt.values())
    lines += ["", f"{'Vt':<16}{'cells':>8}{'share':>8}{'leakage mW':>12}{'share':>8}"]
    for vt in ("SLVT", "LVT", "RVT"):
        count, value = by_vt.get(vt, (0, 0.0))
        lines.append(f"{vt:<16}{count:8d}{100 * count / cells:7.1f}%{value:12.4f}{100 * value / leakage:7.1f}%")
    return lines, total, estimate


def liberty_files(project, macros):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for family in KIT_FAMILIES:
        for vt in KIT_VTS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {family} {vt} TT Liberty under {folder}")
            files.append(found[0])
    for macro in macros:
        files.append(folder / f"{macro}.lib" if macro.startswith("fakeram") else Path(macro).resolve())
    for file in files:
        if not file.is_file():
            raise CannotRun(f"missing Liberty {file}")
    return files


def own_power(args, project, out, sram_mw):
    config = read_toml(args.config)
    design = json.loads(Path(config["design"]).read_text())
    top = design["top"]
    results = Path(args.results or f"build/flow/{top}/results/asap7/{top}/base")
    inputs = [results / f"6_final.{kind}" for kind in ("odb", "sdc", "spef")]
    for file in inputs:
        if not file.is_file():
            raise CannotRun(f"missing {file}")
    activity, window = workload_activity(args.activity, args.scope)
    (out / "nets.txt").write_text("".join(f"{{{name}}} {density:.6g} {duty:.6g}\n"
                                          for name, (density, duty) in sorted(activity.items())))
    macros = list(sram_mw)
    views = list(sram_mw)
    if top == "chromite_gw":
        macros += ["bus_group", "uplink_pma"]
        views += [args.partition_liberty, str(project / "views/uplink_pma_tt.lib")]
    liberty = liberty_files(project, views)
    environment = dict(os.environ, POWER_LIBERTY=" ".join(str(file) for file in liberty),
                       POWER_ODB=str(inputs[0].resolve()), POWER_SDC=str(inputs[1].resolve()),
                       POWER_SPEF=str(inputs[2].resolve()), POWER_PROJECT=str(project),
                       POWER_THREADS=str(min(args.threads, 4)), POWER_OUT=str(out),
                       ACTIVITY_SAIF=str(Path(args.activity).resolve()), ACTIVITY_SCOPE=args.scope,
                       ACTIVITY_NETS=str(out / "nets.txt"), ACTIVITY_MACROS=" ".join(macros))
    (out / "instances.tsv").unlink(missing_ok=True)
    log_path = out / "power_table.log"
    log = run_openroad(project / "scripts/power_table.tcl", environment, log_path, args.threads, args.timeout,
                       "power_table done")
    registers = re.search(r"^activity registers (\d+) (\d+)$", log, re.M)
    capped = re.search(r"^activity capped (\d+) (\d+)$", log, re.M)
    report = POWER_REPORT.findall(log)
    if not registers or not capped or len(report) != 6:
        raise CannotRun(f"the log lacks the activity counts or the power report; see {log_path}")
    matched, total = int(registers.group(1)), int(registers.group(2))
    if total == 0 or matched < args.min_registers * total:
        raise CannotRun(f"the trace annotates {matched} of {total} register outputs, under {args.min_registers:.0%}; "
                        f"is {args.scope} the level's top in {args.activity}? see {log_path}")
    header = [f"power of {top} at TT on {args.label}, own script on 6_final with the flow's extraction",
              f"activity: {args.activity} below {args.scope}, {window * 1e9:.0f} ns, {matched} of {total} register "
              f"outputs, {capped.group(1)} of {capped.group(2)} pins capped at one change a clock cycle",
              "tool: " + "; ".join(f"{name} {float(value) * 1e3:.3f}" for name, *_, value in report) + " (mW)"]
    return read_instances(out / "instances.tsv", sram_mw), header


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--label", required=True, help="the run, as the table names it")
    parser.add_argument("--activity", help="SAIF of the run, for the own power analysis")
    parser.add_argument("--scope", default="bench_trace/bench/dut")
    parser.add_argument("--signoff", help="a sign-off folder whose power table is summarized instead")
    parser.add_argument("--results", help="flow results folder of the level")
    parser.add_argument("--partition-liberty", default="build/flow/bus_group/views/bus_group_tt.lib")
    parser.add_argument("--min-registers", type=float, default=0.9)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    project = Path.cwd()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    config = read_toml(args.config)
    locked = read_toml(config.get("include", ""))
    sram_mw = {name: mw for name, mw in locked.get("power", {}).get("macro_mw", {}).items() if name.startswith("fakeram")}
    if not sram_mw:
        raise CannotRun(f"{config.get('include')} gives no SRAM power")

    groups = None
    if args.signoff:
        folder = Path(args.signoff)
        report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").is_file() else None
        if report is None or "power_mw" not in report.get("figures", {}):
            raise CannotRun(f"{folder} holds no report.json with power_mw")
        figures = report["figures"]
        rows = read_instances(folder / "power/instances.tsv", sram_mw)
        liberty_sram = sum(value[3] for _, cell, _, value in rows if cell in sram_mw)
        groups = {"clock": [0, 0, 0, figures["clock_power_mw"]], "register": [0, 0, 0, figures["sequential_power_mw"]],
                  "combinational": [0, 0, 0, figures["combinational_power_mw"]],
                  "macro": [0, 0, 0, figures["macro_power_mw"] - sum(sram_mw[cell] for _, cell, _, _ in rows if cell in sram_mw)]}
        header = [f"power of {report['top']} at TT on {args.label}, the sign-off's own figures ({folder})",
                  f"tool: power_mw {figures['power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, sequential "
                  f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
                  f"macro {figures['macro_power_mw']:.3f} (Liberty {liberty_sram:.3f} and the SRAM estimates), "
                  f"leakage {figures['leakage_power_mw']:.3f} (mW)"]
    else:
        if not args.activity:
            raise CannotRun("give --activity or --signoff")
        rows, header = own_power(args, project, out, sram_mw)
    lines, logic, estimate = table_lines("\n".join(header), rows, sram_mw, groups)
    if args.signoff and abs(sum(value[3] for *_, value in rows) + estimate - figures["power_mw"]) > 0.01:
        raise CannotRun(f"the instance table adds up to {sum(value[3] for *_, value in rows) + estimate:.3f} mW, "
                        f"not the report's {figures['power_mw']:.3f}")
    lines += ["", f"power_table: {args.label}: level {logic + estimate:.3f} mW, of which the SRAM estimates "
              f"{estimate:.3f} mW, so {logic:.3f} mW without them"]
    (out / "power_table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"power_table: FAIL cannot run: {error}")
        sys.exit(1)
