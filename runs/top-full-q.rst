Top with no M8 capacity at global route and the RAW stages at 0.2 and 0.8 (top-q)
==================================================================================

Run top-q builds the top from synthesis with ``make NUM_CORES=12 top-final`` at commit
1f048fa, on the lane views of run top-p (the lane's inputs did not change), and then
runs ``make NUM_CORES=8 top-eco``. It answers run top-p's two routing misses and its
RAW port paths.

Causes and changes
------------------

Run top-p's route left 20 violations and an LVS short on ``cfg_addr[5]``. Its global
route guide (read from ``5_1_grt.odb``) ran on M6 across lane 2 at y = 217 um::

    cfg_addr[5] M6 334590 217170 344850 217740

Lane 2's abstract blocks M6 over the whole lane, so the global router had not put it
there. It had used M8, to which ``pre_grt.tcl`` gave a tenth of its capacity, and
``post_grt.tcl`` moved its 20 M8 guides down to M6 for the detailed router
(``post_grt: 20 guides moved from M8 to M6``). The M7 track under the pin was free in
the final database. A global route of run top-p's tree with none of M8's capacity (a
scratch script with the stage's own ``pre_grt.tcl`` settings otherwise) gave::

    M8 at 10%   no overflow, 11 M8 guides
    M8 at 0%    no overflow, 0 M8 guides, no guide on M2 to M6 inside a lane

Run top-l had needed some M8 capacity because north pins under the M7 straps and
beside the centre channel stepped sideways. Since run top-m the pins keep clear of
both. ``pre_grt.tcl`` now takes all of M8's capacity away, and ``post_grt.tcl`` stops
the stage if a guide moved from M8 lands on a lane.

The RAW port paths missed setup by up to 51.1 ps at SS in run top-p, while the path
between the two stages (285 um) had 398.8 ps to spare (a scratch timing run on run
top-p's sign-off parasitics). ``RAW_STAGE_FRACTION`` went from 0.3 to 0.2, which makes
each port path 71 um shorter and the middle one 142 um longer.

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
synthesis                   1 min       27,288 cells
floorplan and placement     7 min       RAW stages moved from x 256.7 to 465.2 um and
                                        305.8 to 631.4 um into 134.4 to 150.4 um and
                                        561.5 to 577.5 um
tree and repair             15 min      46 leaves moved or drawn back, 31 clock drivers
                                        sized up, target 914.9 ps; setup -100.5 ps, hold
                                        +10.0 ps, 1,750 hold buffers (top-p: -82.0 ps,
                                        1,321)
global route                40 min      no overflow, 0 guides on M8; design repair 515
                                        buffers in 453 nets; setup -78.3 ps, TNS -24.4 ns,
                                        hold +14.5 ps with routed-wire estimates (top-p:
                                        -56.2 ps, -11.0 ns)
detailed route              42 min      10 passes (15,980, 3,471, 2,975, 213, 44, 24, 24,
                                        1, 1, 0), no violation left (top-p: 30 passes, 16
                                        left on ``cfg_addr[5]``)
fill, final report and GDS  7 min       ``6_final.gds``
==========================  ==========  ===================================================

Sign-off before the ECO
-----------------------

``signoff run signoff/feshie_scl.toml -j 4`` at commit 1f048fa on the database that
``make top-final`` wrote, 80 minutes beside the ECO::

    SIGNOFF FAIL feshie_scl (not signed off): 24 passed; failed: routing, lvs; open:
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row feshie_scl:routing: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row feshie_scl:lvs: remove the row

Routing and LVS are clean; they fail only on the rows that run top-p left in the
pending list, which were then taken out (commit bd72900).

==========================  ==============================  ===============================
check                       top-p before the ECO            top-q before the ECO
==========================  ==============================  ===============================
setup, func SS              -51.1 ps, 163 endpoints,        -65.0 ps, 292 endpoints,
                            1.54 ns                         5.88 ns
setup, func TT / FF         +61.3 / +118.3 ps               +34.3 / +90.7 ps
output setup, func SS       -31.5 ps, 14 RAW outputs        -39.9 ps, 15 RAW outputs
hold, SS / TT / FF          -16.3 / -2.2 / -7.5 ps          -11.1 / -4.8 / -4.9 ps
                                                            (``pix_in_data[100]``)
clock pin slew, TT          68.7 ps, 2 pins (60)            72.3 ps, 2 pins
data pin slew, SS           247.0 ps, 4 pins (200)          250.7 ps, 10 pins
fanout                      met                             33 on one clock buffer (32)
routing / LVS / DRC         20 on cfg_addr[5] / one short   0 / clean / clean
                            / clean
IR drop, VDD / VSS          not compared                    1.92% / 1.87% (2% at the top)
power, workload at TT       302.0 mW                        306.0 mW
wire                        869,950 um                      958,465 um
cell area                   5,710 um2                       5,965 um2 (41,755 cells)
==========================  ==============================  ===============================

The RAW stages moved nearer their pins, but the port paths got worse. On
``u_raw.data_a[132]`` (flow timing on the routed database) the capture clock arrives
at 783.9 ps while the port's reference arrival is 905.1 ps, so 121 ps of the period go
before the wire (402 ps through eight buffers for 142 um) starts. The 5% derates on
about 860 ps of insertion, late on the reference and early on the capture, make about
84 ps of that; the rest, about 37 ps, is the first stage's leaf coming earlier than
the reference. The output paths lose the same derates the other way round:
``u_raw.raw_out_data[56]`` launches at 868.6 ps behind its gate, and the path to the
pin takes 499 ps through 11 buffers and an inverter over about 140 um.

The ECO
-------

``make NUM_CORES=8 top-eco`` at commit 1f048fa, 34 minutes for the script and 11 for
the final report and GDS. Its own extracted timing::

    eco_timing: before
    worst slack max -75.78
    worst slack min -6.99
    [INFO RSZ-0051] Resized 677 instances: 421 up, 1 up match, 0 down, 255 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco_timing: 751 cells changed, 1938 with their neighbours, 3768 nets to route again

Its repair ended at -61.0 ps on ``u_raw.data_a[114]`` with 53 endpoints left, and the
route went from 8,105 violations after the first pass to none. ``signoff run
signoff/feshie_scl.toml -j 8`` on the ECO's database (48 minutes) read the pending list
as it stood before commit bd72900, so routing and LVS fail there on the same stale rows::

    SIGNOFF FAIL feshie_scl (not signed off): 24 passed; failed: routing, lvs; open:
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The rule deck is clean, IR drop 1.92% on VDD and 1.87% on VSS, power 306.4 mW, wire
958,621 um, 42,020 cells with 6,017 um2 of cell area. Its timing groups:

==========================  ==============================  ===============================
check                       top-q before the ECO            top-q after the ECO
==========================  ==============================  ===============================
setup, func SS              -65.0 ps, 292 endpoints,        -50.6 ps, 38 endpoints, 0.71 ns
                            5.88 ns
setup, func TT / FF         +34.3 / +90.7 ps                +36.0 / +84.2 ps
output setup, func SS       -39.9 ps, 15 RAW outputs        -7.9 ps, 12 RAW outputs
hold, SS / TT / FF          -11.1 / -4.8 / -4.9 ps          +12.3 / +9.4 / +5.9 ps (worst of
                                                            func and shift)
clock pin slew, TT          72.3 ps, 2 pins                 72.3 ps, 2 pins
data pin slew, SS           250.7 ps, 10 pins               250.3 ps, 11 pins
fanout                      33 on one clock buffer          33 on one clock buffer
==========================  ==============================  ===============================

Hold is closed at every corner. What is left of setup is the RAW input paths alone,
which sizing cannot close while their capture clock comes early (above). The next
step is on the tree: the first RAW stage's leaves must arrive at the reference, not
before it, and the path between the two RAW stages, 427 um long, still has 285.9 ps
to spare at SS after the ECO to pay for it.

Own checks
----------

On the ECO's database (``scripts/flat_timing.sh -j 2`` on the ECO's sign-off folder,
and ``scripts/run_checks.sh`` with every check of ``make checks`` but flat timing)::

    FLAT func  SS  WNS   -50.6 ps  TNS    -814.3 ps  worst setup   -50.6 ps  worst hold    14.3 ps  FAIL
    FLAT func  FF  WNS     0.0 ps  TNS       0.0 ps  worst setup    84.2 ps  worst hold     5.9 ps  PASS
    FLAT shift SS  WNS     0.0 ps  TNS       0.0 ps  worst setup  5302.1 ps  worst hold    -6.3 ps  FAIL
    FLAT shift FF  WNS     0.0 ps  TNS       0.0 ps  worst setup  5543.6 ps  worst hold     0.0 ps  PASS

The shift mode's hold miss runs from ``scan_in[5]`` through two hold buffers in lane 2
to its first chain register ``u_coef_store.vcoef_luma[33]``, whose clock arrives at
946.6 ps against the port's 787.4 ps. Sign-off, which times the lane through its
Liberty view, reads that port at +12.3 ps. Utilisation (50.4%), channels (7.96 to
8.01 um), SLVT share (top 16.0%, lane 8.5%), the scan shift simulation at both levels
and the four-state reset check passed. The summed IR drop failed when the checks ran,
because the ECO's sign-off had not yet written its report; run again once it had, it
gave 2.34% on VDD and 2.19% on VSS (pass).
Flat timing on the database before the ECO read setup -65.0 ps and hold -11.1 ps at
SS.

Tree branch fanout
------------------

The fanout miss comes from the tree stage's leaf move: ``clkbuf_leaf_81`` moved from
a branch 173.9 um away onto ``clkbuf_3_3_0_isp_clk_top_regs``, which then drove 33
loads. A far leaf now moves only onto a branch with fewer loads than the constraints'
limit of 32. The tree stage run again on a copy of run top-q's placed database
(``do-cts``, 8 threads) moved the same leaf to ``clkbuf_3_1_0`` (59.7 um); its most
loaded clock net has 32 loads (run top-q: 33), with setup -100.5 ps and hold +9.9 ps
after the stage's repair, as in run top-q. That copy went no further.

Not run
-------

``make signoff`` was not run as one command.
