#!/usr/bin/env python3
"""Table of the scan chains of a final netlist, traced from scan_out back to scan_in."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
LANES = 8


class TraceError(Exception):
    pass


def read_chains(path):
    """Return {bit: (root, length, inverting, [flops from scan_in])}."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains[int(words[1])] = (words[2], int(words[3]), int(words[4]), [])
            elif words[0] == "flop" and int(words[1]) in chains:
                chains[int(words[1])][3].append(" ".join(words[3:]))
            else:
                raise TraceError(f"{path}: cannot read '{line.strip()}'")
    if not chains:
        raise TraceError(f"{path}: no chains")
    return chains


def bits(expression, widths):
    """Nets of one connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression)
        return [net for part in parts for net in bits(part, widths)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    if expression in widths:
        return [f"{expression}[{i}]" for i in range(widths[expression] - 1, -1, -1)]
    return [expression]


def read_netlist(path, module):
    """Return (ports {name: direction}, drivers {net: (instance, cell, pin)}, pins {instance: {pin: net}})."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise TraceError(f"{path}: no module {module}")
    body = text[start.end():text.find("\nendmodule", start.end())]
    widths = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is not None:
            widths[name] = abs(int(high) - int(low)) + 1
        if direction != "wire":
            for net in bits(name, widths):
                ports[net] = direction
    return ports, body, widths


def connect(body, widths, block_outputs):
    drivers = {}
    pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, instance, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instance = instance.lstrip("\\")
        pins[instance] = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", connections):
            nets = bits(expression, widths)
            names = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
            outputs = block_outputs.get(cell, OUTPUT_PINS)
            for name, net in zip(names, nets):
                pins[instance][name] = net
                if pin in outputs:
                    drivers[net] = (instance, cell, name)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        drivers[target.lstrip("\\")] = ("assign", "assign", source.lstrip("\\"))
    return drivers, pins


def trace(bit, drivers, pins, ports, lane_chains):
    """Walk from scan_out[bit] to scan_in[bit]; return (flops from scan_in, inversions, lanes passed)."""
    net = f"scan_out[{bit}]"
    flops = []
    inversions = 0
    lanes = []
    for _ in range(1000000):
        if net == f"scan_in[{bit}]":
            return list(reversed(flops)), inversions % 2, lanes
        if ports.get(net) == "input":
            raise TraceError(f"chain {bit} reaches input {net} and not scan_in[{bit}]")
        if net not in drivers:
            raise TraceError(f"chain {bit}: net {net} has no driver")
        instance, cell, pin = drivers[net]
        if cell == "assign":
            net = pin
        elif cell.startswith(("BUF", "HB")):
            net = pins[instance]["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins[instance]["A"]
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = pins[instance]["SI"]
        elif cell == "sce_lane" and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            root, length, inverting, _ = lane_chains[index]
            lanes.append((instance, index, root, length))
            inversions += inverting
            net = pins[instance][f"scan_in[{index}]"]
        else:
            raise TraceError(f"chain {bit}: net {net} is driven by {instance} ({cell}/{pin})")
    raise TraceError(f"chain {bit} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains", help="chain list of the lane (top only)")
    parser.add_argument("--lane-netlist", help="final netlist of the lane (top only)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        ports, body, widths = read_netlist(args.netlist, f"sce_{args.level}")
        lane_chains = {}
        block_outputs = {}
        if args.level == "top":
            if not args.lane_chains or not args.lane_netlist:
                raise TraceError("the top needs --lane-chains and --lane-netlist")
            lane_chains = read_chains(args.lane_chains)
            lane_ports, _, _ = read_netlist(args.lane_netlist, "sce_lane")
            block_outputs["sce_lane"] = {net.split("[")[0] for net, way in lane_ports.items() if way == "output"}
        drivers, pins = connect(body, widths, block_outputs)

        width = sum(1 for net in ports if net.startswith("scan_in["))
        rows = []
        for bit in range(width):
            flops, inverting, lanes = trace(bit, drivers, pins, ports, lane_chains)
            if bit in chains:
                root, length, listed_inverting, listed = chains[bit]
                if len(flops) != len(listed):
                    raise TraceError(f"chain {bit}: {len(flops)} flops in the netlist, {len(listed)} in the list")
                for position, (found, expected) in enumerate(zip(flops, listed)):
                    if found != expected:
                        raise TraceError(f"chain {bit} position {position}: {found} in the netlist, {expected} in the list")
            elif len(lanes) == 1 and not flops:
                instance, index, root, length = lanes[0]
                listed_inverting = lane_chains[index][2]
                lane = instance.rsplit("_", 1)[-1]
                root = f"{root}_{lane}" if root == "lane_clk" else root
            else:
                raise TraceError(f"chain {bit} is in no chain list")
            if inverting != listed_inverting:
                raise TraceError(f"chain {bit}: inversion {inverting} in the netlist, {listed_inverting} in the list")
            length = len(flops) + sum(lane[3] for lane in lanes)
            path = ", ".join(f"{lane[0]} chain {lane[1]}" for lane in lanes) or f"sce_{args.level}"
            rows.append((str(bit), f"scan_in[{bit}]", f"scan_out[{bit}]", root, str(length),
                         "yes" if inverting else "no", path))
    except (OSError, TraceError) as error:
        print(f"scan table: {error}", file=sys.stderr)
        return 1

    header = ("chain", "input", "output", "clock", "flops", "inverting", "through")
    sizes = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    with open(args.out, "w") as handle:
        for row in [header] + rows:
            handle.write("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() + "\n")
    print(f"scan table: {len(rows)} chains of sce_{args.level} traced in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
