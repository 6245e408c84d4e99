#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from flat_timing import FlatError, kit_liberty  # noqa: E402

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
ERROR = re.compile(r"^(Error|\[ERROR|.*\bnot found\b|.*\bcannot\b|.*\bunknown\b)", re.I)

GDS_READER = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("readback top", " ".join(cell.name for cell in tops))
print("readback cells", layout.cells())
box = tops[0].dbbox()
print(f"readback size {box.width():.3f}x{box.height():.3f}")
layers = sorted(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                for index in layout.layer_indexes() if not tops[0].begin_shapes_rec(index).at_end())
print("readback layers", len(layers), " ".join(layers))
"""

LEF_READER = """
read_lef {tech}
read_lef {lef}
set library [lindex [[ord::get_db] getLibs] end]
foreach master [$library getMasters] {{
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts "readback macro [$master getName] [$master getType] [format %.3fx%.3f $width $height]"
  set sides {{}}
  set supplies {{}}
  foreach mterm [$master getMTerms] {{
    set layers {{}}
    set side ""
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        set layer [[$box getTechLayer] getName]
        if {{[lsearch $layers $layer] < 0}} {{ lappend layers $layer }}
        set distances [list [$box xMin] W [expr {{[$master getWidth] - [$box xMax]}}] E \\
                            [$box yMin] S [expr {{[$master getHeight] - [$box yMax]}}] N]
        set nearest [lsort -integer -stride 2 -index 0 $distances]
        set side [lindex $nearest 1]
      }}
    }}
    if {{[$mterm getSigType] in {{POWER GROUND}}}} {{
      lappend supplies "[$mterm getName]:[$mterm getSigType]:[join $layers ,]:[llength [$mterm getMPins]]"
    }} else {{
      dict lappend sides "$side:[join $layers ,]" [$mterm getName]
    }}
  }}
  puts "readback pins [llength [$master getMTerms]]"
  dict for {{key names}} $sides {{
    puts "readback side $key [llength $names]"
  }}
  puts "readback supplies [join $supplies {{ }}]"
  set obstructed {{}}
  foreach box [$master getObstructions] {{
    set layer [[$box getTechLayer] getName]
    if {{[lsearch $obstructed $layer] < 0}} {{ lappend obstructed $layer }}
  }}
  puts "readback obstructions [join $obstructed ,]"
}}
"""

LIBERTY_READER = """
sta::suppress_msg 1212 1214
read_liberty {lib}
foreach library [get_libs *] {{
  puts "readback library [get_name $library]"
}}
foreach cell [get_lib_cells */*] {{
  set roles {{}}
  foreach arcs [$cell timing_arc_sets] {{
    dict incr roles [string map {{" " _}} [$arcs role]]
  }}
  puts "readback cell [get_name $cell] pins [llength [get_lib_pins [get_full_name $cell]/*]] arcs $roles"
}}
"""

DESIGN_READER = """
sta::suppress_msg 1212 1214
foreach file {{{libs}}} {{
  read_liberty $file
}}
read_verilog {netlist}
link_design {top}
puts "readback top [current_design] instances [llength [get_cells -hierarchical *]] ports [llength [get_ports *]] nets [llength [get_nets -hierarchical *]]"
"""

SPEF_READER = """
read_spef {spef}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {{Found (\\d+) unannotated drivers}} $annotation -> unannotated
regexp {{Found (\\d+) partially unannotated drivers}} $annotation -> partial
puts "readback drivers unannotated $unannotated partial $partial"
"""

SDC_READER = """
read_sdc {sdc}
foreach clock [all_clocks] {{
  puts "readback clock [get_name $clock] [get_property $clock period]"
}}
puts "readback inputs [llength [all_inputs]] outputs [llength [all_outputs]]"
"""


class ReadError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ReadError(f"timed out after {timeout} s")
    except FileNotFoundError:
        raise ReadError(f"{command[0]} not found")
    text = Path(log).read_text(errors="replace")
    problems = [line for line in text.splitlines() if ERROR.match(line)]
    if result.returncode != 0:
        problems.append(f"exit {result.returncode}")
    if problems:
        raise ReadError("; ".join(problems[:3]))
    found = [line[len("readback "):] for line in text.splitlines() if line.startswith("readback ")]
    if not found:
        raise ReadError("nothing read")
    return found


def tcl(tool, text, stem, work, timeout):
    script = work / f"{stem}.tcl"
    script.write_text(text)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)] if tool == "openroad" \
        else ["sta", "-no_init", "-no_splash", "-exit", str(script)]
    return run(command, work / f"{stem}.log", timeout)


def level_of(name):
    return "chromite_gw" if name.startswith("chromite_gw") else "bus_group"


def design(folder, level):
    libs = [str(file.resolve()) for file in kit_liberty("SS")]
    if level == "chromite_gw":
        libs.append(str((folder / "bus_group_func_ss.lib").resolve()))
    netlist = folder / f"{level}.v"
    return DESIGN_READER.format(libs=" ".join(libs), netlist=netlist.resolve(), top=level)


def read_view(path, work, timeout):
    stem = path.name.replace(".", "_")
    if not path.is_file() or path.stat().st_size == 0:
        raise ReadError("missing or empty")
    suffix = path.suffix
    if suffix == ".gds":
        return run([os.environ.get("PYTHON_EXE", "python3"), "-c", GDS_READER, str(path)], work / f"{stem}.log", timeout)
    if suffix == ".lef":
        tech = Path(os.environ["FLOW_HOME"]) / TECH_LEF
        return tcl("openroad", LEF_READER.format(tech=tech, lef=path.resolve()), stem, work, timeout)
    if suffix == ".lib":
        return tcl("sta", LIBERTY_READER.format(lib=path.resolve()), stem, work, timeout)
    if suffix == ".v":
        return tcl("sta", design(path.parent, level_of(path.name)), stem, work, timeout)
    if suffix == ".spef":
        text = design(path.parent, level_of(path.name)) + SPEF_READER.format(spef=path.resolve())
        return tcl("sta", text, stem, work, timeout)
    if suffix == ".sdc":
        text = design(path.parent, level_of(path.name)) + SDC_READER.format(sdc=path.resolve())
        return tcl("sta", text, stem, work, timeout)
    if suffix == ".txt":
        rows = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
        if len(rows) < 2:
            raise ReadError("no table rows")
        return [f"table {len(rows) - 1} rows, columns {' '.join(rows[0].split())}"]
    raise ReadError(f"no reader for {suffix}")


def main():
    parser = argparse.ArgumentParser(description="read each hand-off view once in a fresh session")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    manifest = Path(arguments.manifest)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = manifest.read_text().splitlines() if manifest.is_file() else []
    header = lines.index(next((line for line in lines if line.startswith("file ")), "")) if lines else -1
    if header < 0 or not lines[0].startswith("commit "):
        print(f"readback: FAIL {manifest} is no manifest")
        return 1
    files = [manifest.parent / line.split()[0] for line in lines[header + 1:] if line.strip()]

    def job(path):
        try:
            return path, read_view(path, work, arguments.timeout), None
        except (ReadError, FlatError, KeyError, OSError) as error:
            return path, None, str(error)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(job, files))

    report = [lines[0], lines[1], ""]
    failed = 0
    for path, found, error in results:
        if error:
            failed += 1
            report.append(f"{path.name}: FAIL {error}")
            print(f"readback: FAIL {path.name}: {error}")
        else:
            report += [f"{path.name}: {item}" for item in found]
    report.append("")
    report.append(f"{len(files) - failed} of {len(files)} views read")
    Path(arguments.out).write_text("\n".join(report) + "\n")
    print(f"readback: {len(files) - failed} of {len(files)} views read, see {arguments.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
