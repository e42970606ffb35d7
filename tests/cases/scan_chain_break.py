#!/usr/bin/env python3
"""Scan chain broken in a copy of a netlist"""

import re
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()

# Pick the middle scan flop in file order
flops = list(re.finditer(r"\bsg13g2_sdf\w*\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit(f"scan_chain_break: no scan flop in {source}")
flop = flops[len(flops) // 2]
pins = flop.group(2)
scan = re.search(r"\.SCD\(((?:\\\S+\s)|[^()]*?)\s*\)", pins)
if not scan:
    sys.exit(f"scan_chain_break: {flop.group(1)} has no SCD connection")

# Tie its scan input low. A move to another net could land on a buffered
# flop output and so make a shorter chain that still shifts.
broken = pins[:scan.start()] + ".SCD(1'b0)" + pins[scan.end():]
start, end = flop.span(2)
target.write_text(text[:start] + broken + text[end:])
print(f"scan_chain_break: SCD of {flop.group(1)} moved from {scan.group(1).strip()} to 1'b0, written to {target}")
