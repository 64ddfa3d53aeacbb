Release 1.7
===========

Release 1.7 is the layout of the flow of commit ``f760589``, built in one
release folder from a clean checkout with ``HOME`` set to an empty folder.
Its partition is cscan-r11 (``cscan-r11.rst``), whose final netlist,
abstract and clock latency are again release 1.5's, and its top is top-r32
(``top-r32.rst``), whose routed database reads as top-r30's and top-r31's.
The RTL is release 1.5's. No commit after ``f760589`` changes the flow.

It was made in two parts:

* ``make signoff`` from the clean checkout of ``f3b966f``, at eight
  threads, in an empty build folder: both levels from RTL to the top's
  routed database, and ``signoff`` on the partition. The top's ECO stage
  stopped in its second round on ``EST-0104`` (``top-r32.rst``), and the
  run was stopped.
* The checkout was moved to ``f760589``, which changes
  ``flow/common/eco.tcl`` alone, and the steps of ``make signoff`` were run
  one by one on the build folder, where make redid only the stages whose
  inputs had changed: ``make route-cscan`` at eight threads (the
  partition's ECO stage, finish and views, with the same netlist, abstract
  and clock latency as before), ``make build/jojoba_dsc/final.gds`` at
  twelve threads (the top's ECO stage and finish), ``make signoff-cscan``,
  ``make signoff-top``, and the own checks, some of them side by side.

Against release 1.6 (top-r31 and cscan-r11, commit ``dcfa40e``) it takes
the top's ECO changes of ``4c881d9`` and ``f760589``: a second round of
repair, a delay cell in front of each of the partition's scan inputs, and
the drivers of pins over their slew or load limit sized up within their
family.

Sign-off
--------

::

    SIGNOFF PASS cscan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL jojoba_dsc (not signed off): 28 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, faults

The partition is signed off. At the top ``record`` failed on the figures
that the new layout moved: setup slack +0.284 ns against the recorded
+0.025 ns, and 6,656 excepted endpoints against 6,650. A run of
``signoff run --record --only slack,constrained,exceptions`` in the release
folder wrote the top's figures to ``runs/signoff.csv``, and a second whole
run of the top on the same layout, with the sign-off rows of
``signoff/pending`` and that record (``signoff run signoff/jojoba_dsc.toml
--out build/signoff/jojoba_dsc_rerun``), read::

    SIGNOFF OPEN jojoba_dsc (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

========================== ============================ ============================
Figure                     cscan-r11                    top-r32
========================== ============================ ============================
setup (slow)               +0.778 ns                    +0.284 ns
hold (fast)                +0.097 ns                    +0.052 ns
recovery (slow)            +1.609 ns                    +1.896 ns
removal (fast)             pass                         +1.113 ns
least output margin        pass                         +0.507 ns (``scan_out[22]``)
slew and load (slow)       none over                    35 and 1 pins over
clock slew (typical)       58.1 ps at most              83.2 ps at most, none of 7,165 over
port skew (slow)           0.177 ns                     0.251 ns
routing, DRC, LVS          pass                         pass
antenna                    pass                         pass
IR drop, sustained window  0.027% at worst              0.615% at worst
power, sustained window    3.78 mW                      99.08 mW
gate-level bench           24 of 24                     24 of 24
========================== ============================ ============================

The top's setup path is ``u_imaging.u_window.window_tag[67]`` to
``u_imaging.u_lane[0].select_11[1]``. Slew is over its limit at 35 pins at
the slow corner (80 in release 1.5, 79 in release 1.6), on mux inputs of
the store's read-data selection driven by ``sg13g2_o21ai_1``, whose family
has no larger cell, and load at 1 pin (78 and 79): the output of
``u_store.rd_data[288]``'s register at 300.7 fF against 300 fF, which the
ECO stage's extraction read under the limit. The typical and fast corners
have none over.

Own checks
----------

The own checks ran as the steps of ``make own-checks``, each on its own:
the stricter antenna deck and its case beside ``signoff-top``, flat timing
beside them, the IR maps once the top's first sign-off run had written its
power, and the rest one after another. Every step passed, and every own
check's failing case failed as it must.

============================== ============================================================
Check                          Result
============================== ============================================================
latency                        PASS
scan shift                     PASS, 8,265 flops on 24 chains and 1,100 on 4
four-state reset               PASS
domain-off simulation          PASS
macro inputs                   PASS at both levels
flat timing                    PASS, worst setup +0.084 ns, hold +0.004 ns
clock slew at tree pins        PASS
IR maps at 1.25 times power    PASS, VDD 0.769%, VSS 0.766%, VDD_CS 0.049% (estimate)
TopMetal2 spacing              PASS, 43 polygons
utilization                    PASS, top 52.1% at the start and 56.8% routed; partition
                               52.8% at the start and 62.1% routed
drawing grid                   PASS
stricter antenna deck          PASS, worst ratio 209.1, 8 gates over 200 and none over 220
============================== ============================================================

Flat timing passes: worst setup +0.084 ns on the scan modes' bound from
``rst_n`` into ``u_cscan/u_lines.captured[32]``'s reset pin (release 1.6:
+0.083 ns), +0.130 ns in the functional modes (release 1.6: -0.140 ns),
and worst hold +0.004 ns inside the top (release 1.6: -0.028 ns at
``scan_in[20]``); through the partition's pins hold reads +0.052 ns.

Hand-off
--------

``make handoff`` built every view in the release folder, and
``make handoff-checks PIN_ORDER_RUN=top-r32`` wrote ``doc/pin_order.rst``
from top-r32's layout and ran the checks::

    PIN ORDER PASS: 259 pin shapes on the specification's edges
    UPF CHECK PASS: 152 clamps on every partition output, on the UPF's controls, none inside the partition
    VIEWS CHECK PASS: cscan
    views timing: jojoba_dsc_fast_1p32V_m40C, worst setup margin 2.909 ns (m_cs_tready), worst hold margin 0.154 ns (m_cs_tdata[27])
    views timing: jojoba_dsc_slow_1p08V_125C, worst setup margin 0.730 ns (scan_out[22]), worst hold margin 0.309 ns (m_cs_tdata[27])
    views timing: jojoba_dsc_typ_1p20V_25C, worst setup margin 2.161 ns (m_cs_tready), worst hold margin 0.199 ns (m_cs_tdata[27])
    VIEWS CHECK PASS: jojoba_dsc

``make handoff-cases`` then saw each hand-off check fail on its bad input,
as it must. ``make images`` drew the pictures in ``runs/``, and the IR maps
``runs/ir_*.png`` are this release's (``make physical-ir``).
``make physical-clock-report`` was not run on this release.

The ECO's route left one marker of the router's own check, the Metal4
spacing between VDD and ``clknet_1_1_1__30242_`` at (931.6, 1009.0) um in
the write buffer's gap, as in top-r31; signoff's ``routing``, ``drc`` and
``lvs`` pass.
