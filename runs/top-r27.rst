top-r27: registers off the tree's inner nets, in release 1.3
============================================================

top-r27 is the top of release 1.3, built by ``make signoff`` from a clean
checkout of commit ``9fa0427`` (``release-1.3.rst``). It is top-r26's flow
with one change that top-r24's and top-r26's sign-off asked for: the tree
step moves each register that the tree builder hung on an inner net of the
tree, farther than 200 um from that net's buffer, to the leaf whose buffer
stands nearest to it, or to a buffer of its own on the same inner net
where no leaf is within 200 um (x11 in ``top-r26.rst``). The fitted sizing
pass, which that commit gives a whole route after it, stays off.

The run
-------

Its tree, global route and routes::

    clock: 17 registers moved from inner nets of the tree to leaves from more than 200 um away, 6 of them on buffers of their own
    clock: 81 leaf buffers moved to the centre of registers more than 200 um away
    clock tree: setup WNS 0.002 ns (slow), hold WNS 0.100 ns (fast), latency 3.460 ns
    global route: 0 congested grid cells, overflow 0; before repair setup WNS -3.714 ns TNS -210.97 ns (slow), hold WNS -0.439 ns (fast); after repair setup WNS 0.240 ns TNS 0.00 ns (slow), hold WNS -0.438 ns (fast)
    detailed route: 0 routing violations, no antenna violations
    eco: setup WNS -0.861 ns (slow), hold WNS 0.185 ns (slow) 0.022 ns (fast), 92 slew and 103 capacitance misses; no repair

The tree and the global route are x11's, which ran at seven threads, to
the digit. The antenna rounds found 298, 24, 3 and 1 nets over the ratio
and left none. Sign-off of the top::

    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: clocks, record; open: slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults
    fail pending/*: nothing fails under the pending row jojoba_dsc:clocks: remove the row
    fail setup/func_cs_on/slow_1p08V_125C: -0.86145 ns (at least 0), u_imaging.u_window.window_tag[71]$_DFFE_PP_/Q to u_imaging.u_lane[1].select_11[6]$_DFFE_PP_/D; 44 of 15132 endpoints miss, by 10.57 ns
    fail slew/func_cs_on/slow_1p08V_125C: 92 pins over; worst _35773_/A0 3.115 ns (at most 2.507), _33188_/A0 3.115 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 103 pins over; worst u_store.rd_data[284]$_DFFE_PP_/Q 438.3 fF (at most 300), u_store.rd_data[416]$_DFFE_PP_/Q 430.3 fF (at most 300)
    fail slew/func_cs_on/typ_1p20V_25C: 2 pins over; worst u_store.g_bank[6].u_sram.u_macro/A_DIN[43] 0.6548 ns (at most 0.476), u_store.g_bank[4].u_sram.u_macro/A_DIN[43] 0.6537 ns (at most 0.476)
    fail excepted_endpoints: 6340, recorded as 6366 (within 0.02)

Every clock pin of the top is now within 150 ps at typical: the clocks
check's only failure is the pending row that the run made stale, which the
commits after the run remove. Hold passed at +0.022 ns and recovery at
+3.709 ns. The record failed on the excepted endpoints, and was then
written from this run (``release-1.3.rst``).

Against top-r26, setup is 0.025 ns better on the same path, the load misses
rose from 91 to 103 and the slew misses fell from 101 to 92, all on the
store's read and write buses; two SRAM data pins, ``A_DIN[43]`` of banks 4
and 6, now see 0.655 ns of slew at typical against 0.476 ns.
