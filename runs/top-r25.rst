top-r25: clamps beside their pins, a sizing pass on the fitted layer RC
=====================================================================

top-r25 is the top built by ``make signoff`` from a clean checkout of
commit ``679067c``, at eight threads, beside release 1.1's run. It is
top-r24's flow with two changes from the experiments x6 and x7
(``top-r24.rst``):

* after global placement, each partition output's clamp moves just outside
  the partition's pin that drives it
* the last step of the global route times the top on the layer RC fitted to
  extraction (``flow/common/layer_rc.tcl``), resizes cells and swaps pins
  for setup without adding repeaters, and repairs hold

The partition came out as cscan-r9 again.

Placement, tree and global route
--------------------------------

::

    place: 152 partition output loads moved beside their pins
    clock: 81 leaf buffers moved to the centre of registers more than 200 um away
    clock tree: setup WNS 0.002 ns (slow), hold WNS 0.100 ns (fast), latency 3.460 ns
    global route: after design_1, setup WNS -0.914 ns TNS -54.55 ns (slow), hold WNS -0.222 ns (fast)
    global route: the repairs of timing_1 stopped (ODB-0373)
    global route: the repairs of timing_2 stopped (ODB-0373)
    global route: after design_last, setup WNS 0.181 ns TNS 0.00 ns (slow), hold WNS -0.222 ns (fast)
    global route: on the fitted layer RC, setup WNS -0.923 ns TNS -34.55 ns (slow), hold WNS -0.185 ns (fast)
    global route: after fitted_sizing, setup WNS -0.377 ns TNS -3.36 ns (slow), hold WNS 0.086 ns (fast)

Both rounds of setup repair on the platform's figures stopped on::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net cso_scan_out\[1\]
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net cso_scan_out\[0\]

The resizer had begun to swap the pins of a ``scan_out`` clamp, whose input
net from the partition is held from repair, and stopped with the clamp's
enable pin taken off its net. The flow caught the error, so the stage went
on, and the hold repairs of both rounds never ran; the sizing pass on the
fitted figures then repaired hold.

Detailed route and extraction
-----------------------------

::

    detailed route: 0 routing violations, no antenna violations
    eco: setup WNS -0.119 ns (slow), hold WNS 0.182 ns (slow) 0.032 ns (fast), 68 slew and 105 capacitance misses; no repair

The antenna rounds found 265, 23 and 3 nets over the ratio and left none.

Sign-off
--------

::

    SIGNOFF FAIL jojoba_dsc (not signed off): 24 passed; failed: structure, record; open: slack, clocks, electrical, levels; not applicable: lock, frozen, rebuilt, faults
    fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": u_clamp.u_scan_out.g_bit[0].u_and.B, u_clamp.u_scan_out.g_bit[1].u_and.B
    fail setup/func_cs_on/slow_1p08V_125C: -0.11903 ns (at least 0), u_pwr.u_pg_sync.q$_DFF_PN0_/Q to _61787_/GATE; 1 of 15128 endpoints miss, by 0.119 ns in all
    fail slew/func_cs_on/typ_1p20V_25C: 184.36 ps (at most 150), u_regs.sticky[1]$_DFF_PN0_/CLK; 4 of 7079 pins over
    fail slew/func_cs_on/slow_1p08V_125C: 68 pins over; worst _34001_/A0 3.248 ns (at most 2.507)
    fail capacitance/func_cs_on/slow_1p08V_125C: 105 pins over; worst u_store.rd_data[286]$_DFFE_PP_/Q 433.8 fF (at most 300)

The structure check found the two clamp enables that the stopped repairs
left undriven. The equivalence check passed, since it compares the
outputs with ``scan_en`` at 0 and leaves ``scan_out`` out, and so did the
gate-level bench, which does not read ``scan_out``.

=========================== ============ ============ ============
Sign-off figure             top-r23      top-r24      top-r25
=========================== ============ ============ ============
setup (slow)                -1.033 ns    -0.755 ns    -0.119 ns
setup endpoints missing     67           55           1
hold (fast)                 -0.002 ns    +0.028 ns    +0.032 ns
slew over (slow)            92 pins      98 pins      68 pins
load over 300 fF (slow)     127 pins     127 pins     105 pins
clock slew (typical)        468 ps       203 ps       184 ps
clock pins over 150 ps      136          3            4
structure                   passes       passes       2 undriven
=========================== ============ ============ ============

The layout of top-r25 is not a release, because of the undriven enables.

Own checks
----------

The run took 2 hours 34 minutes and ended with::

    own checks failed: scan gatesim physical-flat-timing

The scan shift found chains 20 and 21 wrong (171 and 178 of 345 bits),
which leave through ``scan_out[0]`` and ``scan_out[1]``, and the four-state
reset and domain-off simulations found those two clamps' outputs unknown::

    ERROR: clamp output unknown without power: u_clamp.u_scan_out.g_bit[0].u_and (cycle 1468, 12768.508 ns)
    ERROR: clamp output unknown without power: u_clamp.u_scan_out.g_bit[1].u_and (cycle 1468, 12768.508 ns)

so both caught the undriven enables as well. Flat timing missed 7 times,
worst setup -0.278 ns and hold -0.012 ns. The stricter antenna deck passed
on top-r25's GDS, with the clamps beside their pins::

    ANTENNA STRICT PASS: worst metal ratio 206.7, allowed 220 against the limit of 200, 12 gates over the limit

The clock slew, IR (VDD 0.778%, VSS 0.774%, VDD_CS 0.054% at 1.25 times
the power), TopMetal2 spacing, utilization (top 56.7%), drawing grid and
latency checks passed, and every failing case failed as it must.

Fix
---

Commit ``4c710d4`` held each clamp of a partition output from repair with
its net, and added ``check_inputs`` (``flow/common/checks.tcl``), which stops
the global route after any repair round that leaves a cell input without a
net. The flow checks' bad inputs (``make check-flow-fails``) cut one cell
input, which the check fails. On top-r25's ``5_groute.odb`` it names the two
clamp enables; on top-r24's databases it passes.

x8 placed top-r25's floorplan with that commit, and the placement's repair
stopped::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net clamp_en_stream

since it could not buffer the clamps' enable net with the clamps held. The
next commit therefore holds the nets alone again, and keeps the top's setup
repairs from swapping pins (``REPAIR_PIN_SWAP = 0``), which is the move that
reconnects a clamp's pins.

x9 then ran that flow from top-r25's floorplan through the global route, at
seven threads. Neither round of setup repair stopped, and every cell input
stayed connected::

    inputs: every cell input connected
    global route: after timing_1, setup WNS -0.094 ns TNS -0.43 ns (slow), hold WNS -0.278 ns (fast)
    global route: after design_last, setup WNS 0.012 ns TNS 0.00 ns (slow), hold WNS -0.278 ns (fast)
    global route: on the fitted layer RC, setup WNS -1.025 ns TNS -24.32 ns (slow), hold WNS -0.023 ns (fast)
    global route: after fitted_sizing, setup WNS -9.350 ns TNS -376.74 ns (slow), hold WNS 0.096 ns (fast)

The sizing pass on the fitted figures resized 72 cells, and after its hold
repair and incremental route the write buffer's ``head[2]`` register drove
0.995 pF and the path to ``write_word[38]`` read -9.350 ns. In top-r25 the
same pass had ended at -0.377 ns. Since one of two runs of the pass broke
the write buffer's nets and the cause was not found, the top turns the pass
off again (``GROUTE_FITTED_SIZING = 0``). The hold miss left on the
platform's figures is the scan data pin of ``u_vcoord.cell_s0[19]``, which
the repair could not mend in top-r23 either.

x10 ran the global route of the flow as it stands after these commits
(clamps beside their pins, no pin swaps, the input check, no fitted pass)
on x9's tree::

    global route: 0 congested grid cells, overflow 0; before repair setup WNS -2.988 ns TNS -184.15 ns (slow), hold WNS -0.279 ns (fast); after repair setup WNS 0.012 ns TNS 0.00 ns (slow), hold WNS -0.278 ns (fast)

with every cell input connected after each round. That flow has not been
routed in detail or signed off.
