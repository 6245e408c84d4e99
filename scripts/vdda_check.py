#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

TOP = "chromite_gw"
PMA = "uplink_pma"
# the kit's stream layers from M7 up, where VDDA lives and any join to it must pass
LAYERS = {"M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0), "M9.PIN": (90, 251)}
LABELS = {"M8.LABEL": (80, 2), "M9.LABEL": (90, 2)}
SUPPLIES = ("VDD", "VSS", "VDDA")


class CheckError(Exception):
    pass


def pma_pins(lef):
    """supply pin rectangles of the pma's LEF, in um"""
    pins, name, layer = {}, None, None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
        elif name in SUPPLIES and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name in SUPPLIES and words[:1] == ["RECT"]:
            pins.setdefault(name, []).append((layer, *map(float, words[1:5])))
    missing = [supply for supply in SUPPLIES if supply not in pins]
    if missing:
        raise CheckError(f"{lef} has no pin {' '.join(missing)}")
    return pins


def extract(gds, lef, out):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(TOP)
    pma = layout.cell(PMA)
    if top is None or pma is None:
        raise CheckError(f"{gds} has no cell {TOP if top is None else PMA}")

    # The pma is a black box in the GDS, as in the sign-off's LVS, so its
    # supply pins are drawn in from its LEF.
    for name, shapes in pma_pins(lef).items():
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in LAYERS:
                raise CheckError(f"pin {name} of {lef} is on {layer}")
            index = layout.layer(*LAYERS[layer])
            box = db.DBox(x1, y1, x2, y2)
            pma.shapes(index).insert(box)
            pma.shapes(layout.layer(*LABELS[f"{layer}.LABEL"])).insert(db.DText(name, box.center().x, box.center().y))

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    conductors = {name: l2n.make_layer(layout.layer(*number), name) for name, number in LAYERS.items()}
    texts = {name: l2n.make_text_layer(layout.layer(*number), name) for name, number in LABELS.items()}
    for layer in conductors.values():
        l2n.connect(layer)
    for lower, cut, upper in (("M7", "V7", "M8"), ("M8", "V8", "M9")):
        l2n.connect(conductors[lower], conductors[cut])
        l2n.connect(conductors[cut], conductors[upper])
    l2n.connect(conductors["M9"], conductors["M9.PIN"])
    l2n.connect(conductors["M8"], texts["M8.LABEL"])
    l2n.connect(conductors["M9"], texts["M9.LABEL"])
    l2n.extract_netlist()

    database = out / f"{TOP}_supply.l2n"
    l2n.write_l2n(str(database))
    l2n.netlist().write(str(out / f"{TOP}_supply.cir"), db.NetlistSpiceWriter())
    return database


def check(database, config, signoff_report, gds):
    l2n = db.LayoutToNetlist()
    l2n.read_l2n(str(database))
    circuit = l2n.netlist().circuit_by_name(TOP)
    if circuit is None:
        raise CheckError(f"{database} has no circuit {TOP}")
    m9 = l2n.layer_by_name("M9")

    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    found, problems, notes = {}, [], []
    for supply in SUPPLIES:
        sites = sources.get(supply, [])
        if not sites:
            raise CheckError(f"{config} gives no bump site of {supply}")
        nets = set()
        for layer, x, y in sites:
            if layer != "M9":
                raise CheckError(f"{supply} bump site at ({x}, {y}) is on {layer}")
            net = l2n.probe_net(m9, db.DPoint(x, y))
            if net is None:
                problems.append(f"{supply} bump site at ({x}, {y}) is on no M9 shape")
            else:
                nets.add(net.expanded_name())
        if len(nets) > 1:
            problems.append(f"the {supply} bump sites lie on {len(nets)} nets: {' '.join(sorted(nets))}")
        found[supply] = (nets, len(sites))

    analog = found["VDDA"][0]
    for supply in ("VDD", "VSS"):
        shared = analog & found[supply][0]
        if shared:
            problems.append(f"VDDA's bumps and {supply}'s bumps are on one net {' '.join(sorted(shared))}")

    for name in sorted(analog):
        net = circuit.net_by_name(name)
        labels = set(re.split(r"[,;]", name))
        if labels != {"VDDA"}:
            problems.append(f"the net at VDDA's bumps carries the labels {' '.join(sorted(labels))}")
        # the router's via cells are metal, not pins
        reached = sorted({f"{pin.subcircuit().circuit_ref().name}/{pin.pin().name()}"
                          for pin in net.each_subcircuit_pin()
                          if not pin.subcircuit().circuit_ref().name.startswith("VIA_")})
        if reached != [f"{PMA}/VDDA"]:
            problems.append(f"VDDA reaches {' '.join(reached) or 'no pin'}, not {PMA}/VDDA alone")
        shapes = {layer: l2n.shapes_of_net(net, l2n.layer_by_name(layer), True).count() for layer in LAYERS}
        if shapes["M7"] or shapes["V7"]:
            problems.append(f"VDDA reaches M7 ({shapes['M7']} shapes) or V7 ({shapes['V7']} vias)")
        counts = ", ".join(f"{shapes[layer]} on {layer}" for layer in ("M9", "V8", "M8", "V7", "M7"))
        notes.append(f"VDDA: net {name} with shapes {counts}, reaches {' '.join(reached)} "
                     f"and its {found['VDDA'][1]} bump sites")
    if not analog:
        problems.append("no net at VDDA's bumps")
    for supply in ("VDD", "VSS"):
        notes.append(f"{supply}: net {' '.join(sorted(found[supply][0]))} at its {found[supply][1]} bump sites")

    # the sign-off's own LVS, which leaves no extracted netlist behind
    if signoff_report:
        report = json.loads(Path(signoff_report).read_text())
        lvs = report.get("checks", {}).get("lvs")
        if not lvs:
            problems.append(f"{signoff_report} has no lvs check")
        else:
            items = ", ".join(f"{item['name']} {item['status']}" for item in lvs.get("items", []))
            notes.append(f"sign-off lvs {lvs.get('status')}: {items}")
            digest = hashlib.sha256(Path(gds).read_bytes()).hexdigest()
            judged = [path for path, value in report.get("inputs", {}).items() if path.endswith(".gds") and value == digest]
            notes.append("the sign-off run judged this GDS" if judged else
                         "the sign-off run judged another GDS than this one")
            if lvs.get("status") != "pass":
                problems.append(f"the sign-off's lvs check is {lvs.get('status')}")
    return notes, problems


def main():
    parser = argparse.ArgumentParser(description="VDDA is a net of its own, from the pma's VDDA pins to its bumps")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", default="views/uplink_pma.lef")
    parser.add_argument("--config", default=f"signoff/{TOP}.toml")
    parser.add_argument("--signoff-report", help="the sign-off's report.json of the same top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(arguments.gds).is_file():
            raise CheckError(f"missing {arguments.gds}")
        database = extract(arguments.gds, arguments.lef, out)
        notes, problems = check(database, arguments.config, arguments.signoff_report, arguments.gds)
    except (CheckError, OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"vdda_check: FAIL cannot run: {error}")
        return 1
    for note in notes:
        print(f"vdda_check: {note}")
    for problem in problems:
        print(f"vdda_check: FAIL {problem}")
    if problems:
        return 1
    print(f"vdda_check: PASS, extracted netlist in {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
