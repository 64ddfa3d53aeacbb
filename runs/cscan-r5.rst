cscan-r5 and cscan-r6: whole or incremental routes after each repair
======================================================================

Both runs are ``make route-cscan`` at 8 threads with the changes that
``cscan-r4.rst`` lists: repair margins of 0.5 ns setup and 0.2 ns hold, and a
``sg13g2_buf_16`` at each clock gate whose subtree starts over 40 um away
(10 of 21 gates). cscan-r5 routes the whole design again after each round of
repair, as cscan-r4 did. cscan-r6 (commit ``a8197f6``) repairs inside the
router's incremental mode, in two rounds, each of slew and capacitance and
then of setup and hold.

========================== ============================ ============================
Figure (flow constraints)  cscan-r5 (whole routes)      cscan-r6 (incremental)
========================== ============================ ============================
clock tree                 setup +0.040, hold +0.200    setup +0.040, hold +0.200
global route, before       setup -0.439, hold -0.376    setup -0.439, hold -0.376
round 1                    setup -0.092, hold -0.268    setup +0.039, hold +0.196
round 2                    setup -0.495, hold +0.008    setup +0.506, hold +0.201
after legalization         setup -0.505, hold +0.013    setup +0.453, hold +0.199
overflow                   0                            0
detailed route             0 violations, no antenna     0 violations, no antenna
extracted                  setup -0.666, hold +0.064    setup +0.019, hold +0.099
========================== ============================ ============================

In cscan-r5 each whole route moved the paths that the last repair had timed.
Its hold repair strung five ``sg13g2_dlygate4sd3_1`` cells on the path from
``u_law_end.law[0]`` to ``u_law_end.take_a`` (``hold3140`` to ``hold3144``,
0.64 to 0.71 ns each), and the next route left that path 0.5 ns short of
setup::

    u_law_end.law[0]$_DFFE_PN0P_/CLK   1.897
    hold3140/X (sg13g2_dlygate4sd3_1)  0.706    5.852 v
    ...
    hold3144/X (sg13g2_dlygate4sd3_1)  0.693    8.894 v

The incremental router keeps the routes of the nets that a repair leaves
alone, so each round's repair holds in the next one. cscan-r6 reached both
margins at global route and lost 0.43 ns of setup and 0.10 ns of hold to the
detailed routes.

Sign-off (run cscan-r6)
-----------------------

``signoff run signoff/cscan.toml`` (whole, without ``--record``) ended
``SIGNOFF FAIL`` with 25 checks passed, mutants among them (26 of 30 since
the bench's steps at the end of a line). ``record`` failed only on figures
that moved from the recorded run. What stays open::

    fail recovery/func_cs_on/slow_1p08V_125C: -0.32459 ns (at least 0), rst_n to u_regs.cso_reg_rdata[62]$_DFFE_PN0P_/RESET_B; 24 of 1088 endpoints miss
    fail setup/func_cs_on/slow_1p08V_125C: -0.51436 ns (at least 0), u_law_end.cosine[3]$_DFFE_PN0P_/Q to u_law_end.product_b_high[15]$_DFFE_PN0P_/D; 4 of 2416 endpoints miss
    fail slew/func_cs_on/slow_1p08V_125C: 27 pins over; worst u_stream.cso_tdata[37]$_DFFE_PN0P_/D 3.375 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 6 pins over; worst u_stream.cso_tdata[41]$_DFFE_PN0P_/Q 418.2 fF (at most 300)
    fail port_skew/func_cs_on/slow_1p08V_125C/clk: 0.77045 ns (at most 0.5), u_law_end.amplitude_b[4]$_DFFE_PN0P_/CLK at 2.518, mean 1.747; 56 of 1088 port registers over
    fail slew/func_cs_on/typ_1p20V_25C: 309.34 ps (at most 150), u_table.mem_write$_DFF_PN0_/CLK; 33 of 1088 pins over

Hold now passes at every corner. Setup and recovery read 0.53 and 0.34 ns
below the flow's extracted figures.

The clock buffers at the gates did not remove the port skew. The tree
builder's own leaf nets are the cause: on this placement ten of them reach
460 to 561 um from their buffer, against a cluster diameter of 60 um, for
example ``clknet_4_15__leaf_clk_regs``, whose buffer stands at (235, 219) um
and whose six registers stand at x 622 to 643 um in two groups, one at y 125
to 151 and one at y 363 to 370. That net carries 0.305 pF and gives
``u_table.mem_write`` its 309 ps. ``-obstruction_aware`` changed none of
these spans. The tree builder's clustering is not yet understood.
