#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_report import Report, run  # noqa: E402
import layout_files as lf  # noqa: E402

TOP_LAYER = "M7"
UTILIZATION = 60.0
WIDTH_OVER_HEIGHT = 1.5

BANK_DATA = "fakeram_256x128"
BANK_CHECK = "fakeram_256x64"
BUFFER_DATA = "fakeram7_64x256"
BUFFER_CHECK = "fakeram7_64x28"

# A pin edge needs a channel of about 10 um; we accept half of it.
PIN_CHANNEL_UM = 5.0

# port groups by edge, and the layers that each edge allows
PIN_SIDES = [
    ("west", ["req_*", "rsp_*", "dsp_*", "l2_*"], {"M4", "M6"}),
    ("east", ["eng_*"], {"M4", "M6"}),
    ("south", ["apb_*", "clk", "pclk", "rst_n", "presetn", "scan_*"], {"M5"}),
]

CHAINS = 17
CLK_CHAINS = 16


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/placed.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", help="platform folder; default: the settings' PLATFORM_DIR")
    parser.add_argument("--netlist", help="synthesized netlist; default: the settings' SYNTH_NETLIST_FILES")
    parser.add_argument("--chains", help="chain record of the stitch script, compared where given")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def layer_index(lef, name):
    layers = lef.routing_layers()
    return layers.index(name) if name in layers else None


def netlist_area(path, lef):
    """Cell and macro area of a netlist, by the LEF's sizes. Flops count at the
    size of their scan twin, which replaces them right after the floorplan."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    area = 0.0
    count = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with lf.open_text(path) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            name = match.group(1)
            twin = re.fullmatch(r"DFF([HL])QN?x(\d)_(ASAP7_75t_[A-Z]+)", name)
            if twin:
                name = f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}"
            master = lef.macros.get(name)
            if master is None:
                raise lf.FileError(f"{path}: no LEF for cell {name}")
            area += master.width * master.height
            count += 1
    if count == 0:
        raise lf.FileError(f"{path} holds no cell instances")
    return area, count


# settings

def check_settings(report, settings, lef):
    utilization = settings.get("CORE_UTILIZATION") or settings.get("TRC_UTILIZATION")
    report.item("settings/utilization", utilization not in (None, "") and float(utilization) == UTILIZATION,
                f"starting utilization set to {utilization or 'nothing'} (target {UTILIZATION:.0f})")
    ratio = settings.get("TRC_WIDTH_OVER_HEIGHT")
    report.item("settings/aspect", ratio not in (None, "") and abs(float(ratio) - WIDTH_OVER_HEIGHT) < 1e-9,
                f"width over height set to {ratio or 'nothing'} (target {WIDTH_OVER_HEIGHT})")

    top = layer_index(lef, TOP_LAYER)
    for key in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        value = settings.get(key, "")
        if key == "MAX_CLK_ROUTING_LAYER" and not value:
            continue
        index = layer_index(lef, value)
        report.item(f"settings/{key.lower()}", index is not None and index <= top,
                    f"{key} = {value or 'unset'} (at most {TOP_LAYER})")
    report.item("settings/technology", lef.routing_layers()[-1] == TOP_LAYER,
                f"routing layers of the technology LEF: {' '.join(lef.routing_layers())}")

    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = settings.get(key, "")
        ok = bool(value) and float(value) > 0
        report.item(f"settings/{key.lower()}", ok, f"{key} = {value or 'unset'} um")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    report.item("settings/macro_place_halo", len(halo) == 2 and all(float(v) > 0 for v in halo),
                f"MACRO_PLACE_HALO = {' '.join(halo) or 'unset'} um")


# outline and utilization

def outline_aspect(design, site):
    """Width of the die against 1.5 times its height, within one site and one row."""
    site_width, row_height = site
    x0, y0, x1, y1 = design.die_box()
    width = design.um(x1 - x0)
    height = design.um(y1 - y0)
    slack = site_width + WIDTH_OVER_HEIGHT * row_height
    ok = design.die_is_rectangle() and abs(width - WIDTH_OVER_HEIGHT * height) <= slack
    return ok, (f"die {width:.3f} x {height:.3f} um, width over height {width / height:.4f} "
                f"(target {WIDTH_OVER_HEIGHT} within one site and one row, {slack:.3f} um)")


def check_outline(report, design, lef, site, netlist):
    report.item("outline/rectangle", design.die_is_rectangle(), f"die area points {design.die}")
    ok, detail = outline_aspect(design, site)
    report.item("outline/aspect", ok, detail)

    core = design.core_box(lef.sites)
    core_width = design.um(core[2] - core[0])
    core_height = design.um(core[3] - core[1])
    report.note(f"core {core_width:.3f} x {core_height:.3f} um, width over height {core_width / core_height:.4f}")

    cell_area, cells = netlist_area(netlist, lef)
    start = 100.0 * cell_area / (core_width * core_height)
    report.item("outline/utilization", abs(start - UTILIZATION) <= 1.0,
                f"{cells} synthesized cells and macros (flops as scan flops), {cell_area:.0f} um2 over the core: "
                f"{start:.2f}% (target {UTILIZATION:.0f} within 1 point)")

    placed = 0.0
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            raise lf.FileError(f"no LEF for {component.master}")
        if not macro.physical_only() or macro.cell_class == "CORE WELLTAP":
            placed += macro.width * macro.height
    report.note(f"placed cells, taps and macros take {100 * placed / (core_width * core_height):.1f}% of the core")
    return core


# macros

def pin_edge(macro, orient):
    """East or west: the side of the placed macro that its signal pins lie on."""
    boxes = [box for name, box in macro.pin_boxes.items()
             if macro.pins.get(name, ("", ""))[1] not in ("POWER", "GROUND")]
    if not boxes:
        return None
    centre = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
    west = centre < macro.width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_macros(report, design, lef, core, settings, site):
    units = design.units
    row_height = round(site[1] * units)
    by_master = {}
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is not None and macro.cell_class.startswith("BLOCK"):
            by_master.setdefault(component.master, []).append(component)

    for name in (BANK_DATA, BANK_CHECK, BUFFER_DATA, BUFFER_CHECK):
        report.item(f"macros/{name}", name in by_master,
                    f"{len(by_master.get(name, []))} instances")
    total = sum(len(v) for v in by_master.values())
    report.item("macros/count", total == 25, f"{total} macros (the requirements name 25)")

    boxes = {}
    for components in by_master.values():
        for component in components:
            macro = lef.macros[component.master]
            boxes[component.name] = lf.instance_box(component, macro, units)
            report.item(f"macros/fixed/{component.name}", component.status == "FIXED",
                        f"status {component.status}")
            report.item(f"macros/orientation/{component.name}", component.orient in ("N", "FN", "S", "FS"),
                        f"orientation {component.orient} (no quarter turns)")

    # banks
    banks = {}
    for name in (BANK_DATA, BANK_CHECK):
        for component in by_master.get(name, []):
            match = re.search(r"bank[^0-9]*([0-9]+)", component.name)
            if not match:
                report.item(f"macros/bank/{component.name}", False, "the instance name gives no bank")
                continue
            banks.setdefault(int(match.group(1)), []).append(component)
    ids = sorted(banks)
    report.item("macros/banks", len(ids) in (2, 4), f"banks {ids}")
    north = set(ids[:len(ids) // 2])
    middle = (core[1] + core[3]) / 2

    bank_spans = []
    for bank in ids:
        members = sorted(banks[bank], key=lambda c: boxes[c.name][0])
        # Flush means that no row fits between the macro and the core's edge.
        gaps = []
        for component in members:
            box = boxes[component.name]
            gaps.append(core[3] - box[3] if bank in north else box[1] - core[1])
        edge = "north" if bank in north else "south"
        flush = [0 <= gap < row_height for gap in gaps]
        report.item(f"macros/bank{bank}/flush", all(flush),
                    f"{sum(flush)} of {len(members)} macros flush with the core's {edge} edge "
                    f"(gaps up to {design.um(max(gaps)):.3f} um, a row is {design.um(row_height):.3f})")

        kinds = [c.master for c in members]
        checks = [i for i, kind in enumerate(kinds) if kind == BANK_CHECK]
        count = len(members)
        start = (count - len(checks)) // 2
        centre = set(range(start, start + len(checks)))
        report.item(f"macros/bank{bank}/check_in_middle", checks and set(checks) == centre,
                    f"west to east: {' '.join('check' if k == BANK_CHECK else 'data' for k in kinds)}")

        # mirrored pairs face a shared pin channel; a lone last macro has its own
        problems = []
        for index in range(0, count - 1, 2):
            left, right = members[index], members[index + 1]
            left_edge = pin_edge(lef.macros[left.master], left.orient)
            right_edge = pin_edge(lef.macros[right.master], right.orient)
            gap = design.um(boxes[right.name][0] - boxes[left.name][2])
            if left_edge != "east" or right_edge != "west":
                problems.append(f"{left.name} pins {left_edge} and {right.name} pins {right_edge}")
            elif gap < PIN_CHANNEL_UM:
                problems.append(f"channel of {gap:.2f} um between {left.name} and {right.name}")
        if count % 2:
            lone = members[-1]
            lone_edge = pin_edge(lef.macros[lone.master], lone.orient)
            if lone_edge == "west":
                neighbour = boxes[members[-2].name][2] if count > 1 else core[0]
                gap = design.um(boxes[lone.name][0] - neighbour)
            else:
                gap = design.um(core[2] - boxes[lone.name][2])
            if gap < PIN_CHANNEL_UM:
                problems.append(f"{lone.name} pins {lone_edge} face {gap:.2f} um")
        report.item(f"macros/bank{bank}/pin_channels", not problems,
                    "; ".join(problems) or f"pairs mirrored about shared pin channels: "
                    f"{' '.join(c.orient for c in members)}")
        bank_spans.append((bank, min(boxes[c.name][0] for c in members), max(boxes[c.name][2] for c in members),
                           bank in north))

    for bank, x0, x1, is_north in bank_spans:
        crossing = [other for other, ox0, ox1, other_north in bank_spans
                    if other != bank and other_north == is_north and ox0 < x1 and x0 < ox1]
        report.item(f"macros/bank{bank}/apart", not crossing, f"x {design.um(x0):.2f} to {design.um(x1):.2f} um"
                    + (f", overlaps bank {crossing}" if crossing else ""))

    # writeback buffer in the west region, lower half, pins west
    bank_west = min((span[1] for span in bank_spans), default=core[2])
    for name in (BUFFER_DATA, BUFFER_CHECK):
        for component in by_master.get(name, []):
            box = boxes[component.name]
            edge = pin_edge(lef.macros[component.master], component.orient)
            ok = box[2] <= bank_west and (box[1] + box[3]) / 2 < middle and edge == "west"
            report.item(f"macros/buffer/{component.name}", ok,
                        f"at x {design.um(box[0]):.2f} to {design.um(box[2]):.2f} um, y centre "
                        f"{design.um((box[1] + box[3]) / 2):.2f} (banks start at {design.um(bank_west):.2f}, "
                        f"core middle {design.um(middle):.2f}), pins {edge}")
    return boxes


def check_keepouts(report, design, lef, boxes, settings):
    units = design.units
    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0)
    grow_x = round(halo_x * units) - 1
    grow_y = round(halo_y * units) - 1
    rows = design.row_boxes(lef.sites)
    cells = []
    for component in design.components.values():
        macro = lef.macros[component.master]
        if macro.cell_class.startswith("BLOCK"):
            continue
        cells.append((component.name, lf.instance_box(component, macro, units)))
    for name, box in sorted(boxes.items()):
        if halo_x <= 0 or halo_y <= 0:
            report.item(f"keepout/{name}", False, "no halo set")
            continue
        keepout = (box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y)
        rows_in = sum(1 for row in rows if lf.overlaps(row, keepout))
        cells_in = [c for c, cell_box in cells if lf.overlaps(cell_box, keepout)]
        report.item(f"keepout/{name}", rows_in == 0 and not cells_in,
                    f"{halo_x} x {halo_y} um halo: {rows_in} rows and {len(cells_in)} cells inside"
                    + (f" ({', '.join(cells_in[:3])})" if cells_in else ""))


# pins

def pin_placement(design):
    """Pins off their edge or layer, ports with no edge in the plan, supply pins off M7."""
    x0, y0, x1, y1 = design.die_box()
    sides = {}
    wrong = []
    unassigned = []
    supply = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            layers = {port.layer for port in pin.ports}
            if not layers or not layers <= {TOP_LAYER}:
                supply.append(f"{pin.name} on {' '.join(sorted(layers)) or 'no layer'}")
            continue
        base = re.sub(r"\[\d+\]$", "", pin.name)
        group = None
        for side, patterns, layers in PIN_SIDES:
            if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
                group = (side, layers)
                break
        if group is None:
            unassigned.append(pin.name)
            continue
        side, layers = group
        placed = [p for p in pin.ports if p.rect is not None]
        if not placed:
            wrong.append(f"{pin.name} not placed")
            continue
        for port in placed:
            rect = port.rect
            touches = {"west": rect[0] <= x0, "east": rect[2] >= x1,
                       "south": rect[1] <= y0, "north": rect[3] >= y1}
            if not touches[side]:
                found = [s for s, hit in touches.items() if hit] or ["inside"]
                wrong.append(f"{pin.name} on {'/'.join(found)}, not {side}")
            elif port.layer not in layers:
                wrong.append(f"{pin.name} on {port.layer}, not {'/'.join(sorted(layers))}")
            else:
                sides.setdefault((side, port.layer), 0)
                sides[(side, port.layer)] += 1
    uses = {pin.use for pin in design.pins.values()}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            supply.append(f"no {use.lower()} pin")
    summary = ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items()))
    return wrong, unassigned, supply, summary


def listed(items, limit=8):
    text = "; ".join(items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


def check_pins(report, design):
    wrong, unassigned, supply, summary = pin_placement(design)
    report.item("pins/supply", not supply,
                listed(supply) if supply else f"block supply pins on {TOP_LAYER}")
    report.item("pins/assigned", not unassigned,
                f"ports with no edge in the plan: {listed(unassigned)}" if unassigned
                else "every signal port belongs to an edge's group")
    report.item("pins/sides_and_layers", not wrong, listed(wrong) if wrong else summary)


# scan chains

class ScanTracer:
    def __init__(self, connectivity):
        self.c = connectivity
        self.roots = {}

    def forward(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.c.nets.get(current, []):
                if instance == "PIN":
                    if self.c.port_directions.get(pin) == "OUTPUT":
                        found.append(("PIN", pin, inversions))
                    continue
                if self.c.direction(instance, pin) != "INPUT":
                    continue
                master = self.c.master(instance)
                if pin == "SI" and master.name.startswith("SDF"):
                    found.append((instance, pin, inversions))
                    continue
                kind = lf.repeater(master.name)
                if kind and len(master.inputs()) == 1:
                    output = self.c.net_of(instance, master.outputs()[0])
                    if output:
                        stack.append((output, inversions + (kind < 0)))
        return found

    def source_port(self, net, through_gates=True):
        """The input port that drives a net through buffers, inverters and clock gates."""
        trail = []
        while net not in self.roots:
            trail.append(net)
            ports = [p for i, p in self.c.nets.get(net, []) if i == "PIN" and self.c.port_directions.get(p) == "INPUT"]
            if ports:
                self.roots[net] = ports[0]
                break
            driver = self.c.driver(net)
            if driver is None:
                self.roots[net] = None
                break
            master = self.c.master(driver[0])
            if through_gates and master.name.startswith("ICG"):
                net = self.c.net_of(driver[0], "CLK")
            elif lf.repeater(master.name) and len(master.inputs()) == 1:
                net = self.c.net_of(driver[0], master.inputs()[0])
            else:
                self.roots[net] = None
                break
            if net is None:
                break
        root = self.roots.get(net) if net is not None else None
        for visited in trail:
            self.roots[visited] = root
        return root


def trace_chains(connectivity, port_names, chain_count):
    """Follows each scan_in[i] to scan_out[i]; gives the flops of each chain or a fault."""
    tracer = ScanTracer(connectivity)
    chains = []
    for chain in range(chain_count):
        name = f"scan_in[{chain}]"
        if name not in port_names:
            chains.append((None, f"no port {name}", 0))
            continue
        net = connectivity.net_of("PIN", name)
        flops = []
        visited = set()
        inversions = 0
        fault = None
        while fault is None:
            reached = tracer.forward(net) if net else []
            flops_reached = [r for r in reached if r[0] != "PIN"]
            ports_reached = [r for r in reached if r[0] == "PIN" and r[1].startswith("scan_out")]
            if len(flops_reached) + len(ports_reached) != 1:
                where = flops[-1] if flops else name
                targets = [r[0] if r[0] != "PIN" else r[1] for r in flops_reached + ports_reached]
                fault = f"after {where} the chain reaches {len(targets)} scan inputs or outputs {targets[:3]}"
                break
            if ports_reached:
                port = ports_reached[0][1]
                inversions += ports_reached[0][2]
                if port != f"scan_out[{chain}]":
                    fault = f"ends at {port}"
                break
            flop, _, passed = flops_reached[0]
            if flop in visited:
                fault = f"loops at {flop}"
                break
            visited.add(flop)
            flops.append(flop)
            inversions += passed + 1
            net = connectivity.net_of(flop, "QN")
        chains.append((flops, fault, inversions))
    return chains, tracer


def check_chains(report, design, lef, record):
    instances = {name: c.master for name, c in design.components.items()}
    directions = {name: pin.direction for name, pin in design.pins.items()}
    connectivity = lf.Connectivity(design.nets, instances, lef, directions)
    chains, tracer = trace_chains(connectivity, design.pins, CHAINS)

    scan_enable = "scan_en"
    on_chains = set()
    for chain, (flops, fault, inversions) in enumerate(chains):
        if fault or flops is None:
            report.item(f"chains/{chain}", False, fault)
            continue
        clock = "clk" if chain < CLK_CHAINS else "pclk"
        wrong_clock = [f for f in flops if tracer.source_port(connectivity.net_of(f, "CLK")) != clock]
        enable = [f for f in flops
                  if tracer.source_port(connectivity.net_of(f, "SE"), through_gates=False) != scan_enable]
        on_chains.update(flops)
        problems = []
        if not flops:
            problems.append("no flops")
        if wrong_clock:
            problems.append(f"{len(wrong_clock)} flops not on {clock} (first {wrong_clock[0]})")
        if enable:
            problems.append(f"{len(enable)} flops with SE not on {scan_enable} (first {enable[0]})")
        report.item(f"chains/{chain}", not problems,
                    "; ".join(problems) or f"{len(flops)} scan flops on {clock}, "
                    f"{'inverting' if inversions % 2 else 'not inverting'}")

    scan_flops = [name for name, master in instances.items() if master.startswith("SDF")]
    plain = [name for name, master in instances.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    off = [name for name in scan_flops if name not in on_chains]
    report.item("chains/every_flop", not off and not plain,
                f"{len(scan_flops)} scan flops, {len(off)} on no chain, {len(plain)} flops or latches without scan"
                + (f" (first {(off + plain)[0]})" if off or plain else ""))

    if record:
        recorded = {}
        with lf.open_text(record) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and not line.startswith("#"):
                    recorded.setdefault(int(words[0]), []).append(words[2])
        differ = [str(chain) for chain, (flops, fault, inversions) in enumerate(chains)
                  if [n.replace("\\", "") for n in recorded.get(chain, [])]
                  != [n.replace("\\", "") for n in flops or []]]
        report.item("chains/record", not differ,
                    f"chains {' '.join(differ)} differ from {record}" if differ
                    else f"every chain in the order of {record}")


def main():
    arguments = parse_arguments()
    report = Report("floorplan", arguments.pending)
    names = ["CORE_UTILIZATION", "TRC_UTILIZATION", "TRC_WIDTH_OVER_HEIGHT", "MAX_ROUTING_LAYER",
             "MAX_CLK_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MACRO_PLACE_HALO",
             "PLATFORM_DIR", "SYNTH_NETLIST_FILES", "PLACE_SITE"]
    settings = lf.make_settings(arguments.config, names)
    platform = arguments.platform or settings.get("PLATFORM_DIR")
    if not platform:
        raise lf.FileError("no platform folder: give --platform or set PLATFORM_DIR")
    lef = lf.read_lefs(lf.platform_lefs(platform))
    netlist = arguments.netlist or settings.get("SYNTH_NETLIST_FILES", "").split()[0]

    design = lf.Def(arguments.def_file, nets=True, routing=True)
    site_name = settings.get("PLACE_SITE") or "asap7sc7p5t"
    if site_name not in lef.sites:
        raise lf.FileError(f"no site {site_name} in the LEFs")
    site = lef.sites[site_name]

    check_settings(report, settings, lef)
    core = check_outline(report, design, lef, site, netlist)
    boxes = check_macros(report, design, lef, core, settings, site)
    check_keepouts(report, design, lef, boxes, settings)
    check_pins(report, design)
    check_chains(report, design, lef, arguments.chains)

    # nothing on or above the removed layers
    allowed = set(lef.layers)
    used = {t[4][0] for t in design.tracks if t[4]}
    used |= {port.layer for pin in design.pins.values() for port in pin.ports}
    for layers, vias in design.net_layers.values():
        used |= layers
    for name in design.via_layers.values():
        used |= name
    unknown = sorted(name for name in used if name not in allowed)
    top = layer_index(lef, TOP_LAYER)
    above = sorted(name for name in used if name in allowed and layer_index(lef, name) is not None
                   and layer_index(lef, name) > top)
    report.item("routing/layers", not unknown and not above,
                f"layers in the DEF: {' '.join(sorted(used))}"
                + (f"; not in the technology: {' '.join(unknown)}" if unknown else ""))
    return report.finish()


if __name__ == "__main__":
    run("floorplan", main)
