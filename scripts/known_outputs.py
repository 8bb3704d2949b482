#!/usr/bin/env python3
"""File lists and verdict of the four-state run in which no control output may be unknown after reset."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402
import kit_cells  # noqa: E402
import layout_files as lf  # noqa: E402
import netlist_file as nf  # noqa: E402

BENCH = "scripts/known_outputs_tb.sv"
CONTROLS = 19


def write_files(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    paths = kit_cells.kit_files(arguments.kit)
    modules = kit_cells.kit_modules(paths)
    if arguments.netlist:
        design = [arguments.netlist]
        masters = set(nf.Netlist(arguments.netlist, "trc").instances.values())
    else:
        if arguments.rtl:
            design = arguments.rtl
        else:
            with lf.open_text(arguments.design) as handle:
                design = json.load(handle)["files"]
        masters = set()
        for path in design:
            with lf.open_text(path) as handle:
                masters |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", handle.read()))
    cells = os.path.join(arguments.out, "cells.v")
    with open(cells, "w") as handle:
        handle.write(kit_cells.wrappers(masters, modules))
    models = sorted(glob.glob("tb/models/*.sv"))
    if not models:
        raise lf.FileError("no SRAM models in tb/models")
    lines = [os.path.abspath(p) for p in design + models + [cells, BENCH]]
    lines += [f"-v {os.path.abspath(p)}" for p in paths]
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"known_outputs: {len(design)} design files, {len(masters)} kit cells, list in {arguments.out}/files.f")
    return 0


def judge(arguments):
    report = Report(f"known_outputs/{arguments.name}", arguments.pending)
    with lf.open_text(arguments.log) as handle:
        text = handle.read()
    with lf.open_text(arguments.status) as handle:
        status = handle.read().strip()
    results = re.findall(r"output (\w+) unknown (\d+) of (\d+) samples first (-?[\d.]+) ns", text)
    if len(results) != CONTROLS or not re.search(r"^KNOWN OUTPUTS (PASS|FAIL)$", text, re.M):
        raise lf.FileError(f"the run ended early (exit status {status}); see {arguments.log}")
    for name, unknown, samples, first in results:
        report.item(name, unknown == "0",
                    f"unknown in {unknown} of {samples} samples after reset"
                    + (f", first at {first} ns" if unknown != "0" else ""))
    passed = "KNOWN OUTPUTS PASS" in text
    report.item("run", status == "0" and passed, f"exit status {status}")
    return report.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("--design", default="design.json")
    files.add_argument("--netlist", help="a netlist in place of the RTL")
    files.add_argument("--rtl", nargs="+", help="RTL files in place of the design's list")
    files.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "verilog", "stdcell"))
    files.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", required=True)
    verdict.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    if arguments.command == "files":
        return write_files(arguments)
    return judge(arguments)


if __name__ == "__main__":
    run("known_outputs", main)
