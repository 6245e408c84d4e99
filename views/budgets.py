#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(.+?)\s+(\[get_ports \{?[^\]]*?\}?\]|\$\w+)\s*$")
SETTING = re.compile(r"^set\s+(\w+)\s+(-?[0-9.]+)\s*$")
PORT_LIST = re.compile(r"^set\s+(\w+)\s+\[get_ports \{([^}]*)\}\]\s*$")
CLOCK = re.compile(r"^create_clock -name (\w+) -period \$?(\w+) \[get_ports (\w+)\]")
EDGE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival (\w+)\]")
SHARE = re.compile(r"^\[expr \{([0-9.]+) \+ \$margin\}\]$")


class BudgetError(Exception):
    pass


def value(text, settings):
    expression = text
    if expression.startswith("[expr {") and expression.endswith("}]"):
        expression = expression[7:-2]
    expression = re.sub(r"\$(\w+)", lambda match: settings[match.group(1)], expression)
    if not re.fullmatch(r"[0-9.+*/ ()-]+", expression):
        raise BudgetError(f"cannot evaluate {text}")
    return float(eval(expression))


def read_sdc(path):
    settings, port_lists, edges, rows = {}, {}, {}, []
    clock = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if match := SETTING.match(line):
            settings[match.group(1)] = match.group(2)
        elif match := PORT_LIST.match(line):
            port_lists[match.group(1)] = match.group(2).split()
        elif match := EDGE.match(line):
            edges[match.group(1)] = match.group(2)
        elif match := CLOCK.match(line):
            clock = (match.group(1), value("$" + match.group(2), settings), match.group(3))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise BudgetError(f"{path}:{number}: unparsed port delay: {line}")
            way, edge, bound, amount, ports = match.groups()
            if edge not in edges:
                raise BudgetError(f"{path}:{number}: ${edge} is no clock edge")
            if ports.startswith("$"):
                patterns = port_lists[ports[1:]]
            else:
                patterns = ports[len("[get_ports "):-1].strip("{}").split()
            share = SHARE.match(amount)
            rows.append({"way": way, "bound": bound, "clock": edges[edge], "patterns": patterns,
                         "budget": value(amount, settings),
                         "share": float(share.group(1)) if share else None,
                         "margin": float(settings["margin"]) if share else None})
    if clock is None:
        raise BudgetError(f"{path}: no clock on a port")
    if not rows:
        raise BudgetError(f"{path}: no port delays")
    return clock, rows


def main():
    parser = argparse.ArgumentParser(description="the partition's port budgets as an SDC and a table")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out-sdc", required=True)
    parser.add_argument("--out-table", required=True)
    arguments = parser.parse_args()
    try:
        (clock, period, port), rows = read_sdc(arguments.sdc)
    except (BudgetError, OSError, KeyError) as error:
        print(f"budgets: FAIL {error}")
        return 1

    sdc = [f"# port budgets of bus_group from {arguments.sdc}. Each delay counts from {clock}'s mean arrival at the",
           "# partition's registers, which the sign-off sets as the -reference_pin of each delay.",
           f"create_clock -name {clock} -period {period:g} [get_ports {port}]"]
    for row in rows:
        sdc.append(f"set_{row['way']}_delay -clock {row['clock']} -{row['bound']} {row['budget']:g} "
                   f"[get_ports {{{' '.join(row['patterns'])}}}]")
    Path(arguments.out_sdc).write_text("\n".join(sdc) + "\n")

    header = ("pins", "way", "top_share_ps", "margin_ps", "budget_ps")
    table = [header]
    for row in rows:
        if row["bound"] == "max":
            table.append((" ".join(row["patterns"]), row["way"],
                          "-" if row["share"] is None else f"{row['share']:g}",
                          "-" if row["margin"] is None else f"{row['margin']:g}",
                          f"{row['budget']:g}"))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
    Path(arguments.out_table).write_text(
        f"# bus_group port budgets on {clock} at SS, as {arguments.sdc} states them; the top's share is\n"
        "# flow/chromite_gw/budgets.tcl's worst figure over the four copies on the placed top\n"
        + "\n".join(lines) + "\n")
    print(f"budgets: {len(rows)} port delays, {len(table) - 1} budgets")
    return 0

if __name__ == "__main__":
    sys.exit(main())
