top-r28: the repaired RTL, in release 1.4
=========================================

top-r28 is the top of release 1.4, built by ``make signoff`` from a clean
checkout of commit ``39805c4`` (``release-1.4.rst``). Its flow is
top-r27's. The netlist changed with the four RTL repairs of the release, and
synthesis now names each clock gate that it inserts after the first register
that it clocks, so that the crossing waiver of the C-scan slice can name the
slice's gates.

The run
-------

Its tree, global route and routes::

    clock: 13 registers moved from inner nets of the tree to leaves from more than 200 um away, 6 of them on buffers of their own
    clock: 89 leaf buffers moved to the centre of registers more than 200 um away
    clock tree: setup WNS 0.008 ns (slow), hold WNS 0.100 ns (fast), latency 3.431 ns
    global route: after timing_2, setup WNS 0.171 ns TNS 0.00 ns (slow), hold WNS 0.004 ns (fast)
    global route: after design_last, setup WNS -0.566 ns TNS -1.46 ns (slow), hold WNS 0.004 ns (fast)
    global route: 0 congested grid cells, overflow 0
    detailed route: 0 routing violations, antenna violations left
    eco: setup WNS -1.859 ns (slow), hold WNS 0.157 ns (slow) 0.009 ns (fast), 86 slew and 99 capacitance misses; no repair

The global route's last slew and load repair inserted 29 buffers in 52 nets
and moved one cell by 219 um in legalization, which took setup from
+0.171 ns to -0.566 ns. In top-r27 the same step kept setup at +0.240 ns.
The route's four antenna rounds found 305, 26, 5 and 1 nets over the ratio
and left the last one.

Sign-off of the top::

    SIGNOFF FAIL jojoba_dsc (not signed off): 24 passed; failed: gatesim, antenna, record; open: slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults
    fail synth/test=workload: fails from seed1: %Error: cscan_law_end.sv:138: Assertion failed in jojoba_dsc_tb.dut.u_u_cscan.u_law_end: 'assert' failed.
    fail nets: 1 nets break an antenna rule: net47 on Metal2 at u_ingest.smp_data[11]$_DFFE_PP_/SCD (ratio 499.99, at most 200.00)
    fail setup/func_cs_on/slow_1p08V_125C: -1.8586 ns (at least 0), u_imaging.u_issue.rd_bank_en[3]$_DFF_PN0_/Q to u_store.g_bank[7].u_sram.u_macro/A_ADDR[0]; 89 of 15312 endpoints miss, by 31.22 ns in all
    fail slew/func_cs_on/slow_1p08V_125C: 86 pins over; worst _54849_/A1 4.44 ns (at most 2.507), _33337_/A0 3.423 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 99 pins over; worst _48421_/Y 942.1 fF (at most 600), u_store.bank_read_seen[3]$_DFF_PN0_/Q 468.8 fF (at most 300)
    fail excepted_endpoints: 6614, recorded as 6340 (within 0.02)
    fail setup_slack_ns: -1.8586, recorded as -0.86145 (within 0.174)

Every one of the 24 gate-level runs stopped at about 317 ns on the law-end
queue's assertion. The top simulates the partition from its RTL, whose
registers start at random values and take the reset at the first clock edge,
where the assertion had already sampled them. Commit ``a491d5d`` holds the
assertion until the reset. A run of ``signoff run signoff/jojoba_dsc.toml
--only gatesim`` at that commit, on this run's layouts, ended
``PASS  gatesim      24 of 24 items passed``.

The worst setup path runs from ``u_issue.rd_bank_en[3]`` through a
``sg13g2_buf_2`` that drives 0.676 pF at 2.1 ns of slew and a
``sg13g2_nand2_2`` that drives 0.481 pF at 2.7 ns to bank 7's address pins.
These are long Metal5 nets of the store, which the global route's repairs
size on the platform's wire figures, at 40% of their extracted load. The
window's point registers, top-r27's worst endpoints, now miss by up to
1.013 ns.

======================== ============ ============
Figure                   top-r27      top-r28
======================== ============ ============
setup (slow)             -0.861 ns    -1.859 ns
endpoints missing        44           89
hold (fast)              +0.022 ns    +0.010 ns
slew and load misses     92 and 103   86 and 99
antenna nets             0            1
clock slew (typical)     79.7 ps      87.2 ps
port skew (slow)         0.224 ns     0.301 ns
IR drop, VDD             0.622%       0.630%
power, sustained window  99.7 mW      100.9 mW
======================== ============ ============

Not done: the top has no repair on its routed database (``ECO_REPAIR`` 0),
so neither the antenna net nor the setup paths were repaired after the
route.
