#!/usr/bin/env python3
"""Write the AXI4 master with serve cleared by the core reset, a bad case for the reset path check"""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Clear serve with the core reset, as the master did before its flops were kept on the protocol reset
old = ("  always_ff @(posedge clk or negedge proto_rst_n) begin\n"
       "    if (!proto_rst_n) begin\n"
       "      serve <= 1'b0;")
new = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
       "    if (!rst_n) begin\n"
       "      serve <= 1'b0;")
if text.count(old) != 1:
    sys.exit(f"no serve flop on the protocol reset in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text.replace(old, new))
print(f"wrote {target}")
