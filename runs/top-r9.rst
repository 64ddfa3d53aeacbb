top-r9: a 100 um gap and a 700 x 80 um clamp box
=================================================

The gap between the store columns became 100 um (east column at x 985), where
the write buffer fills 55%, and the clamp box 700 x 80 um.

Lines from the placed timing and the worst path::

    func_cs_on     setup WNS  -0.827 ns TNS    -19.41 ns (slow), hold WNS  -0.125 ns (fast)
     2    0.014    0.166    0.224    5.269 ^ _56541_/Y (sg13g2_nor2_2)
     1    0.017    0.070    0.152    8.084 ^ rebuffer5867/X (sg13g2_buf_2)
     1    0.030    0.125    0.353    8.875 v _57693_/X (sg13g2_mux2_2)
                                    -0.827   slack (VIOLATED)

Diagnosis
---------

The same kind of chain appeared, 23 buffers within 40 um of each other, from
5.27 to 8.08 ns. The lanes stood at
58.8% and the clamps at 57.5%, so neither box could grow without the other
passing 60%.

Fix
---

The clamp box is 640 x 90 um again, and the lanes abut it and the store's halo
without the 10 um gaps that had been left for buffers, which gives them 58.3%
(``top-r10``).

Not checked: global route, which was stopped for the next run.
