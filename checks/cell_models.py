#!/usr/bin/env python3
"""Simulation models of the kit's standard cells, from their Liberty functions."""
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]

# read_liberty leaves out the integrated clock gates, whose function is a state table
ICG_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for flavour in FLAVOURS:
        for family in FAMILIES:
            pattern = os.path.join(args.lib_dir, f"asap7sc7p5t_{family}_{flavour}_{args.corner}_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                sys.exit(f"cell_models: expected one library for {pattern}, found {len(found)}")
            libraries.append(found[0])

    script = " ".join(f"read_liberty -ignore_miss_func -overwrite {path};" for path in libraries)
    raw = args.out + ".raw"
    try:
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"cell_models: yosys did not run ({error})")
    if result.returncode != 0:
        sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")

    gates = set()
    for path in libraries:
        for name in re.findall(r"cell\s*\(\s*\"?(ICG\w+)", read_text(path)):
            gates.add(name)
    if not gates:
        sys.exit("cell_models: no clock gate found in the libraries")

    with open(raw) as handle:
        cells = handle.read()
    models = re.findall(r"^module\s+(\w+)", cells, re.M)
    clash = gates.intersection(models)
    if clash:
        sys.exit(f"cell_models: read_liberty modelled clock gates {sorted(clash)}; check their function")

    with open(args.out, "w") as handle:
        handle.write(cells)
        for name in sorted(gates):
            handle.write("\n" + ICG_MODEL.format(name=name))
    os.remove(raw)
    print(f"cell_models: {len(models)} cells and {len(gates)} clock gates from {len(libraries)} libraries")


if __name__ == "__main__":
    main()
