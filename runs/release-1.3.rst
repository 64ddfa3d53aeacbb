Release 1.3
===========

Release 1.3 is one ``make signoff`` from a clean checkout of commit
``9fa0427``, in an empty build folder and with an empty ``HOME``. It built
both levels from RTL to GDS, ran ``signoff`` on the partition and then on
the top, and ran every own check, at eight threads, in 3 hours 53 minutes,
for most of which release 1.2's run and an experiment shared the machine.
It ended with exit status 2.

The partition came out as cscan-r9 again, with the same figures, and the
top is top-r27 (``top-r27.rst``). The block is not signed off.

Sign-off
--------

::

    SIGNOFF OPEN cscan (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: clocks, record; open: slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults

The top's clocks check passed every item but the pending row of the top's
clocks, which nothing under it failed any more, and which the commits after
the release remove. With that row removed from ``signoff/pending``, a run of
``signoff run signoff/jojoba_dsc.toml --only clocks`` in the release folder
ended ``PASS  clocks       32 of 32 items passed``. The record failed on one figure: 6,340 excepted
endpoints against 6,366 recorded from top-r24. Two runs of
``signoff run signoff/jojoba_dsc.toml --record --only`` in the release
folder, one on the slack, constrained and exceptions checks and one on the
power, placement, size, routing and parasitics checks, then wrote those
checks' figures from top-r27's layout to ``runs/signoff.csv``.

========================== ============================ ============================
Figure                     cscan-r9                     top-r27
========================== ============================ ============================
setup (slow)               +0.869 ns                    -0.861 ns, 44 endpoints
hold (fast)                +0.055 ns                    +0.022 ns
recovery                   +1.307 ns                    +3.709 ns
slew and load (slow)       none over                    92 and 103 pins over
clock slew (typical)       153 ps at 1 pin              79.7 ps at most, none over
port skew (slow)           0.497 ns                     0.224 ns
routing, antenna, DRC, LVS pass                         pass
IR drop, sustained window  VSS 0.050%, VDD_CS 0.030%    VDD 0.622%, VSS 0.621%
power, sustained window    3.83 mW                      99.7 mW
========================== ============================ ============================

Against release 1.1 (top-r24), the top's clocks now pass, setup is
0.106 ns worse on the same path, hold is 0.006 ns closer to its limit, and
the slew and load misses on the store's buses are 92 and 103 pins against
98 and 127.

Own checks
----------

::

    own checks failed: physical-flat-timing
    signoff failed: signoff-top own-checks

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,167 flops on 24 chains and 1,088 on 4
four-state reset               PASS
domain-off simulation          PASS, the lines check again after power loss and reload
flat timing                    FAIL, 7 misses, worst setup -1.019 ns, hold -0.023 ns
clock slew at tree pins        PASS, every tree pin within its Liberty limit
IR maps at 1.25 times power    PASS, VDD 0.777%, VSS 0.776%, VDD_CS 0.054% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    PASS, top 56.7% and partition 62.4% of the core routed
drawing grid                   PASS
stricter antenna deck          PASS, worst ratio 200.9, 2 gates over 200 and none over 220
============================== ============================================================

Every own check's failing case failed as it must. Flat timing's worst hold
is ``u_store.newest_half`` to ``u_ingest.wb_addr[8]`` in ``scan_shift`` and
the functional modes, a path inside the top that the top's own sign-off
reads no worse than +0.022 ns.

Hand-off
--------

``make handoff`` built every view in the release folder, and
``make handoff-checks PIN_ORDER_RUN=top-r27`` wrote ``doc/pin_order.rst``
from top-r27's layout and ran the checks::

    PIN ORDER PASS: 259 pin shapes on the specification's edges
    UPF CHECK PASS: 152 clamps on every partition output, on the UPF's controls, none inside the partition
    VIEWS CHECK PASS: cscan
    VIEWS GEOMETRY PASS: 248 pins and the obstructions of 7 layers match the layout
    views timing: jojoba_dsc_fast_1p32V_m40C, worst setup margin 2.841 ns (m_cs_tready), worst hold margin -0.009 ns (m_pix_tdata[63])
    FAIL timing: 25 port margins below 0: {m_pix_tdata[10] hold -0.000 ns at jojoba_dsc_fast_1p32V_m40C} ...
    VIEWS CHECK FAIL: jojoba_dsc timing

The top's fast view gives ``m_pix_tdata[63]`` a clock to output of
1.542 ns, and the check takes the clock's latency at 1.501 ns, an estimate
that scales the clock tree's paths, so the hold margin reads -0.009 ns.
signoff's output hold check reads +0.071 ns at the fast corner on the same
layout. Release 1.1's views passed the same check. The miss stays in
``signoff/pending`` (``jojoba_dsc.views_hold``).

``make handoff-cases`` then saw each hand-off check fail on its bad input,
as it must.
