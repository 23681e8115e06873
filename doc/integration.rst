Feshie-SCL integration
======================

Feshie-SCL is delivered as one hard block, ``feshie_scl``, about 712 x 237 um in the
ASAP7 kit, with eight ``scl_lane`` partitions already placed inside it. It has a single
supply and two clocks. The pixel stream enters on the west edge and leaves on the east
edge, and the RAW capture bus passes straight through beside it.

Views
-----

=========================  =======================================================
view                       contents
=========================  =======================================================
LEF                        outline, pins, and routing blockage on M1 to M7
GDS                        layout, lanes and macros included
Liberty                    timing model at SS 0.63 V 100 C (setup) and FF (hold)
Verilog netlist            flat gate-level netlist, for simulation and equivalence
RTL                        ``feshie_scl`` and ``scl_lane`` sources, for simulation
SDC                        the constraints the block is implemented to
=========================  =======================================================

The block routes signals on M1 to M7 and its power grid on M7 to M9, so the chip does
not route over it.

Pins
----

=======  =======================================================================
edge     pins
=======  =======================================================================
west     ``pix_in_*`` and ``raw_in_*``, on M4 along the middle 93 um
east     ``pix_out_*`` and ``raw_out_*``, on M4 along the middle 93 um
north    ``cfg_*``, ``isp_clk``, ``cfg_clk``, both resets and the test ports,
         on M7 in two groups 20 to 40 um either side of the middle of the edge
south    none
=======  =======================================================================

The front end should abut the west edge and the write DMA the east edge, because the
pixel ports have 360 ps and 455 ps of external delay, which leaves no room for a long
route at the chip level.

Clocks and resets
-----------------

``isp_clk`` runs at 1.1 GHz (909 ps) and ``cfg_clk`` at 100 MHz. The two are
asynchronous, and the block crosses between them only through its own synchronisers,
so the chip constraints treat them as asynchronous clock groups. The block's own
clock trees start at its clock pins. Its insertion delay is in the Liberty model.

``isp_rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any time. The
block releases them synchronously inside, so the chip need not synchronise them, but
they must be free of glitches. A reset of one domain leaves the other running.

Port timing
-----------

The block is constrained with these external delays, with 25 ps setup and 8 ps hold
uncertainty and 5% OCV. Inputs are driven by ``BUFx4_ASAP7_75t_L``.

============================  ===========  ==========  ==========
ports                         clock        input       output
============================  ===========  ==========  ==========
``pix_in_*``                  isp_clk      360 ps      360 ps
``pix_out_*``                 isp_clk      455 ps      455 ps
``raw_in_*``, ``raw_out_*``   isp_clk      400 ps      400 ps
``cfg_*``                     cfg_clk      4 ns        4 ns
clocks, resets, test          own clock    40%         40%
============================  ===========  ==========  ==========

Output loads are 4 fF on ``pix_in_ready`` and ``cfg_*`` and 10 fF on ``pix_out_*`` and
``raw_out_*``. The chip must meet the other half of each budget on its side.

RAW pass-through
----------------

``raw_in_valid`` and the 288-bit ``raw_in_data`` come out two cycles later on
``raw_out_valid`` and ``raw_out_data``, through two registers placed at 0.2 and
0.8 of the block's width. There is no flow control. The words that an isp reset drops
are given in the interface (section "Resets"). ``raw_out_data`` is not cleared by a
reset. It holds the last valid word, or, after an isp reset, one of the valid words
that the reset dropped. The bus does not interact with the scaler in any other way.

Test
----

There are 19 scan chains, each on one clock. Chains 0 to 15 run through the lanes,
chains 16 and 17 through the top's ``isp_clk`` registers and chain 18 through its
``cfg_clk`` registers. ``scan_en`` high shifts every chain and enables every clock gate.
``scan_mode`` high holds both reset synchronisers released, and must be high for the
whole of a scan test. Shift runs at 100 MHz on both clocks. In functional mode both
``scan_en`` and ``scan_mode`` are tied low, and the functional constraints do not time
``scan_in``, because every ``scan_in`` port reaches only the SI pins of scan flops.

Power
-----

The block has one supply, VDD and VSS, with its grid on M7 to M9 and the bumps on M9.
The block's static IR drop is within 3% of 0.63 V on each rail, counted from its
bumps, and the drop in the package and bumps comes on top of that.

Sign-off reports 299.6 mW for the block on the workload at TT and 1.1 GHz. About
104 mW of it is the 48 SRAM macros (40 ``fakeram_256x64`` at 2 mW and 8
``fakeram7_64x256`` at 3 mW), a figure taken from the macros' planned power, not from
the report. Both figures are estimates, because the SRAM macro models are typical only
(0.7 V, 25 C).

Revisions
---------

=============================  ==================  ======================
                               base                final (limiter)
=============================  ==================  ======================
outline and pins               712 x 237 um        same
cells                          about 222,000       about 238,500
lane utilisation               51%                 55%
latency bound                  17 cycles           19 cycles
LIMIT register                 reads zero          active
=============================  ==================  ======================

The final revision can replace the base without a change at the chip level, apart
from the latency. Note that the latency bound does not yet hold for the last sheet of
a line at upscale ratios above 3 (see the plan, section "Latency count").
