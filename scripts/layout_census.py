#!/usr/bin/env python3
"""Summary of a layout census (scripts/layout_census.tcl): instances and cell
area by role, hold repair by the endpoints it serves and by the corner that
binds them, the SLVT share, and, given sign-off's power of each instance,
power by role.

Every input must be there and parse: a missing file, a missing column or a
line that does not read stops the summary with an error."""

import argparse
import collections
import csv
import os
import sys

ROLES = ["logic", "register", "clock_gate", "clock_buffer", "hold", "setup", "electrical",
         "port_buffer", "macro", "tap", "decap", "filler"]
CENSUS_COLUMNS = ["instance", "master", "vt", "role", "area_um2", "serves"]
HOLD_COLUMNS = ["pin", "corner", "slack_ps"]
# power/instances.tsv of sign-off's power check
POWER_NAME = "instance"
POWER_PARTS = ["internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [c for c in columns if c not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} lacks columns {missing} (has {reader.fieldnames})")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def census(rows):
    by_role = collections.Counter()
    area = collections.Counter()
    for row in rows:
        if row["role"] not in ROLES:
            raise InputError(f"instance {row['instance']} has unknown role '{row['role']}'")
        by_role[row["role"]] += 1
        area[row["role"]] += number(row["area_um2"], row["instance"])
    return by_role, area


def hold_split(rows):
    serves = collections.Counter()
    for row in rows:
        if row["role"] == "hold":
            kinds = row["serves"].split(",") if row["serves"] else []
            if not kinds:
                raise InputError(f"hold cell {row['instance']} serves no endpoint")
            # a cell that serves several kinds counts under the first of this order
            for kind in ["sram", "scan", "scan_enable", "register", "clock_gate", "port", "logic"]:
                if kind in kinds:
                    serves[kind] += 1
                    break
            else:
                raise InputError(f"hold cell {row['instance']} serves unknown kinds {kinds}")
    return serves


def binding_corners(rows):
    slack = collections.defaultdict(dict)
    for row in rows:
        slack[row["pin"]][row["corner"]] = number(row["slack_ps"], row["pin"])
    tight = collections.Counter()
    for pin, corners in slack.items():
        tight[min(corners, key=corners.get)] += 1
    return slack, tight


def endpoint_kind(pin):
    name = pin.rsplit("/", 1)[-1]
    if "/" not in pin:
        return "port"
    if "u_ram/" in pin or pin.split("/")[-2].endswith("u_ram"):
        return "sram"
    return {"SI": "scan", "SE": "scan_enable", "D": "register"}.get(name, "other")


def power_split(rows, power_rows):
    role = {r["instance"]: r["role"] for r in rows}
    totals = collections.defaultdict(lambda: collections.Counter())
    unknown = 0
    for row in power_rows:
        name = row[POWER_NAME].replace("\\", "")
        if name not in role:
            unknown += 1
            continue
        for part in POWER_PARTS:
            totals[role[name]][part] += 1000.0 * number(row[part], name)
    if unknown:
        raise InputError(f"{unknown} instances of the power table are not in the census")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, help="instances.tsv of the census")
    parser.add_argument("--hold", required=True, help="hold_endpoints.tsv of the census")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--synth-cells", type=int, help="cells of the synthesized netlist, macros included")
    arguments = parser.parse_args()

    rows = read_tsv(arguments.census, CENSUS_COLUMNS)
    by_role, area = census(rows)
    cells = sum(n for r, n in by_role.items() if r not in ("filler", "decap", "tap"))
    print(f"instances {len(rows)}; cells without fill, decap and taps {cells}")
    if arguments.synth_cells:
        print(f"added after synthesis: {cells - arguments.synth_cells}")
    print("role\tcells\tarea_um2")
    for r in ROLES:
        print(f"{r}\t{by_role[r]}\t{area[r]:.1f}")

    serves = hold_split(rows)
    print("hold cells by the endpoints they serve")
    for kind, n in serves.most_common():
        print(f"  {kind}\t{n}")

    slack, tight = binding_corners(read_tsv(arguments.hold, HOLD_COLUMNS))
    print(f"endpoints with hold slack under 50 ps: {len(slack)}; binding corner: {dict(tight)}")
    kinds = collections.Counter()
    for pin, corners in slack.items():
        kinds[(endpoint_kind(pin), min(corners, key=corners.get))] += 1
    for (kind, corner), n in sorted(kinds.items()):
        print(f"  {kind}\t{corner}\t{n}")

    logic = [r for r in rows if r["vt"] in ("LVT", "SLVT") and r["role"] not in ("filler", "decap", "tap")]
    slvt = sum(1 for r in logic if r["vt"] == "SLVT")
    print(f"SLVT share: {slvt} of {len(logic)} cells without fill, decap and taps ({100.0 * slvt / len(logic):.1f}%)")

    if arguments.power:
        power_rows = read_tsv(arguments.power, [POWER_NAME] + POWER_PARTS)
        totals = power_split(rows, power_rows)
        print("power (mW)\t" + "\t".join(p.replace("_w", "") for p in POWER_PARTS))
        grand = collections.Counter()
        for r in ROLES:
            print(r + "\t" + "\t".join(f"{totals[r][p]:.3f}" for p in POWER_PARTS))
            grand.update(totals[r])
        print("all\t" + "\t".join(f"{grand[p]:.3f}" for p in POWER_PARTS))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"census: {error}", file=sys.stderr)
        sys.exit(1)
