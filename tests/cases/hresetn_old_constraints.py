#!/usr/bin/env python3
"""Write a mode's constraints with hresetn timed as before its AHB-Lite budget, a bad case for the hresetn timing check"""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Replace the AHB-Lite reset block with a 0 ns input delay, a 5 ns bound and no removal check
old = ("# AHB-Lite reset\n"
       "set_input_delay -clock hclk 0.0 [get_ports hresetn]\n"
       "set_max_delay 5.0 -from [get_ports hresetn]\n"
       "set_false_path -hold -from [get_ports hresetn]\n\n")
text, count = re.subn(r"# AHB-Lite reset\n.*?\n\n", old, text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"no AHB-Lite reset block in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"wrote {target}")
