Release 1.5
===========

Release 1.5 is one ``make signoff`` from a clean checkout of commit
``dd00ba2`` with ``HOME`` set to an empty folder, in an empty build folder,
at eight threads. It built both levels from RTL to GDS, ran ``signoff`` on
the partition and then on the top, and ran every own check, in 3 hours 57
minutes, beside a CI run of the same commit and, at its start, experiments
on a copy of the top's placement. It ended with exit status 2. The
partition is cscan-r11 (``cscan-r11.rst``), built again from the same
files: its final netlist is the same file as the working build's, and its
extracted parasitics differ only in their date line. The top is top-r30
(``top-r30.rst``). The RTL is the head's: no commit after ``6ee1e6a``
changed ``rtl/``.

Against release 1.4 (top-r28 and cscan-r10) it takes:

* the law-end unit's smaller work registers (commit ``6ee1e6a``) and the
  assertion held until the reset (``a491d5d``);
* in the partition's tree step, clones of leaf buffers for registers that a
  leaf reaches from over 200 um once the buffers stand on legal sites
  (``6cf9fa1``);
* in the top's flow, antenna cells at the far loads of input-port nets,
  whole routes after each incremental route at global route, a last sizing
  pass there, and one ECO round by sizing on the routed database
  (``7f4de8c``);
* in the top's tree step, a clone of a clock gate for its registers in
  another row of macros (``dd00ba2``).

Sign-off
--------

::

    SIGNOFF PASS cscan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: antenna, slack, levels, record; open: electrical; not applicable: lock, frozen, rebuilt, faults

The partition is signed off. At the top, ``antenna``, ``slack`` and
``levels`` failed only on their rows in ``signoff/pending``, under which
nothing failed any more, and ``record`` on the figures that the new layout
moved: setup slack +0.025 ns against the recorded -1.859 ns, and 6,650
excepted endpoints against 6,614. Once the three rows were removed, two
runs of ``signoff run --record --only`` in the release folder, on the slack,
constrained and exceptions checks and on the power, placement, size, routing
and parasitics checks, wrote the top's figures to ``runs/signoff.csv``, and
a second whole run of the top on the same layout, with the sign-off rows of
``signoff/pending`` and the record of the commit that records this release (``signoff run
signoff/jojoba_dsc.toml --out build/signoff/jojoba_dsc_rerun``), read::

    SIGNOFF OPEN jojoba_dsc (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

========================== ============================ ============================
Figure                     cscan-r11                    top-r30
========================== ============================ ============================
setup (slow)               +0.778 ns                    +0.025 ns
hold (fast)                +0.097 ns                    +0.048 ns
recovery (slow)            +1.609 ns                    +0.663 ns
slew and load (slow)       none over                    80 and 78 pins over
clock slew (typical)       58.1 ps at most              83.2 ps at most, none over
port skew (slow)           0.177 ns                     0.250 ns
routing, DRC, LVS          pass                         pass
antenna                    pass                         pass
IR drop, sustained window  0.027% at worst              0.615% at worst
power, sustained window    3.78 mW                      99.07 mW
gate-level bench           24 of 24                     24 of 24
========================== ============================ ============================

Against release 1.3 (top-r27, the figures that issue 24 holds the release
to), the top's setup went from -0.861 ns to +0.025 ns, the partition's
clock slew from 153 ps to 58.1 ps and its port skew from 0.497 ns to
0.177 ns.

Own checks
----------

::

    own checks failed: physical-flat-timing
    signoff failed: signoff-top own-checks

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,265 flops on 24 chains and 1,100 on 4
four-state reset               PASS
domain-off simulation          PASS, the lines check again after power loss and reload
macro inputs                   PASS at both levels
flat timing                    FAIL, 7 misses, worst setup -1.134 ns, hold -0.022 ns
clock slew at tree pins        PASS, every tree pin within its Liberty limit
IR maps at 1.25 times power    PASS, VDD 0.769%, VSS 0.766%, VDD_CS 0.049% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    PASS, top 52.1% at the start and 56.8% routed; partition
                               52.8% at the start and 62.1% routed
drawing grid                   PASS
stricter antenna deck          PASS, worst ratio 209.1, 8 gates over 200 and none over 220
============================== ============================================================

Every own check's failing case failed as it must. Flat timing's worst setup
is the scan modes' 8 ns bound on ``rst_n``, through the reset bypass into
the partition's reset pins (``u_cscan/u_lines.captured[32]``): the top's
reset tree reaches ``u_pwr.u_reset_bypass`` at 6.425 ns, where one delay
cell of the tree drives 0.273 pF at 1.717 ns of slew, and the partition's
reset tree takes 2.45 ns more. Neither level's own sign-off sees the whole
path. In release 1.4 the same path read -1.651 ns, behind the top's own
-1.956 ns. In the functional modes flat timing reads -0.130 ns at worst
(``u_imaging.u_window.window_tag[71]`` to ``u_imaging.u_lane[1].select_11[0]``),
against +0.025 ns at the top's sign-off on a path beside it. Release 1.3's
flat timing read -1.019 ns at worst, on a functional path, so the worst
setup figure is 0.115 ns worse than release 1.3's (``jojoba_dsc.flat_timing``
in ``signoff/pending``).

``make physical-clock-report`` on the release's layouts read the partition's
1,103 clock sinks at 58 ps of slew at typical at most, with 0.265 ns of skew
over all its registers at the slow corner and no leaf net over 198 um.

Hand-off
--------

``make handoff`` built every view in the release folder, and
``make handoff-checks PIN_ORDER_RUN=top-r30`` wrote ``doc/pin_order.rst``
from top-r30's layout and ran the checks::

    PIN ORDER PASS: 259 pin shapes on the specification's edges
    UPF CHECK PASS: 152 clamps on every partition output, on the UPF's controls, none inside the partition
    VIEWS CHECK PASS: cscan
    views timing: jojoba_dsc_slow_1p08V_125C, worst setup margin 0.741 ns (scan_out[22]), worst hold margin 0.306 ns (m_cs_tdata[27])
    views timing: jojoba_dsc_fast_1p32V_m40C, worst setup margin 2.909 ns (m_cs_tready), worst hold margin 0.123 ns (scan_in[20])
    VIEWS CHECK PASS: jojoba_dsc

``make handoff-cases`` then saw each hand-off check fail on its bad input,
as it must. ``make images`` drew the pictures in ``runs/``, and the IR maps
``runs/ir_*.png`` are this release's (``make physical-ir``).

The ECO's route left three markers of the router's own check beside VDD
stripes in the write buffer's gap, which signoff's ``routing``, ``drc`` and
``lvs`` do not find (``top-r30.rst``).
