Release 1.6
===========

Release 1.6 is one ``make signoff`` from a clean checkout of commit
``dcfa40e`` with ``HOME`` set to an empty folder, in an empty build folder,
at eight threads. It built both levels from RTL to GDS, ran ``signoff`` on
the partition and then on the top, and ran every own check, in 3 hours 51
minutes, beside the experiments x20 and x21 (``top-r31.rst``). It ended
with exit status 2, on the own check ``physical-flat-timing`` alone. The
partition is cscan-r11 again (``cscan-r11.rst``): its final netlist is the
same as release 1.5's. The top is top-r31 (``top-r31.rst``): its routed
database is byte for byte top-r30's, and only its ECO stage differs. The
RTL is release 1.5's.

Against release 1.5 (top-r30 and cscan-r11) it takes one change of the
top's ECO stage (``dcfa40e``): a ``sg13g2_buf_8`` beside the last delay
cell at the root of each reset tree, which drives the route to the tree's
first buffers in that cell's place, and a setup margin of 0.3 ns in place
of 0.05 ns for the repair by sizing.

Sign-off
--------

::

    SIGNOFF PASS cscan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN jojoba_dsc (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

The partition is signed off. The top's run passed ``record`` as it stood,
so no record run followed.

========================== ============================ ============================
Figure                     cscan-r11                    top-r31
========================== ============================ ============================
setup (slow)               +0.778 ns                    +0.015 ns
hold (fast)                +0.097 ns                    +0.047 ns
recovery (slow)            +1.609 ns                    +1.873 ns
removal                    pass                         +1.111 ns
slew and load (slow)       none over                    79 and 79 pins over
clock slew (typical)       58.1 ps at most              83.2 ps at most, none over
port skew (slow)           0.177 ns                     0.245 ns
routing, DRC, LVS          pass                         pass
antenna                    pass                         pass
IR drop, sustained window  0.027% at worst              0.615% at worst
power, sustained window    3.78 mW                      99.07 mW
gate-level bench           24 of 24                     24 of 24
========================== ============================ ============================

The top has one pin more over its load limit than release 1.5 (78), and
one fewer over its slew limit (80).

Own checks
----------

``make signoff`` listed ``own-checks`` as its one failed step, on
``physical-flat-timing``.

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,265 flops on 24 chains and 1,100 on 4
four-state reset               PASS
domain-off simulation          PASS
macro inputs                   PASS at both levels
flat timing                    FAIL, 7 misses, worst setup -0.140 ns, hold -0.028 ns
clock slew at tree pins        PASS
IR maps at 1.25 times power    PASS, VDD 0.769%, VSS 0.766%, VDD_CS 0.049% (estimate)
TopMetal2 spacing              PASS
utilization                    PASS, top 52.1% and partition 52.8% at the start
drawing grid                   PASS
stricter antenna deck          PASS, worst ratio 209.1
============================== ============================================================

Every own check's failing case failed as it must. Flat timing's scan-mode
bound from ``rst_n`` through the reset bypass into the partition's reset
pins, -1.134 ns in release 1.5, reads +0.083 ns: the reset reaches the
bypass at 5.207 ns in place of 6.425 ns. The worst setup, -0.140 ns, is in
the functional modes (``u_imaging.u_window.capture_law_phase[1]`` to
``window_points[247]``, +0.015 ns at the top's sign-off), and the worst
hold, -0.028 ns, is at ``scan_in[20]`` into the scan input of
``u_cscan/u_samples.sample_data[12]``. Release 1.3's flat timing read
-1.019 ns and -0.023 ns, so hold is 0.005 ns worse than release 1.3's
(``jojoba_dsc.flat_timing`` in ``signoff/pending``).

Hand-off
--------

``make handoff`` built every view in the release folder, and
``make handoff-checks PIN_ORDER_RUN=top-r31`` wrote ``doc/pin_order.rst``
from top-r31's layout and ran the checks. The pin order, UPF and views
checks passed at both levels; the top's views read a worst setup margin of
0.741 ns (``scan_out[22]``) and a worst hold margin of 0.306 ns at the slow
corner, and 2.908 ns and 0.124 ns (``scan_in[20]``) at the fast corner.

``make handoff-cases`` then saw each hand-off check fail on its bad input,
as it must, and ``make physical-clock-report`` ran on the release's
layouts. ``make images`` drew the pictures in ``runs/``, and the IR maps
``runs/ir_*.png`` are this release's (``make physical-ir``).

The ECO's route left one marker of the router's own check, the Metal4
spacing between VDD and ``clknet_1_1_1__30242_`` at (931.6, 1009.0) um in
the write buffer's gap (``top-r31.rst``); signoff's ``routing``, ``drc``
and ``lvs`` pass.
