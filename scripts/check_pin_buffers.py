#!/usr/bin/env python3
"""Check that each named port of a netlist meets one buffer and nothing else.

At the top, each cluster port lies on its lane's pin with no row between,
so the top has no room for a port buffer there; the lane buffers each of
these pins on its own side. This check reads the lane's final netlist and
fails unless every port whose name matches the pattern is wired to exactly
one cell pin: the input A of a buffer for an input, the output Y of a
buffer for an output. A netlist it can't read, or a pattern that matches no
port, is a failure.
"""
import argparse
import collections
import re
import sys


def read_netlist(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    body = match.group(1)
    directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction
    users = collections.defaultdict(list)
    for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+)\s*\)", pins):
            users[net.lstrip("\\")].append((cell, inst, pin))
    if not directions:
        raise ValueError(f"{path}: module {module} declares no port")
    return directions, users


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", required=True, help="regular expression for the port names")
    args = parser.parse_args()
    try:
        directions, users = read_netlist(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f"pin buffers: {error}")
        return 1
    pattern = re.compile(args.ports)
    ports = sorted(name for name in directions if pattern.fullmatch(name))
    if not ports:
        print(f"pin buffers: no port of {args.module} matches {args.ports}")
        return 1
    faults = []
    for name in ports:
        loads = users.get(name, [])
        want = "A" if directions[name] == "input" else "Y"
        if len(loads) != 1 or not loads[0][0].startswith("BUF") or loads[0][2] != want:
            faults.append(f"{name}: {loads}")
    print(f"pin buffers: {len(ports)} ports of {args.module}, {len(faults)} not on a single buffer")
    for fault in faults[:20]:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
