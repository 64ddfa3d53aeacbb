top-r6: write buffer words under the store
==========================================

The write buffer's word flops were assigned to the south region and its choice
of word stayed in the gap between the store columns. The clamp box became
800 x 70 um to give the lanes room.

Lines from the router and the repair::

    Metal2          255636        121728           47.62%             1 /  5 / 6752
    Metal4          630876        153556           24.34%             1 / 13 / 9758
    Total          2272334        815335           35.88%            21 / 22 / 20188
    [INFO GRT-0018] Total wirelength: 7401060 um
    [INFO GRT-0303] Global routing runtime = 00:32:29
        final |      13 |     325 |       86 |      2 |    48 |    +0.1% |   -0.492 |       -2.5 |      -31.9 |   1250 | u_csout.entry_data\[139\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

Four fifths of the overflow is vertical, on Metal2 and Metal4, and the router's
markers cover the two lower rows of store macros and the partition. The words
feed the data pins of all eight banks, and from under the store they can only
reach channel B by climbing past the macros, where Metal5, the only layer
over them, runs east-west. Wire length grew by 31%.

The repair also stopped early: it gave up at 265 violating endpoints while its
worst, in the C-scan slice, stopped improving. A configuration path to
``u_hcoord`` (-0.336 ns) went through an inverter that serves the ingest and
the lanes, placed for wire length at the ingest, 1.8 mm from the lanes. A
second repair pass on the same database took the worst slack from -0.53 to
-0.31 ns and the total from -32.4 to -1.2 ns.

Fix
---

The words went back into the gap, which was widened (``top-r8``), and the
placement stage repairs setup in two passes.

==================== =========== ===========
Figure               top-r5      top-r6
==================== =========== ===========
WNS func_cs_on       -0.293 ns   -0.527 ns
Overflow             0           20,188
Wire length          5.66 m      7.40 m
==================== =========== ===========

Not checked: detailed routing of either run.
