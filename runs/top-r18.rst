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

Sign-off
--------

The partition's whole run on cscan-r6 (``signoff run signoff/cscan.toml
--record``) ended ``SIGNOFF OPEN``: 25 checks passed, and slack, clocks and
electrical are open on their rows (``cscan-r5.rst``). The top's whole run
(``signoff run signoff/jojoba_dsc.toml --record``, 37 minutes, of which drc
took 2,210 s) ended ``SIGNOFF FAIL`` with 22 checks passed. Routing,
antenna, gatesim and lvs failed only because their pending rows from top-r16
no longer fail, and those rows are removed. The drc markers of top-r16 inside
the partition's SRAMs are gone: the partition's own run now passes drc and
lvs, so the top takes it as a black box. Lines of the report::

    PASS  drc          3 of 3 items passed, 2210 s
    PASS  ir           3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    fail setup/func_cs_on/slow_1p08V_125C: -1.8961 ns (at least 0), u_store.rd_data[163]$_DFFE_PP_/Q to u_imaging.u_window.window_points[163]$_DFFE_PP_/D; 223 of 15145 endpoints miss
    fail hold/func_cs_on/fast_1p32V_m40C: -0.029825 ns (at least 0), u_store.bank_read_seen[4]$_DFF_PN0_/Q to u_store.rd_data[171]$_DFFE_PP_/SCD; 2 of 14976 endpoints miss
    fail recovery/scan_shift/slow_1p08V_125C: -0.46176 ns (at least 0), rst_n to _61865_/RESET_B; 14 of 1106 endpoints miss
    fail output_setup/func_cs_on/slow_1p08V_125C: -0.12445 ns (at least 0), u_cscan/scan_out[3] to scan_out[23]; 1 of 169 endpoints miss
    fail slew/func_cs_on/slow_1p08V_125C: 1736 pins over; worst u_store.g_bank[3].u_sram.u_macro/A_BIST_DIN[63] 16.09 ns (at most 0.5952)
    fail capacitance/func_cs_on/slow_1p08V_125C: 187 pins over; worst u_store.rd_data[163]$_DFFE_PP_/Q 915.1 fF (at most 300), hold10217/X 708.1 fF (at most 300)
    fail slew/func_cs_on/typ_1p20V_25C: 599.75 ps (at most 150), u_store.rd_data[360]$_DFFE_PP_/CLK; 157 of 7079 pins over
    figures: ... power_mw=20.084 setup_slack_ns=-1.8961 hold_slack_ns=-0.029825

Sign-off reads setup 0.82 ns below the flow's extracted figure. Most slew
misses sit on one net: the tie cell ``_61871_`` drives 1,420 BIST pins of
all ten store and grid macros, because the grouping of constant loads
(``group_tie_loads`` in ``flow/common/query.tcl``) skipped every tie whose
net also drives a port, and this one drives the constant output
``m_pix_tuser[15]``. The grouping now keeps such a tie for its port and
groups its other loads; that change has not been run. The load misses are
the store's read-data registers and the tree's hold buffers that drive the
window's long nets, which a repair on the routed database must answer.

Own checks on the final layouts of top-r18 and cscan-r6
-------------------------------------------------------

============================== ===========================================================
Check                          Result
============================== ===========================================================
scan shift                     pass: 8,167 flops on 24 chains, 1,088 on 4; three cases fail
four-state reset, domain-off   pass: 10 lines after power loss and reload; three cases fail
flat timing                    7 misses: setup -1.289 ns, hold -0.109 ns
IR maps at 1.25 times power    pass: VDD 0.588%, VDD_CS 0.120%, VSS 0.582% (limit 2%)
clock slew at tree pins        pass: 15,115 pins within Liberty limits (least margin 0.102
                               ns at an SRAM clock pin)
TopMetal2 spacing              pass: 43 polygons
drawing grid                   pass
utilization                    pass: top 52.1% at the start, 57.3% routed; partition 52.5%
                               and 63.4%
latency                        pass
============================== ===========================================================

What went wrong or stayed unchecked
-----------------------------------

``make images``, run on the finished build, twice started to rebuild the
partition from its clock tree, and once the top's tree, although ``make
--debug=v`` listed every prerequisite of ``build/cscan/4_cts.odb`` as older
than the target before it printed ``Must remake target``; ``make route-cscan``,
``make route-top`` and the own checks' targets found the same build up to
date. The cause was not found. The rebuilt partition gave the same figures
as cscan-r6 (setup +0.019 ns, hold +0.099 ns) and the same LEF and insertion
delay, so the top was not rebuilt; the top's tree rebuild was stopped before
it wrote anything. While one of those rebuilds ran, a second ``make`` in the
same build read a SPEF that the first was writing (STA-1670): two ``make``
runs must never share a build folder. The pictures of this run were drawn by
the image scripts directly.

Not run on this layout: the stricter antenna deck for the partition's inputs
(``signoff/pending``, ``jojoba_dsc.partition_antenna``) and a repair on the
routed database.
