#!/usr/bin/env python3
"""Cell modules for the LVT and SLVT flavours that a netlist uses, each around the kit's RVT model.

The kit's behavioural models cover the RVT cells only, and the function is the
same in every flavour. Sequential outputs get 10 ps of delay: without it the
kit's flops in simulation can take a neighbour's new value at the same clock
edge, the more so behind the clock tree's buffers.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout_files as lf  # noqa: E402
import netlist_file as nf  # noqa: E402

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
OUTPUT_DELAY_NS = 0.01


def kit_files(kit):
    paths = [os.path.join(kit, name) for name in KIT_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise lf.FileError(f"no kit model {path}")
    return paths


def kit_modules(paths):
    """Port directions of each module in the kit's models, in header order."""
    modules = {}
    for path in paths:
        with lf.open_text(path) as handle:
            text = handle.read()
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            order = re.findall(r"\w+", header or "")
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                for port in re.findall(r"\w+", names):
                    directions[port] = kind
            modules[name] = [(port, directions.get(port, "input")) for port in order]
    return modules


def wrappers(masters, modules):
    lines = ["`timescale 1ns/1ps"]
    missing = []
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
        if not match:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if match.group(2) == "R":
            if SEQUENTIAL.match(master):
                missing.append(f"{master} (an RVT flop gets no output delay)")
            continue
        if base not in modules:
            missing.append(master)
            continue
        ports = modules[base]
        names = [p for p, _ in ports]
        sequential = SEQUENTIAL.match(master) is not None
        lines.append(f"module {master} ({', '.join(names)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if sequential and direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #({OUTPUT_DELAY_NS}) {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        if ports:
            lines.append(f"  {base} model ({', '.join(connections)});")
        lines.append("endmodule")
    if missing:
        raise lf.FileError(f"no kit model for {', '.join(missing[:5])}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="trc")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="file to write the kit model paths to, one a line")
    arguments = parser.parse_args()
    netlist = nf.Netlist(arguments.netlist, arguments.top)
    paths = kit_files(arguments.kit)
    text = wrappers(set(netlist.instances.values()), kit_modules(paths))
    with open(arguments.out, "w") as handle:
        handle.write(text)
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(paths) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except lf.FileError as error:
        sys.exit(f"kit_cells: {error}")
