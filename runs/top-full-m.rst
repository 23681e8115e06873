Top routed with the M8 guides moved to M6 (top-m)
=================================================

Run top-m routes the tree of run top-l (synthesis, placement and tree from commit
1ced742's inputs) with ``make NUM_CORES=12 top-final`` at commit 4e42657, so that the
route stage runs the committed ``post_grt.tcl`` with the guide step, which run top-l
had only tried in a scratch session. Sign-off ran at commit 1e06e53, whose constraints
no longer time ``scan_in`` in the functional mode; the database itself was built with
the constraints of commit 1ced742, which time ``scan_in`` at isp_clk in the flow.

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
global route with hooks     28 min      no overflow, M8 demand 28 of 463,008; 287 output
                                        buffers, then 618 hold buffers (hold +10.0 ps,
                                        setup -176.0 ps with routed-wire estimates);
                                        11 guides moved from M8 to M6
detailed route              116 min     12 violations left, all M6 shorts (below)
fill, final report and GDS  15 min      ``6_final.gds``
==========================  ==========  ===================================================

The detailed router ran 28 passes on 12 threads (its limit is 30) and stopped with 12
violations; the counts after each pass were::

    14,101  3,057  2,477  150  41  30  27  27  16  16  16  13  13  13
        13  13  17  16  16  16  14  14  14  14  12  12  12  12

The ninth pass took about 14 min and peaked at 28.6 GB; the others from the seventh on
took under a minute each. Run top-l's scratch route of the same tree, on 14 threads and
with the guides moved by a scratch script, had 27 violations after its second pass;
what made the difference was not traced.

The 12 that stay are shorts on M6 between six register port nets (``cfg_addr[3]``,
``[9]`` and ``[11]``, ``cfg_rdata[8]``, ``[9]`` and ``[14]``) and the lanes' M6 power
pins, at x = 350.5 to 363.6 um, 1 to 4 um inside lanes 2 and 4 beside the centre
channel. These are the guides that the global router had put on M8 and that
``post_grt.tcl`` moved to M6: a horizontal step across a lane's edge has no layer below
M8 that the lanes leave free, so moving the guide down gave the router a route that
cannot be drawn.

Sign-off
--------

The first part, every check but ``drc`` and ``lvs`` (``-j 6``, 33 min)::

    SIGNOFF FAIL feshie_scl (not signed off): 20 passed; failed: crossings, macros,
    levels; open: routing, slack, clocks, electrical, record; not applicable: frozen,
    antenna, rebuilt, faults; not run: drc, lvs

Three of its failures were the configuration's, and each passed when run again alone:
``crossings`` asked for an entry for the ``scan_in`` ports, which the functional mode
no longer times (the entry names the scan check's proof); ``macros`` failed only on its
pending row, since the lane's LEF in the database now equals the routed lane's (the
row is gone); ``levels`` had run while the lane's own sign-off was still writing its
report (that run: ``SIGNOFF PASS scl_lane: 28 passed``, on run lane-full-h's
database). ``power`` and ``ir`` ran before the lane's report was there as well, so
they counted no lane power; their figures below are from a second run of those two.

==================================  =================  =================================
check                               top-k              top-m (limit)
==================================  =================  =================================
setup, func SS                      -130.7 ps, 108     -117.8 ps, 450 of 10,506
                                    endpoints          endpoints, 18.28 ns in all
output setup, func SS               -61.7 ps           -34.5 ps, 9 ``raw_out_data``
removal, func SS                    met                -5.2 ps, ``isp_rst_n`` to the
                                                       reset synchroniser (2 endpoints)
hold, FF / SS / TT                  -17.0 / -10.4 /    -32.8 / -65.5 / -45.0 ps, both
                                    -7.7 ps            modes (39 endpoints at SS)
data pin slew, SS                   3 pins, 308.7 ps   3 pins, 306.2 ps (200)
clock pin slew, TT                  99.0 ps, 22 pins   169.5 ps, 22 pins (60)
port skew, SS                       67.6 ps            115.2 ps, 165 of 1,041 (45.45)
router violations                   1,778, 197 shorts  18, all M6 shorts (6 traced)
macros                              12 differences     pass
wire                                751,834 um         757,328 um (394,206 on M2)
placed cells                        45,372             46,812
synthesised cells                   25,833             27,288
==================================  =================  =================================

The worst setup path runs from ``pix_out_ready`` to the skid buffer's head register,
367 ps of data path against 411 ps of budget, but the head register's leaf sees the
clock at 679 ps while the port budget counts from a reference register at 833 ps, so
the path loses about 150 ps to skew. The same skew fails port skew (``u_raw.data_a[244]``
at 897 ps against the 782 ps mean) and makes the hold misses: the worst, at SS, is a
scan hop from ``u_input.commit_last_row[7]`` to ``u_cdc.coef_result[28]``'s SI pin. The
clock pin slews come from ``clkbuf_leaf_101_isp_clk_top_regs``, whose input net runs
from a branch far away. All of these come back to the top's tree, and trial top-tree-m
takes them up.

The second part (``--only drc,lvs``, ``-j 5``, its own output folder, 89 min)::

    SIGNOFF FAIL feshie_scl (not signed off): 0 passed; failed: drc; open: lvs

In the 346 of 1,728 windows that it drew, the rule deck found no error in the rules
that it judges (263,311 markers lie in 21 rules that stock blocks break too), so
``drc`` failed only on its pending row (run top-k: 59,626 V6 spacing errors in the
spine's grid stacks, which the 78 nm cut pitch of commit bc00d87 has removed); the row
is gone. LVS traced two shorts, the two groups of port nets above tied to VDD and VSS
(run top-k: 98).

Own checks on this run, each run alone:

==========================  ===============================================================
check                       result
==========================  ===============================================================
channels                    PASS, 7.96 to 8.01 um between lanes, limit 12 um
SLVT share                  PASS, top 9.3% (4,346 of 46,812 cells), lane 8.5%
summed IR drop              PASS, VDD 0.419 + 1.917 = 2.34%, VSS 0.326 + 1.866 = 2.19%
                            (limit 3%), from the second run of ``power`` and ``ir``
scan shift, top             PASS, 19 chains on the final netlists, every ``scan_in``
                            reaching SI pins alone and all 18,241 SE pins on ``scan_en``
                            (first run stopped on the missing ICGx4 model, now added)
flat timing                 FAIL: setup -117.8 ps at SS (func), hold -65.5 ps at SS and
                            -32.8 ps at FF in both modes; lane boundary hold +31.8 ps at
                            SS and +0.7 ps at FF (passes); 16 min, 4 sessions, 2 at a time
==========================  ===============================================================

What was not run
----------------

The timing ECO stage (``make top-eco``): after the constraints change of commit
1e06e53 the Makefile would rebuild the top from synthesis first. Flat timing and the
other own checks were run by hand on this database, each alone.
