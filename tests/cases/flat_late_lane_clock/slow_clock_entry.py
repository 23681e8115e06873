"""Lane parasitics whose isp_clk entry wire has FACTOR times its resistance, so the lane's clock comes late."""

import os
import re
import sys

source, out = os.environ["SOURCE_SPEF"], os.environ["OUT_SPEF"]
factor = float(os.environ.get("FACTOR", "50"))
with open(source) as stream:
    lines = stream.readlines()

# Names may be given through the name map
names = {}
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif line.startswith("*D_NET"):
        break

inside = False
section = None
scaled = 0
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        name = line.split()[1]
        inside = names.get(name, name) == "isp_clk"
        section = None
    elif inside and line.startswith("*RES"):
        section = "res"
    elif inside and line.startswith("*END"):
        inside = False
    elif inside and section == "res":
        fields = line.split()
        if len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:.6g}"
            lines[index] = " ".join(fields) + "\n"
            scaled += 1

if not scaled:
    sys.exit(f"slow_clock_entry: {source} has no resistor on the net isp_clk")
os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
with open(out, "w") as stream:
    stream.writelines(lines)
print(f"slow_clock_entry: scaled {scaled} resistors of isp_clk by {factor:g}")
