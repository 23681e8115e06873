Lane rebuilt from an empty build folder (lane-full-g)
=====================================================

The build folder of the earlier runs was lost with its machine, so the lane was built
again from the committed files of commit f0b5e35 (lane inputs unchanged since run
lane-full-f), from an empty folder, with ``make lane-abstract lane-views-place`` at 8
threads, followed by ``signoff run signoff/scl_lane.toml -j 6``.

The rebuild used the current ``clock_balance.tcl``, which run lane-full-f's record
says had been edited after that run's tree (guards for the builder's dummy loads, the
late-enable step for the top). The lane's figures came out the same as lane-full-f's.

Results
-------

Flow, 8 threads, on this machine: synthesis to placement 5 min, tree with repair 3
min, global route 3 min, detailed route 14 min (0 violations), finish and the three
views 2 min; 27 min 30 s in all. ``signoff run`` (both modes, ``-j 6``) took 10 min::

    SIGNOFF PASS scl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The ``record`` check compared every figure with run lane-full-f's recorded ones and
passed (16 of 16).

==========================  =================
figure                      lane-full-g
==========================  =================
setup, func SS              +9.7 ps
setup, func TT / FF         +113.7 ps / +167.5 ps
hold, worst (FF)            +7.5 ps
clock pin slew              56.8 ps (60)
port skew                   41.6 ps (45.45)
clock skew                  79.7 ps
placed cells                24,782
cell area                   3,016.7 um2
synthesised cells           21,452
wire                        129,624 um (M2 to M6), 0 router violations
DRC / LVS                   clean / clean
power, workload at TT       34.92 mW
IR drop                     0.42% (2.93 mV)
mutants                     29 of 30, 18 of 20 in control
coverage                    100% lines, 100% branches
==========================  =================

Own checks on this run: utilisation 50.4% (3,017 um2 over 11,052 um2 of core less
5,067 um2 of macros; ``scripts/checks/lane_utilisation.tcl``), and the lane's scan
shift simulation passes on its final netlist (``tests/scan/run.sh lane``).
