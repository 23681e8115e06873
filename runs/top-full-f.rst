Top with its sinks behind one buffer (top-f)
============================================

The second top run took the lane of run lane-full-f (outline 171.99 x 65.61 um), the
north pins on the M7 tracks between the grid's strap pairs, and the new clock
structure: before the tree, the top's 445 sinks of ``isp_clk`` were moved behind
``isp_clk_top_buffer`` at the spine centre, so that the port's net carried only the
eight lanes and that buffer, and after the tree ``clock_balance.tcl`` (commit 8e65193)
brought every gate and leaf within about half a buffer of the ungated registers' mean.
The tree was built from the lane's views after its tree (``TOP_VIEWS=cts``), whose
insertion delay is 357 ps at SS against 341 ps in the routed lane's views.

=============================  ============  ==============  ============
stage                          WNS (ps, SS)  TNS (ps)        hold (ps)
=============================  ============  ==============  ============
placement (ideal clocks)       -88.2         -1,219.7        not run
tree, before repair            -245.6        not kept        -132.9
tree, after repair             -155.4        -37,618.5       -48.7
=============================  ============  ==============  ============

Repair after the tree took 50 minutes and added 2,617 hold buffers. The top's own
registers are clocked about 918 ps after the clock pin (the lanes' pins at about 480 ps
plus their own insertion delay), which the builder reached with delay buffers ahead of
the top's branch.

Setup
-----

The worst paths are clock gate enables at the end of the one-cycle advance decision::

    u_input.u_set_gate.u_icg/ENA              -246.87 (VIOLATED)
    u_sheet_bus.g_entry[1].u_gate.u_icg/ENA   -232.22 (VIOLATED)
    u_row_seq.u_in_row_gate.u_icg/ENA         -184.77 (VIOLATED)
    u_hctrl.h_lpos[3]$_DFF_P_/D               -159.15 (VIOLATED)

The sheet FIFO's gates see the clock 274 ps ahead of their 128 registers each, because
those registers spread along the spine, and their enables come from
``u_hctrl.threshold`` through 814 ps of logic. The balancing script now also delays a
gate whose enable is late, by up to the shortfall, where its registers' outputs have
the slack (commit 897f5ea). On a copy of this run's tree, before repair, that added 65
buffers and took the sheet FIFO and input stage gates off the list of worst paths; the
worst isp_clk paths were then the lanes' ``scan_in`` pins (-262 ps, timed at 909 ps in
the flow's mode) and ``u_row_seq.u_in_row_gate`` (-247 ps), so the worst figure did not
improve. Not yet judged after repair.

Global routing
--------------

Global routing (with the routed lane's views) ended with 33 overflows and stopped the
run::

    M4   ...   1 /  0 / 15
    M5   ...   0 /  1 / 10
    M6   ...   1 /  0 /  8
    M7   1283396   312   0.02%
    [ERROR GRT-0116] Global routing finished with congestion.

All of them are in two places: the north edge just west of the centre channel
(x = 347 to 352 um, y = 236.6 um), on the nets of the north pins, and above lane 4 at
y = 230.9 um on chain 18's scan-out net. The placer had put 297 cells into the channels
between lanes (input and output buffers of the north pins, repair and hold buffers,
chain 18's scan-out buffer), so every north pin's net ran along the north edge to the
channel's mouth on M2, M4 and M6 instead of straight down M7 over the lanes, and M7
carried almost nothing. The plan keeps the channels free of logic. A placement
blockage over each channel left the channels' rows and end caps under it and failed
detailed placement's row check, so the next run cuts the rows 4.1 um from each lane's
side instead (``MACRO_ROWS_HALO_X``), which leaves no row in a channel, and lets
detailed placement move a cell up to 400 um, since the north pins' input buffers must
move from their pins down into the spine.

Not run: detailed routing, GDS and ``signoff run`` at the top.
