#!/usr/bin/env python3
"""Targets of the requirements that sign-off does not measure, read from the final DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402
import check_floorplan as floorplan  # noqa: E402
import layout_files as lf  # noqa: E402

SLVT_LIMIT = 28.0
MACROS = 25


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/trc.def")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    report = Report("targets", arguments.pending)
    lef = lf.read_lefs(lf.platform_lefs(arguments.platform))
    design = lf.Def(arguments.def_file, nets=True)

    logic = []
    macros = []
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            raise lf.FileError(f"no LEF for {component.master}")
        if macro.cell_class.startswith("BLOCK"):
            macros.append(component)
        elif not macro.physical_only():
            logic.append(component)
    if not logic:
        raise lf.FileError(f"{arguments.def_file} has no standard cells")

    # Vt mix
    slvt = sum(1 for c in logic if c.master.endswith("_ASAP7_75t_SL"))
    lvt = sum(1 for c in logic if c.master.endswith("_ASAP7_75t_L"))
    share = 100.0 * slvt / len(logic)
    report.item("slvt_share", share <= SLVT_LIMIT,
                f"{slvt} SLVT of {len(logic)} cell instances: {share:.1f}% (limit {SLVT_LIMIT:.0f}%), "
                f"LVT {100.0 * lvt / len(logic):.1f}%, other {100.0 * (len(logic) - slvt - lvt) / len(logic):.1f}%")

    # outline
    if arguments.site not in lef.sites:
        raise lf.FileError(f"no site {arguments.site} in the LEFs")
    ok, detail = floorplan.outline_aspect(design, lef.sites[arguments.site])
    report.item("outline_aspect", ok, detail)

    # pin edges and layers
    wrong, unassigned, supply, summary = floorplan.pin_placement(design)
    problems = wrong + [f"{name} has no edge" for name in unassigned] + supply
    report.item("pin_layers", not problems, floorplan.listed(problems) if problems else summary)

    # full scan and clock gating
    plain = [c.name for c in logic if re.match(r"^(DFF|DHL|DLL)", c.master)]
    scan = [c for c in logic if c.master.startswith("SDF")]
    report.item("full_scan", scan and not plain,
                f"{len(scan)} scan flops, {len(plain)} flops or latches without scan"
                + (f" (first {plain[0]})" if plain else ""))

    instances = {name: c.master for name, c in design.components.items()}
    directions = {name: pin.direction for name, pin in design.pins.items()}
    connectivity = lf.Connectivity(design.nets, instances, lef, directions)
    tracer = floorplan.ScanTracer(connectivity)
    gates = [c for c in logic if c.master.startswith("ICG")]
    untested = [c.name for c in gates
                if tracer.source_port(connectivity.net_of(c.name, "SE"), through_gates=False) != "scan_en"]
    idle = [c.name for c in gates if not connectivity.readers(connectivity.net_of(c.name, "GCLK") or "")]
    report.item("clock_gating", gates and not untested and not idle,
                f"{len(gates)} clock gates, {len(untested)} with the test enable off scan_en, "
                f"{len(idle)} driving nothing"
                + (f" (first {(untested + idle)[0]})" if untested or idle else ""))

    report.item("macro_count", len(macros) == MACROS, f"{len(macros)} macros (the requirements give {MACROS})")
    report.note(f"{len(logic)} cell instances besides taps, fill and decap (estimate in the requirements: 80,000)")
    return report.finish()


if __name__ == "__main__":
    run("targets", main)
