#!/usr/bin/env python3
"""The two stack checks on the routed block: no shape above M7, and the straps' share of M6 and M7 tracks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402
import layout_files as lf  # noqa: E402

TOP_METAL = 7
STRAP_LIMITS = {"M7": 30.0, "M6": 20.0}
LAYER_MAP_FILE = "KLayout/asap7.lyt"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/flow/trc.gds")
    parser.add_argument("--def", dest="def_file", default="build/flow/trc.def")
    parser.add_argument("--platform", default="build/platform/asap7", help="the derived platform")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"),
                        help="the installed kit's platform, for the numbers of the removed layers")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def read_layer_map(platform):
    """Layer names by GDS layer and datatype, from the platform's KLayout technology."""
    path = os.path.join(platform, LAYER_MAP_FILE)
    with lf.open_text(path) as handle:
        text = handle.read()
    entries = {}
    for body in re.findall(r"layer_map\(([^)]*)\)", text):
        for entry in re.findall(r"'([^']*)'", body):
            name, _, numbers = entry.partition(":")
            layer, _, datatype = numbers.strip().partition("/")
            entries[(int(layer), int(datatype or 0))] = name.strip()
    if not entries:
        raise lf.FileError(f"{path} has no layer map")
    return entries


def above_top(name):
    base = name.split(".")[0]
    metal = re.fullmatch(r"M(\d+)", base)
    via = re.fullmatch(r"V(\d+)", base)
    if metal:
        return int(metal.group(1)) > TOP_METAL
    if via:
        return int(via.group(1)) >= TOP_METAL
    return base.lower() == "pad"


def check_gds(report, arguments):
    derived = read_layer_map(arguments.platform)
    kit = read_layer_map(arguments.kit)

    kept = sorted({name for name in derived.values() if above_top(name)})
    report.item("gds/layer_map", not kept,
                f"derived layer map names {len(derived)} layers" + (f", above M{TOP_METAL}: {kept}" if kept else
                                                                     f", none above M{TOP_METAL}"))

    # Every datatype of a removed layer's number counts, pin copies included.
    removed = {}
    for (layer, datatype), name in list(kit.items()) + list(derived.items()):
        if above_top(name):
            removed.setdefault(layer, set()).add(name.split(".")[0])
    if not removed:
        raise lf.FileError("the kit's layer map names no layer above M7, so nothing can be checked")
    metals = {}
    for (layer, datatype), name in derived.items():
        match = re.fullmatch(r"M(\d+)", name)
        if match:
            metals[int(match.group(1))] = layer

    import klayout.db as kdb

    if not os.path.isfile(arguments.gds):
        raise lf.FileError(f"no GDS {arguments.gds}")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise lf.FileError(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = layout.begin_shapes(top, index)
        if iterator.at_end():
            continue
        shapes = 0
        while not iterator.at_end() and (shapes == 0 or info.layer in removed):
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    found = {key: n for key, n in counts.items() if key[0] in removed}
    # counts of other layers stop at their first shape
    detail = ", ".join(f"{'/'.join(sorted(removed[l]))} {l}/{d}: {n} shapes" for (l, d), n in sorted(found.items()))
    report.item("gds/above_m7", not found,
                detail or f"no shape on layers {sorted(removed)} ({', '.join(sorted({n for v in removed.values() for n in v}))}) "
                f"in top cell {top.name}")

    missing = [f"M{m}" for m in range(1, TOP_METAL + 1)
               if m not in metals or not any(l == metals[m] for l, d in counts)]
    report.item("gds/metals_present", not missing,
                f"shapes on M1 to M{TOP_METAL}" if not missing else f"no shapes on {' '.join(missing)}: not a routed block")
    unnamed = sorted({f"{l}/{d}" for l, d in counts if (l, d) not in derived and (l, d) not in kit})
    if unnamed:
        report.note(f"layers outside both maps (cell layers, pin copies): {' '.join(unnamed)}")


def strap_share(design, lef, layer_name, core):
    """Share of the layer's track length within the core that power and ground shapes block."""
    layer = lef.layers[layer_name]
    units = design.units
    pitch = round(layer.pitch * units)
    vertical = layer.direction == "VERTICAL"
    origin = None
    for direction, start, count, step, layers in design.tracks:
        if layer_name in layers and (direction == "X") == vertical:
            origin = start
            if step != pitch:
                raise lf.FileError(f"{layer_name} tracks step {step}, the LEF's pitch is {pitch}")
    if origin is None:
        origin = round(layer.offset * units)
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    along_low, along_high = (core[1], core[3]) if vertical else (core[0], core[2])
    first = origin + max(0, -(-(low - origin) // pitch)) * pitch
    tracks = list(range(first, high + 1, pitch))
    if not tracks:
        raise lf.FileError(f"no {layer_name} tracks in the core")

    blocked = {}
    straps = 0
    for net in design.special.values():
        if net["use"] not in ("POWER", "GROUND"):
            continue
        for shape_layer, rect, shape in net["shapes"]:
            if shape_layer != layer_name:
                continue
            straps += shape == "STRIPE"
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            reach = round((lef.wide_spacing(layer_name, width / units) + layer.width / 2) * units)
            across = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
            along = (rect[1], rect[3]) if vertical else (rect[0], rect[2])
            start = max(along_low, along[0] - reach)
            end = min(along_high, along[1] + reach)
            if end <= start:
                continue
            index = max(0, -(-(across[0] - reach - first) // pitch))
            while index < len(tracks) and tracks[index] < across[1] + reach:
                if tracks[index] > across[0] - reach:
                    blocked.setdefault(index, []).append((start, end))
                index += 1

    taken = 0
    for intervals in blocked.values():
        intervals.sort()
        current_start, current_end = intervals[0]
        for start, end in intervals[1:]:
            if start > current_end:
                taken += current_end - current_start
                current_start, current_end = start, end
            else:
                current_end = max(current_end, end)
        taken += current_end - current_start
    total = len(tracks) * (along_high - along_low)
    return 100.0 * taken / total, len(tracks), straps


def check_straps(report, arguments):
    lef = lf.Lef()
    lef.read(lf.platform_lefs(arguments.platform)[0])
    for name in lf.platform_lefs(arguments.platform)[1:]:
        if "sc7p5t" in os.path.basename(name):
            lef.read(name)
    design = lf.Def(arguments.def_file, nets=False, special=True)
    supplies = [name for name, net in design.special.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise lf.FileError(f"{arguments.def_file} has no power or ground special nets")
    core = design.core_box(lef.sites)
    for layer_name, limit in STRAP_LIMITS.items():
        if layer_name not in lef.layers:
            raise lf.FileError(f"the technology LEF has no layer {layer_name}")
        share, tracks, straps = strap_share(design, lef, layer_name, core)
        report.item(f"straps/{layer_name.lower()}", share <= limit and straps > 0,
                    f"{' and '.join(sorted(supplies))} straps ({straps}) take {share:.1f}% of {tracks} "
                    f"{layer_name} tracks over the core (limit {limit:.0f}%)")


def main():
    arguments = parse_arguments()
    report = Report("stack", arguments.pending)
    check_gds(report, arguments)
    check_straps(report, arguments)
    return report.finish()


if __name__ == "__main__":
    run("stack", main)
