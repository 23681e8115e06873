RTL changes after the freeze
============================

The RTL was frozen at commit 2160b5a. Before that, the first full runs had called for
three changes: the tap registers of the line buffer (32ad8b1, run lane-full-c), the RAW
pass-through's first stage without its clock gate (ead349e) and the output skid buffer
as a ring (2160b5a), both from run top-j. Every change since names its reason.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - commit
     - change
     - reason
   * - be8e931
     - top enables decided late load through muxes instead of clock gates
     - run top-k's setup report, gate enables at -105 to -134 ps
   * - 1ced742
     - sheet register and input row count take their late decision as the last pick in front of the register
     - placed timing of be8e931, input row count at -197.6 ps
   * - f97f735
     - row sequencer: one-row frames take every tap through the bypass, and vertical positions keep 16 integer bits
     - bench tests ``height1`` and ``tall``
   * - c021ec8
     - commit crossing: a set replaced near a frame start stays on offer until the newer one is seen
     - bench test ``commit_near_sof``
   * - 0411487
     - input stage: ``pix_in_ready`` opens two cycles later after an isp reset, once a pending set is offered
     - bench test ``reset_commit``
   * - bf397c4
     - horizontal side: a flooded window issues eight columns a cycle, and the next frame's set is taken before the last row ends
     - bench test ``frame_time``
   * - 37a3b0b
     - one-row frames within the frame-time bound
     - bench test ``frame_time`` (228 x 1 to 399 x 1)
   * - b2c7216
     - horizontal control keeps a frame's ``out_load`` until the stalled state registers take it
     - bench tests ``tail_stall`` and ``tail_stall_sizes``
   * - c7b9c79
     - input scheduler holds a new frame's first beat at the port until ``out_load``
     - bench test ``stream_latency``
   * - 0df8963
     - one-row frames are set up before their sof beat is taken
     - bench test ``one_row``
   * - 1bcfa2a
     - input set register takes the port's valid and sof as its last pick
     - trial placement of 6b0bc64, ``pix_in_valid`` to ``u_input.in_set`` at -57.1 ps
   * - 37c969e
     - lane window: right-edge padding past the newest sheet and a held edge at ``h_lpos`` 31 (the one lane change since the freeze)
     - own check ``frame_time_edge`` (five settings with outputs past the right edge, 403 to 196 cycles against 306 to 160)
   * - ffc4ec1 to e97b62f
     - window rule without padding sheets, vertical phase kept from row to row, rows chained without a pause, preload of the next row's first two sheets, frame change without a gap, and the registers that keep these decisions off the late paths
     - as above: 324, 141, 139, 160 and 160 cycles after, four of the five within the bound; withdrawn with 37c969e after its top placed at -237.6 ps (run top-u)
   * - cff39c8
     - horizontal control: window rule compares against per-frame limits from a register of its own, slot window indices take the advance behind their registers, the sheet register's select in four copies with the stall ahead of the pick
     - run top-v's placement, ``u_hctrl.position`` to ``h_lpos`` and the sheet register at -94.3 ps (TNS -14.8 ns); -48.0 ps (TNS -0.99 ns) after
   * - b76cfee
     - lane window of 37c969e and the schedule of e97b62f again, with chained and frame-changing row ends decided from the row state; coefficient commands only at row ends that the input scheduler grants
     - own checks ``frame_time_edge`` (76x7, 157x4, 121x6 and 189x4 within the bound, 143x9 at 324 against 306) and ``command_latency`` (passes); trial placement -69.5 ps, TNS -5.1 ns (8 threads), against -237.6 ps for e97b62f

The lane's RTL has one change since the freeze, the window of 37c969e, withdrawn once and
in the RTL again from b76cfee. Runs lane-full-i and top-s were built on the RTL of
bf397c4, runs lane-full-j and top-t on that of 37a3b0b, run top-v on that of 4cd3296,
run top-w on that of cff39c8, and runs lane-full-m and top-x on that of b76cfee.
