top-r21: the top's tree as top-r18 built it
===========================================

top-r21 is ``make route-top`` at 8 threads on commit ``d196124``'s flow with
the top's tree built as top-r18 built it: the tree builder's legalization
kept and no clones (``CTS_SPLIT_LEAVES = 0``). It reused top-r20's placement,
which those switches do not touch, and ran on the views of cscan-r9. It was
stopped in the first repair round at global route.

The tree step read a mean insertion delay of 3.455 ns and setup -0.120 ns on
the placed estimate. The first global route again needed two series of extra
iterations, and read::

    global route before repair: setup WNS -24.763 ns TNS -1969.88 ns (slow), hold WNS -8.861 ns (fast)
    global route: after design_1, setup WNS -29.193 ns TNS -1701.61 ns (slow), hold WNS -9.220 ns (fast)

So the tree builder's settings do not explain the misses. Two copies of its
tree database were routed globally again, one with the platform's via
resistance of 2 ohm a cut and one with the LEF's 20 ohm. Both took as many
extra iterations, so the router does not heed the via resistance, and the one
with 2 ohm read setup -32.4 ns and hold -6.9 ns. Its worst hold path is a
clock miss::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_store.rd_data[202]$_DFFE_PP_
                                9.728    9.728   clock network delay (propagated)
                                         -6.869   slack (VIOLATED)

The store's read-data registers sit in the rows on both sides of the bank
rows, under one clock gate each, and on the routed estimate their clock
arrives 7 ns after the mean at the fast corner. In top-r18 the placement's
repair had buffered those gated nets before the tree was built, which split
them by place, and its first global route read hold -2.1 ns. From top-r19 on
the placement held the clock nets from repair, so the tree builder took each
gate's registers on both sides of the banks as one group, and its leaves were
routed round the banks' ends.

The next run (top-r22) leaves the top's clock nets to the placement's repairs
again (``PLACE_HOLD_CLOCK_NETS = 0``) and keeps every other change.
