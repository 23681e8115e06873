"""Lane parasitics without the nets that reach a port, so every boundary net is only half annotated."""

import os
import sys

source, out = os.environ["SOURCE_SPEF"], os.environ["OUT_SPEF"]
with open(source) as stream:
    lines = stream.readlines()

kept = []
block = None
dropped = 0
for line in lines:
    if line.startswith("*D_NET"):
        block = [line]
        continue
    if block is None:
        kept.append(line)
        continue
    block.append(line)
    if line.startswith("*END"):
        if any(entry.startswith("*P ") for entry in block):
            dropped += 1
        else:
            kept.extend(block)
        block = None

if block is not None or not dropped:
    sys.exit(f"cut_port_nets: {source} has no complete port nets")
os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
with open(out, "w") as stream:
    stream.writelines(kept)
print(f"cut_port_nets: left out {dropped} port nets")
