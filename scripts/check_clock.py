#!/usr/bin/env python3
"""The clock tree check: insertion delay and skew at the registers and at the
SRAM clock pins, from the clock arrival at every sink (scripts/clock_tree.tcl).

Sign-off's figures count only the registers. This check also holds the port
registers within 30 ps of their clock's mean arrival at the registers, and the
SRAM clock pins on the register tree, beside a leaf buffer of registers."""

import argparse
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402
import layout_files as lf  # noqa: E402

PORT_SKEW_PS = 30.0
# SRAM clock lead over the registers' mean arrival, (least, most) in ps
SRAM_LEAD_SLOW_PS = (20.0, 60.0)
SRAM_LEAD_FAST_PS = (0.0, 60.0)
COLUMNS = ["pin", "kind", "port_register", "root", "register_level", "levels", "gates", "arrival_ps",
           "arrival_fast_ps"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", default="build/dv/clock/sinks.tsv")
    parser.add_argument("--macros", type=int, default=25, help="SRAM macros in the design")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def read_sinks(path):
    if not os.path.isfile(path):
        raise lf.FileError(f"no clock sink table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise lf.FileError(f"{path} lists no clock sink")
    if list(rows[0].keys()) != COLUMNS:
        raise lf.FileError(f"{path} has columns {list(rows[0].keys())}, not {COLUMNS}")
    return rows


def arrival(row, column="arrival_ps"):
    try:
        return float(row[column])
    except ValueError:
        return None


def check(report, arguments):
    rows = read_sinks(arguments.sinks)
    registers = [r for r in rows if r["kind"] == "register"]
    macros = [r for r in rows if r["kind"] == "macro"]

    roots = sorted({r["root"] for r in registers if r["root"]})
    lost = [r["pin"] for r in registers if not r["root"] or arrival(r) is None]
    report.item("registers/clocked", bool(registers) and not lost,
                f"{len(registers)} registers on {', '.join(roots) or 'no clock'}"
                + (f"; unclocked or untimed: {', '.join(lost[:5])}" + (" and more" if len(lost) > 5 else "")
                   if lost else ""))

    means = {}
    for root in roots:
        times = [arrival(r) for r in registers if r["root"] == root and arrival(r) is not None]
        if not times:
            continue
        mean = statistics.fmean(times)
        means[root] = mean
        report.note(f"{root}: insertion delay at {len(times)} registers {min(times):.1f} to {max(times):.1f} ps, "
                    f"mean {mean:.1f} ps, skew {max(times) - min(times):.1f} ps (slow corner)")
        ports = [r for r in registers if r["root"] == root and r["port_register"] == "1" and arrival(r) is not None]
        if not ports:
            report.item(f"{root}/port_registers", False, "no port register found")
            continue
        worst = max(ports, key=lambda r: abs(arrival(r) - mean))
        offset = arrival(worst) - mean
        report.item(f"{root}/port_registers", abs(offset) <= PORT_SKEW_PS,
                    f"{len(ports)} port registers within {abs(offset):.1f} ps of the mean arrival "
                    f"(limit {PORT_SKEW_PS:.0f} ps); the farthest is {worst['pin']} at {offset:+.1f} ps")

    report.item("macros/count", len(macros) == arguments.macros,
                f"{len(macros)} SRAM clock pins (the design has {arguments.macros} macros)")
    off_tree = [r["pin"] for r in macros
                if r["root"] != "clk" or r["gates"] != "0"
                or arrival(r) is None or arrival(r, "arrival_fast_ps") is None]
    report.item("macros/register_tree", bool(macros) and not off_tree,
                "every SRAM clock pin hangs on the register tree of clk, behind no clock gate"
                if macros and not off_tree else
                f"off the register tree, behind a clock gate or untimed: {', '.join(off_tree[:5]) or 'no SRAM clock pin'}")

    for corner, column, (least, most) in (("slow", "arrival_ps", SRAM_LEAD_SLOW_PS),
                                          ("fast", "arrival_fast_ps", SRAM_LEAD_FAST_PS)):
        times = [arrival(r, column) for r in registers if r["root"] == "clk"]
        times = [t for t in times if t is not None]
        timed = [r for r in macros if arrival(r, column) is not None]
        if not times or not timed:
            report.item(f"macros/lead_{corner}", False, f"no timed registers or SRAM clock pins at the {corner} corner")
            continue
        mean = statistics.fmean(times)
        leads = {r["pin"]: mean - arrival(r, column) for r in timed}
        outside = sorted(pin for pin, lead in leads.items() if not least <= lead <= most)
        report.item(f"macros/lead_{corner}", not outside and len(timed) == len(macros),
                    f"{len(timed)} SRAM clock pins lead the registers' mean ({mean:.1f} ps) by "
                    f"{min(leads.values()):.1f} to {max(leads.values()):.1f} ps at the {corner} corner "
                    f"(window {least:.0f} to {most:.0f} ps)"
                    + (f"; outside: {', '.join(f'{pin} {leads[pin]:+.1f}' for pin in outside[:5])}" if outside else ""))

def main():
    arguments = parse_arguments()
    report = Report("clock", arguments.pending)
    check(report, arguments)
    return report.finish()


if __name__ == "__main__":
    run("clock", main)
