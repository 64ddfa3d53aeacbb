Release 1.1
===========

Release 1.1 is one ``make signoff`` from a clean checkout of commit
``01bb3a6``, in an empty build folder and with an empty ``HOME``. It built
both levels from RTL to GDS, ran ``signoff`` on the partition and then on
the top, and ran every own check, at eight threads, in 2 hours 44 minutes.
It ended with exit status 2.

The partition came out as cscan-r9 again, with the same figures, and the
top is top-r24 (``top-r24.rst``). The block is not signed off.

Sign-off
--------

::

    SIGNOFF OPEN cscan (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical, levels; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the release folder. The top's
record failed because ``runs/signoff.csv`` held top-r23's figures: setup
-0.755 ns against -1.033 ns recorded, and 6,366 excepted endpoints against
6,384. Two runs of ``signoff run signoff/jojoba_dsc.toml --record --only``
in the release folder, one on the slack, constrained and exceptions checks
and one on the power, placement, size, routing and parasitics checks, then
wrote those checks' figures from top-r24's layout to ``runs/signoff.csv``.
The bench figures there come from the RTL, which did not change.

========================== ============================ ============================
Figure                     cscan-r9                     top-r24
========================== ============================ ============================
setup (slow)               +0.869 ns                    -0.755 ns, 55 endpoints
hold (fast)                +0.055 ns                    +0.028 ns
recovery                   +1.307 ns                    +3.589 ns
slew and load              none over                    98 and 127 pins over
clock slew (typical)       153 ps at 1 pin              203 ps at 3 pins
port skew (slow)           0.497 ns                     0.280 ns
routing, antenna, DRC, LVS pass                         pass
IR drop, sustained window  VSS 0.050%, VDD_CS 0.030%    VDD 0.620%, VSS 0.619%
power, sustained window    3.83 mW                      99.5 mW
========================== ============================ ============================

Against release 1.0 (top-r23), hold now passes, setup is 0.278 ns better,
and the clock pins over 150 ps fell from 136 at up to 468 ps to 3 at up to
203 ps, since the far leaves under the store's read-data clock gates moved
to their registers.

Own checks
----------

The own checks ran on the release's final netlists and layouts. Every
check's failing case failed as it must, the layer RC fit's among them. The
run ended with::

    own checks failed: physical-antenna-strict physical-flat-timing
    signoff failed: signoff-top own-checks

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,167 flops on 24 chains and 1,088 on 4
four-state reset               PASS
domain-off simulation          PASS, the lines check again after power loss and reload
flat timing                    FAIL, 7 misses, worst setup -0.929 ns, hold -0.015 ns
clock slew at tree pins        PASS, every tree pin within its Liberty limit
IR maps at 1.25 times power    PASS, VDD 0.775%, VSS 0.774%, VDD_CS 0.054% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    PASS, top 56.6% and partition 62.4% of the core routed
drawing grid                   PASS
stricter antenna deck          FAIL, 4 gates over 220, worst 370.6, north of the partition
============================== ============================================================

From the IR check's table::

    level       net      taps  power mW  worst mV  worst %  share %
    jojoba_dsc  VDD         5    120.00      9.30    0.775     1.50
    jojoba_dsc  VDD_CS      4      4.79      0.20    0.017     1.50
    jojoba_dsc  VSS         5    124.00      9.28    0.773     1.50
    cscan       VSS        19      4.79      0.75    0.063     0.50
    cscan       VDD_CS     18      4.79      0.44    0.037     0.50

The maps are ``ir_VDD.png``, ``ir_VDD_CS.png`` and ``ir_VSS.png``.

Hand-off
--------

``make handoff`` then built the views of both levels in the same folder in
1 minute 37 seconds. ``make -k handoff-checks PIN_ORDER_RUN=top-r24`` read
them, and ``doc/pin_order.rst`` is the table that it wrote::

    PIN ORDER PASS: 259 pin shapes on the specification's edges
    UPF CHECK PASS: 152 clamps on every partition output, on the UPF's controls, none inside the partition
    VIEWS CHECK PASS: cscan
    VIEWS GEOMETRY PASS: 248 pins and the obstructions of 7 layers match the layout
    VIEWS TIMING PASS: every budgeted arc of 3 views within its port budget, 9 ports with a difference written down
    VIEWS CHECK PASS: jojoba_dsc

The top's outline now passes: the south taps' vias lie inside the die.

``make -k handoff-cases`` failed every case as it must but one. The pin
order case, which moves ``m_cs_tvalid`` onto the notch's east face, put it
2 um west of that face, so the check also failed its outline item and
reported the case as not failing as expected. The case failed the same way
on top-r23's layout, so it had not been run since the outline item came in.
The case now finds the face from the die's outline (commit ``e35cc4c``),
and fails east and south alone on top-r23's layout.

After the release
-----------------

The commits after ``01bb3a6`` change the flow (``top-r25.rst``): each
partition output's clamp is placed beside its pin, the top sizes its cells
once more at global route on the layer RC fitted to extraction, the clamps
are held from repair with their nets, and the global route stops on any
cell input that a repair leaves unconnected. top-r25, a ``make signoff`` of
the second of those commits, read setup -0.119 ns at one endpoint, but its
netlist had two undriven clamp enables, which the last two commits fix.
Those commits have not been through a release run.
