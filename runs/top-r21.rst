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
arrives 7 ns after the mean at the fast corner, on leaves routed round the
banks' ends.

Held clock nets were suspected first, since the placement had held them from
repair since top-r19, and a run with them left to repair was started. Its
placement inserted the same 6,132 buffers in 1,516 nets and its tree step
read the same figures as top-r21 (mean insertion delay 3.455 ns, setup
-0.120 ns), since ``repair_design`` leaves clock nets alone. It was stopped
after the tree step, and the hold stays.

The other change that reaches the store's channels is the 750 um rule at
placement, which put those 6,132 buffers on 1,516 nets, where top-r18's
placement had none. top-r22 leaves the rule out of the top's placement
(``PLACE_WIRE_LENGTH_REPAIR = 0``).
