#!/usr/bin/env python3
"""Force and release tasks for the slice outputs of a top netlist."""

import re
import sys
from pathlib import Path

top = Path(sys.argv[1]).read_text()
slice_text = Path(sys.argv[2]).read_text()
output = Path(sys.argv[3])

# Slice outputs and their widths
header = re.search(r"^module\s+morlaix_slice\b(.*?);", slice_text, re.M | re.S)
if not header:
    sys.exit("slice forces: no module morlaix_slice in the slice netlist")
widths = {}
for msb, lsb, names in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", slice_text, re.M):
    for name in names.split(","):
        widths[name.strip()] = abs(int(msb) - int(lsb)) + 1 if msb else 1


def bits(expression):
    """Top-level net bits of a connection, MSB first."""
    expression = expression.strip()
    if expression.startswith("{"):
        items = re.findall(r"\\\S+\s|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", expression[1:-1])
        return [item for item in items]
    return [expression + " " if expression.startswith("\\") else expression]


tasks = {"force": [], "release": []}
enables = []
for index in range(8):
    match = re.search(r"^\s*morlaix_slice\s+u_slice%d\s*\((.*?)\);" % index, top, re.M | re.S)
    if not match:
        sys.exit(f"slice forces: no instance u_slice{index} in the top netlist")
    connections = dict(re.findall(r"\.(\w+)\((\{.*?\}|[^()]*)\)", match[1], re.S))
    count = 0
    for port, width in widths.items():
        if port not in connections:
            sys.exit(f"slice forces: u_slice{index}.{port} is not connected")
        nets = bits(connections[port])
        if len(nets) == 1 and width > 1:
            nets = [f"{nets[0]}[{bit}]" for bit in range(width - 1, -1, -1)]
        if len(nets) != width:
            sys.exit(f"slice forces: u_slice{index}.{port} has {len(nets)} nets, not {width}")
        for net in nets:
            if "'" in net:
                continue
            tasks["force"].append(f"    force dut.{net} = 1'bx;")
            tasks["release"].append(f"    release dut.{net};")
            count += 1
    # The clamp enable of this slice, at its l2_ready clamp
    clamp = re.search(r"\\u_ready_clamp%d\.u_and\s+\(.*?\.B\(([^)]+)\)" % index, top, re.S)
    if not clamp:
        sys.exit(f"slice forces: no l2_ready clamp for slice {index}")
    enables.append(f"dut.{clamp[1].strip()}")
    print(f"slice forces: u_slice{index}, {count} output nets, clamp enable {clamp[1].strip()}")

lines = ["task automatic force_slice_outputs();"] + tasks["force"] + ["endtask", ""]
lines += ["task automatic release_slice_outputs();"] + tasks["release"] + ["endtask", ""]
lines += ["wire [7:0] clamp_enable = {" + ", ".join(f"{net} " for net in reversed(enables)) + "};"]
output.write_text("\n".join(lines) + "\n")
