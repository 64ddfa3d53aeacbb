top-r5: setup repaired after placement
======================================

The placement of ``top-r4`` was followed by a repair of setup on the legal
placement, then legalized again. This run also routed globally for the first
time with the regions.

Lines from the placed timing, the router and the floorplan check::

    func_cs_on     setup WNS  -0.293 ns TNS     -3.99 ns (slow), hold WNS  -0.132 ns (fast)
    func_cs_off    setup WNS  -0.280 ns TNS     -0.51 ns (slow), hold WNS  -0.132 ns (fast)
    scan_shift     setup WNS   1.858 ns TNS      0.00 ns (slow), hold WNS  -0.132 ns (fast)
    Total          2272334        638537           28.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5660265 um
    [INFO GRT-0303] Global routing runtime = 00:05:46
    FAIL regions: write_buffer ... 54165 um2 of cells in 71174 um2, 76.1%, at most 60

Diagnosis
---------

Every failing path ran from ``m_cs_tready`` into ``u_csout`` (see the final
run for the logic behind it). Global route had no overflow, and the worst
wires of ``top-l8`` were gone: the lane nets no longer cross the store. But
the write buffer filled 76% of the 63 um wide gap between the store columns,
over the 60% that leaves room for the clock tree and hold repair.

Fix
---

The write buffer's 512 word flops moved to the south region, under the store,
leaving only the choice of word in the gap (run ``top-r6``).

==================== =========== =========== ===========
Figure               top-r4      top-r5      top-r6
==================== =========== =========== ===========
WNS func_cs_on       -4.744 ns   -0.293 ns   -0.527 ns
WNS func_cs_off      -4.744 ns   -0.280 ns   -0.336 ns
Overflow             not routed  0           20,188
Write buffer fill    not judged  76.1%       23.2%
==================== =========== =========== ===========

Not checked: timing at global route, since the stage's report stopped on its
missing congestion file, which the router writes only when something
overflows. The stage now reads that absence as no overflow.
