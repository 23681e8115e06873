Top tree balanced to a fixed late target (top-tree-m)
=====================================================

Trial top-tree-m builds the top's tree again from run top-l's placed database (the same
``3_place.odb``), in ``build/flow/feshie_scl_b`` on 2 threads, with the balancing that
commit 61e8948 put into ``clock_balance.tcl`` and ``post_cts.tcl`` (since commit
4fca1f6 the top's alone), and then runs the
route stage's global route with the committed hooks. Both stages read the flow
constraints of commit 1ced742, as run top-l did, so ``scan_in`` is still timed at
isp_clk there. It was judged at the tree stage and at global route, and not routed.

Cause
-----

In runs top-l and top-m the balancing left some leaves far off the others. Read in a
scratch session on run top-m's global route database, the leaf of the input set's
registers (``clkbuf_leaf_21_isp_clk_top_regs``) reached them at 687 ps against about
870 ps for most leaves (placement estimates): it also drives a gate's balancing
buffer, so the balancing never took it as a leaf. Its passes also did not settle
(137, 87, 30 and 20 changes in four passes), because each pass took the mean of the
moment as its target, which the added buffers pulled up (834.7 to 873.0 ps), and late
leaves were hung higher up the tree over wires that the stage estimate leaves out.

Change
------

- A leaf is a buffer with registers among its loads whose other buffer loads lead to
  no register except through a gate.
- The target is fixed at the first pass, at the 90th percentile of the ungated
  registers' arrivals, and leaves are only delayed. Gates and SRAMs still move both
  ways.
- A pin whose tree above changed in the pass waits for the next pass.
- The lanes' clock pins move with the target (their median plus the target's
  distance from the registers' median).
- After balancing, the clock cells are legalised and then kept FIRM, so that the hold
  buffers' legalisation leaves them in place.

A first try took buffers that drive both registers and further buffers as leaves as
well; delaying one moved a whole branch, and the median rose 48 ps in one pass. A
second try kept the median as target and hung late leaves higher up; ``clkbuf_leaf_66``
swung from +134 ps to -126 ps between passes. Both were stopped at the balancing.

Results
-------

==================================  =================  =================================
figure                              run top-l / top-m  trial top-tree-m
==================================  =================  =================================
balancing                           4 passes, 229      3 passes, 525 buffers added
                                    buffers added      (134 pins), 1,370 clock cells firm
tree stage, before repair           -194.0 ps, hold    -125.8 ps, hold -145.2 ps
                                    -220.8 ps
tree stage, after repair            -110.8 ps, TNS     -80.5 ps, TNS -8.40 ns, hold
                                    -16.76 ns, hold    +9.8 ps
                                    +3.6 ps
hold buffers at the tree stage      9,712              6,895
global route, flow estimate         -176.0 ps, hold    -132.8 ps, hold +9.6 ps
                                    +10.0 ps (618      (764 buffers), no overflow
                                    buffers)
global route, functional mode       -149.2 ps, hold    -128.2 ps, hold +0.5 ps
(scratch session)                   +7.5 ps
register arrivals, scratch session  581 to 1,111 ps    634 to 1,066 ps
(10th to 90th percentile)           (912 to 946 ps)    (958 to 998 ps)
==================================  =================  =================================

The tree stage took 98 min on 2 threads (run top-l: 36 min on 14). The functional-mode
rows come from one scratch session per database: commit 1e06e53's constraints with
``SIGNOFF_MODE`` func, the global router run again with the stage's layer settings,
and parasitics from its routes. On that reading the lanes' ``sheet_data`` inputs, which
missed by up to 148 ps in run top-m, no longer miss; the worst groups are now the two
port paths, ``pix_in_valid`` to the input set (-128.2 ps, 132 endpoints) and
``pix_out_ready`` to the skid buffer's head (-122.5 ps, 130 endpoints).

Those two lose about 100 ps that the leaves cannot give back. After the trial's tree
the input set's register and the reference register of the port budget both read
907 to 909 ps at their late arrival, but setup compares the capture register's early
arrival against the reference's late one, and the reports show no reconvergence
credit between an input delay's reference pin and a register, so 5% derates on about
900 ps of insertion cost about 90 ps on every port path. The input set also stands at the
spine's centre (x = 343 um), 343 um from ``pix_in_valid``'s pin, with about 120 ps of
wire before its enable logic. Shorter insertion at the top, or the input stage's
registers at the west edge, is the next change to judge.

After the script was tidied (commit e4ec4d4), the tree was built a third time from the
same placement with the committed flow and constraints (``build/flow/feshie_scl_c``, 2
threads). Its balancing printed the same lines as the trial's, with the two clocks'
lines in the other order, and the tree stage read -120.7 ps and hold -145.2 ps before
repair (the trial: -125.8 ps with ``scan_in`` still timed). After repair it read
-48.6 ps, TNS -9.44 ns (setup repair alone: -48.4 ps on ``u_input.in_set[83]``), but
hold repair stopped with -66.5 ps on ``u_skid.head[116]``'s SI pin (RSZ-0064, "Unable
to repair all hold checks within margin"), where the trial had ended at +9.8 ps. Why
the repair stopped there was not traced before the session ended.

The lane
--------

The script is shared, so the lane's tree was built again with the late target in a
scratch build folder (run lane-n, 8 threads, from synthesis, same inputs as run
lane-full-h otherwise). The lane has only 74 ungated registers, and its gates and SRAMs
kept moving: eight passes changed 48, 14, 30, 17, 28, 3, 19 and 11 pins without
settling. Its tree stage read -60.7 ps and hold -173.6 ps before repair (lane-full-h:
-47.5 ps and -70.2 ps), and -52.3 ps with 1,040 hold buffers after it (lane-full-h:
-0.4 ps with 113). The late target is therefore the top's alone
(``CLOCK_BALANCE_LATE = 0.9`` in its settings), and the lane keeps the mean. With the
committed script the lane's tree stage, built again from run lane-n's placement,
prints the same balancing, slack and buffer lines as run lane-full-h.

What was not run
----------------

Detailed routing, sign-off and the own checks on this tree; the trial's own constraints
were those of the flow before commit 1e06e53.
