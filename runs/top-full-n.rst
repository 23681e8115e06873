Top from synthesis with balanced leaves and chains by leaf (top-n)
==================================================================

Run top-n builds the top from synthesis to GDS with ``make NUM_CORES=12 top-final``
at commit aba91ff, after ``make lane-abstract`` had redone the lane's tree, route and
views with the committed scripts (the lane's sign-off then read exactly run
lane-full-h's figures). Sign-off ran at the same commit with ``signoff run
signoff/feshie_scl.toml -j 12``. It is the first top run with the constraints of
commit 1e06e53, the late balancing, and the three changes below.

Causes and changes
------------------

Run top-m's misses came back to the top's tree. In a third build of run top-l's
placement with the late balancing (``build/flow/feshie_scl_c``), the registers' clock
arrivals were read the way the port budgets read them (midway between early and late,
SS). Most sat between 847 and 876 ps, but the skid buffer's head sat at 925 to 931 ps,
because its leaf got six buffers for 165 ps and the first one, at the end of a long
wire, added 54 ps. Its scan input came from a queue register at 840 ps, and the tree
stage's hold repair stopped at -66.5 ps there (RSZ-0064). The registered
``pix_out_ready`` (``u_skid.credit_return``) sat at 719 ps, hung on a branch beside
its buffers where no leaf moved it. Most of the 3,149 hold misses before repair were
scan hops between registers on different leaves and gates, whose clocks part several
hundred ps up the tree.

- The balancing (now ``clock_balance_late.tcl``, the top's alone) gives an early pin
  whole buffers up to its lateness and no more, and lets a pin past the target give
  back the balancing buffers in front of it. Registers on a branch are balanced one
  by one.
- After the balancing, ``scan_restitch.tcl`` stitches the top's chains again with the
  registers grouped by the cell that clocks them (456 hops between clock drivers in
  this run, 47 scan-only buffers removed).
- The north pins keep 16 um clear of the centre channel's edges, since the six nets
  that left run top-m's M6 shorts had their pins within 6 um of them.

On the third build's placement the first two changes took the hold misses before
repair from 3,149 to 978 endpoints and the worst from -145.2 to -113.5 ps.

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
synthesis                   2 min       27,288 cells
floorplan and placement     14 min      timing-driven; flow check clean
tree and repair             30 min      four balancing passes, setup -70.9 ps, hold
                                        +10.0 ps, 3,162 hold buffers (top-l's tree:
                                        9,712)
global route with hooks     23 min      no overflow, M8 demand 96 of 463,008; 290 output
                                        buffers, 471 hold buffers; setup -91.6 ps with
                                        routed-wire estimates; 5 guides moved from M8
                                        to M6, none of them over a lane
detailed route              104 min     0 violations after the eighth pass
fill, final report and GDS  13 min      ``6_final.gds``
==========================  ==========  ===================================================

The router's counts after each pass were 14,017, 2,914, 2,342, 154, 21, 16, 16, 1, 1
and 0. At the tree stage the top's registers sat between 825 and 903 ps (mean 871 ps,
midway between early and late at SS, placement estimates).

Sign-off
--------

::

    SIGNOFF FAIL feshie_scl (not signed off): 24 passed; failed: routing, lvs; open:
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    faults

``routing`` and ``lvs`` failed only on their pending rows, since nothing under them
fails any more (the rows are gone). ``drc`` passed with no error of the judged rules.

==================================  =================================  ===================================
check                               top-m                              top-n (limit)
==================================  =================================  ===================================
setup, func SS                      -117.8 ps, 450 endpoints           -93.5 ps, 439 of 10,506 endpoints,
                                                                       12.37 ns in all
setup, func TT / FF                 +35.0 / +108.7 ps                  +61.3 / +117.9 ps
output setup, func SS               -34.5 ps                           -30.6 ps, 14 ``raw_out_data``
removal, func SS                    -5.2 ps                            met
hold, SS / TT / FF                  -65.5 / -45.0 / -32.8 ps           -18.4 / -17.2 / -15.2 ps (16 to
                                                                       29 endpoints)
port skew, SS / TT / FF             115.2 / 98.9 / 91.8 ps             73.6 / 58.3 / 48.5 ps (45.45), one
                                                                       register of 1,041
clock pin slew, TT                  169.5 ps, 22 pins                  106.7 ps, 25 pins (60)
data pin slew, SS                   306.2 ps, 3 pins                   246.3 ps, 13 pins (200)
router violations                   12 (M6 shorts)                     0
LVS                                 2 shorts                           clean
power, workload at TT               296.7 mW                           296.9 mW
wire                                757,328 um                         757,415 um
cell area                           5,867 um2                          5,384 um2
placed cells                        46,812                             40,121
==================================  =================================  ===================================

The worst setup paths are inside the top: ``u_hctrl.position[1]`` to the horizontal
phase registers (``h_cpos``, ``h_lpos``), whose leaves also give the worst clock pin
slew, and lane 6's outputs to the sheet bus (-69.6 ps). The port paths that were
worst in run top-m (``pix_out_ready`` to the skid buffer's head, ``pix_in_valid`` to
the input set) are no longer the worst. The hold misses are scan hops between leaves (``sheet_data`` to
a sheet bus entry, ``raw_out_data`` to the first RAW stage). Port skew fails on one
register, ``u_raw.raw_out_data[169]``, 74 ps ahead of the mean. The data pin slews
are the inputs of the RAW gate's leaf buffers, at the end of long wires from their
branch, and two north output ports (``cfg_rdata[1]`` and ``[3]``), whose buffers
stand in the spine about 67 um below their pins.

Own checks on this run, each run alone:

==========================  ===============================================================
check                       result
==========================  ===============================================================
channels                    PASS, 7.96 to 8.01 um between lanes, limit 12 um
SLVT share                  PASS, top 9.9% (3,975 of 40,121 cells), lane 8.5%
summed IR drop              PASS, VDD 0.419 + 1.917 = 2.34%, VSS 0.326 + 1.866 = 2.19%
                            (limit 3%)
scan shift, top             PASS, 19 chains on the final netlists (chains 16 and 17 as
                            stitched again by leaf)
flat timing                 FAIL: setup -93.5 ps at SS (func), hold -18.4 ps at SS and
                            -15.2 ps at FF in both modes; lane boundary hold +44.5 ps at
                            SS and +10.4 ps at FF (passes)
==========================  ===============================================================

What was not run
----------------

The timing ECO (``flow/scripts/eco_timing.tcl``, the recipe of ``make NUM_CORES=12
top-eco``) was run on a copy of this database in ``build/flow/feshie_scl_eco`` and did
not finish. Its repair read, with the flow's parasitics::

    before   setup -93.52 ps, hold -20.10 ps, TNS -16.88 ns
    after    setup -28.1 ps (70 endpoints), 803 cells resized (560 to a faster
             threshold), 3 hold buffers; 1,629 nets to route again

The detailed router's first pass left 3,323 violations (30 min), and 28 min into the
second it stopped with DRT-1231 on ``u_raw.raw_out_data[175]$_DFF_P_/SE``, a pin of
the untouched ``scan_en`` net without an access point (why was not traced).
The script does not yet handle that case, so no routed ECO database exists and the
sign-off figures above are the flow's. ``make signoff`` was not run as one command.
