#!/usr/bin/env python3
# ==============================================================================
# xprop_reset.py
# Four-state reset run from an unknown start
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support  # noqa: E402

CHECK = "xprop_reset"
MACROS = ("fakeram7_256x32", "fakeram_256x128")


def main():
    parser = argparse.ArgumentParser(description="control outputs known after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description naming the RTL sources")
    source.add_argument("--netlist", help="gate-level netlist of feldspar_fti")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--models", default="tb/models", help="folder of macro and clock gate models")
    parser.add_argument("--platform", help="kit platform folder, for a netlist")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_reset_tb.sv")

    # Sources
    if args.design:
        files = check_support.design_sources(CHECK, args.design)
        files += check_support.macro_models(CHECK, args.models, MACROS + ("ICGx1_ASAP7_75t_R",))
        label = "RTL"
    else:
        if not args.platform:
            check_support.fail(CHECK, "a netlist needs --platform")
        if not os.path.isfile(args.netlist):
            check_support.fail(CHECK, f"missing netlist {args.netlist}")
        files = [check_support.kit_models(CHECK, args.platform, args.out), args.netlist]
        files += check_support.macro_models(CHECK, args.models, MACROS)
        label = "netlist"
    files.append(bench)

    # Run
    status, output, log = check_support.simulate(CHECK, args.simulator, "xprop_reset_tb", files,
                                               args.out, args.timeout)
    for line in output.splitlines():
        if line.startswith("XPROP"):
            print(line)

    summary = re.search(r"^XPROP checked (\d+) core and (\d+) ring cycles, (\d+) unknown, ", output,
                        re.MULTILINE)
    if status != 0:
        check_support.fail(CHECK, f"simulator exit {status}, see {log}")
    if not summary or "XPROP PASS" not in output.splitlines():
        check_support.fail(CHECK, f"{label}: unknown control outputs or no segment out, see {log}")
    print(f"{CHECK}: PASS ({label})")


if __name__ == "__main__":
    main()
