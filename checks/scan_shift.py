#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against the flow's chain reports."""
import argparse
import os
import re
import subprocess
import sys

CHAIN_LINE = re.compile(r"^chain (\d+) (\w+) (\d+) flops, first \S+, last \S+$")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"SCAN {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_chains(path, offset, chains):
    """Chain lengths from the flow's report, placed at offset in the top-level numbering."""
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            if match.group(2) not in ("clk", "ring_clk"):
                fail(f"{path} puts chain {match.group(1)} on {match.group(2)}, which is not a scan clock")
            lengths[int(match.group(1))] = (int(match.group(3)), match.group(2))
    if sorted(lengths) != list(range(chains)):
        fail(f"{path} lists chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return {offset + index: chain for index, chain in lengths.items()}


def flop_counts(netlists, top):
    """Scan and plain flops under top, through every module that the netlists define."""
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            modules[name] = [master for master, _ in INSTANCE.findall(body)
                             if master not in ("input", "output", "wire", "inout", "assign")]
    if top not in modules:
        fail(f"module {top} is not in {' '.join(netlists)}")

    def count(name):
        scan = plain = 0
        for master in modules[name]:
            if master in modules:
                below = count(master)
                scan += below[0]
                plain += below[1]
            elif re.match(r"SDF[HL]x", master):
                scan += 1
            elif re.match(r"DFF[HL]", master):
                plain += 1
        return scan, plain

    return count(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="REPORT@OFFSET: the report's chains 0 to 3 are chains OFFSET to OFFSET + 3")
    parser.add_argument("--chains-per-report", type=int, default=4)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    lengths = {}
    for entry in args.chains:
        path, _, offset = entry.rpartition("@")
        for index, chain in read_chains(path, int(offset), args.chains_per_report).items():
            if index in lengths:
                fail(f"chain {index} given twice")
            lengths[index] = chain
    chains = len(lengths)
    if sorted(lengths) != list(range(chains)):
        fail(f"chains {sorted(lengths)} leave a gap")

    # Every flop on a chain
    scan, plain = flop_counts(args.netlist, args.top)
    if plain:
        fail(f"{plain} flops in {args.top} have no scan input")
    total = sum(length for length, _ in lengths.values())
    if scan != total:
        fail(f"{args.top} holds {scan} scan flops, the chain reports {total}")
    print(f"SCAN {args.top}: {scan} scan flops on {chains} chains")

    for path in [args.cells, args.bench, *args.models]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    os.makedirs(args.out, exist_ok=True)
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-PINMISSING", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
               f"-DSCAN_TOP={args.top}", f"-DSCAN_CHAINS={chains}", "-j", "2", "--build-jobs", "2",
               "-Mdir", os.path.join(args.out, "obj"), args.cells, *args.models, *args.netlist, args.bench]
    try:
        with open(build_log, "w") as handle:
            built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {args.timeout} s ({build_log})")
    except OSError as error:
        fail(f"verilator cannot run ({error})")
    if built.returncode != 0:
        with open(build_log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        fail(f"the build failed ({build_log})")

    plusargs = []
    for index, (length, clock) in sorted(lengths.items()):
        plusargs += [f"+length{index}={length}", f"+ring{index}={int(clock == 'ring_clk')}"]
    run_log = os.path.join(args.out, "run.log")
    try:
        ran = subprocess.run([os.path.join(args.out, "obj", "Vscan_tb"), *plusargs, "+verilator+quiet"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    with open(run_log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    lines = [line for line in ran.stdout.splitlines() if line.startswith("SCAN ")]
    for line in lines:
        if line != "SCAN PASS" and line != "SCAN FAIL":
            print(line)
    if ran.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
        fail(f"the simulation did not pass ({run_log})")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
