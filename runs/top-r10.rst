top-r10: compact clamps, repair before legalization
====================================================

The clamp box was 640 x 90 um again and the lanes abutted it and the store's
halo, at 58.3%. Setup was repaired in two passes, both on the placement
before the final legalization.

Lines from the repair and the placed timing::

        final |      14 |      18 |        7 |      0 |     7 |    -0.0% |   -0.172 |       -0.3 |       -0.5 |      5 | u_cscan/scan_en
    func_cs_on     setup WNS  -0.767 ns TNS     -3.58 ns (slow), hold WNS  -0.103 ns (fast)

Diagnosis
---------

The repair ended at -0.17 ns, but after legalization the slice's paths from
``m_cs_tready`` stood at -0.77 ns. The repair adds and sizes cells where they
overlap others, and in the crowded clamp box legalization moved them away
from the nets they were sized for. One more repair pass on the legalized
database, followed by legalization that moved no cell further than 11 um,
gave -0.18 ns.

Fix
---

Each repair pass is followed by its own legalization (``top-r11``).

Not checked: global route, which was stopped for the next run.
