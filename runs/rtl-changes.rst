RTL changes after the freeze
============================

The RTL was frozen at commit 2160b5a. Before that, the first full runs had called for
three changes: the tap registers of the line buffer (32ad8b1, run lane-full-c), the RAW
pass-through's first stage without its clock gate (ead349e) and the output skid buffer
as a ring (2160b5a), both from run top-j. Every change since names its reason.

=======  =====================================================  ======================================
commit   change                                                 reason
=======  =====================================================  ======================================
be8e931  top enables decided late load through muxes instead    run top-k's setup report, gate
         of clock gates                                         enables at -105 to -134 ps
1ced742  sheet register and input row count take their late    placed timing of be8e931, input row
         decision as the last pick in front of the register     count at -197.6 ps
f97f735  row sequencer: one-row frames take every tap through   bench tests ``height1`` and ``tall``
         the bypass, and vertical positions keep 16 integer
         bits
c021ec8  commit crossing: a set replaced near a frame start     bench test ``commit_near_sof``
         stays on offer until the newer one is seen
0411487  input stage: ``pix_in_ready`` opens two cycles later   bench test ``reset_commit``
         after an isp reset, once a pending set is offered
bf397c4  horizontal side: a flooded window issues eight         bench test ``frame_time``
         columns a cycle, and the next frame's set is taken
         before the last row ends
37a3b0b  one-row frames within the frame-time bound             bench test ``frame_time`` (228 x 1 to
                                                                399 x 1)
=======  =====================================================  ======================================

The lane's RTL did not change after the freeze. Runs lane-full-i and top-s were built
on the RTL of bf397c4, runs lane-full-j and top-t on that of 37a3b0b.
