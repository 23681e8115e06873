Lane timing ECO (lane-eco-c and e)
==================================

The ECO stage (``flow/scripts/eco_timing.tcl``) starts from the routed lane of run
lane-full-c with its extracted parasitics, resizes cells and moves them to a faster
threshold on the failing setup paths without new buffers, buffers the hold misses to
16 ps, legalises, and routes again only the nets of cells that are new, changed or
moved. It ran on a copy of the run's build folder.

The repair itself worked. With the routed parasitics, at SS::

    eco_timing: before
    worst slack max -30.17
    worst slack min 0.41
    final |  0 | 307 | 0 | 0 | 0 | +0.0% |  -8.753 | ... | 9 | u_vertical_luma.product\[2\]\[17\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 307 instances: 77 up, 0 up match, 0 down, 230 VT
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco_timing: 5521 nets to route again

Setup went from -30.2 to -8.8 ps by resizing alone (230 of the 307 changes were to
SLVT), with the wires as routed. The legalisation after it moved far more cells than it
changed, so 5,521 nets lost their wires, and the incremental global route of those nets
ended congested::

    [ERROR GRT-0116] Global routing finished with congestion.

A first trial of the same script on the unfinished lane of run lane-full-a, with
setup repair only, touched 302 nets. Its detailed route ran its first pass over the
whole lane (15 minutes on 4 threads, 667 violations) and still had 119 violations when
the trial's 40-minute limit stopped it. So even a small ECO costs about a full detailed
route here, and the stage has not yet produced a routed database.

A second attempt (lane-eco-e) kept the unchanged cells LOCKED while the new and resized
ones were legalised (largest move 26.2 um). That cut the nets to route again from
5,521 to 2,054, but the incremental global route still ended with GRT-0116. The
database is loaded routed, so the global router has no routes of its own for the
untouched nets, and we have not yet found how it counts their capacity.

The stage is therefore not in the chain from the routed lane to its views, and
lane-full-c is the lane that was signed off. The LOCKED legalisation stays in the
script.
