Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean checkout of commit
``003f758``, in an empty build folder and with an empty ``HOME``. It built
both levels from RTL to GDS, ran ``signoff`` on the partition and then on
the top, and ran every own check, at eight threads, in 3 hours 15 minutes.

The partition came out as cscan-r9, with the same figures, and the top as
top-r23, which the same commit had built in the working build. The block is
not signed off.

Sign-off
--------

::

    SIGNOFF OPEN cscan (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN jojoba_dsc (not signed off): 25 passed; open: slack, clocks, electrical, levels, record; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the release folder, and passes in
the working checkout. The top's record is open because ``runs/signoff.csv`` held top-r18's figures at
that commit. The working checkout's sign-off run of top-r23 with
``--record`` has since written the same figures there.

========================== ============================ ============================
Figure                     cscan-r9                     top-r23
========================== ============================ ============================
setup (slow)               +0.869 ns                    -1.033 ns, 67 endpoints
hold (fast)                +0.055 ns                    -0.002 ns, 1 endpoint
recovery                   +1.307 ns                    passes
slew and load              none over                    92 and 127 pins over
clock slew (typical)       153 ps at 1 pin              468 ps at 136 pins
port skew (slow)           0.497 ns                     0.298 ns
routing, antenna, DRC, LVS pass                         pass
IR drop, sustained window  VSS 0.050%, VDD_CS 0.030%    VDD 0.629%, VSS 0.626%
power, sustained window    3.83 mW                      100.4 mW
========================== ============================ ============================

Own checks
----------

The own checks ran on the release's final netlists and layouts. Every
check's failing case failed as it must. The run ended with::

    own checks failed: physical-antenna-strict physical-flat-timing
    signoff failed: own-checks

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,167 flops on 24 chains and 1,088 on 4
four-state reset               PASS
domain-off simulation          PASS, the lines check again after power loss and reload
flat timing                    FAIL, 7 misses, worst setup -1.182 ns, hold -0.037 ns
clock slew at tree pins        PASS, every tree pin within its Liberty limit
IR maps at 1.25 times power    PASS, VDD 0.787%, VSS 0.783%, VDD_CS 0.054% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    PASS, top 56.7% and partition 62.4% of the core routed
drawing grid                   PASS
stricter antenna deck          FAIL, 4 gates over 220, worst 372.4, north of the partition
============================== ============================================================

From the IR check's table::

    level       net      taps  power mW  worst mV  worst %  share %
    jojoba_dsc  VDD         5    121.00      9.44    0.787     1.50
    jojoba_dsc  VDD_CS      4      4.79      0.20    0.017     1.50
    jojoba_dsc  VSS         5    126.00      9.40    0.783     1.50
    cscan       VSS        19      4.79      0.75    0.063     0.50
    cscan       VDD_CS     18      4.79      0.44    0.037     0.50

The maps are ``ir_VDD.png``, ``ir_VDD_CS.png`` and ``ir_VSS.png``.

Hand-off
--------

``make handoff`` then built the views of both levels in the same folder in
1 minute 39 seconds: GDS, netlist, SPEF at each corner, LEF, Liberty at each
corner, the SDC of every mode and the UPF. ``make -k handoff-checks`` read
them::

    PIN ORDER PASS: 259 pin shapes on the specification's edges
    UPF CHECK PASS: 152 clamps on every partition output, on the UPF's controls, none inside the partition
    VIEWS CHECK PASS: cscan
    FAIL outline: abstract 3045.0 x 2030.0 um, layout from (0.000, -5.000) to (3045.000, 2030.000)
    VIEWS TIMING PASS: every budgeted arc of 3 views within its port budget, 9 ports with a difference written down
    VIEWS CHECK FAIL: jojoba_dsc obstructions outline

The top's outline fails because the via of each south VDD and VSS tap
reaches 5 um below the die on TopMetal1 and TopMetal2 (``signoff/pending``,
``doc/integration.rst``). The top's Liberty arcs meet every port budget that
the SDC assumes, and the nine ports without a budgeted arc (the supplies,
the resets and ``cs_pwr_good`` under ``set_max_delay``, the test controls
and the constant ``m_pix_tuser[15]``) are listed by the check.

