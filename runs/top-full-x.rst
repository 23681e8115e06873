Schedule without padding sheets and the command grant, laid out (top-x)
======================================================================

Run top-x is the top of commit b76cfee (docs to 125ecb9), built by ``make -j2 signoff``
in a fresh clone whose build folder held run lane-full-m's lane after its timing ECO.
The command judged the lane (see that run's record) while the top went through
synthesis, placement and its tree.

Placement
---------

A trial placement of the same RTL at 8 threads, in a worktree, read -69.5 ps (TNS
-5.1 ns, 188 endpoints), against -237.6 ps for the first build of this schedule
(commit e97b62f, run top-u). The chained and frame-changing row ends are now decided
from the row state, so the position loop no longer waits for the fit tests. Run
top-x's own placement at 12 threads:

=====================  ==================  ==================  ==================
placed, ideal clocks   top-u (e97b62f)     top-w (cff39c8)     top-x (b76cfee)
=====================  ==================  ==================  ==================
worst setup            -237.6 ps           -48.0 ps            -60.7 ps
TNS                    -58.1 ns            -0.99 ns            -5.47 ns
failing endpoints      540                 47                  184
=====================  ==================  ==================  ==================

The worst paths are ``pix_in_sof`` to the input scheduler's ``need`` (-60.7 ps), the
look-ahead's own position loop into ``preloaded`` and ``rest`` (-56 ps), and the
horizontal control's position into ``past_stay`` and ``below`` (-55.8 and -52.4 ps).

Tree and global route
---------------------

The tree stage's repair ran for 46 minutes and ended at -115.3 ps (TNS -28.1 ns), all
of the worst on ``pix_in_sof`` into ``u_row_seq.in_row``, the paths that resistance-aware
layer assignment takes up at global route. The global route overflowed on three north
pin nets (``cfg_addr[0]``, ``cfg_addr[5]``, ``cfg_wdata[23]``) in the top row of
gcells, where the lanes leave no horizontal capacity, and its extra iterations removed
the overflow after 16 minutes. Before its repair it read -89.2 ps (TNS -9.45 ns); the
useful skew step and the repair took it to -10.5 ps on ``pix_in_sof`` to
``u_row_seq.in_row[4]``.
