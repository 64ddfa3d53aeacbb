top-r26: the flow after release 1.1, in release 1.2
===================================================

top-r26 is the top of release 1.2, built by ``make signoff`` from a clean
checkout of commit ``6012c16`` (``release-1.2.rst``). It is top-r24's flow
with the changes that top-r25 and experiments x8 to x10 led to
(``top-r25.rst``):

* each partition output's clamp moves beside its partition pin after global
  placement, and the partition output nets are held from repair
* the top's setup repairs swap no pins (``REPAIR_PIN_SWAP = 0``)
* the global route stops after any repair round that leaves a cell input
  without a net (``check_inputs``)
* the last sizing pass on the fitted layer RC is off
  (``GROUTE_FITTED_SIZING = 0``)

Experiments x11 and x12 ran beside it, in scratch folders, on x9's
placement, which is the placement of this flow. Their figures below are
from their logs.

x11: registers on the tree's inner nets, and the fitted pass again
--------------------------------------------------------------------

In x9's tree the tree builder had hung 17 registers on the level-4 nets of
the register tree, beside the next level's buffers, up to 967 um from the
buffer that drives them. In top-r24 three of them (``u_regs.sticky[1]``
and ``u_store.bank_read_seen[4]`` and ``[5]``, on
``clknet_4_2_1_clk_regs``) were the three clock pins over 150 ps at
typical. Commit ``9fa0427`` moves each such register that stands farther
than 200 um from its buffer to the leaf of the same tree whose buffer stands
nearest to it, or, where no leaf's buffer is within 200 um, to a buffer of
its own beside it on the same inner net (``move_far_registers`` in
``flow/common/clock_sinks.tcl``, ``CTS_MOVE_FAR_REGISTERS = 1`` at the
top). x11 built the tree with it::

    clock: u_regs.sticky\[1\]$_DFF_PN0_ moved from clknet_4_2_1_clk_regs to clknet_leaf_60_clk_regs, 87 um from its buffer
    clock: u_store.bank_read_seen\[4\]$_DFF_PN0_ moved from clknet_4_2_1_clk_regs to clock_far_net_56, 0 um from its buffer
    clock: 17 registers moved from inner nets of the tree to leaves from more than 200 um away, 6 of them on buffers of their own
    clock tree: setup WNS 0.002 ns (slow), hold WNS 0.100 ns (fast), latency 3.460 ns

The tree's figures are x9's. The first version of the move took an early
sink's branch for a leaf, since a delay cell in front of an SRAM's clock
pin looked like a register; it now takes only nets whose loads are all
registers' clock pins, and leaves the early branches out.

x11 then ran the global route with the fitted sizing pass on, to find why
it had broken the write buffer's nets in x9. In x9, ``u_store.u_wbuf.head[2]``
had 5.8 mm of route guides after the pass, 1.9 mm of them on Metal5,
against 1.1 mm in x10, whose global route is x9's without the pass. The
pass resizes cells and legalization moves their neighbours, and the
incremental route then routes their nets again round the store's full
channels. x11 met the same::

    global route: on the fitted layer RC, setup WNS -1.080 ns TNS -17.14 ns (slow), hold WNS -0.063 ns (fast)
    global route: after fitted_sizing, setup WNS -8.312 ns TNS -457.55 ns (slow), hold WNS -0.013 ns (fast)
    global route: routed again, setup WNS -0.899 ns TNS -7.39 ns (slow), hold WNS -0.004 ns (fast)

The pass had reached +0.229 ns on its own estimate. Routing the whole
design again after it ended without overflow and with ``head[2]`` on
0.9 mm of guides, but its routes differ from those that the pass sized for:
the worst path then ran through ``_35148_`` (``sg13g2_a221oi_1``) driving a
new 0.223 pF route at 4.3 ns of slew. The whole route therefore stays in
the pass, and the pass stays off at the top.

x12: slew and load repaired on the fitted figures
-------------------------------------------------

top-r24's slew and load misses lie on the store's read and write buses,
whose Metal5 routes the platform's figures read at 40% of their
extraction, so the repairs of slew and capacitance at global route see no
miss there. x12 ran x11's tree through the global route with those repairs
alone judging the loads on the fitted figures
(``GROUTE_DESIGN_LAYER_RC = fitted``), and timing repaired on the
platform's as before. The first round found 388 slew and 258 load misses
and put in 636 buffers on 527 nets, where x11's found 249 and 122 and put
in 427 on 321::

    global route: after design_1, setup WNS -1.142 ns TNS -69.19 ns (slow), hold WNS -0.574 ns (fast)
    global route: after timing_1, setup WNS -0.163 ns TNS -0.68 ns (slow), hold WNS 0.031 ns (fast)
    global route: after timing_2, setup WNS 0.230 ns TNS 0.00 ns (slow), hold WNS 0.089 ns (fast)
    global route: 0 congested grid cells, overflow 0; before repair setup WNS -3.714 ns TNS -210.97 ns (slow), hold WNS -0.439 ns (fast); after repair setup WNS 0.230 ns TNS 0.00 ns (slow), hold WNS 0.089 ns (fast)

against x11's +0.240 ns and -0.438 ns on the same tree before its fitted
pass. The routes had no overflow, and the hold miss at
``u_vcoord.cell_s0[19]``'s scan input, which no repair had mended since
top-r23, was repaired.

x12 was then routed in detail and extracted by the ECO stage, at four
threads, with no repair::

    detailed route: 0 routing violations, antenna violations left
    eco: setup WNS -0.926 ns (slow), hold WNS 0.194 ns (slow) 0.044 ns (fast), 0 slew and 2 capacitance misses; no repair

top-r27, on the same tree with the platform's figures, read 92 slew and
103 load misses, setup -0.861 ns and hold +0.022 ns at the same stage
(``top-r27.rst``), and the top's extracted figures there have equalled
sign-off's. The slew and load misses of the store's buses are therefore
the repairs' reading of Metal5, and the fitted figures mend them at a cost
of 0.065 ns of setup. The antenna rounds found 281, 20, 3, 4 and 3 nets
over the ratio and did not converge: the three left are nets into the data
pins of ``u_vcoord.g_grid[0].u_sram.u_macro`` (``A_DIN[27]`` among them,
224.2 on Metal3 against 200), the macro inside which the stricter deck
found release 1.2's two gates. Sign-off was not run on x12. The option
stays in the flow (``GROUTE_DESIGN_LAYER_RC``), and the top keeps the
platform's figures until the diodes of those pins are found a place.

The run
-------

``make signoff`` on a clean checkout of ``6012c16`` (release 1.2) built the
top with the flow above. Its tree, global route and routes::

    clock: 81 leaf buffers moved to the centre of registers more than 200 um away
    clock tree: setup WNS 0.002 ns (slow), hold WNS 0.100 ns (fast), latency 3.460 ns
    global route: 0 congested grid cells, overflow 0; before repair setup WNS -2.988 ns TNS -184.15 ns (slow), hold WNS -0.279 ns (fast); after repair setup WNS 0.012 ns TNS 0.00 ns (slow), hold WNS -0.278 ns (fast)
    detailed route: 0 routing violations, no antenna violations
    eco: setup WNS -0.886 ns (slow), hold WNS 0.153 ns (slow) 0.005 ns (fast), 101 slew and 91 capacitance misses; no repair

The global route is x10's, to the digit. The antenna rounds found 275, 25
and 6 nets over the ratio and left none. Sign-off of the top::

    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical, levels; not applicable: lock, frozen, rebuilt, faults
    fail setup/func_cs_on/slow_1p08V_125C: -0.88642 ns (at least 0), u_imaging.u_window.window_tag[71]$_DFFE_PP_/Q to u_imaging.u_lane[1].select_11[0]$_DFFE_PP_/D; 50 of 15136 endpoints miss, by 12.85 ns in all
    fail slew/func_cs_on/typ_1p20V_25C: 220.48 ps (at most 150), u_regs.sticky[1]$_DFF_PN0_/CLK; 3 of 7079 pins over
    fail slew/func_cs_on/slow_1p08V_125C: 101 pins over; worst wire8128/A 3.296 ns (at most 2.507), fanout2208/A 3.217 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 91 pins over; worst u_store.u_wbuf.write_word[54]$_DFFE_PP_/Q 511.3 fF (at most 300), u_store.rd_data[418]$_DFFE_PP_/Q 449.2 fF (at most 300)
    fail excepted_endpoints: 6382, recorded as 6366 (within 0.02)

Hold passed at +0.005 ns at the fast corner and recovery at +3.912 ns. The
three clock pins over 150 ps are top-r24's, on ``clknet_4_2_1_clk_regs``,
which the commit of x11 moves to leaves. The own checks failed on flat
timing (7 misses, worst setup -1.046 ns, hold -0.030 ns) and on the
stricter antenna deck, which no longer finds the partition's clamps but two
gates inside ``u_vcoord.g_grid[0].u_sram.u_macro`` at a ratio of 239.3
(``release-1.2.rst``).
