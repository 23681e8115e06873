Top tree with the routed lane's views (top-h)
=============================================

Run top-h gave run top-g's placement (no logic in the channels) its tree again, with the
routed lane's views and without the late-enable step, as in run top-f.

=============================  ============  ============  ============
stage                          WNS (ps, SS)  TNS (ps)      hold (ps)
=============================  ============  ============  ============
placement (ideal clocks)       -110.7        -1,574.7      not run
tree, before repair            -252.5        not kept      -135.4
tree, setup repair             -215.4        -9,009        not kept
tree, hold repair              stopped       not kept      -35.5
=============================  ============  ============  ============

Setup repair stopped improving the worst path at -215.4 ps, a clock gate enable of the
RAW pass-through (``u_raw.u_gate_a.u_icg/ENA``). Hold repair then inserted 8,011
buffers and stopped the stage, as in run top-g::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8011 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Run top-f, from the lane's views after its tree and with logic in the channels, had
needed 2,617 hold buffers from about the same hold figure before repair (-132.9 ps), so
the count is not set by the worst path. The stage took 64 minutes on 8 threads, almost
all of it in repair, and left no database, so the top was not routed in this session.

A copy of the same placement given the same tree without repair, in a scratch session,
had 1,310 scan-hop (SI) endpoints and 569 others below -10 ps of hold. The worst were
the input stage's beat registers behind zero minimum input budgets, at -137 ps
(``u_input.beat_data[25]/D``), so those registers are clocked well after the reference
register that the port budgets stand on.

Not run: routing, GDS and ``signoff run`` at the top; the own checks that need the
routed top.
