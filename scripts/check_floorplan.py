#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_MASTERS = ("fakeregfile_128x64", "fakeram_256x128")
CLUSTER_PIN = re.compile(r"^(tap|wp_hit)\[\d+\]$|^(strobe|lane_clk|lane_rst_n)$")
TOP_CLUSTER_PORT = re.compile(r"^(tap|wp_hit|strobe|lane_clk|lane_rst_n)_([0-7])(\[(\d+)\])?$")
TOP_EAST_PORT = re.compile(r"^(axis_|xbar_out)")

TARGETS = {
    "lane": {"utilization": (54.0, 3.0), "routing": "M6", "supply": "M6", "pin_layers": {"M3", "M5"}, "pin_share": 0.45},
    "top": {"utilization": (52.0, 5.0), "routing": "M7", "supply": "M9"},
}
MACRO_HALO = 1.0
CHANNEL_MIN = 5.0
XBAR_FIRST_FROM_WEST = (100.0, 120.0)


class Lef:
    def __init__(self):
        self.layers = {}
        self.macros = {}

    def read(self, path):
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
                pitch = [float(v) for v in re.search(r"PITCH\s+([\d.]+)(\s+[\d.]+)?", body).groups() if v]
                self.layers[match.group(1)] = {"direction": direction, "pitch": pitch}
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rects.append((layer, *map(float, words[1:5])))
                pins[pin.group(1)] = rects
            self.macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self.components = []
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            entry = {"name": words[1], "master": words[2], "status": None}
            if place:
                entry.update(status=place.group(1), x=float(place.group(2)) / self.units,
                             y=float(place.group(3)) / self.units, orient=place.group(4))
            self.components.append(entry)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            special = "+ SPECIAL" in statement
            pin = {"special": special, "layer": None}
            if layer and place:
                box = [float(v) / self.units for v in layer.groups()[1:]]
                x, y = float(place.group(2)) / self.units, float(place.group(3)) / self.units
                pin.update(layer=layer.group(1), x=x + (box[0] + box[2]) / 2, y=y + (box[1] + box[3]) / 2,
                           box=(x + box[0], y + box[1], x + box[2], y + box[3]))
            self.pins.setdefault(name, pin)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            rect = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                self.blockages.append(tuple(float(v) / self.units for v in rect.groups()))
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            self.regions[statement.split()[1]] = [tuple(float(v) / self.units for v in box) for box in boxes]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def flow_settings(level):
    floorplan = (ROOT / "flow" / level / "floorplan.tcl").read_text()
    pdn = (ROOT / "flow" / level / "pdn.tcl").read_text()
    routing = re.search(r"set_routing_layers -signal (\w+)-(\w+)", floorplan)
    supply = re.search(r"define_pdn_grid -name \w+ -voltage_domains \w+ -pins (\w+)", pdn)
    design = "sce_lane" if level == "lane" else "sce_top"
    limits = tomllib.loads((ROOT / "signoff" / f"{design}.limits.toml").read_text())
    return {
        "routing": routing.group(2) if routing else None,
        "supply": supply.group(1) if supply else None,
        "limits": limits.get("routing", {}),
    }


# a pin lies on the edge that its shape touches, since a pin may reach into the die
def edge_of(pin, die, tolerance=0.1):
    x0, y0, x1, y1 = pin.get("box", (pin["x"], pin["y"], pin["x"], pin["y"]))
    if abs(y1 - die[3]) < tolerance:
        return "north"
    if abs(y0 - die[1]) < tolerance:
        return "south"
    if abs(x0 - die[0]) < tolerance:
        return "west"
    if abs(x1 - die[2]) < tolerance:
        return "east"
    return "inside"


def area(lef, master):
    width, height = lef.macros[master]["size"]
    return width * height


def check_common(check, level, design, lef):
    settings = flow_settings(level)
    target = TARGETS[level]
    check.expect(settings["routing"] == target["routing"] == settings["limits"].get("top_layer"),
                 f"routing: flow tops out at {settings['routing']}, the limits at {settings['limits'].get('top_layer')}, the plan at {target['routing']}")
    check.expect(settings["supply"] == target["supply"] == settings["limits"].get("top_supply_layer"),
                 f"supply pins: flow puts them on {settings['supply']}, the limits ask {settings['limits'].get('top_supply_layer')}")
    for name in ("VDD", "VSS"):
        pin = design.pins.get(name)
        check.expect(pin is not None and pin["special"], f"supply: no {name} pin")

    plain = [c["name"] for c in design.components if c["master"].startswith("DFFHQN")]
    scan = [c for c in design.components if c["master"].startswith("SDFH")]
    check.expect(not plain, f"scan: {len(plain)} flops not swapped, first {plain[:1]}")
    check.expect(scan, "scan: no scan flops")
    unplaced = [c["name"] for c in design.components if c["status"] is None]
    check.expect(not unplaced, f"placement: {len(unplaced)} instances unplaced, first {unplaced[:1]}")
    return len(scan)


def check_lane(check, design, lef):
    scan = check_common(check, "lane", design, lef)
    die = design.die
    target = TARGETS["lane"]

    core = sum(width * 0.27 for _, _, width in design.rows)
    cells = sum(area(lef, c["master"]) for c in design.components)
    utilization = 100 * cells / core
    goal, tolerance = target["utilization"]
    check.expect(abs(utilization - goal) <= tolerance, f"utilization: {utilization:.1f}% against {goal}% +/- {tolerance}")

    per_layer = {}
    taps = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["layer"] is None:
            check.expect(False, f"pins: {name} is not placed")
            continue
        edge = edge_of(pin, die)
        if CLUSTER_PIN.match(name):
            check.expect(edge == "north", f"pins: {name} is on the {edge} edge, cluster pins belong on the north edge")
            check.expect(pin["layer"] in target["pin_layers"], f"pins: {name} is on {pin['layer']}, cluster pins use M3 and M5")
            per_layer[pin["layer"]] = per_layer.get(pin["layer"], 0) + 1
            tap = re.match(r"tap\[(\d+)\]", name)
            if tap:
                taps[int(tap.group(1))] = pin["x"]
        else:
            check.expect(edge == "south", f"pins: {name} is on the {edge} edge, spine pins belong on the south edge")
    for layer, count in sorted(per_layer.items()):
        tracks = (die[2] - die[0]) / lef.layers[layer]["pitch"][0]
        share = count / tracks
        print(f"pins on {layer}: {count} of {tracks:.0f} tracks ({100 * share:.0f}%)")
        check.expect(share <= target["pin_share"], f"pins: {layer} carries {100 * share:.0f}% of its tracks")
    order = [taps[i] for i in sorted(taps)]
    out_of_order = [i for i, (a, b) in enumerate(zip(order, order[1:])) if b <= a]
    check.expect(not out_of_order, f"pins: tap order breaks after tap[{out_of_order[:1]}]")

    band = [b for b in design.blockages if abs(b[3] - die[3]) < 0.01 and b[2] - b[0] >= 0.9 * (die[2] - die[0])]
    check.expect(band, "keep-outs: no placement band under the cluster pins")
    print(f"lane: die {die[2]:.3f} x {die[3]:.3f} um, core {core:.0f} um2, cells {cells:.0f} um2, "
          f"utilization {utilization:.1f}%, {scan} scan flops")


def check_top(check, design, lef):
    scan = check_common(check, "top", design, lef)
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    target = TARGETS["top"]

    lanes = [c for c in design.components if c["master"] == "sce_lane"]
    srams = [c for c in design.components if c["master"] in SRAM_MASTERS]
    check.expect(len(lanes) == 8, f"lanes: {len(lanes)} placed")
    check.expect(len(srams) == 22, f"macros: {len(srams)} SRAMs")
    lane_width, lane_height = lef.macros["sce_lane"]["size"]

    boxes = {}
    for c in lanes + srams:
        w, h = lef.macros[c["master"]]["size"]
        boxes[c["name"]] = (c["x"], c["y"], c["x"] + w, c["y"] + h)

    # lanes: north row upright at the top edge, south row mirrored at the bottom edge
    lane_of_port = {}
    for c in lanes:
        x0, y0, x1, y1 = boxes[c["name"]]
        column = round(x0 / lane_width)
        check.expect(abs(x0 - column * lane_width) < 0.001, f"lanes: {c['name']} is off the abutment pitch")
        if c["orient"] == "N":
            check.expect(abs(y1 - die[3]) < 0.001, f"lanes: {c['name']} is upright but not at the north edge")
        elif c["orient"] == "FS":
            check.expect(abs(y0 - die[1]) < 0.001, f"lanes: {c['name']} is mirrored but not at the south edge")
        else:
            check.expect(False, f"lanes: {c['name']} has orientation {c['orient']}")
        lane_of_port[(column, c["orient"])] = c

    # SRAMs: pins face a channel, backs abut a macro or the die edge
    for c in srams:
        x0, y0, x1, y1 = boxes[c["name"]]
        if c["orient"] not in ("N", "FN"):
            check.expect(False, f"macros: {c['name']} has orientation {c['orient']}")
            continue
        pin_side, back_side = (x0, x1) if c["orient"] == "N" else (x1, x0)
        facing = -1 if c["orient"] == "N" else 1
        channel = (min(pin_side, pin_side + facing * CHANNEL_MIN), max(pin_side, pin_side + facing * CHANNEL_MIN))
        blocked = [n for n, b in boxes.items() if n != c["name"] and b[0] < channel[1] and channel[0] < b[2] and b[1] < y1 and y0 < b[3]]
        check.expect(not blocked, f"macros: pins of {c['name']} face {blocked[0] if blocked else ''} within {CHANNEL_MIN} um")
        backed = abs(back_side - die[2]) < 0.001 or abs(back_side - die[0]) < 0.001 or any(
            n != c["name"] and (abs(b[0] - back_side) < 0.001 or abs(b[2] - back_side) < 0.001) and b[1] < y1 and y0 < b[3]
            for n, b in boxes.items())
        check.expect(backed, f"macros: back of {c['name']} abuts nothing")

    # keep-outs: no row inside a macro's halo
    for x, y, row_width in design.rows:
        for name, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + MACRO_HALO and x0 - MACRO_HALO < x + row_width and y < y1 + MACRO_HALO and y0 - MACRO_HALO < y + 0.27:
                check.expect(False, f"keep-outs: row at ({x:.3f}, {y:.3f}) runs into the halo of {name}")
                break
    first = design.regions.get("xbar_first", [])
    second = design.regions.get("xbar_second", [])
    check.expect(first and XBAR_FIRST_FROM_WEST[0] <= first[0][0] and first[0][2] <= XBAR_FIRST_FROM_WEST[1],
                 f"keep-outs: first xbar region {first} is not 100 to 120 um from the west edge")
    compressor_west = 4 * lane_width
    check.expect(second and second[0][2] <= compressor_west + 0.001 and second[0][2] > compressor_west - 20,
                 f"keep-outs: second xbar region {second} is not at the west side of the compressor block")

    # ports: cluster ports right over the lane pins, the rest on the west or east edge
    spine = (lane_height, height - lane_height)
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["layer"] is None:
            check.expect(False, f"pins: {name} is not placed")
            continue
        edge = edge_of(pin, die)
        cluster = TOP_CLUSTER_PORT.match(name)
        if cluster:
            n = int(cluster.group(2))
            lane = lane_of_port.get((n % 4, "N" if n < 4 else "FS"))
            if not check.expect(lane is not None, f"pins: no lane for {name}"):
                continue
            lane_pin = cluster.group(1) + (f"[{cluster.group(4)}]" if cluster.group(3) else "")
            rects = lef.macros["sce_lane"]["pins"].get(lane_pin, [])
            if not check.expect(rects, f"pins: lane has no pin {lane_pin}"):
                continue
            layer, rx0, _, rx1, _ = rects[0]
            x = boxes[lane["name"]][0] + (rx0 + rx1) / 2
            # lane_rst_n's port is an M6 wire over its M5 pin, in the lane's M6 window
            if cluster.group(1) == "lane_rst_n":
                layer = "M6"
            check.expect(edge == ("north" if n < 4 else "south"), f"pins: {name} is on the {edge} edge")
            check.expect(abs(pin["x"] - x) < 0.001 and pin["layer"] == layer,
                         f"pins: {name} at x {pin['x']:.3f} on {pin['layer']}, its lane pin at {x:.3f} on {layer}")
        elif TOP_EAST_PORT.match(name):
            check.expect(edge == "east", f"pins: {name} is on the {edge} edge, AXI and xbar_out belong on the east edge")
        else:
            check.expect(edge == "west" and spine[0] <= pin["y"] <= spine[1],
                         f"pins: {name} is on the {edge} edge, it belongs on the west edge of the spine")

    core = width * height
    lane_area = sum(area(lef, c["master"]) for c in lanes)
    cells = sum(area(lef, c["master"]) for c in design.components if c["master"] != "sce_lane")
    utilization = 100 * cells / (core - lane_area)
    goal, tolerance = target["utilization"]
    check.expect(abs(utilization - goal) <= tolerance, f"utilization: {utilization:.1f}% against {goal}% +/- {tolerance}")
    print(f"top: die {width:.3f} x {height:.3f} um, free of lanes {core - lane_area:.0f} um2, "
          f"cells and macros {cells:.0f} um2, utilization {utilization:.1f}%, {scan} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-lef", help="abstract of the placed lane, for the top")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lef = Lef()
    try:
        for name in KIT_LEFS + [f"{m}.lef" for m in SRAM_MASTERS]:
            lef.read(KIT / name)
        if args.level == "top":
            if not args.lane_lef:
                raise FileNotFoundError("the top needs --lane-lef")
            lef.read(args.lane_lef)
        design = Def(args.def_file)
        missing = sorted({c["master"] for c in design.components} - set(lef.macros))
        if missing:
            raise KeyError(f"no LEF for {missing[:3]}")
    except (OSError, KeyError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    check = Check()
    if args.level == "lane":
        check_lane(check, design, lef)
    else:
        check_top(check, design, lef)
    for miss in check.misses[:40]:
        print(f"MISS {miss}")
    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses in {args.def_file}")
        return 1
    print(f"check_floorplan: {args.def_file} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
