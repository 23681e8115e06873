Lane with the right-edge window, and its clock-leaf ECO (lane-full-m)
=====================================================================

The build folder was empty on this machine. The lane of commit b76cfee, whose window
reads right-edge padding and a held edge (the lane RTL of run lane-full-k), was built
with ``make lane-abstract`` at 8 threads: synthesis to the routed database in 26 min,
the timing ECO and the views in 22 min more. The routed lane before its ECO is run
lane-full-k's again (the flow's final report read +8.97 ps of setup, as that run's +9.0),
and so was its first sign-off::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 1 pins over; worst u_coef_store.coef_rdata[27]$_DFF_P_/D 0.2002 ns (at most 0.2)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001877 ns (at least 0), u_line_buffer.g_macro[4].current[28]$_DFF_P_/QN to u_coef_store.hcoef_luma[1]$_DFF_P_/SI

That run was stopped after these groups. The timing ECO (``make lane-eco``, now in the
chain to the views) inserted 373 hold buffers and one slew buffer, sized the branch
buffer ``clkbuf_1_0__f_tap_clk`` up to BUFx16f for a register clock pin at 77.4 ps, and
routed 14,923 nets again to 0 violations. ``make -j2 signoff`` in a clone of commit
125ecb9 then signed the lane off but for one item (22 min at ``-j 3``)::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 69.649 ps (at most 60), u_coef_store.hcoef_luma[25]$_DFF_P_/CLK; 1 of 1779 pins over
    SIGNOFF FAIL scl_lane (not signed off): 25 passed; failed: clocks

The miss went on the pending list (``scl_lane:clocks:slew/*/TT``). After the clock-leaf
trial below, ``signoff run signoff/scl_lane.toml -j 10 --record`` judged the restored
lane again: ``SIGNOFF OPEN scl_lane (not signed off): 26 passed; open: clocks``.

=========================  ===============  ==================
sign-off figure            lane-full-l      lane-full-m
=========================  ===============  ==================
setup at SS (est.)         +9.7 ps          +0.5 ps
hold at FF (est.)          +7.5 ps          +11.3 ps
register clock pin slew    within 60 ps     69.6 ps at TT
cells placed               24,782           25,434
cell area                  3,017 um2        3,079 um2
power (workload, TT)       34.5 mW          34.6 mW
static IR drop             0.42%            0.51%
=========================  ===============  ==================

The register is the only one on the branch net of the gated tap clock, beside nine leaf
buffers, 33 um (x plus y) from its driver, and read 74.1 ps at SS on the flow's
extraction. Sizing the driver does not help, since the slew comes from the branch wire.
``flow/scripts/eco_clock_leaf.tcl`` (``make lane-eco2``) moves such a pin onto the
nearest leaf net, here ``clknet_leaf_2_tap_clk`` 4.5 um away. Its detailed route
stopped once on DRT-1231 and was clean in a second session. Sign-off's timing groups on
that database::

    PASS  clocks       10 of 10 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00096 ns (at least 0), u_line_buffer.write_pixel[8]$_DFF_P_/QN to u_vertical_chroma.product[0][88]$_DFF_P_/D

The step also changed the lane's Liberty views by up to 1 ps, while the top of run top-x
had been synthesised on the views before it. So it stays outside the chain, and the
lane was set back to the timing ECO's database (its views then read back the same, byte
for byte). The lane's setup margin after its ECO is the next thing to close: the ECO
aims at 10 ps on the flow's extraction, and sign-off reads 0.5 ps.

Clock-leaf step and threshold swap in the chain
-----------------------------------------------

The top is now built on views written from the timing ECO's database (views_impl),
and its ECO steps and sign-off read the views of the lane's last step (views_final).
That let the clock-leaf step join the chain without a new build of the top, followed
by a threshold swap for the setup margin (``make lane-eco2``, ``make lane-eco3``, 27
min at 8 threads). On the timing ECO's database:

- The clock-leaf step moved ``u_coef_store.hcoef_luma[25]``'s clock pin (74.1 ps at
  SS) onto ``clknet_leaf_2_tap_clk``, 4.5 um away. The first route try stopped on
  DRT-1231 at ``u_line_buffer.g_macro[1].current[59]`` (flipped), and the second try
  ended clean after five passes (150, 106, 104, 3 and 0 violations).
- The swap found 179 cells on paths within 20 ps of missing setup and swapped 39 of
  them to the super-low threshold. The rest were registers, clock cells or super-low
  already. The flow's final report then read setup +15.8 ps and hold +12.1 ps.

The lane's LEF stayed byte for byte the same. Its Liberty views moved by up to 9.0 ps
at SS and 2.9 ps at FF, both on the hold constraint of ``h_stall``, whose paths into
the lane got faster cells. The top's ECO takes that up.

``make -j2 signoff SIGNOFF_ARGS=--record`` in a clone of commit edcff5a then judged
the lane::

    FAIL  clocks       10 of 11 items passed, 1066 s
            fail pending/slew/*/TT: nothing fails under the pending row scl_lane:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL scl_lane (not signed off): 26 passed; failed: clocks; ...

The row had been taken off the pending list after the run had read it. The same
command at commit 0f1ac0b, with nothing left to build, said::

    SIGNOFF PASS scl_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==================  ==================
sign-off figure            timing ECO          clock leaf, swap
=========================  ==================  ==================
setup at SS (est.)         +0.5 ps             +11.0 ps
hold at FF (est.)          +11.3 ps            +11.3 ps
worst clock pin slew, TT   69.6 ps             35.9 ps
power (workload, TT)       34.58 mW            34.58 mW
static IR drop             0.51%               0.51%
=========================  ==================  ==================
