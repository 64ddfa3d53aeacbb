top-r18: the top to GDS from make, with incremental repairs at global route
=============================================================================

``make route-cscan`` and then ``make route-top`` at 8 threads, commit
``a8197f6``: the partition of cscan-r6 and the top on its views, from
synthesis to GDS. Against top-r16 the top has the RTL's partition reset over
two clocked edges, the free strip between the middle rows of banks
(``top-r17.rst``), clock gates buffered where their subtree starts far away
(5 gates), and two rounds of repair at global route inside the router's
incremental mode.

Placement and clock tree
------------------------

The placement's repair fixed 398 slew, 480 fanout and 187 capacitance misses
with 4,767 buffers, and the cells and macros then held 2,711,653 um2 (46% of
the core). The tree's mean register insertion delay is 3.180 ns at the slow
corner, and its hold repair (margin 0.15 ns) added 3,390 buffers for 4,334
endpoints, to 2,889,413 um2 (49%).

Global route
------------

The first global route ended with no overflow; top-r16 had 21.

===================== ============================ ============================
Step                  top-r16                      top-r18
===================== ============================ ============================
before repair         setup -8.656, hold -2.087    setup -3.850, hold -0.369
slew and capacitance  \-                           setup -4.158 (514 buffers in
                                                   371 nets)
setup and hold        \-                           setup -0.872, hold -0.050
slew and capacitance  \-                           setup -0.575 (61 buffers)
setup and hold        \-                           setup -1.439, hold -0.050
===================== ============================ ============================

Every incremental route finished; none fell back to a whole route. The last
round left two endpoints of the window below -1.4 ns
(``u_imaging.u_window.window_points[163]`` and ``[227]``) and a few between
-0.37 and -0.05 ns, 4.21 ns of TNS in all.

Detailed route and finish
-------------------------

The detailed router went from 28,842 violations after its first iteration to
0 after sixteen. Three rounds of antenna repair followed, each with a
detailed route of the changed nets: 347 nets over the ratio, then 42, then 4,
then none::

    detailed route: 0 routing violations, no antenna violations
    final: setup WNS -1.078 ns TNS -15.68 ns (slow), hold WNS -0.056 ns TNS -0.07 ns (fast), flow constraints

Stages from synthesis to GDS took 107 minutes, most of it in detailed routing
and its antenna rounds. The worst setup paths end at the window's point
registers (``window_points[249]`` -1.078 ns, ``[185]``, ``[163]``,
``[227]``, ``[251]``), a lane's select registers and ``u_regs.sticky[1]``;
hold misses are three, by at most 56 ps, on scan data pins and one address
register. No repair runs on the routed database yet.

============================ ============================ ============================
Figure (flow constraints)    top-r16                      top-r18
============================ ============================ ============================
global route overflow        21                           0
extracted setup WNS, TNS     -7.336, -467.20              -1.078, -15.68
extracted hold WNS, TNS      -1.078, -248.05              -0.056, -0.07
antenna nets after routing   59                           0
============================ ============================ ============================
