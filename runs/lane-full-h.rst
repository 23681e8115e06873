Lane rebuilt on a slower machine (lane-full-h)
==============================================

The build folder was lost with its machine again, so the lane was built from an empty
folder at commit 9299836 with ``make lane-abstract lane-views-place`` at 8 threads,
and signed off with ``signoff run signoff/scl_lane.toml -j 6``. Against run
lane-full-g the lane's synthesis was redone, because the synthesis script now reads
``SYNTH_CLOCK_GATES`` (commit fd2d8c2); the lane leaves it at its default, so its
clock gates from synthesis stay.

This machine is slower (Xeon at 2.0 GHz): the flow took 58.5 min against 27.5 min,
detailed routing alone 31 min against 14, and ``signoff run`` 18 min against 10::

    SIGNOFF PASS scl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure is the same as run lane-full-g's: setup +9.7 ps at SS, hold +7.5 ps at
FF, clock pin slew 56.8 ps, port skew 41.6 ps, 24,782 placed cells, 3,016.7 um2 of
cells, 21,452 synthesised cells, 129,624 um of wire with no router violations, DRC and
LVS clean, 34.92 mW and 0.42% IR drop. The run therefore repeats at 8 threads across
the two machines.
