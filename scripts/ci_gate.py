#!/usr/bin/env python3
"""Holds the routed flow's reports to the CI rules, with open items from signoff/pending."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402

# Sign-off's own rows for slack and routing also cover the flow's figures,
# since both describe the same miss: check and item prefixes of each.
SIGNOFF_ROWS = {
    "setup": ("slack", ("setup",)),
    "hold": ("slack", ("hold", "output_hold")),
    "router_drc": ("routing", ("rules",)),
}
DESIGN = "trc"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the gate's reports of the routed design")
    parser.add_argument("--drc", help="the router's DRC report; without one, the flow did not route")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no report {path}")
    with open(path) as handle:
        return handle.read()


def slack(text, kind):
    match = re.search(rf"worst slack {kind}\s+(\S+)", text)
    if not match:
        raise ValueError(f"no worst {kind} slack in the report")
    value = match.group(1)
    return None if value.upper() in ("INF", "-INF") else float(value)


def signoff_row(row, name):
    """Whether a row of sign-off's own keys covers this gate item."""
    if name not in SIGNOFF_ROWS or row.count(":") < 1:
        return False
    design, check, *item = row.split(":", 2)
    wanted_check, prefixes = SIGNOFF_ROWS[name]
    if not fnmatch.fnmatchcase(DESIGN, design.split("-")[0]) or check != wanted_check:
        return False
    return not item or item[0] == "*" or item[0].startswith(prefixes)


class Gate:
    def __init__(self, report):
        self.report = report

    def item(self, name, ok, detail):
        if not ok:
            rows = [row for row in self.report.pending if signoff_row(row, name)]
            if rows:
                self.report.open += 1
                print(f"open  {self.report.prefix}/{name}  {detail}  (pending as {rows[0]}: "
                      f"{self.report.pending[rows[0]]})")
                return
        self.report.item(name, ok, detail)


def main():
    arguments = parse_arguments()
    report = Report("flow", arguments.pending)
    gate = Gate(report)
    folder = arguments.reports

    read(folder, "complete.txt")

    # router
    if arguments.drc:
        drc = read(os.path.dirname(arguments.drc) or ".", os.path.basename(arguments.drc))
        violations = re.findall(r"violation type:\s*(.+)", drc)
        kinds = {}
        for kind in violations:
            kinds[kind.strip()] = kinds.get(kind.strip(), 0) + 1
        gate.item("router_drc", not violations,
                  f"{len(violations)} violations" + (": " + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))
                                                     if kinds else ""))
    else:
        gate.item("router_drc", False, "no router DRC report: the flow did not reach detailed routing")

    unrouted = re.search(r"unrouted nets (\d+)", read(folder, "unrouted.txt"))
    if not unrouted:
        raise ValueError("unrouted.txt has no count")
    gate.item("unrouted", unrouted.group(1) == "0", f"{unrouted.group(1)} signal nets without wires")

    # constraints
    sdc = read(folder, "sdc.txt")
    unmatched = [line for line in sdc.splitlines() if re.search(r"not found|\[ERROR", line)]
    gate.item("sdc_matches", not unmatched,
              "; ".join(unmatched[:5]) if unmatched else "every name in the committed constraints matches")
    setup_check = read(folder, "check_setup.txt")
    endpoints = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", setup_check)
    count = int(endpoints.group(1)) if endpoints else 0
    gate.item("unconstrained", count == 0, f"{count} unconstrained endpoints")
    others = [line for line in setup_check.splitlines()
              if line.startswith("Warning") and "unconstrained endpoint" not in line]
    gate.item("check_setup", not others, "; ".join(others[:5]) if others else "no other gap in the constraints")

    # slack
    for kind, name, file in (("max", "setup", "setup.txt"), ("min", "hold", "hold.txt")):
        value = slack(read(folder, file), kind)
        if value is None:
            gate.item(name, False, f"no constrained {name} path")
        else:
            gate.item(name, value >= 0, f"worst {name} slack {value:.2f} ps")

    # placement and macros
    placement = read(folder, "placement.txt")
    problems = [line for line in placement.splitlines() if re.search(r"\[(ERROR|WARNING)", line)
                or re.search(r"violat|overlap|not placed|failed", line, re.I)]
    gate.item("placement", not problems, "; ".join(problems[:5]) if problems else "check_placement clean")
    macros = read(folder, "macros.txt")
    illegal = [line for line in macros.splitlines() if line.startswith("illegal")]
    count = re.search(r"macros (\d+)", macros)
    gate.item("macros", not illegal and count is not None,
              "; ".join(illegal[:5]) if illegal else f"{count.group(1) if count else 'no'} macros legal")

    # supplies
    supply = read(folder, "supply.txt")
    open_pins = re.search(r"unconnected supply pins (\d+)", supply)
    if not open_pins:
        raise ValueError("supply.txt has no count")
    grids = [name for name in os.listdir(folder) if name.startswith("grid_")]
    grid_problems = []
    for name in sorted(grids):
        for line in read(folder, name).splitlines():
            if re.search(r"\[(ERROR|WARNING)", line):
                grid_problems.append(f"{name[5:-4]}: {line}")
    gate.item("supplies", open_pins.group(1) == "0" and grids and not grid_problems,
              f"{open_pins.group(1)} unconnected supply pins, {len(grids)} supply nets checked"
              + (f"; {'; '.join(grid_problems[:3])}" if grid_problems else ""))
    return report.finish()


if __name__ == "__main__":
    run("flow", main)
