#!/usr/bin/env python3
"""Derive the trimmed ASAP7 platform (nothing above M7) from the installed kit."""

import argparse
import os
import re
import shutil
import sys

# M8, M9 and their cuts go for wafer cost. V9 and the pad layer stand on M9,
# so they cannot stay without it.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TOP_METAL = 7

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_SCRIPT = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
KLAYOUT_TECH = "KLayout/asap7.lyt"
TRACKS = "openRoad/make_tracks.tcl"
DERIVED = [TECH_LEF, RC_SCRIPT, RCX_RULES, KLAYOUT_TECH, TRACKS]


def fail(message):
    sys.exit(f"derive_platform: {message}")


def names_removed_layer(text):
    pattern = r"\b(" + "|".join(REMOVED_LAYERS) + r")\b"
    return re.search(pattern, text) is not None


# technology LEF
def trim_tech_lef(text):
    out = []
    lines = text.splitlines(keepends=True)
    index = 0
    removed = []
    while index < len(lines):
        line = lines[index]
        header = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not header:
            out.append(line)
            index += 1
            continue
        name = header.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"no END for {header.group(1)} {name} in the technology LEF")
        block = "".join(lines[index:end + 1])
        if header.group(1) == "LAYER":
            drop = name in REMOVED_LAYERS
        else:
            drop = names_removed_layer(block)
        if drop:
            removed.append(name)
            # swallow the blank line after a dropped block
            if end + 1 < len(lines) and not lines[end + 1].strip():
                end += 1
        else:
            out.append(block)
        index = end + 1
    return "".join(out), removed


# layer RC for the estimates
def trim_rc_script(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(layer|via)\s+(\S+)", line)
        if match and match.group(2) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


# extraction rules: tables for metals 1 to 7 and neighbours up to 7
def trim_rcx_rules(text):
    sections = re.split(r"\n(?=Metal \d+ )", text)
    out = []
    for section in sections:
        header = re.match(r"Metal (\d+) (\S+)(?: (\d+))?(?: UNDER (\d+))?", section)
        if not header:
            out.append(section)
            continue
        metal = int(header.group(1))
        kind = header.group(2)
        first = header.group(3)
        under = header.group(4)
        if metal > TOP_METAL:
            continue
        if kind in ("UNDER", "DIAGUNDER") and first is not None and int(first) > TOP_METAL:
            continue
        if kind == "OVER" and under is not None and int(under) > TOP_METAL:
            continue
        if metal == TOP_METAL and kind == "OVERUNDER":
            continue
        if metal == TOP_METAL and kind in ("UNDER", "DIAGUNDER") and first is None:
            section = re.sub(r"WIDTH Table \d+ entries:.*", "WIDTH Table 0 entries: ", section)
        out.append(section)
    result = "\n".join(out)
    result, count = re.subn(r"LayerCount \d+", f"LayerCount {TOP_METAL}", result)
    if count != 1:
        fail("the extraction rules have no single LayerCount line")
    if not result.rstrip().endswith("END DensityModel 0"):
        result = result.rstrip() + "\nEND DensityModel 0\n"
    return result


# extraction tables of metals 1 to 7, in the kit's order
# The extractor takes each metal's tables by position and not by name, so one
# missing table would shift every table after it.
def rcx_tables(diagonal):
    tables = []
    for metal in range(1, TOP_METAL + 1):
        below = range(1, metal)
        above = range(metal + 1, TOP_METAL + 1)
        tables.append(f"Metal {metal} RESOVER")
        tables += [f"Metal {metal} RESOVER {lower}" for lower in range(metal)]
        tables.append(f"Metal {metal} OVER")
        tables += [f"Metal {metal} OVER {lower}" for lower in range(metal)]
        tables.append(f"Metal {metal} UNDER")
        tables += [f"Metal {metal} UNDER {upper}" for upper in above]
        if diagonal:
            tables.append(f"Metal {metal} DIAGUNDER")
            tables += [f"Metal {metal} DIAGUNDER {upper}" for upper in above]
        if below and above:
            tables.append(f"Metal {metal} OVERUNDER")
            tables += [f"Metal {metal} OVER {lower} UNDER {upper}" for lower in below for upper in above]
    return tables


# KLayout layer map and connectivity
def trim_klayout_tech(text):
    def keep_entry(entry):
        name = entry.strip().strip("'").split(":")[0].strip()
        return name.split(".")[0] not in REMOVED_LAYERS

    def trim_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(e for e in entries if keep_entry(e)) + ")"

    text = re.sub(r"layer_map\(([^)]+)\)", trim_map, text)
    kept = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>(.*)</connection>", line)
        symbol = re.search(r"<symbols>(\w+)=", line)
        if connection and names_removed_layer(connection.group(1)):
            continue
        if symbol and symbol.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


def trim_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


# checks on the result
def check_platform(platform):
    problems = []
    tech = open(os.path.join(platform, TECH_LEF)).read()
    layers = re.findall(r"^LAYER\s+(\S+)", tech, re.M)
    for name in REMOVED_LAYERS:
        if name in layers:
            problems.append(f"{TECH_LEF} still defines layer {name}")
    if names_removed_layer(tech.split("PROPERTYDEFINITIONS")[-1]):
        problems.append(f"{TECH_LEF} still names a removed layer")
    routing = [name for name in layers if re.fullmatch(r"M\d", name)]
    if routing != [f"M{n}" for n in range(1, TOP_METAL + 1)]:
        problems.append(f"{TECH_LEF} routing layers are {routing}")
    for via in re.findall(r"^VIA(?:RULE)?\s+(\S+)", tech, re.M):
        if names_removed_layer(via):
            problems.append(f"{TECH_LEF} keeps via {via}")

    rc = open(os.path.join(platform, RC_SCRIPT)).read()
    for name in REMOVED_LAYERS:
        if re.search(rf"-(layer|via)\s+{name}\b", rc):
            problems.append(f"{RC_SCRIPT} sets {name}")
    for n in range(1, TOP_METAL + 1):
        if not re.search(rf"-layer\s+M{n}\b", rc):
            problems.append(f"{RC_SCRIPT} lacks M{n}")

    rules = open(os.path.join(platform, RCX_RULES)).read()
    if not re.search(rf"^LayerCount {TOP_METAL}$", rules, re.M):
        problems.append(f"{RCX_RULES} does not count {TOP_METAL} layers")
    for number in re.findall(r"^Metal (\d+)|UNDER (\d+)$", rules, re.M):
        value = int(number[0] or number[1])
        if value > TOP_METAL:
            problems.append(f"{RCX_RULES} has a table for metal {value}")
            break
    for n in range(1, TOP_METAL + 1):
        if f"Metal {n} RESOVER" not in rules:
            problems.append(f"{RCX_RULES} lacks metal {n}")
    expected = rcx_tables(re.search(r"^DIAGMODEL ON", rules, re.M) is not None)
    found = [line.strip() for line in re.findall(r"^Metal \d+ .*$", rules, re.M)]
    missing = [table for table in expected if table not in found]
    for table in missing:
        problems.append(f"{RCX_RULES} lacks the table {table}")
    extra = [table for table in found if table not in expected]
    if extra:
        problems.append(f"{RCX_RULES} has {len(extra)} tables outside the trimmed stack, first {extra[0]}")
    if not missing and not extra and found != expected:
        position = next((index for index, table in enumerate(expected) if found[index] != table), len(expected))
        problems.append(f"{RCX_RULES} has {found[position]} out of the kit's order")

    lyt = open(os.path.join(platform, KLAYOUT_TECH)).read()
    if re.search(r"'(M8|M9|V7|V8|V9)\s*:", lyt) or re.search(r"<connection>[^<]*(M8|V7)", lyt):
        problems.append(f"{KLAYOUT_TECH} still maps a removed layer")
    if "'M7 : 70/0'" not in lyt:
        problems.append(f"{KLAYOUT_TECH} lost M7")

    tracks = open(os.path.join(platform, TRACKS)).read()
    if re.search(r"make_tracks\s+(M8|M9|Pad)\b", tracks):
        problems.append(f"{TRACKS} still makes tracks above M7")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--rcx-rules")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    if args.check_only:
        problems = check_platform(args.out)
        for problem in problems:
            print(f"derive_platform: {problem}", file=sys.stderr)
        sys.exit(1 if problems else 0)

    if not os.path.isfile(os.path.join(args.kit, TECH_LEF)):
        fail(f"no kit at {args.kit}")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)

    # unchanged files stay links into the kit
    for root, dirs, files in os.walk(args.kit):
        relative = os.path.relpath(root, args.kit)
        os.makedirs(os.path.join(args.out, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path in DERIVED:
                continue
            os.symlink(os.path.join(root, name), os.path.join(args.out, path))

    def derive(path, transform, source=None):
        text = open(source or os.path.join(args.kit, path)).read()
        with open(os.path.join(args.out, path), "w") as handle:
            handle.write(transform(text))

    tech, removed = trim_tech_lef(open(os.path.join(args.kit, TECH_LEF)).read())
    with open(os.path.join(args.out, TECH_LEF), "w") as handle:
        handle.write(tech)
    derive(RC_SCRIPT, trim_rc_script)
    derive(RCX_RULES, trim_rcx_rules, args.rcx_rules)
    derive(KLAYOUT_TECH, trim_klayout_tech)
    derive(TRACKS, trim_tracks)

    problems = check_platform(args.out)
    for problem in problems:
        print(f"derive_platform: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"derive_platform: {args.out} without {' '.join(sorted(removed))}")


if __name__ == "__main__":
    main()
