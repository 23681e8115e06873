Macro and lane pins off the routing tracks (lane-full-b, top-e)
===============================================================

Run lane-full-b was the first with the core raised one row above the south edge
(run record "First lane runs to the routed database"). Detailed routing stopped in its
first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_coef_store.merged\[254\] in
    worker of routeBox ( 151620 31920 ) ( 155610 35910 ).

The macro script put the macro row at the core's south edge, so the macros moved up by
0.27 um with it. Their signal pins are on M4, whose tracks are 0.048 um apart, and 0.27
is not a whole number of tracks. Pin access at global routing had already warned
``[WARNING DRT-0418] Term u_coef_store.u_sram.u_ram/rd_out[0] has no pins on routing
grid``, 1,001 times, against none in run lane-full-a, whose macros sat at y = 0.

We then ran pin access alone on each floorplan (standard cells removed, macros kept)
and counted the DRT-0418 warnings. The same test on the top found the same fault in the
lane placement there, in every top floorplan so far:

============================================  =================  ===========
floorplan                                     macro or lane y/x  DRT-0418
============================================  =================  ===========
lane, macros at the die edge (lane-full-a)    y = 0              0
lane, macros at the core edge (lane-full-b)   y = 0.27           1,001
lane, macros on the first M4 track (c)        y = 0.288          0
top, lanes at 179.982 um pitch (top-d)        x = 179.982        622
top, lanes on the M5 pitch (top-e)            x = 179.952        0
============================================  =================  ===========

At the top, the lanes of the second column (2 and 3) were 30 nm off the M5 tracks, and
311 pins of each had no access point (``[ERROR DRT-0073] No access point for
u_lane2/coef_addr[0]``). The third and fourth columns were off by 12 and 6 nm, which
the 24 nm wide pins still covered. Lane x positions are now rounded down to whole M5
pitches, and the macro row starts on the first M4 track inside the core. The channels
between lanes become 7.96 to 8.01 um.

Placement is not judged by this: pin access only runs at global routing. The counts
above come from ``pin_access`` on the floorplan database in a scratch session.
