#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# late_capture.py  Late memory read data caught by its assertion
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

# ==============================================================================
# Faults
# ==============================================================================
# Each fault makes one consumer take its memory's read data later than the
# clock after the read. The memories are gated, so held read data no longer
# turns unknown, and the consumer's own assertion must catch the fault.
FAULTS = [
    {
        "name": "line_store",
        "file": "aaf_line_store.sv",
        "what": "no repeat read while the stream stalls at the last position",
        "edits": [
            ("        if (read_next & (read_global[k][11:8] == 4'(j))) begin\n",
             "        if (last1_next & (read_global[k][11:8] == 4'(j))) begin\n"),
        ],
        "assertion": "assert (($past(mem_ce)",
    },
    {
        "name": "map_store",
        "file": "aaf_map_store.sv",
        "what": "pair capture strobe delayed by one register",
        "edits": [
            ("  logic       read_valid;\n",
             "  logic       read_valid;\n  logic       issue_late;\n"),
            ("      read_valid <= fetch_issue;\n",
             "      issue_late <= fetch_issue;\n      read_valid <= issue_late;\n"),
        ],
        "assertion": "assert ($past(row_read)",
    },
    {
        "name": "kernel_tap",
        "file": "aaf_kernel_tap.sv",
        "what": "no repeat read of the T2 segment while the pipeline is held",
        "edits": [
            ("      mem_ce   = valid_t2 && !pass_through && (argument_t2 < 14'd4096);\n",
             "      mem_ce   = 1'b0;\n"),
        ],
        "assertion": "assert ($past(mem_ce && !mem_we)",
    },
]

LOCATION = re.compile(r"([\w./+-]+\.s?v):(\d+)")


class CaseError(Exception):
    pass


def fail(message):
    print(f"FAIL late_capture {message}")
    sys.exit(1)


# ==============================================================================
# One simulation
# ==============================================================================
def prepare(folder, sources, fault):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl)
    copies = []
    for path in sources:
        copy = os.path.join(rtl, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    if fault is None:
        return copies, None

    target = os.path.join(rtl, fault["file"])
    if not os.path.isfile(target):
        raise CaseError(f"{fault['file']} is not among the RTL files")
    with open(target) as source:
        text = source.read()
    for old, new in fault["edits"]:
        count = text.count(old)
        if count != 1:
            raise CaseError(f"edit of {fault['file']} matches {count} times: {old.strip()}")
        text = text.replace(old, new)
    with open(target, "w") as out:
        out.write(text)

    lines = [number for number, line in enumerate(text.splitlines(), 1)
             if line.strip().startswith(fault["assertion"])]
    if len(lines) != 1:
        raise CaseError(f"assertion '{fault['assertion']}' found {len(lines)} times in {fault['file']}")
    return copies, (target, lines[0])


def simulate(folder, files, simulator, top, plusargs, timeout):
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        for path in files:
            out.write(os.path.abspath(path) + "\n")
    command = [word.format(files=file_list, top=top) for word in shlex.split(simulator)] + plusargs
    log_path = os.path.join(folder, "simulation.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CaseError(f"no end within {timeout} s, see {log_path}")
        except OSError as error:
            raise CaseError(f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.strip()]
    if not any(line.startswith("BENCH ") for line in lines):
        raise CaseError(f"simulation did not finish (exit {status}), see {log_path}")
    return status, lines, seconds, log_path


def assertion_failures(lines):
    found = []
    for line in lines:
        if "assert" not in line.lower():
            continue
        location = LOCATION.search(line)
        if location:
            found.append((os.path.abspath(location.group(1)), int(location.group(2))))
    return found


# ==============================================================================
# Verdicts
# ==============================================================================
def judge_clean(status, lines, log_path):
    failures = assertion_failures(lines)
    if failures:
        path, number = failures[0]
        raise CaseError(f"assertion at {os.path.basename(path)}:{number}, see {log_path}")
    if status != 0 or lines[-1] != "BENCH PASS":
        raise CaseError(f"'{lines[-1]}' (exit {status}), see {log_path}")
    return "BENCH PASS"


def judge_fault(status, lines, expected, log_path):
    failures = assertion_failures(lines)
    if status == 0 and lines[-1] == "BENCH PASS" and not failures:
        raise CaseError(f"not caught, see {log_path}")
    if not failures:
        raise CaseError(f"failed without an assertion ('{lines[-1]}'), see {log_path}")
    path, number = failures[0]
    if (path, number) != (os.path.abspath(expected[0]), expected[1]):
        raise CaseError(f"first assertion at {os.path.basename(path)}:{number}, "
                        f"not {os.path.basename(expected[0])}:{expected[1]}, see {log_path}")
    return f"{os.path.basename(path)}:{number} failed first, {lines[-1]}"


# ==============================================================================
# Main
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Late read data fails the consumer assertions")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="plusargs of one bench run in the design file")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"missing {args.design}")
    with open(args.design) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    if args.run not in bench["plusargs"]:
        fail(f"'{args.run}' is not a bench run of {args.design}")

    # The sign-off adds the first clock's period to every run
    plusargs = args.run.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]

    sources = design["files"]
    missing = [path for path in args.models + sources + bench["files"] if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")

    print(f"late_capture  {len(sources)} source files, run {' '.join(plusargs)}")
    errors = []
    total = 0.0
    for fault in [None] + FAULTS:
        name = fault["name"] if fault else "clean"
        folder = os.path.join(args.work, name)
        try:
            copies, expected = prepare(folder, sources, fault)
            status, lines, seconds, log_path = simulate(folder, args.models + copies + bench["files"],
                                                        args.simulator, bench["top"], plusargs,
                                                        args.timeout)
            total += seconds
            if fault is None:
                result = judge_clean(status, lines, log_path)
            else:
                result = judge_fault(status, lines, expected, log_path)
            what = f" ({fault['what']})" if fault else ""
            print(f"{name:<12} {seconds:5.1f} s  {result}{what}")
        except CaseError as error:
            print(f"{name:<12} error  {error}")
            errors.append(f"{name} {error}")

    if errors:
        fail("; ".join(errors))
    print(f"PASS late_capture {len(FAULTS)} late captures caught by their assertions, "
          f"clean RTL passes, {total:.1f} s simulated")


if __name__ == "__main__":
    main()
