# Clock wire estimate for the tree builder
# The platform estimates clock wires at M2-like resistance (51 mohm/um). The tree is routed
# on M4 and M5, so the builder sizes it with M5's figures instead.
set_wire_rc -clock -layer M5
