#!/usr/bin/env python3
"""Check that each cluster port of the top is wired to its lane pin alone.

At the top, each cluster port lies right over its lane's pin, so the two
shapes touch in the layout and the port's net must be the pin's net. A
buffer or any other cell between them joins two nets in the layout. This
check reads the top's final netlist and fails unless the net of every port
named tap_N[i], strobe_N, lane_clk_N, lane_rst_n_N or wp_hit_N[i] reaches
the pin of the same name on instance u_lane_N and nothing else. lane_rst_n_N
may also reach the input A of one buffer, which feeds the reset observer
of the top's APB block. A netlist it can't read, or one without cluster
ports or lanes, is a failure.
"""
import argparse
import collections
import re
import sys

CLUSTER_PORT = re.compile(r"(tap|wp_hit|strobe|lane_clk|lane_rst_n)_([0-7])(\[(\d+)\])?")


def bits(name, widths):
    """The single-bit nets that a connection names, most significant first."""
    name = name.strip().lstrip("\\").strip()
    if name.startswith("{"):
        return [bit for part in name[1:-1].split(",") for bit in bits(part, widths)]
    if name in widths:
        return [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
    return [name]


def read_netlist(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    body = match.group(1)
    ports, widths = [], {}
    for _, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                widths[name] = max(high, low) + 1
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    for width, names in re.findall(r"^\s*wire\s+(\[\d+:\d+\])\s*([^;]+);", body, re.M):
        high, low = (int(v) for v in width[1:-1].split(":"))
        for name in (n.strip() for n in names.split(",")):
            widths.setdefault(name, max(high, low) + 1)
    users = collections.defaultdict(list)
    for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", pins, re.S):
            if not net:
                continue
            nets = bits(net, widths)
            for at, bit in enumerate(nets):
                pin_bit = f"{pin}[{len(nets) - 1 - at}]" if len(nets) > 1 or net.strip().startswith("{") else pin
                users[bit].append((cell, inst.lstrip("\\"), pin_bit))
    if not ports:
        raise ValueError(f"{path}: module {module} declares no port")
    return ports, users


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="sce_top")
    args = parser.parse_args()
    try:
        ports, users = read_netlist(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f"cluster nets: {error}")
        return 1
    cluster = [(name, CLUSTER_PORT.fullmatch(name)) for name in ports]
    cluster = [(name, match) for name, match in cluster if match]
    if not cluster:
        print(f"cluster nets: no cluster port in {args.module}")
        return 1
    lanes = {inst for net in users.values() for cell, inst, _ in net if cell == "sce_lane"}
    if not lanes:
        print(f"cluster nets: no sce_lane instance in {args.module}")
        return 1
    faults = []
    for name, match in cluster:
        base, lane, _, bit = match.groups()
        pin = base if bit is None else f"{base}[{bit}]"
        loads = users.get(name, [])
        own = [load for load in loads if load == ("sce_lane", f"u_lane_{lane}", pin)]
        others = [load for load in loads if load not in own]
        observer = base == "lane_rst_n" and len(others) == 1 and others[0][0].startswith("BUF") and others[0][2] == "A"
        if len(own) != 1 or (others and not observer):
            faults.append(f"{name}: {loads}")
    print(f"cluster nets: {len(cluster)} cluster ports on {len(lanes)} lanes, {len(faults)} not wired to their lane pin alone")
    for fault in faults[:20]:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
