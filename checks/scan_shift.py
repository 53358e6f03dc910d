#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation of the final netlist
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support  # noqa: E402

CHECK = "scan_shift"
CHAINS = 9
CORE_CHAINS = 8
MACROS = {"fakeram7_256x32": 4, "fakeram_256x128": 2}
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


def fail(message):
    check_support.fail(CHECK, message)


def write_setup(path, flops, macros, seed):
    """Writes the chain count, the shift bound and probes on the macro enables."""
    lines = [
        "// Written by checks/scan_shift.py for one netlist; not a source file",
        "package scan_shift_setup;",
        f"  localparam int CHAINS     = {CHAINS};",
        f"  localparam int MAX_CYCLES = {flops};",
        f"  localparam int MACROS     = {len(macros)};",
        f"  localparam int SEED       = {seed};",
        "endpackage",
        "",
        "module scan_shift_enables (",
        f"  output logic [{len(macros) - 1}:0] enable",
        ");",
    ]
    for index, name in enumerate(macros):
        reference = name if not name.startswith("\\") else name + " "
        lines.append(f"  assign enable[{index}] = scan_shift_tb.dut.{reference}.ce_in;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    parser.add_argument("--netlist", required=True, help="final netlist of feldspar_fti")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--models", default="tb/models", help="folder of macro models")
    parser.add_argument("--platform", required=True, help="kit platform folder")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    # Netlist contents
    instances = check_support.netlist_instances(CHECK, args.netlist)
    sequential = [name for master, name in instances if SEQUENTIAL.match(master)]
    scan_flops = [name for master, name in instances if SCAN_FLOP.match(master)]
    macros = [name for master, name in instances if master in MACROS]
    for master, count in MACROS.items():
        found = sum(1 for other, _ in instances if other == master)
        if found != count:
            fail(f"{found} instances of {master}, expected {count}")
    if not scan_flops:
        fail(f"no scan flop in {args.netlist}")
    print(f"Netlist: {len(sequential)} registers, {len(scan_flops)} scan flops, {len(macros)} macros")

    # Run
    os.makedirs(args.out, exist_ok=True)
    setup = os.path.join(args.out, "scan_shift_setup.sv")
    write_setup(setup, len(scan_flops), macros, args.seed)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    files = [check_support.kit_models(CHECK, args.platform, args.out), args.netlist]
    files += check_support.macro_models(CHECK, args.models, MACROS)
    files += [setup, bench]
    status, output, log = check_support.simulate(CHECK, args.simulator, "scan_shift_tb", files,
                                                 args.out, args.timeout)
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if status != 0:
        fail(f"simulator exit {status}, see {log}")

    # Chains
    lengths = {}
    for chain, length in re.findall(r"^SCAN chain (\d+) length (\d+) polarity \d+$", output, re.MULTILINE):
        lengths[int(chain)] = int(length)
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"chain lengths unread, see {log}")

    misses = []
    if "SCAN PASS" not in output.splitlines():
        misses.append("shift or macro enable errors in the simulation")
    core = [lengths[chain] for chain in range(CORE_CHAINS)]
    if max(core) - min(core) > 1:
        misses.append(f"chains 0 to {CORE_CHAINS - 1} differ by {max(core) - min(core)} flops")
    if sum(lengths.values()) != len(scan_flops):
        misses.append(f"chains hold {sum(lengths.values())} of {len(scan_flops)} scan flops")
    if len(sequential) != len(scan_flops):
        misses.append(f"{len(sequential) - len(scan_flops)} registers are not scan flops")
    for miss in misses:
        print(f"{CHECK}: {miss}")
    if misses:
        fail(f"see {log}")
    print(f"{CHECK}: PASS ({len(scan_flops)} flops in {CHAINS} chains)")


if __name__ == "__main__":
    main()
