#!/usr/bin/env python3
# ==============================================================================
# drop_port.py : remove one output port from a flat netlist
# ==============================================================================
"""Usage: drop_port.py PORT IN.v OUT.v

Takes the port out of the module header and its declaration, and drops the
assigns that drive it, so that an equivalence check can leave it out.
"""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
name = re.escape(port)

header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"no module header in {source}")
ports = [item.strip() for item in match.group(2).split(",")]
kept = [item for item in ports if item != port]
if len(kept) == len(ports):
    sys.exit(f"no port {port} in {source}")
text = text[: match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

declaration = re.compile(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\s*\n", re.M)
text, found = declaration.subn("", text)
if found != 1:
    sys.exit(f"no single declaration of {port} in {source}")

assign = re.compile(r"^\s*assign\s+\\?" + name + r"(\[\d+\])?\s*=.*?;\s*\n", re.M)
text = assign.sub("", text)

if re.search(r"\b" + name + r"\b", text):
    sys.exit(f"{port} is still connected in {target}")
open(target, "w").write(text)
