cscan-r7 and cscan-r8: sign-off's scaling in the flow, reset trees and the tree builder's legalization
=====================================================================================================

Both runs are ``make route-cscan`` at 8 threads. cscan-r7 took the first
four changes below and cscan-r8 (commit ``9161bde``) all of them:

* Every estimate and extraction scales the capacitance by 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off does, and vias take the LEF's
  20 ohm a cut where the platform's settings gave 2.
* The reset nets lose the repair's buffer chains and are built again as
  trees of ``sg13g2_buf_8`` clusters of eight, behind two delay cells.
* ``repair_design`` buffers every wire over 750 um, with the clock nets held,
  and runs once more after the last hold repair at global route.
* The ECO stage repairs the extracted routes (``ECO_REPAIR = 1``).
* The tree builder runs with ``-no_obstruction_aware``, ungated clock buffers
  get a clone for loads beyond a macro, and the hold margin is 0.1 ns.

cscan-r7: hold repair at a margin of 0.2 ns
-------------------------------------------

The tree step stopped twice on the resizer's buffer limit::

    [INFO RSZ-0046] Found 1277 endpoints with hold violations.
    ...
        final |       8 |    1126 |            0 |    +6.7% |  -0.003 |  -0.003 | u_lines.g_line[0].u_sram.u_macro/A_ADDR[4]
    [ERROR RSZ-0060] Max buffer count reached.

The first attempt had a reset tree without delay at its root, whose removal
checks sat inside the margin at about a thousand pins. Two delay cells at the
root moved them out (placed estimate: removal slack 0.19 ns to 0.69 ns), but
the count stayed at 1,277, so most of it was the margin of 0.2 ns itself, now
that the fast corner is timed at 0.88 times the capacitance. With a margin of
0.1 ns the step found 390 endpoints and placed 407 buffers. The run was
stopped after global route to take the tree builder's fix.

cscan-r8: the tree builder's false blockage
-------------------------------------------

The tree builder joins macros and blockages that stand less than a buffer
width apart and moves every buffer inside the joined outline to its edge. In
the partition the east passage's blockage stands 5.9 um from the three
macros, so the joined box covered the channel and the north strip where the
registers are, and 166 of 425 tree buffers sat on its edge, up to 561 um from
their registers. With the builder's own legalization off, detailed placement
legalizes the buffers. The mean insertion delay at the slow corner fell from
1.75 to 1.51 ns at the tree step and to 1.28 ns in the routed views.

========================== ============================ ============================
Figure (flow constraints)  cscan-r6                     cscan-r8
========================== ============================ ============================
clock tree                 setup +0.040, hold +0.200    setup +0.319, hold +0.100
global route, before       setup -0.439, hold -0.376    setup -0.268, hold -0.145
after the repair rounds    setup +0.453, hold +0.199    setup +0.549, hold +0.102
detailed route             0 violations, no antenna     0 violations, no antenna
extracted, before ECO      setup +0.019, hold +0.099    setup +0.737, hold +0.072
after ECO (1 round)        no ECO stage                 setup +0.685, hold +0.072
========================== ============================ ============================

cscan-r6's figures are unscaled and cscan-r8's scaled, so the columns differ
by more than the changes.

Sign-off (run cscan-r8)
-----------------------

``signoff run signoff/cscan.toml`` (whole, without ``--record``) ended
``SIGNOFF FAIL``. It failed on the lock, since the locked limits had gained
the outline goals, which the project took afterwards, on the record, whose
figures moved, and on the pending rows of slack and electrical, which no
longer fail. Sign-off now reads setup 0.780 ns and hold 0.072 ns, within
0.1 ns of the flow's extracted figures, where it read 0.53 ns less than the
flow in cscan-r6. Recovery, slew, load and port skew pass. Power over the
sustained window is 3.81 mW and the IR drop 0.034% on VSS and 0.031% on
VDD_CS. What stays open::

    fail slew/func_cs_on/typ_1p20V_25C: 199.87 ps (at most 150), u_law_end.product_a_high[2]$_DFFE_PN0P_/CLK; 2 of 1088 pins over

``make physical-clock-report`` on this layout puts the two pins under the
law-end gate ``_6230_``, whose leaf net ``clknet_4_9__leaf__3067_`` reaches
232 um round the end of the line and table macros (leaf slew 200 ps at
typical; ``_6228_`` reaches 220 um at 167 ps). The gate's registers stand on
both sides of the macro stack.

========================== ============================ ============================
Sign-off figure            cscan-r6                     cscan-r8
========================== ============================ ============================
setup (slow)               -0.514 ns                    +0.780 ns
hold (fast)                +0.099 ns                    +0.072 ns
recovery                   -0.325 ns                    passes
slew, load                 27 and 6 pins over           none over
port skew (slow)           0.770 ns                     0.333 ns
clock slew (typical)       309 ps, 33 pins              200 ps, 2 pins
mean clock arrival (slow)  1.747 ns                     1.485 ns
cell area                  145,280 um2                  138,517 um2
========================== ============================ ============================

The multiplier path ``u_law_end.cosine`` to ``product_b_high`` that missed by
0.514 ns in cscan-r6 was not logic depth: the flop's Q drove 196 fF at
1.24 ns of slew and two single-strength gates drove 160 fF each at up to
2.0 ns, with a hold delay cell of 0.67 ns in the path. Sign-off's slow corner
scaled those loads by 1.12 where the flow did not, so its repairs left them.
With the flow at sign-off's scaling and long wires buffered, the path passes
without a change to the RTL.

cscan-r9: far leaves cloned
---------------------------

cscan-r9 is cscan-r8 with the far-leaf clones of commit ``32abc6c``, built
by ``make route-top`` before the top started. The tree step cloned five leaf
buffers whose registers reached over 200 um, and the flow's extracted figures
after the ECO stage were setup +0.725 ns and hold +0.055 ns. The timing view
puts the mean insertion delay at 1.271 ns.

``signoff run signoff/cscan.toml`` passed 26 checks, drc and lvs among them.
It failed on the pending rows of slack and electrical, which no longer fail
and are removed, and on the record. Setup is +0.869 ns, hold +0.055 ns,
recovery +1.307 ns and port skew 0.497 ns (limit 0.5). One clock pin stays
open::

    fail slew/func_cs_on/typ_1p20V_25C: 153.37 ps (at most 150), u_law_end.product_a_high[6]$_DFFE_PN0P_/CLK; 1 of 1088 pins over

The clone of gate ``_6230_``'s far leaf still reaches 205 um round the macro
stack. Two further experiments on copies of this placement did not close it:
grouping a leaf's registers by their side of the macros put 197 ps on the
registers of ``_6228_``, and cloning again until no leaf reached 200 um
congested the global route, whose antenna repair then left the routes
unread (EST-0005). Both stay out of the flow.

A third experiment split a long leaf's registers by their side of the
macros before halving them, on a copy of this placement built at four
threads, so its tree differs from cscan-r9's in detail. The flow's figures
after the ECO stage were setup +0.580 ns and hold +0.051 ns, and
``scripts/physical/clock_report.sh`` on that layout read the far pins of
``_6230_`` within 150 ps. A register on a net of gate ``_6228_`` that drives
both buffers and the register (``clknet_2_1_0__3065_``, 220 um), which the
leaf split leaves alone, then saw 267 ps at typical, against 154 ps for the
worst pin of cscan-r9 on the same report. The change stays out of the flow.

