First top run with a clock tree (top-e)
=======================================

The top was placed again with the lanes on the M5 pitch (run record "Macro and lane
pins off the routing tracks"), with the chains 16 to 18 stitched after global placement
(1,874, 1,875 and 552 registers), and got its clock tree from the views of the lane
with its own tree (run lane-full-c), because the routed lane was not ready. Sign-off
reads the routed lane's views instead, so the figures below are the flow's own.

=====================  ============  ================  =====================
stage                  WNS (ps, SS)  TNS (ps)          notes
=====================  ============  ================  =====================
placement (ideal)      -86.3         -2,968.8          180 endpoints
tree, before repair    -749.8        not kept          setup skew 572 ps
tree, after repair     -525.2        -220,079          hold +9.9 ps
=====================  ============  ================  =====================

Global routing ran without timing repair (``SKIP_INCREMENTAL_REPAIR=1`` on the command
line), because repair cannot mend misses of this size and would only have added time.

The clock tree
--------------

The lanes' timing model says that a lane clocks its registers 392 ps after its clock
pin (``max_clock_tree_path``), and the tree builder balanced the top's registers
against that: the lane pins get the clock at 440 ps and the top's register tree sits
behind a chain of 30 ``BUFx12f`` delay buffers (about 500 ps), so the top's registers
are clocked at 886 to 1,012 ps. The builder also took the top's 36 clock gates as sinks
of the early tree, next to the lanes, because each carries the latency of its own
branch. Their enables come from registers on the late tree, so every clock gating
check lost the difference::

    clone_1_u_hctrl.u_slot_gate.u_icg/ENA    1444.65  1913.32  -468.67 (VIOLATED)
    u_hctrl.u_slot_gate.u_icg/ENA            1327.08  1718.84  -391.76 (VIOLATED)
    u_sheet_bus.g_entry[2].u_gate.u_icg/ENA  1501.05  1823.95  -322.90 (VIOLATED)
    u_skid.g_queue[1].data[20]$_DFF_P_/D     1606.14  1901.23  -295.09 (VIOLATED)

The skid buffer's data registers are behind their own gates and were clocked about
300 ps before the registers that feed them. The worst paths of the whole run (-579 ps)
came from ``scan_mode``, which the flow leaves free: it was timed as an isp_clk input
into the cfg_clk registers and into the reset synchronisers. Neither path exists in a
sign-off mode, where ``scan_mode`` is held, and the flow's constraints now bound it
like ``scan_en``.

The lane has the same structure on a smaller scale (its gates see the clock 130 to
270 ps before their registers), which is why its stall budget and its own gated
branches also miss.

What the next top run needs
---------------------------

The top's clock gates must sit on the register tree, not on the lanes' early branch.
Either the tree is built without the builder's insertion-delay balancing
(``-no_insertion_delay``) and the lanes' clock pins are brought forward by a tree of
their own, built by script from the lanes' ``max_clock_tree_path``, or the gates are
taken off the tree while it is built and hung on the register tree afterwards. Until
one of these is in, the top's timing is not worth repairing.
