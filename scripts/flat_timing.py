#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOP = "chromite_gw"
PARTITION = "bus_group"
SECTIONS = ("liberty", "link", "parasitics", "constraints", "slack", "pma", "clocks")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
           "pma_tx_setup", "pma_tx_hold", "pma_rx_setup", "pma_rx_hold")
ANNOTATION = ("unannotated", "no_net", "no_load", "with_load", "partly_annotated")
ANNOTATION_DETAILS = ("with_load_nets",)
CLOCK_FIGURES = ("clock_slew", "register_clock_slew")
CLOCK_DETAILS = ("clock_pins", "clock_slew_pin", "register_clock_slew_pin", "clock_slew_over")
STAGE_ORDER = ("2_floorplan", "3_place", "4_cts", "5_route", "6_final")
SRAMS = ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")
KIT_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_VTS = ("LVT", "SLVT", "RVT")

# warnings that mean a constraint or a file did not apply
BAD_LINE = re.compile(r"^(Error|\[ERROR|.*\bnot found\b|.*\bno .* matched\b|Warning: .*(unknown|not defined|"
                      r"does not match|could not|no (pins|ports|cells|nets|clocks|instances)|"
                      r"SPEF|spef|parasitic|black box|unannotated))", re.I)

# the constraints' own limit on clock pins
CLOCK_LIMIT = re.compile(r"^\s*set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]", re.M)

# cells without logic, which write_verilog keeps and no Liberty describes
PHYSICAL_ONLY = re.compile(r"module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found")


class FlatError(Exception):
    pass


def results(block, root):
    return Path(root) / block / "results/asap7" / block / "base"


def openroad(script, log, timeout=3600):
    environment = dict(os.environ, PLATFORM_DIR=str(Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    return result.returncode


def clock_path_limit(sdc, cap):
    """The SDC's set_max_transition -clock_path, in ps, or the cap if that is lower."""
    text = Path(sdc).read_text()
    # a case's constraints source the project's, by a relative path
    for name in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        if not Path(name).is_absolute() and Path(name).is_file():
            text += Path(name).read_text()
    found = {float(value) for value in CLOCK_LIMIT.findall(text)}
    if len(found) != 1:
        raise FlatError(f"{sdc} sets {len(found)} different clock path transition limits, not one")
    limit = found.pop()
    return limit if cap is None else min(limit, cap)


def kit_liberty(corner):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for family in KIT_FAMILIES:
        for vt in KIT_VTS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise FlatError(f"no {family} {vt} {corner} Liberty under {folder}")
            files.append(found[0])
    files += [folder / f"{name}.lib" for name in SRAMS]
    files.append(Path("views") / f"uplink_pma_{corner.lower()}.lib")
    for file in files:
        if not file.is_file():
            raise FlatError(f"missing Liberty {file}")
    return files


def netlist(block, stage, root, out):
    folder = results(block, root)
    verilog = folder / f"{stage}.v"
    if verilog.is_file():
        return verilog
    database = folder / f"{stage}.odb"
    if not database.is_file():
        raise FlatError(f"missing {verilog} and {database}")
    written = out / f"{block}_{stage}.v"
    script = out / f"{block}_{stage}_netlist.tcl"
    script.write_text(f"read_db {database.resolve()}\nwrite_verilog {written.resolve()}\n")
    if openroad(script, out / f"{block}_{stage}_netlist.log") != 0 or not written.is_file():
        raise FlatError(f"openroad could not write the netlist of {database}")
    return written


def parasitics(block, stage, root, out, overrides):
    if block in overrides:
        spef = Path(overrides[block])
        if not spef.is_file():
            raise FlatError(f"missing {spef}")
        return spef, "extracted"
    spef = results(block, root) / f"{stage}.spef"
    if spef.is_file():
        return spef, "extracted"
    if STAGE_ORDER.index(stage) >= STAGE_ORDER.index("5_route"):
        raise FlatError(f"missing {spef}: a routed stage is timed with extracted parasitics only")
    if STAGE_ORDER.index(stage) < STAGE_ORDER.index("3_place"):
        raise FlatError(f"{stage} is not placed, so its parasitics cannot be estimated")

    # placement estimate, with the flow's own layer and clock wire settings
    database = results(block, root) / f"{stage}.odb"
    if not database.is_file():
        raise FlatError(f"missing {database}")
    estimate = out / f"{block}_{stage}_estimated.spef"
    libraries = "\n".join(f"read_liberty {file.resolve()}" for file in kit_liberty("SS"))
    script = out / f"{block}_{stage}_estimate.tcl"
    script.write_text(f"{libraries}\nread_db {database.resolve()}\n"
                      f"source {Path('flow/common/setup.tcl').resolve()}\n"
                      f"estimate_parasitics -placement -spef_file {estimate.resolve()}\n")
    status = openroad(script, out / f"{block}_{stage}_estimate.log")
    if status != 0 or not estimate.is_file() or estimate.stat().st_size == 0:
        raise FlatError(f"openroad could not estimate the parasitics of {database}")
    return estimate, "estimated from placement"


def partition_copies(top_netlist):
    copies = re.findall(rf"^\s*{PARTITION}\s+(\\?\S+)\s*\(", Path(top_netlist).read_text(), re.M)
    if not copies:
        raise FlatError(f"no {PARTITION} instance in {top_netlist}")
    return sorted(name.lstrip("\\") for name in copies)


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def session(corner, mode, design, out, timeout, clock_slew_cap):
    folder = out / f"{mode}_{corner.lower()}"
    folder.mkdir(parents=True, exist_ok=True)
    sections = design["sections"]
    sdc = Path(design["constraints"]) / f"{design['top']}_{mode}.sdc"
    clock_slew_limit = clock_slew_cap
    if "constraints" in sections:
        if not sdc.is_file():
            return corner, mode, None, [f"missing {sdc}"]
        try:
            clock_slew_limit = clock_path_limit(sdc, clock_slew_cap)
        except FlatError as error:
            return corner, mode, None, [str(error)]
    liberty = kit_liberty(corner) + [Path(str(file).format(corner=corner.lower())) for file in design["liberty"]]
    for file in liberty:
        if not file.is_file():
            return corner, mode, None, [f"missing Liberty {file}"]
    spef = []
    for path, file in design["spef"]:
        spef += [path, file.resolve()]
    settings = folder / "run.tcl"
    settings.write_text("\n".join([
        f"set flat(top) {design['top']}",
        f"set flat(liberty) {tcl_list(file.resolve() for file in liberty)}",
        f"set flat(netlists) {tcl_list(file.resolve() for file in design['netlists'])}",
        f"set flat(spef) {tcl_list(spef)}",
        f"set flat(parasitics) {{{design['parasitics']}}}",
        f"set flat(sdc) {sdc}",
        f"set flat(ideal_clocks) {design['ideal_clocks']}",
        f"set flat(out) {folder.resolve()}",
        f"set flat(clock_slew_limit) {clock_slew_limit or 0}",
        f"set flat(last_section) {sections[-1]}",
        f"set flat(timing) {int('slack' in sections)}",
        f"source {Path('scripts/flat_timing.tcl').resolve()}",
        ""]))
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(settings)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return corner, mode, None, [f"sta timed out after {timeout} s"]
    except FileNotFoundError:
        return corner, mode, None, ["sta not found"]
    figures = {"clock_slew_limit": f"{clock_slew_limit:g}" if clock_slew_limit is not None else "-"}

    problems = []
    found = set()
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split(None, 2)
        if fields[:1] == ["flat"] and len(fields) == 3:
            if fields[1] == "section":
                found.add(fields[2])
            else:
                figures[fields[1]] = fields[2]
        elif BAD_LINE.match(line) and not PHYSICAL_ONLY.search(line):
            problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"sta exit {result.returncode}")
    for section in sections:
        if section not in found:
            problems.append(f"section {section} missing")
    for key in design["figures"]:
        if key not in figures:
            problems.append(f"figure {key} missing")
    return corner, mode, figures, problems


# An unannotated driver passes only when no pin takes its net, as with the tree
# builder's dummy loads and the SRAMs' unused outputs. A driver with loads fails,
# and so does a net that the SPEF annotates only in part, since the netlist and
# the SPEF then disagree.
def annotation_problems(figures):
    try:
        counts = {key: int(figures.get(key)) for key in ANNOTATION}
    except (TypeError, ValueError):
        return ["annotation figures unparsed"]
    problems = []
    if counts["no_net"] + counts["no_load"] + counts["with_load"] != counts["unannotated"]:
        problems.append(f"{counts['unannotated']} unannotated drivers, but {counts['no_net']} without a net, "
                        f"{counts['no_load']} without a load and {counts['with_load']} with loads")
    if counts["with_load"]:
        listing = figures.get("with_load_nets", "").split()
        if len(listing) % 2 or not all(loads.isdigit() for loads in listing[1::2]):
            problems.append(f"with_load_nets unparsed: {figures.get('with_load_nets')}")
        else:
            nets = ", ".join(f"{net} ({loads} load{'' if loads == '1' else 's'})"
                             for net, loads in zip(listing[0::2], listing[1::2]))
            more = counts["with_load"] - len(listing) // 2
            problems.append(f"{counts['with_load']} unannotated drivers have loads: {nets}"
                            + (f" and {more} more" if more else ""))
    if counts["partly_annotated"]:
        problems.append(f"{counts['partly_annotated']} drivers are only partly annotated by the SPEF")
    return problems


def slack_problems(corner, mode, figures, timing=True):
    problems = []
    clock_slew_limit = float(figures["clock_slew_limit"])

    # every pin that a clock reaches, buffers, gates and clock pins alike, against the slew limit
    try:
        pins = int(figures.get("clock_pins"))
        over = int(figures.get("clock_slew_over"))
        worst = float(figures.get("clock_slew"))
        worst_register = float(figures.get("register_clock_slew"))
    except (TypeError, ValueError):
        problems.append("clock pin figures unparsed")
    else:
        if pins == 0:
            problems.append("no clock pin found")
        if over:
            worst_pin = max((worst, figures.get("clock_slew_pin")),
                            (worst_register, figures.get("register_clock_slew_pin")))
            problems.append(f"{over} clock pins over {clock_slew_limit:g} ps of slew, worst {worst_pin[0]:.1f} ps "
                            f"at {worst_pin[1]}")

    problems += annotation_problems(figures)
    if not timing:
        return problems
    for key in FIGURES:
        value = figures.get(key)
        if value == "none":
            # shift mode has no hold check between the pma clocks and scan_clk
            if mode == "func" or not key.endswith("hold"):
                problems.append(f"{key}: no path found")
            continue
        try:
            number = float(value)
        except (TypeError, ValueError):
            problems.append(f"{key}: unparsed value {value}")
            continue
        if number < 0:
            problems.append(f"{key} {number:.1f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top with every partition copy, "
                                                 "or the clock tree of one level alone")
    parser.add_argument("--stage", default="6_final", choices=STAGE_ORDER)
    parser.add_argument("--level", choices=[PARTITION, TOP],
                        help="only the clock pins' slew of this level, with its own constraints and the "
                             "partition's timing views at the top")
    parser.add_argument("--corners", nargs="+", choices=["SS", "TT", "FF"],
                        help="default SS and FF, and TT too for a level alone")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--flow", default="build/flow", help="folder of the flow's block results")
    parser.add_argument("--constraints", default="constraints", help="folder of the top's SDC by mode")
    parser.add_argument("--spef", action="append", default=[], help="BLOCK=FILE in place of the stage's SPEF")
    parser.add_argument("--out", default="build/own_checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--clock-slew-limit", type=float,
                        help="ps at every clock pin, where lower than the constraints' set_max_transition -clock_path")
    parser.add_argument("--case", nargs=3, metavar=("TOP", "NETLIST", "SPEF"),
                        help="only the parasitic annotation of a small netlist at SS, in place of the levels")
    arguments = parser.parse_args()

    label = f"clock_slew {arguments.level}" if arguments.level else "flat_timing"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        print(f"{label}: FAIL FLOW_HOME is not set")
        return 1
    if arguments.case:
        top, case_netlist, case_spef = arguments.case
        for file in (case_netlist, case_spef):
            if not Path(file).is_file():
                print(f"{label}: FAIL missing {file}")
                return 1
        design = {
            "top": top,
            "netlists": [Path(case_netlist)],
            "spef": [("", Path(case_spef))],
            "parasitics": "of the case",
            "constraints": arguments.constraints,
            "ideal_clocks": 1,
            "sections": SECTIONS[:SECTIONS.index("parasitics") + 1],
            "liberty": [],
            "figures": ANNOTATION + ANNOTATION_DETAILS,
        }
        runs = [("SS", "case")]
        columns = ANNOTATION
        summary = [f"case {top}, {case_netlist} with {case_spef}, parasitic annotation only"]
    elif arguments.level:
        try:
            level_netlist = netlist(arguments.level, arguments.stage, arguments.flow, out)
            level_spef, kind = parasitics(arguments.level, arguments.stage, arguments.flow, out, dict(
                item.split("=", 1) for item in arguments.spef))
        except (FlatError, subprocess.TimeoutExpired) as error:
            print(f"{label}: FAIL {error}")
            return 1
        views = [] if arguments.level == PARTITION else [Path(arguments.flow) / PARTITION / "views" / f"{PARTITION}_{{corner}}.lib"]
        design = {
            "top": arguments.level,
            "netlists": [level_netlist],
            "spef": [("", level_spef)],
            "parasitics": kind,
            "constraints": arguments.constraints,
            "ideal_clocks": int(STAGE_ORDER.index(arguments.stage) < STAGE_ORDER.index("4_cts")),
            "sections": [section for section in SECTIONS if section not in ("slack", "pma")],
            "liberty": views,
            "figures": ANNOTATION + ANNOTATION_DETAILS + CLOCK_FIGURES + CLOCK_DETAILS,
        }
        runs = [(corner, mode) for corner in arguments.corners or ["SS", "TT", "FF"] for mode in arguments.modes]
        columns = ("clock_pins", "clock_slew_limit") + CLOCK_FIGURES + ("clock_slew_over",)
        summary = [f"{arguments.level} alone, stage {arguments.stage}, parasitics {kind}",
                   "slew in ps at every pin that a clock reaches; clock_slew is the worst at a tree pin, "
                   "register_clock_slew at a register's or macro's clock pin, each held to the constraints' "
                   "clock path limit" + (f" or {arguments.clock_slew_limit:g} ps" if arguments.clock_slew_limit else "")]
    else:
        overrides = dict(item.split("=", 1) for item in arguments.spef)
        try:
            top_netlist = netlist(TOP, arguments.stage, arguments.flow, out)
            partition_netlist = netlist(PARTITION, arguments.stage, arguments.flow, out)
            copies = partition_copies(top_netlist)
            top_spef, kind = parasitics(TOP, arguments.stage, arguments.flow, out, overrides)
            partition_spef, partition_kind = parasitics(PARTITION, arguments.stage, arguments.flow, out, overrides)
        except (FlatError, subprocess.TimeoutExpired) as error:
            print(f"{label}: FAIL {error}")
            return 1
        design = {
            "top": TOP,
            "netlists": [partition_netlist, top_netlist],
            "spef": [("", top_spef)] + [(copy, partition_spef) for copy in copies],
            "parasitics": kind if kind == partition_kind else f"{kind} (top), {partition_kind} ({PARTITION})",
            "constraints": arguments.constraints,
            "ideal_clocks": int(STAGE_ORDER.index(arguments.stage) < STAGE_ORDER.index("4_cts")),
            "sections": SECTIONS,
            "liberty": [],
            "figures": FIGURES + ANNOTATION + ANNOTATION_DETAILS + CLOCK_FIGURES + CLOCK_DETAILS,
        }
        runs = [(corner, mode) for corner in arguments.corners or ["SS", "FF"] for mode in arguments.modes]
        columns = FIGURES + ANNOTATION + CLOCK_FIGURES
        summary = [f"stage {arguments.stage}, {len(copies)} copies of {PARTITION} ({' '.join(copies)})",
                   f"parasitics {design['parasitics']}",
                   f"clocks {'ideal, the tree is not built' if design['ideal_clocks'] else 'propagated'}",
                   "slack and slew in ps; clock_slew is the worst at a tree pin, register_clock_slew at a "
                   "register's or macro's clock pin, each held to the constraints' clock path limit"
                   + (f" or {arguments.clock_slew_limit:g} ps" if arguments.clock_slew_limit else "")]
    summary.append("unannotated drivers split into no_net, no_load and with_load, of which only the first two pass")

    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        outcomes = list(pool.map(lambda run: session(*run, design, out, arguments.timeout, arguments.clock_slew_limit), runs))

    failed = False
    header = ["corner", "mode"] + list(columns)
    rows = []
    for corner, mode, figures, problems in outcomes:
        figures = figures or {}
        if not problems:
            if arguments.case:
                problems = annotation_problems(figures)
            else:
                problems = slack_problems(corner, mode, figures, timing=not arguments.level)
        rows.append([corner, mode] + [figures.get(key, "-") for key in columns])
        for problem in problems:
            failed = True
            print(f"{label} {mode} {corner}: FAIL {problem}")

    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    summary += [" ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"{label}: {'FAIL' if failed else 'PASS'}, reports under {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
