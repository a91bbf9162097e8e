#!/usr/bin/env python3
"""Mutants of the layout revision's RTL lines (CONFIG bits 15:8, STATUS bit 2), against the bench runs that read them."""

import argparse
import os
import shutil
import subprocess
import sys

REGISTERS = "cid_registers.sv"
TOP = "cid_top.sv"
REVISION = "localparam logic [7:0] LAYOUT_REVISION = 8'd2;"
CONFIG_WORD = "{16'd0, LAYOUT_REVISION, 8'(LAGS)}"
STATUS_WORD = "{29'd0, evt_pending, queue_full, core_reset}"
PENDING = ".evt_pending(evt_valid),"

MUTANTS = [
    ("revision_1", REGISTERS, REVISION, REVISION.replace("8'd2", "8'd1")),
    ("revision_3", REGISTERS, REVISION, REVISION.replace("8'd2", "8'd3")),
    ("revision_0x82", REGISTERS, REVISION, REVISION.replace("8'd2", "8'h82")),
    ("revision_at_23_16", REGISTERS, CONFIG_WORD, "{8'd0, LAYOUT_REVISION, 8'd0, 8'(LAGS)}"),
    ("pending_tied_0", TOP, PENDING, ".evt_pending(1'b0),"),
    ("pending_tied_1", TOP, PENDING, ".evt_pending(1'b1),"),
    ("pending_from_queue_full", TOP, PENDING, ".evt_pending(queue_full),"),
    ("pending_inverted", TOP, PENDING, ".evt_pending(!evt_valid),"),
    ("pending_at_bit_3", REGISTERS, STATUS_WORD, "{28'd0, evt_pending, 1'b0, queue_full, core_reset}"),
    ("pending_swapped_with_full", REGISTERS, STATUS_WORD, "{29'd0, queue_full, evt_pending, core_reset}"),
]
COMMENT_ONLY = ("comment_only", REGISTERS, REVISION, REVISION + "  // revision 2")

RUNS = ["+test=registers", "+test=core_reset", "+test=ring_reset", "+test=backpressure"]

# Built without optimisation: the build takes a fifth of the time, and the four runs still take seconds.
FLAGS = ["-CFLAGS", "-O0"]


def copy_rtl(root, folder, mutation):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(folder, "rtl"))
    if mutation:
        _, file_name, old, new = mutation
        path = os.path.join(folder, "rtl", file_name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace(old, new, 1))
    return os.path.join(folder, "rtl")


def failing_runs(probe, binary, folder, every):
    """Failing runs in order, all of them when every is set, otherwise the first one."""
    failures = []
    for run in RUNS:
        name = run.lstrip("+")
        try:
            text = probe.run_logs(binary, [(name, [run])], folder)[name]
        except subprocess.TimeoutExpired:
            failures.append(name + ", hung")
        else:
            if probe.bench_failed([line.strip() for line in text.splitlines()]):
                failures.append(name)
        if failures and not every:
            break
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", nargs="?", default=os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), help="project root (default: the repository holding this script)")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator threads per build")
    parser.add_argument("--comment-mutant", action="store_true",
                        help="run only a mutant that edits a comment, which must survive and so fail the script")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    sys.path.insert(0, os.path.join(root, "checks"))
    import bench_probe as probe

    mutants = [COMMENT_ONLY] if args.comment_mutant else MUTANTS
    failed = False

    # Every mutation must match its file exactly once
    for name, file_name, old, _ in mutants:
        with open(os.path.join(root, "rtl", file_name)) as handle:
            found = handle.read().count(old)
        if found != 1:
            print(f"NOT APPLIED {name}: {old!r} found {found} times in rtl/{file_name}")
            failed = True
    if failed:
        return 1

    scratch = probe.checks_folder("new_line_mutants")
    for mutation in [None] + mutants:
        name = mutation[0] if mutation else "unmutated"
        folder = os.path.join(scratch, name)
        rtl = copy_rtl(root, folder, mutation)
        try:
            binary, _ = probe.build(os.path.join(folder, "obj"), None, args.jobs, rtl, FLAGS)
        except subprocess.CalledProcessError:
            print(f"ERROR {name}: the copy does not build")
            failed = True
            continue
        # The unmutated copy goes through every run, so that each failing one is listed, and the mutants are
        # skipped if any failed. A mutant is killed by its first failing run.
        failures = failing_runs(probe, binary, folder, every=mutation is None)
        if mutation is None:
            for failure in failures:
                print(f"FAIL unmutated copy: {failure}", flush=True)
            if failures:
                print(f"FAIL unmutated copy: {len(failures)} of {len(RUNS)} runs failed, mutants not run", flush=True)
                return 1
            print("PASS unmutated copy: " + ", ".join(RUNS), flush=True)
        elif failures:
            print(f"KILLED {name} ({failures[0]})", flush=True)
        else:
            print(f"SURVIVED {name}", flush=True)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
