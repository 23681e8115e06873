Schedule without padding sheets, laid out and withdrawn (lane-full-k, top-u)
=============================================================================

Commits 37c969e to e97b62f changed the horizontal schedule so that a row's outputs past
the right edge go while the next row's first sheets enter, and rows and frames follow
each other with no gap. The lane's window gained right-edge padding past its newest
sheet and a held edge selected by ``h_lpos`` = 31. On the bench this brought four of
the five ``frame_time_edge`` settings within the bound:

==============  ======  =====  =====
setting         before  after  bound
==============  ======  =====  =====
143 x 9 at 4.0  403     324    306
76 x 7 at 3.0   190     141    182
157 x 4 at 4.0  176     139    144
121 x 6 at 2.0  197     160    192
189 x 4 at 3.0  196     160    160
==============  ======  =====  =====

``make -j2 signoff`` was started on commit e97b62f in an empty build folder.

The lane (lane-full-k) routed with +9.0 ps on the flow's extraction, and its sign-off
failed three items by small amounts::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001877 ns (at least 0), u_line_buffer.g_macro[4].current[28]$_DFF_P_/QN to u_coef_store.hcoef_luma[1]$_DFF_P_/SI
    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 1 pins over; worst u_coef_store.coef_rdata[27]$_DFF_P_/D 0.2002 ns (at most 0.2)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 70.017 ps (at most 60), u_coef_store.hcoef_luma[25]$_DFF_P_/CLK

Commit 8c309f2 put the lane's timing ECO, with a slew repair step, into the chain to
the views for these.

The top (top-u), placed on the pre-ECO lane views, read::

    worst setup slack -237.6
    total negative slack -58078.3
    setup endpoints failing 540
        -237.6  u_hctrl.position[17]$_SDFF_PN0_/QN   u_hctrl.position[15]$_SDFF_PN0_/D
        -224.9  u_hctrl.position[17]$_SDFF_PN0_/QN   u_hctrl.reload$_SDFF_PN0_/D
        -219.5  u_hctrl.position[17]$_SDFF_PN0_/QN   u_hctrl.closing$_SDFF_PN0_/D

against -57.1 ps and 273 endpoints for the RTL before the change (trial placement of
commit 6b0bc64, same flow and 4 threads). The horizontal position's next value now
depends on the preload, the row chaining and the frame change decisions, about 180 ps
more logic in the one-cycle position loop. The run was stopped after placement and the
schedule was withdrawn, lane window included, so the lane RTL is again that of run
lane-full-j and the lane's ECO left out of the chain. Bringing the schedule back needs
those decisions registered a cycle ahead of the position loop.
