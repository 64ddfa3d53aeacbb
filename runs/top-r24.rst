top-r24: far clock leaves moved, south taps inside the die
==========================================================

top-r24 is the top of release 1.1, built by ``make signoff`` from a clean
checkout of commit ``01bb3a6``. It is top-r23's flow with two changes that top-r23's
sign-off run and hand-off checks asked for:

* the clock tree moves each leaf buffer whose registers reach farther than
  200 um to the centre of its registers (``CTS_MOVE_FAR_LEAVES``)
* each south VDD and VSS tap's pad is as tall as its TopMetal1 to TopMetal2
  via, whose lowest shape now sits on the die edge

Before the run, top-r23's routed layout was read once more to find why the
flow's last global route read setup +0.131 ns and the extracted routes
-1.033 ns, and experiments x1 to x7 below were run on top-r23's placement
and routed database. Their folders were scratch folders; the figures below
are from their logs. x6 and x7 led to top-r25 (``top-r25.rst``).

Why the global route's estimate was kind
----------------------------------------

top-r23's worst path runs from ``u_imaging.u_window.window_tag[71]``
through three ``sg13g2_buf_1`` fanout buffers, an inverter, a NOR gate and
three more ``sg13g2_buf_1`` to a lane's select register. On a fresh global
route of top-r23's ``5_groute.odb`` the same path's first buffer drove
82 fF; on the extracted routes it drove 131 fF, and each stage was slower.

The wire capacitance of every signal net was dumped at the slow corner from
a global route of ``5_groute.odb`` and from the extracted routes of
``5_eco.odb``. Short nets read less extracted than estimated, and long nets
more::

    estimated wire    nets    extracted / estimated (sum)
    0 to 5 fF         17,638  0.573
    5 to 20 fF        16,293  0.766
    20 to 50 fF        4,914  1.004
    50 to 100 fF       1,654  1.150
    100 to 200 fF      1,265  1.288
    200 fF and more      513  1.154

``u_store.rd_data[418]`` read 177.5 fF estimated and 464.7 fF extracted. Its
route is 1,950 um long, 1,756 um of it on Metal5. The platform's RC file
gives Metal5 0.086 fF/um, against 0.166 to 0.183 fF/um on Metal2 to Metal4.

``scripts/physical/fit_layer_rc.py`` (``make layer-rc``) fits each routing
layer's capacitance and resistance per um, by least squares, to the
extracted wire capacitance and resistance of each signal net of 500 um or
more against its routed length on each layer. On top-r23 (1,748 nets) and on
cscan-r9 (460 nets of 300 um or more) it gave:

========= ======================= ======================= =======================
Layer     platform, fF/um          top-r23 fit, fF/um     cscan-r9 fit, fF/um
========= ======================= ======================= =======================
Metal2    0.169                   0.163                   0.194
Metal3    0.183                   0.169                   0.186
Metal4    0.166                   0.186                   0.192
Metal5    0.086                   0.205                   0.200
========= ======================= ======================= =======================

With the top-r23 fit in the estimate (``LAYER_RC = fitted``), the same
global route's estimate for nets of 50 fF and more extracted came within 7%
of the extraction in sum (median ratio 1.00), against up to 41% under it
with the platform's figures.

Experiments on top-r23's placement
----------------------------------

x1 and x2 ran the tree and the global route with the fitted figures, x1
without the tree builder's obstruction legalization, x2 with it::

    x1 global route before repair: setup WNS -6.682 ns TNS -514.26 ns (slow), hold WNS -0.178 ns (fast)
    x1 global route: the repairs of timing_1 stopped (GRT-0232)
    x1 global route: after design_2, setup WNS -9.579 ns TNS -642.58 ns (slow), hold WNS -1.611 ns (fast)
    x2 global route before repair: setup WNS -8.460 ns TNS -680.35 ns (slow), hold WNS -0.171 ns (fast)
    x2 global route: after timing_1, setup WNS -12.505 ns TNS -775.78 ns (slow), hold WNS 0.067 ns (fast)
    x2 global route: after design_last, setup WNS -4.463 ns TNS -33.50 ns (slow), hold WNS -0.083 ns (fast)

x1 was stopped after its second round. In x2 the timing repair reached
+0.064 ns on its own estimate, and the incremental route after it ended
with congestion (GRT-0115); after the last repair the worst path ran
through the write buffer's bus to the banks, where ``fanout853``
(``sg13g2_buf_4``) drove 1.25 pF and ``fanout845`` (``sg13g2_buf_1``)
0.84 pF. The fitted figures therefore stay out of the flow
(``LAYER_RC = platform``) until the write buffer's and the read bus's
routes have room for the buffers that a true estimate asks for.

x3 built the tree on top-r23's placement with the far leaves moved. The
tree step times on placement estimates, which do not read the layer
figures: x2's tree, on the fitted figures, came out as top-r23's (setup
+0.002 ns, mean insertion delay 3.457 ns), so x3's tree serves both.
Leaf nets longer than 200 um, from driver to farthest register:

========================================= ========== ========== ==========
Tree on top-r23's placement               top-r23    x1         x3
========================================= ========== ========== ==========
obstruction legalization                  yes        no         yes
far leaves moved                          no         no         81
leaf nets over 200 um                     80         16         8
longest read-data leaf net                796 um     under 223  under 200
setup after the tree (placement)          +0.002 ns  -0.285 ns  +0.002 ns
========================================= ========== ========== ==========

x4 ran the global route with the platform's figures on x3's tree. Its hold
figure ended far better than top-r23's, since the store's read-data
registers no longer sit at the end of 800 um leaves::

    x4 global route before repair: setup WNS -3.409 ns TNS -158.99 ns (slow), hold WNS -0.360 ns (fast)
    x4 global route: after design_last, setup WNS 0.163 ns TNS 0.00 ns (slow), hold WNS 0.097 ns (fast)

against top-r23's -2.904 ns and -0.361 ns before repair and +0.131 ns and
-0.360 ns after. The far-leaf move goes into top-r24; the obstruction
legalization stays.

x5 tried the ECO stage on top-r23's routed database with sizing alone
(``ECO_REPAIR = 1``, ``ECO_BUFFERING = 0``, one round): the repair resized
21 cells up and swapped pins on 6, which took setup on the extracted wires
from -1.033 ns to +0.053 ns, with no buffer inserted. Legalizing the wider
cells moved one by up to 97.5 um, and the route did not end clean::

    eco: routed, setup WNS -1.033 ns (slow), hold WNS 0.157 ns (slow) -0.002 ns (fast), 92 slew and 127 capacitance misses
    [INFO DRT-0199]   Number of violations = 2.      (after six iterations)
    eco: routing 87 neighbours of markers afresh
    [INFO DRT-0199]   Number of violations = 4.
    eco: routing 255 neighbours of markers afresh
    [INFO DRT-0199]   Number of violations = 4.

The four left were three Metal2 spacing errors and one short to VSS on
Metal3, all in the store's channel between its two columns of banks
(x 935 to 951 um), on ``net1430``, the clock net ``clknet_1_1_1__30212_``,
``u_store.u_wbuf.slot_word[58]`` and ``net7118``. x5 was stopped in its
antenna round, and the top keeps ``ECO_REPAIR = 0``.

x6 placed top-r23's floorplan with each partition output's clamp moved
beside its pin before legalization. On top-r23's placement the 152 clamps
stood a median 224 um and at most 588 um from their partition pins; on x6's
a median 16 um and at most 21 um. Setup after the placement's repair read
+0.012 ns against top-r23's +0.003 ns.

x7 ran x3's tree through the global route with a last pass on the fitted
figures (``GROUTE_FITTED_SIZING = 1``), which resizes cells and swaps pins
but adds no repeater, then repairs hold::

    x7 global route: after design_last, setup WNS 0.163 ns TNS 0.00 ns (slow), hold WNS 0.097 ns (fast)
    x7 global route: on the fitted layer RC, setup WNS -0.889 ns TNS -13.26 ns (slow), hold WNS -0.018 ns (fast)
    x7 global route: after fitted_sizing, setup WNS 0.177 ns TNS 0.00 ns (slow), hold WNS 0.098 ns (fast)

The pass resized 71 cells up and put in 240 hold buffers, and the
incremental route after it ended without overflow.

The run
-------

``make signoff`` on a clean checkout of ``01bb3a6`` took 2 hours 44
minutes at eight threads and ended with exit status 2. The partition came
out as cscan-r9 again. The top's tree, global route and routes::

    clock tree: setup WNS 0.002 ns (slow), hold WNS 0.100 ns (fast), latency 3.460 ns
    global route: 0 congested grid cells, overflow 0; before repair setup WNS -3.409 ns TNS -158.99 ns (slow), hold WNS -0.360 ns (fast); after repair setup WNS 0.163 ns TNS 0.00 ns (slow), hold WNS 0.097 ns (fast)
    detailed route: 0 routing violations, no antenna violations
    eco: setup WNS -0.755 ns (slow), hold WNS 0.186 ns (slow) 0.028 ns (fast), 98 slew and 127 capacitance misses; no repair

The antenna rounds found 294, 14 and 1 nets over the ratio and left none.
Sign-off of the top::

    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical, levels; not applicable: lock, frozen, rebuilt, faults
    fail setup/func_cs_on/slow_1p08V_125C: -0.75525 ns (at least 0), u_imaging.u_window.window_tag[71]$_DFFE_PP_/Q to u_imaging.u_lane[1].select_11[0]$_DFFE_PP_/D; 55 of 15140 endpoints miss, by 13.17 ns in all
    fail slew/func_cs_on/typ_1p20V_25C: 203.1 ps (at most 150), u_regs.sticky[1]$_DFF_PN0_/CLK; 3 of 7079 pins over
    fail slew/func_cs_on/slow_1p08V_125C: 98 pins over; worst u_imaging.u_issue.rd_bank_addr[37]$_DFFE_PN0P_/SCD 3.228 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 127 pins over; worst u_store.u_wbuf.write_word[37]$_DFFE_PP_/Q 508.5 fF (at most 300)
    fail setup_slack_ns: -0.75525, recorded as -1.0334 (within 0.174)

Hold now passes at every corner (+0.028 ns at the fast corner). The store's
read-data registers see 37 to 44 ps of clock slew at typical, against up to
683 ps in top-r23 (``make physical-clock-report``). The three pins left
over 150 ps hang on ``clknet_4_2_1_clk_regs``, a net of the register tree
that drives buffers as well as registers and runs 1,031 um, so the far-leaf
move does not take it. The record check fails because ``runs/signoff.csv``
held top-r23's figures.

The own checks passed but for flat timing (7 misses, worst setup -0.929 ns
and hold -0.015 ns) and the stricter antenna deck (4 gates over 220, worst
370.6, at the same two clamps north of the partition as in top-r23).
This run is release 1.1 (``release-1.1.rst``), where the hand-off checks
also passed, the top's outline among them.
