top-r23: partition outputs held from repair, no ECO repair
===========================================================

top-r23 is top-r22's flow with four changes that top-r22's sign-off run and
own checks asked for:

* placement marks the partition's 152 output nets dont-touch, so that no
  repair puts a buffer on VDD between a partition output and its clamp
  (``make upf-check`` found 26 hold delay cells there in top-r22)
* the antenna cells at the partition's edge connect through that mark, and
  the detailed route stage lifts it, since no repair follows
* the detailed route has a fourth antenna round (top-r22 left one net at a
  ratio of 286)
* the routed database goes to sign-off without an ECO repair, since the ECO
  route of top-r22 did not converge round the store's read bus

The partition is cscan-r9, unchanged. The same commit built top-r23 twice,
once in the working build from top-r22's floorplan and once in the release
run from a clean checkout (``release-1.0.rst``).

Placement and clock tree
------------------------

Placement and the clock tree came out as in top-r22: 4,710 repair buffers
in 997 nets at placement, and a mean insertion delay of 3.457 ns with setup
+0.002 ns after the tree::

    place: 152 partition output nets held from repair
    clock tree: setup WNS 0.002 ns (slow), hold WNS 0.100 ns (fast), latency 3.457 ns

Global route
------------

The first global route needed no extra iteration and had no overflow. The
held nets changed the repairs from top-r22's::

    global route before repair: setup WNS -2.904 ns TNS -191.47 ns (slow), hold WNS -0.361 ns (fast)
    global route: after timing_1, setup WNS -0.176 ns TNS -1.06 ns (slow), hold WNS -0.360 ns (fast)
    global route: after design_last, setup WNS 0.131 ns TNS 0.00 ns (slow), hold WNS -0.360 ns (fast)

The hold repair left 8 endpoints (RSZ-0064), worst the scan data pin of
``u_vcoord.cell_s0[19]``, whose driver ``cell_valid`` also feeds gates 760 um
away.

Detailed route
--------------

The first detailed route ended with no violation. The antenna rounds found
296, 19 and 5 nets over the ratio and left none after the third, so the
fourth did not run::

    detailed route: 0 routing violations, no antenna violations

The extracted routes, at sign-off's scaling, read the same setup as
sign-off::

    eco: setup WNS -1.033 ns (slow), hold WNS 0.157 ns (slow) -0.002 ns (fast), 92 slew and 127 capacitance misses; no repair

Sign-off
--------

``signoff run signoff/jojoba_dsc.toml --record`` on this layout passed 26
checks and wrote its figures to ``runs/signoff.csv``. The release run's
sign-off of the same layout is in ``release-1.0.rst``. What stays open::

    fail setup/func_cs_on/slow_1p08V_125C: -1.0334 ns (at least 0), u_imaging.u_window.window_tag[71]$_DFFE_PP_/Q to u_imaging.u_lane[1].select_11[6]$_DFFE_PP_/D; 67 of 15145 endpoints miss, by 20.48 ns in all
    fail hold/func_cs_on/fast_1p32V_m40C: -0.001564 ns (at least 0), u_imaging.u_skid.slot[2][121]$_DFFE_PP_/Q to u_imaging.u_window.window_points[17]$_DFFE_PP_/SCD; 1 of 14976 endpoints miss
    fail slew/func_cs_on/slow_1p08V_125C: 92 pins over; worst _34175_/A 3.089 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 127 pins over; worst u_store.rd_data[418]$_DFFE_PP_/Q 472.3 fF (at most 300)
    fail slew/func_cs_on/typ_1p20V_25C: 467.94 ps (at most 150), u_store.rd_data[171]$_DFFE_PP_/CLK; 136 of 7079 pins over

``make upf-check`` passes on this layout: all 152 partition outputs reach
their clamps first. ``make views-check-top`` fails on the abstract's
geometry, because the TopMetal1 to TopMetal2 via of each south VDD and VSS
tap reaches 5 um below the die (six shapes, 174.6 um2), outside the
obstructions that the outline cut draws.

=========================== ============ ============ ============
Sign-off figure             top-r18      top-r22      top-r23
=========================== ============ ============ ============
setup (slow)                -1.896 ns    -0.750 ns    -1.033 ns
hold (fast)                 -0.030 ns    -0.069 ns    -0.002 ns
recovery                    -0.462 ns    passes       passes
slew over (slow)            1,736 pins   109 pins     92 pins
load over 300 fF (slow)     187 pins     129 pins     127 pins
clock slew (typical)        600 ps       681 ps       468 ps
antenna nets                0            1            0
DRC                         passes       1 (M2.b)     passes
power, sustained window     101.2 mW     100.5 mW     100.4 mW
IR drop, worst rail         \-           0.626%       0.629%
=========================== ============ ============ ============

Setup is 0.28 ns worse than top-r22's on the same placement and tree. The
held partition nets changed the global route's repairs, and the worst path
is the same window-to-lane hop, whose routed wire the top's repairs leave
unbuffered.
