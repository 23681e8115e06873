Top without logic in the channels, gates delayed for late enables (top-g)
=========================================================================

Run top-g started from a new top floorplan: the rows stop 4.1 um from each lane's side,
so the channels between lanes hold no rows (0 cells in them after placement, against
297 in run top-f), and detailed placement may move a cell 400 um, since the north pins'
input buffers must move from their pins down into the spine. It built its tree with the
routed lane's views, and its balancing script had one more step (commit 897f5ea): a gate
whose enable missed setup was delayed by up to the miss, where its registers' outputs
had the slack.

=============================  ============  ============  ============
stage                          WNS (ps, SS)  TNS (ps)      hold (ps)
=============================  ============  ============  ============
placement (ideal clocks)       -110.7        -1,574.7      not run
tree, before repair            -282.4        not kept      -294.4
tree, setup repair             -255.6        -14,158       not kept
tree, hold repair              stopped       not kept      -236.1
=============================  ============  ============  ============

The late-enable step delayed 56 gates' branches (one to eight buffers each). Setup
before repair came out 37 ps worse than in run top-f, and hold 161 ps worse, because
the shifted branches broke hold on the scan hops and on functional paths between gated
branches. Hold repair inserted 8,031 buffers, still left -236 ps at
``u_sheet_bus.g_entry[0].data[100]/SI`` and stopped the run::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8031 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The step was taken out again (commit after this run), and the next run (top-h) builds
its tree from the same placement without it.

A copy of this run's placement was also given its tree with every clock gate of more
than 24 registers spread over more than 40 um split into one gate per 32 registers
(91 gates added, in a scratch session, not in the flow). Setup before repair was then
-390.6 ps, on the split gates' enables, whose nets now reach several gates along the
spine before any buffering. The split is not in the flow.

Not run: routing, GDS and ``signoff run``.
