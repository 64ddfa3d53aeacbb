top-r22: no long-wire rule at the top's placement
=================================================

top-r22 is ``make route-top`` at 8 threads on commit ``a25e561``
with ``PLACE_WIRE_LENGTH_REPAIR = 0`` at the top: its placement repair runs
without the 750 um rule, as top-r18's did, and every other closure change
stays (sign-off's scaling, reset trees, the ECO stage, the tie grouping, the
frozen outline and the wider TopMetal2 straps). It ran on the views of
cscan-r9, with synthesis, floorplan and grid taken over from top-r20.

Placement and global route
--------------------------

The placement repair inserted 4,710 buffers in 997 nets, against 6,132 in
1,516 with the rule. The tree step read a mean insertion delay of 3.457 ns
and setup +0.002 ns. The first global route needed 12 extra iterations,
where top-r19 to top-r21 needed two series of 50::

    global route before repair: setup WNS -2.724 ns TNS -172.83 ns (slow), hold WNS -0.280 ns (fast)
    global route: after design_1, setup WNS -1.264 ns TNS -67.90 ns (slow), hold WNS -0.280 ns (fast)
    global route: after timing_1, setup WNS -0.610 ns TNS -2.64 ns (slow), hold WNS -0.281 ns (fast)
    global route: after design_2, setup WNS -2.548 ns TNS -90.00 ns (slow), hold WNS -0.281 ns (fast)
    global route: after timing_2, setup WNS -3.902 ns TNS -110.96 ns (slow), hold WNS -0.281 ns (fast)
    global route: after design_last, setup WNS 0.146 ns TNS 0.00 ns (slow), hold WNS -0.281 ns (fast)

========================= ============ ============ ============ ============
First global route        top-r18      top-r19      top-r21      top-r22
========================= ============ ============ ============ ============
long-wire rule, placement no           yes          yes          no
extra iterations          50           100          100          12
setup before repair       -8.656 ns    -13.658 ns   -24.763 ns   -2.724 ns
hold before repair        -2.087 ns    -1.337 ns    -8.861 ns    -0.280 ns
========================= ============ ============ ============ ============

top-r18's and top-r22's figures are on different parasitics (top-r22's at
sign-off's scaling), so they compare loosely. The 1,422 extra buffers that the
rule placed crowded the channels round the store, and the first global
route's detours there took the store's clock leaves 7 ns late.

Each incremental route after a repair moved setup by up to 3 ns, and the
hold repair left 0.281 ns, which the ECO stage takes up on the extracted
routes.

Detailed route
--------------

The first detailed route ended with no violation after five iterations, about
20 minutes at 8 threads. The antenna check then found 280 nets over the
ratio. The first antenna round's route took about 40 minutes, most of it on
one thread in a few tiles that held 52 violations, and ended with none, and
the check then found 22 nets over the ratio. The second round left 6 and
the third 1, each routed without a violation.

ECO stage
---------

The routed database, extracted in a session of its own at sign-off's
scaling, read::

    eco: routed, setup WNS -0.750 ns (slow), hold WNS 0.150 ns (slow) -0.069 ns (fast), 110 slew and 129 capacitance misses

against top-r18's sign-off figures of setup -1.896 ns, hold -0.030 ns and
slew over the limit at 1,736 pins. The first ECO round's repair buffered 26
pins after ``repair_design``, and its detailed route, which the changed nets'
removed wires turned into a route of the whole top (40,865 violations after
its first iteration), had 3,298 violations left after 45 minutes when this
record was written. No sign-off run has been made on top-r22.

At the partition the same stage rerouted its few changed nets in minutes. At
the top the first ECO round's route costs as much as the first detailed route
and converges more slowly, so the stage needs to keep the unchanged wires
(the notes on metal-only ECOs: destroy only the touched nets' wires inside an
incremental global route) before it can serve the top within a session.
