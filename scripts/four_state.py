#!/usr/bin/env python3
"""Four-state reset simulation of the sce_top RTL."""

import argparse
import json
import os
import subprocess
import sys

PREFIX = "four state: "

MACRO_MODELS = ["models/fakeram_256x128.sv", "models/fakeregfile_128x64.sv"]
# the clock gates are kit cells, and the INVBUF file holds the primitives that they use
CELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]


def simulate(template, folder, top, pass_line, expect_fail):
    """Run the simulator in folder and judge the log. Return the exit code."""
    command = template.format(files="files.f", top=top)
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    passed = result.returncode == 0 and pass_line in text
    summary = [line for line in text.splitlines() if line.startswith(PREFIX)]
    if expect_fail is None:
        if passed:
            print(summary[-2] if len(summary) > 1 else pass_line)
            return 0
        print("\n".join(text.splitlines()[-30:]))
        print(f"{PREFIX}failed, see {log_path}", file=sys.stderr)
        return 1
    if passed:
        print(f"{PREFIX}a bad input passed, see {log_path}", file=sys.stderr)
        return 1
    if expect_fail not in text:
        print("\n".join(text.splitlines()[-30:]))
        print(f"{PREFIX}the bad input failed without '{expect_fail}', see {log_path}", file=sys.stderr)
        return 1
    print(f"{PREFIX}bad input refused as expected: {next(line for line in text.splitlines() if expect_fail in line).strip()}")
    return 0


def main():
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", default=project,
                        help="folder that holds rtl/ (a patched copy for the bad case)")
    parser.add_argument("--out", required=True, help="folder for the file list")
    parser.add_argument("--simulate", help="simulator command with {files} and {top}; without it the list is only written")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the simulation fails and its log holds TEXT")
    args = parser.parse_args()

    with open(os.path.join(project, "design.json")) as handle:
        design = json.load(handle)
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = [os.path.join(cell_dir, model) for model in CELL_MODELS]
    sources += [os.path.join(os.path.abspath(args.rtl_root), path) for path in design["files"]]
    sources += [os.path.join(project, path) for path in MACRO_MODELS]
    sources.append(os.path.join(project, "scripts/four_state.sv"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"{PREFIX}missing input {missing[0]}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in sources))
    if not args.simulate:
        return 0
    return simulate(args.simulate, args.out, "four_state_tb", PREFIX + "PASS", args.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
