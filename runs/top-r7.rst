top-r7: two repair passes, words still under the store
======================================================

This run kept the write buffer's words in the south region, went back to the
640 x 90 um clamp box and repaired setup in two passes, to tell the effect of
each change apart.

Lines from the placed timing, the second repair pass and the router::

    func_cs_on     setup WNS  -0.098 ns TNS     -0.43 ns (slow), hold WNS  -0.091 ns (fast)
    func_cs_off    setup WNS  -0.098 ns TNS     -0.35 ns (slow), hold WNS  -0.091 ns (fast)
        final |       3 |      20 |       10 |      0 |     4 |    +0.0% |   -0.296 |       -0.5 |       -0.9 |      5 | u_cscan/scan_en
    Total          2272334        828306           36.45%            16 / 25 / 19972

Diagnosis
---------

The second pass brought every functional mode within 0.1 ns, so the early stop
of ``top-r6`` was the repair's, not the placement's. The overflow stayed at
19,972, over the same macros, so it comes from the words' place alone. The
repair's worst endpoint, ``u_cscan/scan_en``, exists only in the flow
constraints, which time ``scan_en`` at the functional clock with 40% of its
period as input delay.

Fix
---

The write buffer went whole into a widened gap between the store columns
(``top-r8``), and the two repair passes stayed.

Not checked: the flow-only ``scan_en`` path, which no sign-off mode has.
