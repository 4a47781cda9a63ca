#!/usr/bin/env python3
"""Simulation models of the LVT and SLVT cells of a netlist."""

import re
import sys
from pathlib import Path

# Read the kit's RVT models in place
kit = Path(sys.argv[1])
output = Path(sys.argv[2])
netlists = sys.argv[3:]
ports = {}
for model in kit.glob("*.v"):
    for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", model.read_text(), re.M | re.S):
        ports[name] = []
        for direction, pins in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            ports[name] += [(direction, pin.strip()) for pin in pins.split(",")]
print(f"sim cells: {len(ports)} kit models read from {kit}")

# Find the cells of other thresholds that the netlists use
used = set()
for netlist in netlists:
    used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", Path(netlist).read_text(), re.M))

# Wrap each around its RVT model
# The kit ships RVT models only, and the function of a cell does not depend
# on its threshold.
lines = []
missing = []
for cell in sorted(used):
    base = re.sub(r"_(L|SL)$", "_R", cell)
    if base not in ports:
        missing.append(cell)
        continue
    pins = ports[base]
    lines.append(f"module {cell} ({', '.join(pin for _, pin in pins)});")
    for direction, pin in pins:
        lines.append(f"  {direction} {pin};")
    connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
    lines.append(f"  {base} u_cell ({connections});")
    lines.append("endmodule")
output.write_text("\n".join(lines) + "\n")
print(f"sim cells: {len(used) - len(missing)} LVT and SLVT cells wrapped into {output}")
if missing:
    print(f"sim cells: FAIL, no RVT model for {' '.join(missing)}")
    sys.exit(1)
