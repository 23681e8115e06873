Lane rebuilt for the top's repairs (lane-full-i)
================================================

The build folder was empty on this machine, so the lane was built from scratch at
commit a6f3572 with ``make lane-abstract lane-views-place NUM_CORES=8`` while the
top's RTL was being repaired. The lane's RTL and flow inputs are the same as for run
lane-full-h, so every stage ran again with the same inputs. The flow took 30 min (from
synthesis at 05:47 to the routed views at 06:16), detailed routing 15 min of it.

The first ``signoff run signoff/scl_lane.toml -j 3`` failed only ``record``::

    FAIL  record       15 of 16 items passed, 0 s
            fail bench_latency_cycles: 15, recorded as 13 (within 0.26)

The lane's bench is the top's testbench around the whole block, and the repaired
horizontal side (commit bf397c4) lets the next frame's first sheet go while the older
frame's last row is still in the horizontal side, which adds two cycles to the largest
latency of the workload (the plan's bound is 17). The bench figures were written again
with ``signoff run --only bench --record`` (commit 02e9817), and the whole run then
passed in 19 min at ``-j 3`` on commit e110ea9's tree::

    SIGNOFF PASS scl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every layout figure is run lane-full-h's again: setup +9.7 ps at SS, hold +7.5 ps at
FF, 3,016.7 um2 of cells, 21,452 synthesised cells, 129,624 um of wire, 34.92 mW,
8,410 timed endpoints. The run therefore repeats at 8 threads on a third machine.
