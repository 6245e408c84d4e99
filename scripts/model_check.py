#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import BAD_LINE, PHYSICAL_ONLY, FlatError, kit_liberty, tcl_list

TOP = "chromite_gw"
PARTITION = "bus_group"
# the clock that each mode's model refers to, and the port that carries it
REFERENCE = {"func": ("axi_clk", "axi_clk_o"), "shift": ("scan_clk", "scan_clk")}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')


class CheckError(Exception):
    pass


def parse_liberty(path):
    """pin -> list of timing groups, each a dict of its attributes and tables"""
    pins, stack = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := GROUP.match(line):
            stack.append((match.group(1), match.group(2), {}))
        elif line.strip() == "}":
            if not stack:
                raise CheckError(f"{path}:{number}: unbalanced brace")
            kind, name, body = stack.pop()
            if kind == "timing" and stack and stack[-1][0] == "pin":
                stack[-1][2].setdefault("timing", []).append(body)
            elif kind == "pin":
                pins[name] = body.get("timing", [])
            elif stack and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                stack[-1][2][kind] = body
        elif match := SIMPLE.match(line) or COMPLEX.match(line):
            if stack:
                stack[-1][2][match.group(1)] = match.group(2)
        elif not line.strip().startswith(("library_features", "capacitive_load_unit", "/*", "*", "comment")):
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_value(table, load):
    if "index_1" not in table:
        return numbers(table["values"])[0]
    axis, values = numbers(table["index_1"]), numbers(table["values"])
    if len(axis) != len(values) or len(axis) < 2:
        raise CheckError("a table's index and values differ in length")
    low = 0
    while low < len(axis) - 2 and load > axis[low + 1]:
        low += 1
    share = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def model_arcs(path, clock_pin):
    """(port, check) -> figure in ps, clock-to-output at the port's own load"""
    pins = parse_liberty(path)
    loads = {}
    for line in Path(path).read_text().split('pin("')[1:]:
        name = line.split('"', 1)[0]
        if match := re.search(r"capacitance : ([0-9.]+);", line.split("timing()", 1)[0]):
            loads[name] = float(match.group(1))
    arcs = {}
    for pin, groups in pins.items():
        for group in groups:
            check = CHECKS.get(group.get("timing_type"))
            if check is None or group.get("related_pin") != clock_pin:
                continue
            if check == "output":
                tables = [group[kind] for kind in ("cell_rise", "cell_fall") if kind in group]
                figures = [table_value(table, loads.get(pin, 0.0)) for table in tables]
            else:
                tables = [group[kind] for kind in ("rise_constraint", "fall_constraint") if kind in group]
                figures = [table_value(table, 0.0) for table in tables]
            if not figures:
                raise CheckError(f"{path}: {check} arc of {pin} has no table")
            arcs[(pin, check)] = max(figures)
    return arcs


def sample(arcs):
    """every single-bit port and four bits of each bus"""
    buses = {}
    for pin, check in arcs:
        if match := re.fullmatch(r"(\w+)\[(\d+)\]", pin):
            buses.setdefault((match.group(1), check), []).append(int(match.group(2)))
    chosen = set()
    for pin, check in arcs:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if not match:
            chosen.add((pin, check))
            continue
        bits = sorted(buses[(match.group(1), check)])
        picks = {bits[0], bits[len(bits) // 4], bits[len(bits) // 2], bits[-1]}
        if int(match.group(2)) in picks:
            chosen.add((pin, check))
    return sorted(chosen)


FLAT = """
foreach file {liberty} {{
  read_liberty $file
}}
foreach file {netlists} {{
  read_verilog $file
}}
link_design {top}
foreach {{path file}} {spef} {{
  if {{$path eq ""}} {{
    read_spef $file
  }} else {{
    read_spef -path $path $file
  }}
}}
read_sdc {sdc}
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
puts "model section constraints"

set clock [get_clocks {clock}]
# the model's edge is the clock's late arrival at its port
set reference [sta::time_ui_sta [get_property [sta::get_port_pin [get_ports {port}]] arrival_max_rise]]
puts "model reference [expr {{$reference * 1e12}}]"

proc ps {{value}} {{
  return [format %.2f [expr {{$value * 1e12}}]]
}}

# clocked outputs first, before any input delay can start a path through to them
foreach port {outputs} {{
  set_output_delay 0 -clock $clock [get_ports $port]
}}
foreach port {outputs} {{
  set worst ""
  foreach end [find_timing_paths -rise_from $clock -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {{
    set figure [expr {{[$end data_arrival_time] - $reference}}]
    if {{$worst eq "" || $figure > $worst}} {{ set worst $figure }}
  }}
  puts "model flat $port output [expr {{$worst eq "" ? "none" : [ps $worst]}}]"
}}

foreach port {inputs} {{
  set_input_delay 0 -clock $clock [get_ports $port]
}}
foreach port {inputs} {{
  foreach {{check delay}} {{setup max hold min}} {{
    set worst ""
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {{
      if {{[$end is_output_delay] || !([$end is_check] || [$end is_path_delay])}} {{ continue }}
      if {{[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne [get_name $clock]}} {{ continue }}
      # the timer adds a generated clock's source latency to an input delay, which the model does not
      set delay [expr {{[$end data_arrival_time] - [[[$end path] start_path] arrival]}}]
      set latency [expr {{[$end target_clk_delay] - $reference}}]
      if {{$check eq "setup"}} {{
        set figure [expr {{$delay - $latency + [$end margin]}}]
      }} else {{
        set figure [expr {{$latency - $delay + [$end margin]}}]
      }}
      if {{$worst eq "" || $figure > $worst}} {{ set worst $figure }}
    }}
    puts "model flat $port $check [expr {{$worst eq "" ? "none" : [ps $worst]}}]"
  }}
}}
puts "model section done"
"""


def flat_session(mode, corner, handoff, sdc, chosen, out, timeout):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    copies = sorted(name.lstrip("\\") for name in
                    re.findall(rf"^\s*{PARTITION}\s+(\\?\S+)\s*\(", (handoff / f"{TOP}.v").read_text(), re.M))
    if not copies:
        raise CheckError(f"no {PARTITION} instance in {handoff / (TOP + '.v')}")
    spef = ["", (handoff / f"{TOP}_{corner}.spef").resolve()]
    for copy in copies:
        spef += [copy, (handoff / f"{PARTITION}_{corner}.spef").resolve()]
    for file in [handoff / f"{TOP}.v", handoff / f"{PARTITION}.v"] + spef[1::2]:
        if not Path(file).is_file():
            raise CheckError(f"missing {file}")

    # the model is written without the port delays, loads, drivers and derates
    constraints = folder / "constraints.sdc"
    constraints.write_text("".join(line + "\n" for line in Path(sdc).read_text().splitlines()
                                   if not line.strip().startswith(("set_input_delay", "set_output_delay",
                                                                   "set_driving_cell", "set_load"))))
    clock, port = REFERENCE[mode]
    inputs = [pin for pin, check in chosen if check != "output"]
    outputs = [pin for pin, check in chosen if check == "output"]
    script = folder / "flat.tcl"
    script.write_text(FLAT.format(
        liberty=tcl_list(file.resolve() for file in kit_liberty(corner.upper())),
        netlists=tcl_list([(handoff / f"{PARTITION}.v").resolve(), (handoff / f"{TOP}.v").resolve()]),
        top=TOP, spef=tcl_list(spef), sdc=constraints.resolve(), clock=clock, port=port,
        outputs=tcl_list(sorted(set(outputs))), inputs=tcl_list(sorted(set(inputs)))))
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta timed out after {timeout} s")
    figures, sections, problems = {}, set(), []
    for line in log.read_text(errors="replace").splitlines():
        fields = line.split()
        if fields[:2] == ["model", "flat"] and len(fields) == 5:
            figures[(fields[2], fields[3])] = None if fields[4] == "none" else float(fields[4])
        elif fields[:2] == ["model", "section"]:
            sections.add(fields[2])
        elif BAD_LINE.match(line) and not PHYSICAL_ONLY.search(line):
            problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"sta exit {result.returncode}")
    if "done" not in sections:
        problems.append("the session did not finish")
    if problems:
        raise CheckError(f"{log}: {'; '.join(problems[:3])}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="the top's Liberty against flat timing at a sample of its ports")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(REFERENCE))
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "ff"])
    parser.add_argument("--liberty", action="append", default=[], help="MODE_CORNER=FILE in place of the hand-off's")
    parser.add_argument("--tolerance", type=float, default=8.0, help="ps, the hold uncertainty of the specification")
    parser.add_argument("--out", default="build/own_checks/model_check")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in arguments.liberty)
    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]

    def job(case):
        mode, corner = case
        liberty = Path(overrides.get(f"{mode}_{corner}", handoff / f"{TOP}_{mode}_{corner}.lib"))
        try:
            if not liberty.is_file():
                raise CheckError(f"missing {liberty}")
            arcs = model_arcs(liberty, REFERENCE[mode][1])
            if not arcs:
                raise CheckError(f"{liberty} has no arc to {REFERENCE[mode][1]}")
            chosen = sample(arcs)
            flat = flat_session(mode, corner, handoff, Path(arguments.constraints) / f"{TOP}_{mode}.sdc",
                                chosen, out, arguments.timeout)
            return case, liberty, [(pin, check, arcs[(pin, check)], flat.get((pin, check), "missing"))
                                   for pin, check in chosen], None
        except (CheckError, FlatError, OSError) as error:
            return case, liberty, [], str(error)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(job, cases))

    failed = 0
    report = [f"{'mode':6} {'corner':6} {'port':18} {'check':6} {'liberty_ps':>10} {'flat_ps':>10} {'diff_ps':>8}"]
    for (mode, corner), liberty, rows, error in results:
        if error:
            failed += 1
            print(f"model_check: FAIL {mode} {corner}: {error}")
            continue
        worst = 0.0
        for pin, check, model, flat in rows:
            if not isinstance(flat, float):
                failed += 1
                print(f"model_check: FAIL {mode} {corner} {pin} {check}: Liberty {model:.1f} ps, flat timing finds no path")
                continue
            difference = model - flat
            worst = max(worst, abs(difference))
            report.append(f"{mode:6} {corner:6} {pin:18} {check:6} {model:10.1f} {flat:10.1f} {difference:8.1f}")
            if abs(difference) > arguments.tolerance:
                failed += 1
                print(f"model_check: FAIL {mode} {corner} {pin} {check}: Liberty {model:.1f} ps, flat {flat:.1f} ps "
                      f"({difference:+.1f} ps, tolerance {arguments.tolerance:g})")
        print(f"model_check: {mode} {corner}: {len(rows)} arcs of {liberty.name}, worst difference {worst:.1f} ps")
    (out / "model_check.rpt").write_text("\n".join(report) + "\n")
    if failed:
        print(f"model_check: FAIL {failed} arcs or sessions, see {out / 'model_check.rpt'}")
        return 1
    print(f"model_check: PASS within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
