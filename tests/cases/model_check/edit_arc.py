#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

source, case, target = sys.argv[1:4]
edit = json.loads(Path(case).read_text())
lines = Path(source).read_text().splitlines()

pin, group, edited = None, [], 0
out = []
for line in lines:
    if match := re.match(r'^\s*pin\("([^"]+)"\) \{$', line):
        pin = match.group(1)
    if line.strip() == "timing() {":
        group = [line]
        continue
    if group:
        group.append(line)
        if line == "      }":
            text = "\n".join(group)
            if pin == edit["pin"] and f"timing_type : {edit['timing_type']};" in text:
                text = re.sub(r'values\("([^"]*)"\)', lambda match: 'values("' + ",".join(
                    f"{float(value) + edit['add_ps']:.5f}" for value in match.group(1).split(",")) + '")', text)
                edited += 1
            out.append(text)
            group = []
        continue
    out.append(line)

if edited != 1:
    sys.exit(f"edit_arc: {edited} arcs match {edit}")
Path(target).write_text("\n".join(out) + "\n")
print(f"edit_arc: {edit['timing_type']} of {edit['pin']} moved by {edit['add_ps']} ps in {target}")
