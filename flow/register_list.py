#!/usr/bin/env python3
# ==============================================================================
# register_list.py : register names of a synthesized netlist
# ==============================================================================
"""Prints the register instances of a flat netlist, one a line, without the
escape and the cell-kind suffix, for a later synthesis that must keep them."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: register_list.py NETLIST")
    text = open(sys.argv[1]).read()
    names = set()
    for name in re.findall(r"^\s*DFF\w+\s+(\\\S+|\S+)\s*\(", text, re.MULTILINE):
        names.add(re.sub(r"\$_\w+_$", "", name.lstrip("\\")))
    if not names:
        sys.exit(f"register_list.py: no registers in {sys.argv[1]}")
    for name in sorted(names):
        print(name)


if __name__ == "__main__":
    main()
