Runs
====

This folder keeps the runs that decided something, each with a short record
(``<run>.rst``), and the pictures of the latest placed levels. The table
below lists the runs of the top level. The first synthesis of both levels is
recorded in ``synth-lanes.rst``.

Figures are read as follows:

* WNS and TNS are the worst of the four modes (``func_cs_on``, ``func_cs_off``,
  ``scan_shift``, ``scan_capture``) after placement, at the slow corner
  (1.08 V, 125 C) with 5% OCV, 260 ps of setup uncertainty and ideal clocks,
  from ``build/jojoba_dsc/timing.txt``.
* Hold is the worst hold slack at the fast corner with ideal clocks, before
  any hold repair.
* Overflow is the global router's total overflow on Metal2 to Metal5, with
  the layer reserves of ``flow/common/routing.tcl`` (``make groute-top``).
* DRC is the detailed router's count. No run has been routed in detail yet.
* Area is the cells and macros that ``report_design_area`` gives, and
  utilization is that area over the L-shaped core, the partition counted at
  its outline, as ``scripts/check_floorplan.tcl`` measures it.

The runs in ``build/jojoba_dsc`` placed the top with the flow constraints
plus an input delay of 0 on ``cs_pwr_good`` (``clk``) and on ``ring_rst_n``
(``ring_clk``), which ``constraints/`` did not have, since placement then
stopped on an unconstrained endpoint. The clean run (c) used ``constraints/``
as committed. The mode timing of every run read ``constraints/`` as they
stand.

============ ======= =================== ========= ========== ========= ========= ====== =========== ======
Run          LANES   Stage reached       WNS (ns)  TNS (ns)   Hold (ns) Overflow  DRC    Area (um2)  Util.
============ ======= =================== ========= ========== ========= ========= ====== =========== ======
top-l8       8       global route        -0.241    -4.04      -0.167    8,129     \-     2,955,252   53.2%
top-r1       4       global placement    \-        \-         \-        \-        \-     \-          \-
top-r2       4       placement           -4.659    -1,244.96  -0.102    \-        \-     2,711,522   53.2%
top-r3       4       global placement    \-        \-         \-        \-        \-     \-          \-
top-r4       4       placement           -4.744    -848.40    -0.132    \-        \-     2,708,815   53.1%
top-r5       4       global route        -0.293    -3.99      -0.132    0         \-     2,710,734   53.2%
top-r6       4       global route        -0.527    -8.92      -0.081    20,188    \-     2,712,121   53.2%
top-r7       4       global route        -0.098    -0.43      -0.091    19,972    \-     2,712,199   53.2%
top-r8       4       placement           -0.886    -13.79     -0.097    \-        \-     2,710,577   53.2%
top-r9       4       placement           -0.827    -19.41     -0.125    \-        \-     2,711,228   53.2%
top-r10      4       placement           -0.767    -3.58      -0.103    \-        \-     2,710,682   53.2%
top-r11      4       global route        -0.219    -2.28      -0.103    1         \-     2,710,849   53.2%
top-r12      4       global route        -1.307    -5.20      -0.106    0         \-     2,711,094   53.2%
top-r13      4       global route        -0.176    -2.49      -0.101    0         \-     2,711,819   53.2%
top-r14      4       placement           -0.768    -3.21      -0.091    \-        \-     2,710,644   53.2%
top-r15      4       global route        0.016     0.00       -0.091    1         \-     2,709,789   53.1%
top-r15 (c)  4       global route        0.007     0.00       -0.112    0         \-     2,710,254   53.1%
top-r16      4       GDS                 -7.336    -467.20    -1.078    21        0      2,946,817   49%
top-r17      4       global route        \-        \-         \-        0         \-     \-          \-
top-r18      4       sign-off run        -1.078    -15.68     -0.056    0         0      2,889,413   49%
top-r19      4       global route        -42.900   -2,104.48  -1.324    0         \-     \-          \-
top-r20      4       global route        -29.085   -2,894.66  -8.484    \-        \-     \-          \-
top-r21      4       global route        -29.193   -1,701.61  -9.220    0         \-     \-          \-
top-r22      4       sign-off run        +0.146    0.00       -0.281    0         0      \-          \-
top-r23      4       sign-off run        +0.131    0.00       -0.360    0         0      \-          \-
top-r24      4       sign-off run        +0.163    0.00       +0.097    0         0      \-          \-
top-r25      4       sign-off run        -0.377    -3.36      +0.086    0         0      \-          \-
top-r26      4       sign-off run        +0.012    0.00       -0.278    0         0      \-          \-
top-r27      4       sign-off run        +0.240    0.00       -0.438    0         0      \-          \-
top-r28      4       sign-off run        -0.566    -1.46      +0.004    0         0      \-          \-
top-r29      4       global route        \-        \-         \-        \-        \-     \-          \-
top-r30      4       sign-off run        +0.302    0.00       +0.060    0         0      \-          \-
top-r31      4       sign-off run        \-        \-         \-        0         1      \-          \-
top-r32      4       sign-off run        +0.284    0.00       +0.052    0         1      \-          \-
============ ======= =================== ========= ========== ========= ========= ====== =========== ======

From top-r22 on, WNS, TNS and hold are the last global route's, after its
repairs. top-r25's are on the layer RC fitted to extraction, the others' on
the platform's, which reads long Metal5 nets at 40% of their extracted load.
The experiments x1 to x7 on top-r23's placement, which chose top-r24's and
top-r25's changes, are in ``top-r24.rst``.

From cscan-r8 and top-r19 on, the flow's figures are timed at sign-off's
scaling (capacitance times 1.12 at the slow corner and 0.88 at the fast one),
and the partition's are after the ECO stage. top-r19's row is its global
route after the first repair round, where it was stopped (``top-r19.rst``),
top-r20's its first global route before repair (``top-r20.rst``) and
top-r21's again after the first repair round (``top-r21.rst``). The rows of
top-r22 and top-r23 are their global routes after the repairs, and their DRC
the detailed router's count (``top-r22.rst``, ``top-r23.rst``). top-r23 is
the top of release 1.0, built again from a clean checkout by the release run
(``release-1.0.rst``). top-r24 is the top of release 1.1, built by its
release run from a clean checkout (``release-1.1.rst``), and top-r25 a
second clean-checkout run of a later commit, whose netlist had two undriven
clamp enables (``top-r25.rst``). top-r26 and top-r27 are the tops of
releases 1.2 and 1.3 (``release-1.2.rst``, ``release-1.3.rst``); their
extracted routes read setup -0.886 ns and -0.861 ns and hold +0.005 ns and
+0.022 ns at sign-off, where the global route's hold misses at a scan input
did not appear. The experiments x11 and x12 beside them are in
``top-r26.rst``. top-r28 is the top of release 1.4 (``release-1.4.rst``,
``top-r28.rst``), on the repaired RTL; its extracted routes read setup
-1.859 ns and hold +0.010 ns at sign-off. top-r29 is the top on the head's
partition (cscan-r11) in the working build; no global route of it ended, and
its attempts and the experiments x13 to x16 on top-r28's databases are in
``top-r29.rst``. top-r30 is the top of release 1.5 (``release-1.5.rst``,
``top-r30.rst``), with a clone of a clock gate for its registers in another
row of macros; the experiments x18 and x19 on top-r29's placement chose it.
Its extracted routes read setup +0.025 ns and hold +0.048 ns at sign-off,
after the ECO round by sizing; the ECO's route left 3 markers of the
router's own check, which signoff's routing, DRC and LVS do not find.
top-r31 is the top of release 1.6 (``release-1.6.rst``, ``top-r31.rst``):
top-r30's routed database with a buffer at each reset tree's root and a
setup margin of 0.3 ns in its ECO stage. Its flow-constraint figures were
not kept; sign-off read setup +0.015 ns and hold +0.047 ns, and the ECO's
route left 1 marker. The experiments x20 and x21 on a copy of top-r30's
routed database are in ``top-r31.rst``. top-r32 is the top of release 1.7
(``release-1.7.rst``, ``top-r32.rst``): the same routed database, with a
second ECO round, delayed scan inputs and sized limit drivers; sign-off read
setup +0.284 ns and hold +0.052 ns, and the ECO's route left 1 marker. x22,
the same stage without the sizing of limit drivers, is beside it.

``top-r16`` is the first full pass (``top-r16.rst``): its WNS, TNS and hold
are the flow constraints on the extracted routes, not placed figures, and its
area is after the tree's repair over the core. So are those of ``top-r18``,
the top built by ``make`` from a clean stage chain, with its whole sign-off
run (``top-r18.rst``). ``top-r17`` was stopped at global route
(``top-r17.rst``).

``top-r15`` (c) is the same scripts as ``top-r15`` run from a clean
checkout, with ``constraints/`` as committed and both levels synthesised
afresh. ``top-r13`` was not reproduced that way (``ci-reproduce.rst``),
since the C-scan slice's slack depended on buffer chains that the repair
builds, which ``top-r15`` shortens.

The pictures ``jojoba_dsc_placed.png`` (cell density in 20 um bins),
``jojoba_dsc_congestion.png`` (horizontal use from 50% of capacity, with the
router's markers where a cell of the routing grid overflows) and
``jojoba_dsc_routed.png`` are of ``top-r32``. The IR maps ``ir_VDD.png``,
``ir_VDD_CS.png`` and ``ir_VSS.png`` are of release 1.7's layouts
(``top-r32`` and ``cscan-r11``) at 1.25 times the sustained workload's power.

Partition runs
--------------

Figures are the flow constraints' worst setup slack at the slow corner and
hold slack at the fast corner on the extracted routes (``build/cscan/final.txt``),
the router's count of violations, and the cells and macros over the core. The
floorplan experiments ``cscan-f1`` to ``cscan-f6`` were judged at global
route (``cscan-floorplan.rst``).

========== ================ ========= ========= ========= ====== =========== ======= =========================
Run        Stage reached    WNS (ns)  TNS (ns)  Hold (ns) DRC    Area (um2)  Util.   Record
========== ================ ========= ========= ========= ====== =========== ======= =========================
cscan-r1   GDS, views       -0.151    -0.78     -0.084    0      287,123     61%     ``cscan-r1.rst``
cscan-r2   GDS, views       -0.168    -0.36     +0.081    0      \-          \-      ``cscan-r3.rst``
cscan-r3   sign-off run     +0.179    0.00      -0.040    0      290,538     62%     ``cscan-r3.rst``
cscan-r4   sign-off run     -0.052    -0.05     -0.014    0      \-          \-      ``cscan-r4.rst``
cscan-r5   GDS, views       -0.666    -2.03     +0.064    0      \-          \-      ``cscan-r5.rst``
cscan-r6   sign-off run     +0.019    0.00      +0.099    0      \-          \-      ``cscan-r5.rst``
cscan-r7   global route     \-        \-        \-        \-     \-          \-      ``cscan-r8.rst``
cscan-r8   sign-off run     +0.685    0.00      +0.072    0      \-          \-      ``cscan-r8.rst``
cscan-r9   sign-off run     +0.725    0.00      +0.055    0      \-          \-      ``cscan-r8.rst``
cscan-r10  sign-off run     +0.367    0.00      +0.042    0      \-          \-      ``release-1.4.rst``
cscan-r11  sign-off run     +0.772    0.00      +0.090    0      290,559     62%     ``cscan-r11.rst``
========== ================ ========= ========= ========= ====== =========== ======= =========================

cscan-r11 went to sign-off in releases 1.5, 1.6 and 1.7, each time built
again from the clean checkout with the same final netlist
(``release-1.5.rst``, ``release-1.6.rst``, ``release-1.7.rst``), and its
whole run passed. ``cscan_placed.png`` and ``cscan_routed.png`` are of
``cscan-r11``, the routed one with signal wires and without the power grid
and fill.
