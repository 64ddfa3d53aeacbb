Release 1.2
===========

Release 1.2 is one ``make signoff`` from a clean checkout of commit
``6012c16``, in an empty build folder and with an empty ``HOME``. It built
both levels from RTL to GDS, ran ``signoff`` on the partition and then on
the top, and ran every own check, at eight threads, in 3 hours 20 minutes,
for part of which another release run and an experiment shared the
machine. It ended with exit status 2.

The partition came out as cscan-r9 again, with the same figures, and the
top is top-r26 (``top-r26.rst``). The block is not signed off. Release 1.3
(``release-1.3.rst``) followed it on the same day.

Sign-off
--------

::

    SIGNOFF OPEN cscan (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical, levels; not applicable: lock, frozen, rebuilt, faults

The top's record failed on one figure: 6,382 excepted endpoints against
6,366 recorded from top-r24, outside the tolerance of 2%. Its setup figure
(-0.886 ns against -0.755 ns recorded) stayed within its tolerance. The
record was not written again from this run.

========================== ============================ ============================
Figure                     cscan-r9                     top-r26
========================== ============================ ============================
setup (slow)               +0.869 ns                    -0.886 ns, 50 endpoints
hold (fast)                +0.055 ns                    +0.005 ns
recovery                   +1.307 ns                    +3.912 ns
slew and load (slow)       none over                    101 and 91 pins over
clock slew (typical)       153 ps at 1 pin              220 ps at 3 pins
port skew (slow)           0.497 ns                     0.241 ns
routing, antenna, DRC, LVS pass                         pass
IR drop, sustained window  VSS 0.050%, VDD_CS 0.030%    VDD 0.621%, VSS 0.619%
power, sustained window    3.83 mW                      99.5 mW
========================== ============================ ============================

Against release 1.1 (top-r24), setup is 0.131 ns worse on the same path
(``u_imaging.u_window.window_tag[71]`` to
``u_imaging.u_lane[1].select_11[0]``), hold is 0.023 ns closer to its
limit, and the three clock pins over 150 ps are the same three registers on
``clknet_4_2_1_clk_regs``, now at up to 220 ps.

Own checks
----------

::

    own checks failed: physical-antenna-strict physical-flat-timing
    signoff failed: signoff-top own-checks

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,167 flops on 24 chains and 1,088 on 4
four-state reset               PASS
domain-off simulation          PASS
flat timing                    FAIL, 7 misses, worst setup -1.046 ns, hold -0.030 ns
clock slew at tree pins        PASS
IR maps at 1.25 times power    PASS, VDD 0.776%, VSS 0.773%, VDD_CS 0.054% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    PASS, top 56.7% and partition 62.4% of the core routed
drawing grid                   PASS
stricter antenna deck          FAIL, 2 gates at a ratio of 239.3 against 220
============================== ============================================================

With each partition output's clamp beside its pin, the stricter deck no
longer finds the clamps north of the partition. It finds two gates inside
the macro ``u_vcoord.g_grid[0].u_sram.u_macro``, at (474.6, 1839.0) and
(474.6, 1841.0) um, 43 um above its pin edge, over the limit on Metal3 and
every layer above it; which of the macro's pins they belong to was not
traced. Every own check's failing case failed as it must.

Hand-off
--------

The hand-off views and their checks were not built from this release; they
were built from release 1.3.
