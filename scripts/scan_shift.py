#!/usr/bin/env python3
"""Scan shift simulation of the final netlist through every chain, with the kit's cell models."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402
import check_floorplan as floorplan  # noqa: E402
import kit_cells  # noqa: E402
import layout_files as lf  # noqa: E402
import netlist_file as nf  # noqa: E402

TIME_LIMIT_S = 3600


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/trc.v")
    parser.add_argument("--chains", default="build/flow/work/reports/asap7/trc/base/scan_chains.txt",
                        help="chain record of the stitch script")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("tb/models/*.sv")))
    parser.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--out", default="build/dv/scan")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def read_record(path):
    chains = {}
    with lf.open_text(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                raise lf.FileError(f"{path}: unread line {line.strip()}")
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    # The record keeps the layout's escapes; the netlist reader drops them.
    return {chain: [name.replace("\\", "") for _, name in sorted(entries)] for chain, entries in chains.items()}


def main():
    arguments = parse_arguments()
    report = Report("scan", arguments.pending)
    os.makedirs(arguments.out, exist_ok=True)

    # chains in the netlist against the stitch record
    netlist = nf.Netlist(arguments.netlist, "trc")
    lef = lf.read_lefs(lf.platform_lefs(arguments.platform))
    connectivity = lf.Connectivity(netlist.nets(), netlist.instances, lef, netlist.ports)
    traced, _ = floorplan.trace_chains(connectivity, netlist.ports, floorplan.CHAINS)
    record = read_record(arguments.chains)
    plusargs = []
    for chain, (flops, fault, inversions) in enumerate(traced):
        recorded = record.get(chain, [])
        if fault:
            report.item(f"chain/{chain}", False, f"netlist: {fault}")
            flops = []
        elif flops != recorded:
            first = next((i for i, (a, b) in enumerate(zip(flops, recorded)) if a != b), min(len(flops), len(recorded)))
            report.item(f"chain/{chain}", False,
                        f"netlist has {len(flops)} flops, the record {len(recorded)}; they part at position {first}")
        else:
            report.item(f"chain/{chain}", True, f"{len(flops)} flops in the recorded order")
        # The expectation comes from the record; inverters between stages from the netlist.
        length = len(recorded) if recorded else max(1, len(flops))
        invert = inversions % 2 if flops == recorded else length % 2
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]

    # cell models and build
    cells = os.path.join(arguments.out, "cells.v")
    paths = kit_cells.kit_files(arguments.kit)
    with open(cells, "w") as handle:
        handle.write(kit_cells.wrappers(set(netlist.instances.values()), kit_cells.kit_modules(paths)))
    image = os.path.join(arguments.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", arguments.bench, arguments.netlist, cells]
    command += arguments.models + paths
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    if built.returncode != 0:
        raise lf.FileError(f"the bench did not build; see {arguments.out}/build.log")

    # shift
    log_path = os.path.join(arguments.out, "shift.log")
    with open(log_path, "w") as log:
        subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    with open(log_path) as log:
        text = log.read()
    results = re.findall(r"chain (\d+) length (\d+) inverting (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", text)
    if len(results) != floorplan.CHAINS or not re.search(r"^SCAN SHIFT (PASS|FAIL)$", text, re.M):
        raise lf.FileError(f"the simulation ended early; see {log_path}")
    for chain, length, invert, checked, mismatches, first in results:
        clock = "clk" if int(chain) < floorplan.CLK_CHAINS else "pclk"
        report.item(f"shift/{chain}", mismatches == "0",
                    f"{checked} bits through {length} flops on {clock} "
                    f"({'inverted' if invert == '1' else 'not inverted'}): {mismatches} wrong"
                    + (f", first at bit {first}" if mismatches != "0" else ""))
    return report.finish()


if __name__ == "__main__":
    run("scan", main)
