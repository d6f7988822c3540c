#!/usr/bin/env python3
"""Judge the log of scripts/check_constraints.tcl: every line must be known, and none may fail."""

import re
import sys

# lines of the session that carry no verdict
ROUTINE = [
    r"generated-by: .*",
    r"read \S+ generated-by: .*",
    r"\[INFO [A-Z]+-\d+\] .*",
    r"constraints: (reading \S+|read|done)",
]
EMPTY_LIST = re.compile(r"not found|names nothing|lists? (is )?empty|nothing is named|no valid objects")


def judge(lines):
    failures = []
    untimed = None
    listed = []
    verdicts = set()
    reading = False
    done = False
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if not line.strip() or any(re.fullmatch(pattern, line) for pattern in ROUTINE):
            reading = reading or line.startswith("constraints: reading")
            done = done or line == "constraints: done"
            continue
        match = re.fullmatch(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)", line)
        if match:
            kind = "matches nothing" if EMPTY_LIST.search(match.group(3)) else match.group(1).lower()
            failures.append(f"{kind}: {line}")
            continue
        match = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
        if match:
            untimed = int(match.group(1))
            continue
        match = re.fullmatch(r"\s+(\S+)", line)
        if match and untimed is not None:
            listed.append(match.group(1))
            continue
        match = re.fullmatch(r"constraints: (bounded endpoint|unconstrained endpoint|unread input) (\S+)(?: from \S+)?", line)
        if match:
            verdicts.add(match.group(2))
            if match.group(1) == "unconstrained endpoint":
                failures.append(f"unconstrained endpoint: {match.group(2)}")
            continue
        failures.append(f"line {number} cannot be parsed: {line}")
    if not reading or not done:
        failures.append("the log stops before the check ends")
    if untimed is not None and untimed != len(listed):
        failures.append(f"check_setup counts {untimed} unconstrained endpoints and lists {len(listed)}")
    missing = [pin for pin in listed if pin not in verdicts]
    if missing:
        failures.append(f"no verdict on the unconstrained endpoint {missing[0]}")
    return failures, listed


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_constraints.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"check constraints: FAIL {error}")
        return 1
    failures, listed = judge(lines)
    for failure in failures[:20]:
        print(f"check constraints: FAIL {failure}")
    if failures:
        print(f"check constraints: FAIL {sys.argv[1]}, {len(failures)} findings")
        return 1
    count = f"{len(listed)} endpoint{'' if len(listed) == 1 else 's'}"
    print(f"check constraints: PASS {sys.argv[1]} ({count} bounded by a set_max_delay alone)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
