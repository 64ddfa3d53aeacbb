top-l8: global route of the top at eight lanes, without regions
================================================================

The top was synthesised at ``LANES`` 8, placed by the flow's placement stage
with the macros of the plan but no region for any unit, and routed globally
on Metal2 to Metal5 with the layer reserves of ``flow/common/routing.tcl``.
The clock net was routed as a signal net, since no tree existed.

Lines from the placed timing (slow corner, ideal clocks) and the router::

    func_cs_on     setup WNS  -0.241 ns TNS      -4.04 ns (slow), hold WNS  -0.167 ns (fast)
    func_cs_off    setup WNS   0.138 ns TNS       0.00 ns (slow), hold WNS  -0.167 ns (fast)
    Metal2          290062        123727           42.66%             1 /  7 / 2831
    Metal4          713278        150737           21.13%             1 /  7 / 2336
    Total          2584936        799831           30.94%            26 / 16 / 8129
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:28:27

Diagnosis
---------

Of the 8,129 overflowing tracks, 7,405 (91%) lie in x 1,000 to 1,750 and
y 250 to 1,000, the east store column. The congested cells name lane nets
(``u_imaging.u_lane[0].window_points[...]``). Nothing held a unit to its part
of the plan, so the placer spread the imaging logic into the store's channels
and across the east column, and lane nets had to cross the macros vertically,
where Metal5, the only layer over them, runs east-west. The south region and the ingest strip
were left almost empty. The worst setup paths ran from ``m_cs_tready`` through
13 gates of ``u_csout``, with a port buffer driving 74 fF of wire to the
slice.

Fix
---

``LANES`` went to 4 (see ``synth-lanes``), and the plan's regions went into
the flow as fences in ``flow/jojoba_dsc/regions.tcl`` (runs ``top-r1`` on).
The final state of the flow is ``top-r13``.

==================== =========== ===========
Figure               top-l8      top-r13
==================== =========== ===========
Placed WNS (func)    -0.241 ns   -0.176 ns
Overflow             8,129       0
==================== =========== ===========

Not checked: timing at global route, hold after a clock tree.
