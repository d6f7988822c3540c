#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEFS = ["fakeregfile_128x64.lef", "fakeram_256x128.lef"]

UTILIZATION_PCT = {"lane": 54.0, "top": 52.0}
UTILIZATION_TOLERANCE_PCT = 1.0
HOLD_SHARE_PCT = {"lane": 8.0, "top": 10.0}
SLVT_SHARE_PCT = 25.0
CELL_ESTIMATE = {"lane": 22000, "top": 15000}

# repair_timing names every hold buffer hold<N>, in the router as in OpenROAD
HOLD_PREFIX = "hold"
SLVT_SUFFIX = "_SL"


class InputError(Exception):
    pass


def read_lef(path, macros):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    found = 0
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", body, re.M)
        if not size or not kind:
            raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
        macros[match.group(1)] = {
            "area": float(size.group(1)) * float(size.group(2)),
            "class": kind.group(1) + (kind.group(2) or "").rstrip(),
        }
        found += 1
    if not found:
        raise InputError(f"{path} holds no MACRO")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{path}: {name} announces {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, across, up, step_x / scale, step_y / scale))
    if not rows:
        raise InputError(f"{path} has no ROW")

    components = []
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        components.append((words[1], words[2]))
    if not components:
        raise InputError(f"{path} places no component")
    return {"rows": rows, "components": components}


def load(args):
    macros = {}
    for name in CELL_LEFS + SRAM_LEFS:
        read_lef(KIT / name, macros)
    if args.level == "top":
        if not args.lane_lef:
            raise InputError("the top needs --lane-lef, the abstract of the lane")
        read_lef(args.lane_lef, macros)
    design = read_def(args.def_file)
    unknown = sorted({master for _, master in design["components"]} - set(macros))
    if unknown:
        raise InputError(f"no LEF macro for {', '.join(unknown[:3])}")
    return macros, design


def split_cells(macros, design):
    groups = {"logic": [], "tap": [], "spacer": [], "block": []}
    for name, master in design["components"]:
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            groups["block"].append((name, master))
        elif kind == "CORE WELLTAP":
            groups["tap"].append((name, master))
        elif kind == "CORE SPACER":
            groups["spacer"].append((name, master))
        elif kind.startswith("CORE"):
            groups["logic"].append((name, master))
        else:
            raise InputError(f"{name} is a {master} of class {kind}, which no target counts")
    return groups


def area(macros, cells):
    return sum(macros[master]["area"] for _, master in cells)


def core_area(rows):
    # the core is the box around the rows, whose height is the spacing of adjacent rows
    heights = sorted({round(r[1] + k * r[5], 4) for r in rows for k in range(r[3])})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    if pitch <= 0:
        raise InputError("the rows give no row height")
    x0 = min(r[0] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    return (x1 - x0) * (heights[-1] + pitch - heights[0])


def verdict(name, level, met, figure_text, target_text):
    word = "PASS" if met else "MISS"
    print(f"{word} {name} {level}: {figure_text} against {target_text}")
    return 0 if met else 1


def utilization(args, macros, design):
    groups = split_cells(macros, design)
    core = core_area(design["rows"])
    cells = area(macros, groups["logic"]) + area(macros, groups["tap"])
    print(f"core {core:.1f} um2, logic {area(macros, groups['logic']):.1f} um2, taps {area(macros, groups['tap']):.1f} um2")
    if args.level == "lane":
        if groups["block"]:
            raise InputError(f"a lane holds no macro, but {groups['block'][0][0]} is a {groups['block'][0][1]}")
        figure = 100 * cells / core
    else:
        lanes = [c for c in groups["block"] if c[1] == "sce_lane"]
        srams = [c for c in groups["block"] if c[1] != "sce_lane"]
        if len(lanes) != 8 or not srams:
            raise InputError(f"the top places {len(lanes)} lanes and {len(srams)} macros")
        footprint = area(macros, lanes)
        print(f"lane footprints {footprint:.1f} um2, macros {area(macros, srams):.1f} um2")
        figure = 100 * (cells + area(macros, srams)) / (core - footprint)
    target = UTILIZATION_PCT[args.level]
    return verdict("utilization", args.level, abs(figure - target) <= args.tolerance,
                   f"{figure:.1f}%", f"{target:.0f}% +/- {args.tolerance:g}")


def hold_share(args, macros, design):
    groups = split_cells(macros, design)
    if args.before:
        earlier = {name for name, _ in read_def(args.before)["components"]}
        inserted = [c for c in groups["logic"] if c[0] not in earlier]
        print(f"hold buffers: every cell that is not in {args.before}")
    else:
        inserted = [c for c in groups["logic"] if re.fullmatch(rf"{re.escape(args.prefix)}\d+", c[0])]
        print(f"hold buffers: cells named {args.prefix}<N>")
    total = area(macros, groups["logic"])
    if not total:
        raise InputError("the design holds no standard cell")
    share = 100 * area(macros, inserted) / total
    print(f"{len(inserted)} hold buffers, {area(macros, inserted):.1f} of {total:.1f} um2 of cells")
    limit = HOLD_SHARE_PCT[args.level]
    return verdict("hold_share", args.level, share < limit, f"{share:.2f}%", f"under {limit:.0f}%")


def slvt_share(args, macros, design):
    logic = split_cells(macros, design)["logic"]
    if not logic:
        raise InputError("the design holds no standard cell")
    slvt = [c for c in logic if c[1].endswith(SLVT_SUFFIX)]
    share = 100 * len(slvt) / len(logic)
    print(f"{len(slvt)} SLVT of {len(logic)} cells, {100 * area(macros, slvt) / area(macros, logic):.1f}% of their area")
    return verdict("slvt_share", args.level, share <= SLVT_SHARE_PCT, f"{share:.2f}%", f"at most {SLVT_SHARE_PCT:.0f}%")


def cell_count(args, macros, design):
    groups = split_cells(macros, design)
    logic = len(groups["logic"])
    estimate = CELL_ESTIMATE[args.level]
    print(f"REPORT cells {args.level}: {logic} cells ({100 * logic / estimate:.0f}% of the estimate of {estimate}), "
          f"{len(groups['tap'])} taps, {len(groups['spacer'])} fillers, {len(groups['block'])} macros")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Measure the implementation targets of one level from its DEF.")
    parser.add_argument("target", choices=("utilization", "hold-share", "slvt", "cells"))
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-lef", help="abstract of the lane, needed at the top")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE_PCT,
                        help="points of utilization allowed either side of the target")
    parser.add_argument("--prefix", default=HOLD_PREFIX, help="name of the hold buffers before their number")
    parser.add_argument("--before", help="DEF from just before hold repair; cells new since then count as hold buffers")
    args = parser.parse_args()

    measure = {"utilization": utilization, "hold-share": hold_share, "slvt": slvt_share, "cells": cell_count}
    try:
        macros, design = load(args)
        print(f"{args.target} of {args.def_file}")
        return measure[args.target](args, macros, design)
    except InputError as error:
        print(f"FAIL {args.target} {args.level}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
