#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_x.py  Four-state reset run of the RTL
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
OUTPUTS = 5
GATES = 21


def fail(message):
    print(f"FAIL reset_x {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Control outputs and memory clocks known after reset")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    sources = args.models + args.files + [BENCH]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in sources:
            out.write(os.path.abspath(path) + "\n")

    command = [word.format(files=file_list, top="reset_x_tb") for word in shlex.split(args.simulator)]
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    outputs = re.findall(r"^output (\w+) unknown (\d+) first (-?[\d.]+)$", text, re.M)
    gates = re.findall(r"^gate (\S+) enable unknown (\d+) clock unknown (\d+) first (-?[\d.]+)$",
                       text, re.M)
    sampled = re.search(r"^sampled (\d+) edges$", text, re.M)
    gate_sampled = re.search(r"^sampled (\d+) gate edges$", text, re.M)
    if (status != 0 or sampled is None or gate_sampled is None or len(outputs) != OUTPUTS
            or len(gates) != GATES or int(sampled.group(1)) == 0 or int(gate_sampled.group(1)) == 0):
        fail(f"simulation did not finish (exit {status}), see {log_path}")

    print(f"reset_x  {len(args.files)} source files, reset asserted and released")
    for name, count, first in outputs:
        print(f"{name:<14} unknown at {count:>4} edges" + (f", first at {first} ns" if int(count) else ""))
    bad = [name for name, count, _ in outputs if int(count)]

    # Memory clock gates, one line for all and one for each gate with X or Z
    enables = sum(1 for _, enable, _, _ in gates if int(enable))
    clocks = sum(1 for _, _, clock, _ in gates if int(clock))
    print(f"{'memory gates':<14} {enables} of {len(gates)} enables and {clocks} of {len(gates)} "
          f"clock pins unknown over {gate_sampled.group(1)} edges")
    for name, enable, clock, first in gates:
        if int(enable) or int(clock):
            print(f"  {name}  enable unknown at {enable} edges, clock pin at {clock}, first at {first} ns")
            bad.append(name)

    figure = (f"{len(outputs)} control outputs over {sampled.group(1)} clock edges, "
              f"{len(gates)} memory clock gates over {gate_sampled.group(1)}")
    if bad:
        fail(f"{figure}, X or Z on {' '.join(bad)}")
    print(f"PASS reset_x {figure}, none X or Z after reset")


if __name__ == "__main__":
    main()
