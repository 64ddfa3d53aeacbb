Release 1.4
===========

Release 1.4 is one ``make signoff`` from a clean checkout of commit
``39805c4`` with an empty ``HOME``, in an empty build folder, at eight
threads. It built both levels from RTL to GDS, ran ``signoff`` on the
partition and then on the top, and ran every own check, in 3 hours 21
minutes, beside a CI run and the checks of the RTL. It ended with exit
status 2. The partition is cscan-r10 and the top top-r28
(``top-r28.rst``). The block is not signed off.

The release carries four RTL repairs, each with a check that failed before
it and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Repair
     - Failed before
     - Passes after
   * - law-end queue (``cscan_law_end``)
     - bench ``short_laws``: beat 1 of the line 0000ffff0000ffff, model
       031b0000031b0000
     - bench 16 of 16, partition unit bench 10 of 10
   * - per-half law count (``ingest``, ``hcoord``)
     - bench ``waiting_sector``: 12,157 beats of the image differ
     - bench 16 of 16
   * - register port capture (``reg_file``, ``power_seq``, ``cscan_out``)
     - ``crossings`` with the narrowed waiver: 68 unlisted crossings into
       ``u_regs.state``, ``ack_toggle`` and ``ack_rdata``
     - ``crossings`` 19 of 19 on top-r28
   * - retained macro inputs (``vcoord``, ``cscan_table``, ``cscan_regs``)
     - ``make macro-inputs``: 13 registers at the top and 72 in the partition
     - ``make macro-inputs`` on both final netlists

The crossing runs before the repair read a database made from the
synthesis netlist, with stub views of the partition. The other checks
before the repairs ran on the RTL and netlists of the commits before them.

Sign-off
--------

::

    SIGNOFF FAIL cscan (not signed off): 27 passed; failed: record; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL jojoba_dsc (not signed off): 24 passed; failed: gatesim, antenna, record; open: slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults

Both records failed on figures that moved with the new layouts (the
partition's setup slack, cell area, power, wire length and timed endpoints,
the top's setup slack and excepted endpoints). Four runs of
``signoff run --record --only`` in the release folder, on the slack,
constrained and exceptions checks and on the power, placement, size, routing
and parasitics checks of each level, then wrote the layouts' figures to
``runs/signoff.csv``.

The top's gate-level bench failed in all 24 runs on the law-end queue's
assertion, which sampled the partition RTL's random start values before the
reset. Commit ``a491d5d`` holds it until the reset, and ``signoff run
signoff/jojoba_dsc.toml --only gatesim`` at that commit, on the release's
layouts, passed 24 of 24. The partition's netlist from ``a491d5d`` differs
from the release's in 19 cells, so the release's partition is of the earlier
netlist. The top's antenna miss is one scan net, ``net47``, that the route's
antenna rounds left (``top-r28.rst``).

========================== ============================ ============================
Figure                     cscan-r10                    top-r28
========================== ============================ ============================
setup (slow)               +0.330 ns                    -1.859 ns, 89 endpoints
hold (fast)                +0.042 ns                    +0.010 ns
recovery                   +0.330 ns                    +1.803 ns
slew and load (slow)       none over                    86 and 99 pins over
clock slew (typical)       274 ps at 1 pin              87.2 ps at most, none over
port skew (slow)           0.693 ns                     0.301 ns
routing, DRC, LVS          pass                         pass
antenna                    pass                         1 net over (net47)
IR drop, sustained window  0.049% at worst              0.630% at worst
power, sustained window    4.09 mW                      100.9 mW
========================== ============================ ============================

The partition's clock slew and port skew come from one register,
``u_law_end.take_a``, on a leaf buffer 208 um away across the table macro's
row. Against release 1.3, the partition's setup slack fell from +0.869 ns
to +0.330 ns and its cells grew by 68 registers, most of them the law-end
queue. The top's setup fell from -0.861 ns to -1.859 ns, on the store's
bank address nets, after the global route's last slew and load repair moved
a cell by 219 um.

Own checks
----------

::

    own checks failed: physical-flat-timing physical-utilization physical-antenna-strict
    signoff failed: signoff-cscan signoff-top own-checks

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,321 flops on 24 chains and 1,156 on 4
four-state reset               PASS
domain-off simulation          PASS, the lines check again after power loss and reload
macro inputs                   PASS at both levels
flat timing                    FAIL, 11 misses, worst setup -1.956 ns, hold -0.039 ns
clock slew at tree pins        PASS, every tree pin within its Liberty limit
IR maps at 1.25 times power    PASS, VDD 0.788%, VSS 0.782%, VDD_CS 0.060% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    FAIL, the partition starts at 53.4% against 52%; top 52.1%
drawing grid                   PASS
stricter antenna deck          FAIL, 2 gates at a Metal2 ratio of 502.4, on net47
============================== ============================================================

Every own check's failing case failed as it must. The partition's starting
utilization grew with the law-end queue, and its outline is at the die-area
goal of its limits, so it cannot grow. The floorplan check of
``make ci-flow`` waives that miss through its row in ``signoff/pending``.

Hand-off
--------

``make handoff`` built every view in the release folder, and
``make handoff-checks PIN_ORDER_RUN=top-r28`` wrote ``doc/pin_order.rst``
from top-r28's layout and ran the checks::

    PIN ORDER PASS: 259 pin shapes on the specification's edges
    UPF CHECK PASS: 152 clamps on every partition output, on the UPF's controls, none inside the partition
    VIEWS CHECK PASS: cscan
    views timing: jojoba_dsc_fast_1p32V_m40C, worst setup margin 3.017 ns (m_cs_tready), worst hold margin 0.118 ns (scan_in[20])
    VIEWS CHECK PASS: jojoba_dsc

The top's views now pass the timing check that release 1.3's failed by up
to 0.009 ns. ``make handoff-cases`` then saw each hand-off check fail on
its bad input, as it must. ``make images`` drew the pictures in ``runs/``,
and the IR maps ``runs/ir_*.png`` are this release's.

Not done: an ECO of the top's routed database for the antenna net and the
setup paths, and the partition's far clock leaf. Each is listed in
``signoff/pending``.
