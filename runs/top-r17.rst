top-r17: a free strip between the middle banks, and whole routes after each repair (stopped)
=============================================================================================

``make route-top`` at 8 threads on the views of cscan-r5, with three changes
against top-r16:

* The RTL holds the partition in reset for two clocked edges after
  ``pg_sync`` rises (commit ``fb79a01``), since the signoff gate-level bench
  found the partition's registers holding their random start values.
* After global placement the strip between the two middle rows of banks
  (y 794.34 to 834.66 um, beside the write buffer's gap) is blocked, so that
  legalization moves its cells into the channels. In top-r16 the nets of those
  cells, clock nets among them, joined both channels round the macros. The ten
  worst clock nets there had a routed capacitance four to eight times their
  half-perimeter (0.2 fF/um), for example::

      clknet_1_1_0__30184_  0.376 pF over a span of 238 um, y 825.9 to 1030.1
      clknet_5_9_0__30174_  0.331 pF over a span of 253 um, y 822.2 to 1041.4

  The blockage is created after global placement, since the global placer
  counts a blockage's whole area against every fence and stopped on GPL-0301
  (133% in the ingest fence).
* Global route repairs outside the router's incremental mode, in two rounds,
  each followed by a whole route.

============================ ============================ ============================
Figure (flow constraints)    top-r16                      top-r17
============================ ============================ ============================
clock tree                   setup -0.065, hold +0.150    setup -0.073, hold +0.150
global route overflow        21 (11 grid cells)           0
global route, before repair  setup -8.656, hold -2.087    setup -5.342, hold -0.444
round 1, after repair        \-                           setup +0.096 (hold repair on
                                                          1,251 endpoints)
round 1, whole route again   \-                           setup -1.749, hold -0.564
============================ ============================ ============================

Hold on the routed estimate moved from -2.09 to -0.44 ns with the strip free:
the clock nets no longer run round the macros from it. The round's first
repair fixed 301 slew, 119 capacitance and 3 fanout misses with 492 buffers.

The whole route after round 1 took setup from +0.096 to -1.749 ns, so the
routes of nets that the repair had not touched moved as much as the repair
gained. The run was stopped in round 2, and the repairs went back into the
router's incremental mode, which keeps those routes (``top-r18.rst``).
cscan-r5 showed the same on the partition (``cscan-r5.rst``).
