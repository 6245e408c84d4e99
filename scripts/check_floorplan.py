#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_CHILD"):
        sys.exit("check_floorplan: openroad has no odb module")
    os.environ["CHECK_FLOORPLAN_CHILD"] = "1"
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit", __file__] + sys.argv[1:])
    except FileNotFoundError:
        sys.exit("check_floorplan: openroad not found")
    sys.exit(result.returncode if result.returncode else 0)

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

TARGETS = {
    "bus_group": {
        "utilization": (54.0, 58.0),
        "max_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": 4,
        "pins": [("north", "*")],
        "sram_channel_min": 5.0,
    },
    "chromite_gw": {
        "utilization": (54.0, 58.0),
        "max_layer": "M7",
        "supply_pin_layer": None,
        "chains": 4,
        "pins": [
            ("north", "can_*"), ("north", "lin_*"),
            ("south", "pma_*"),
            ("west", "*"),
        ],
        "sram_channel_min": 5.0,
        "partition_channel_max": 10.0,
        "pma_halo": 10.0,
        "pma_blocked_layers": LAYERS[:7],
    },
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def um(block, value):
    return value / block.getDefUnits()


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no block")
    return db, chip.getBlock()


def read_config(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no configuration {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box(block, rect):
    return tuple(um(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def hardened(inst):
    master = inst.getMaster()
    return master.isBlock() and not master.getName().startswith("fakeram") and master.getName() != "uplink_pma"


def utilization(block):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        width = um(block, master.getWidth())
        height = um(block, master.getHeight())
        if hardened(inst):
            core_area -= width * height
        elif not master.getName().startswith(("FILLER", "DECAP")):
            used += width * height
    return 100.0 * used / core_area


def check_utilization(block, target, stage):
    value = utilization(block)
    low, high = target["utilization"]
    message = f"utilization at {stage} {value:.1f}% (target {low:.0f} to {high:.0f}%)"
    if low <= value <= high:
        note(message)
    else:
        fail(message)
    return value


def edge_of(block, rect):
    die = box(block, block.getDieArea())
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            shapes.append(pin_box)
    return shapes


def check_pins(block, target):
    placed = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        shapes = pin_shapes(bterm)
        if not shapes:
            fail(f"port {name} has no pin")
            continue
        if supply:
            layers = {shape.getTechLayer().getName() for shape in shapes}
            wanted = target["supply_pin_layer"]
            if wanted and layers != {wanted}:
                fail(f"supply pin {name} on {sorted(layers)}, wanted {wanted}")
            continue
        for shape in shapes:
            layer = shape.getTechLayer().getName()
            if LAYERS.index(layer) > LAYERS.index(target["max_layer"]):
                fail(f"port {name} on {layer}, above {target['max_layer']}")
            rect = box(block, shape)
            edge = edge_of(block, rect)
            wanted = next(side for side, pattern in target["pins"] if fnmatch(name, pattern))
            if edge != wanted:
                fail(f"port {name} on the {edge} edge, wanted {wanted}")
        placed += 1
    note(f"{placed} signal ports on their edges")


def fnmatch(name, pattern):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, target):
    core = box(block, block.getCoreArea())
    placed = macros(block)
    grid = 0.001
    for inst in placed:
        name = inst.getName()
        rect = box(block, inst.getBBox())
        orient = inst.getOrient()
        if not inst.isPlaced():
            fail(f"macro {name} not placed")
        if not hardened(inst) and orient not in ("R0", "MY"):
            fail(f"macro {name} in {orient}, only R0 or MY")
        if rect[0] < core[0] - grid or rect[1] < core[1] - grid or rect[2] > core[2] + grid or rect[3] > core[3] + grid:
            fail(f"macro {name} outside the core")
        for value in rect[:2]:
            if abs(value * 1000 - round(value * 1000)) > 1e-6:
                fail(f"macro {name} off the manufacturing grid")
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            if overlap(box(block, first.getBBox()), box(block, second.getBBox())):
                fail(f"macros {first.getName()} and {second.getName()} overlap")
    note(f"{len(placed)} macros placed, inside the core, without overlap")

    # the pin edge of each sram faces logic or a channel
    srams = [inst for inst in placed if inst.getMaster().getName().startswith("fakeram")]
    for inst in srams:
        rect = box(block, inst.getBBox())
        facing_west = inst.getOrient() == "R0"
        for other in placed:
            if other is inst:
                continue
            other_rect = box(block, other.getBBox())
            if other_rect[1] >= rect[3] or other_rect[3] <= rect[1]:
                continue
            gap = rect[0] - other_rect[2] if facing_west else other_rect[0] - rect[2]
            if 0 <= gap < target["sram_channel_min"]:
                fail(f"sram {inst.getName()} pins face {other.getName()} across {gap:.2f} um")
    note(f"{len(srams)} srams with their pin edge clear")


def check_partitions(block, target):
    parts = sorted((box(block, inst.getBBox()) for inst in block.getInsts() if hardened(inst)),
                   key=lambda rect: rect[0])
    if len(parts) < 2:
        fail("fewer than two hardened partitions")
        return
    for left, right in zip(parts, parts[1:]):
        channel = right[0] - left[2]
        if channel < 0 or channel > target["partition_channel_max"]:
            fail(f"channel of {channel:.2f} um between partitions, at most {target['partition_channel_max']}")
        else:
            note(f"channel of {channel:.2f} um between partitions at x {left[2]:.2f}")


def check_pma(block, target):
    pma = [inst for inst in block.getInsts() if inst.getMaster().getName() == "uplink_pma"]
    if len(pma) != 1:
        fail(f"{len(pma)} uplink PMA instances")
        return
    inst = pma[0]
    rect = box(block, inst.getBBox())
    core = box(block, block.getCoreArea())
    if abs(rect[2] - core[2]) > 0.5 or abs(rect[1] - core[1]) > 0.5:
        fail(f"PMA at {rect}, not flush in the south-east corner of the core {core}")
    halo = target["pma_halo"]
    keep_out = (rect[0] - halo, rect[1], rect[2], rect[3] + halo)
    covered = False
    for blockage in block.getBlockages():
        area = box(block, blockage.getBBox())
        if (area[0] <= keep_out[0] + 0.01 and area[3] >= keep_out[3] - 0.01
                and area[2] >= keep_out[2] - 0.01 and area[1] <= keep_out[1] + 0.01):
            covered = True
    if not covered:
        fail(f"no placement blockage covers the PMA and its {halo} um halo")
    blocked = set()
    for obstruction in block.getObstructions():
        area = box(block, obstruction.getBBox())
        if area[0] <= rect[0] + 0.01 and area[2] >= rect[2] - 0.01 and area[1] <= rect[1] + 0.01 and area[3] >= rect[3] - 1.0:
            blocked.add(obstruction.getBBox().getTechLayer().getName())
    missing = [layer for layer in target["pma_blocked_layers"] if layer not in blocked]
    if missing:
        fail(f"no routing blockage over the PMA on {missing}")
    for other in block.getInsts():
        if other is inst or not other.isPlaced() or other.getMaster().getName().startswith("TAPCELL"):
            continue
        if overlap(box(block, other.getBBox()), keep_out) and not other.getMaster().isBlock():
            fail(f"cell {other.getName()} inside the PMA halo")
            break
    note(f"PMA at {rect[0]:.2f} {rect[1]:.2f} with a {halo} um halo blocked")


def check_layers(settings, target):
    if settings.get("MAX_ROUTING_LAYER") != target["max_layer"]:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, wanted {target['max_layer']}")
    else:
        note(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {target['max_layer']}")


def loads_through_buffers(net):
    """Scan inputs and ports reached from a net, through buffers only."""
    scan_inputs = []
    ports = [bterm.getName() for bterm in net.getBTerms()]
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() not in ports:
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                scan_inputs.append(inst)
            elif master.startswith("BUF"):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return scan_inputs, ports


def first_stage(inst):
    name = inst.getName()
    if re.search(r"(^|/|\.)stage1(\$|$)", name):
        return True
    return re.search(r"(^|/)\\?u_(can|lin)_rx_register/", name) is not None


def check_scan(block, target):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops left without scan, such as {plain[0]}")
    chained = set()
    lengths = []
    for chain in range(target["chains"]):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"no port scan_in[{chain}]")
            continue
        net = bterm.getNet()
        length = 0
        last = None
        while True:
            scan_inputs, ports = loads_through_buffers(net)
            if len(scan_inputs) > 1:
                fail(f"chain {chain} forks after {length} flops")
                break
            if not scan_inputs:
                if f"scan_out[{chain}]" not in ports:
                    fail(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
                break
            inst = scan_inputs[0]
            if inst.getName() in chained:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
            if net is None:
                fail(f"chain {chain} breaks at {inst.getName()}")
                break
        if last is not None and first_stage(last):
            fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} scan flops outside every chain, such as {sorted(missing)[0]}")
    if lengths:
        note(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} in all")
    asynchronous = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASR")]
    note(f"{len(asynchronous)} reset synchronizer flops kept out of the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()
    target = TARGETS[args.block]

    settings = read_config(args.config)
    check_layers(settings, target)

    _, floorplan = read_block(args.floorplan)
    check_utilization(floorplan, target, "floorplan")

    _, placed = read_block(args.placed)
    note(f"utilization after placement {utilization(placed):.1f}%")
    check_pins(placed, target)
    check_macros(placed, target)
    if "partition_channel_max" in target:
        check_partitions(placed, target)
    if "pma_halo" in target:
        check_pma(placed, target)
    check_scan(placed, target)

    if failures:
        print(f"check_floorplan {args.block}: {len(failures)} failures")
        return 1
    print(f"check_floorplan {args.block}: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: {type(error).__name__}: {error}")
        sys.exit(2)
