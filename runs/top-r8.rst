top-r8: the write buffer in a wider gap
=======================================

The east store column moved 40 um east (x 1,000), so the gap between the
columns grew from 75 to 115 um and took the whole write buffer at 47%. To keep
the lanes under 60% in their narrower region, the clamp box became
800 x 70 um. The floorplan check passed in every region.

Lines from the placed timing, the check and the worst path::

    func_cs_on     setup WNS  -0.886 ns TNS    -13.79 ns (slow), hold WNS  -0.097 ns (fast)
    pass regions: write_buffer from (891, 256) to (994, 1373): 54427 um2 of cells in 115702 um2, 47.0%, at most 60
    pass regions: lanes from (1801, 544) to (3024, 1198): 468596 um2 of cells in 800722 um2, 58.5%, at most 60
     2    0.011    0.211    0.207    5.094 ^ _56539_/Y (sg13g2_nand3_1)
     1    0.007    0.065    0.193    5.288 ^ rebuffer5943/X (sg13g2_buf_1)
     1    0.003    0.036    0.099    8.343 ^ rebuffer5803/X (sg13g2_buf_1)
                                    -0.886   slack (VIOLATED)

Diagnosis
---------

Only ``m_cs_tready`` into ``u_csout`` failed. The repair had strung 27
single-drive buffers in series on that path, 3 ns of delay. With the slice
spread over a box 800 um long, the select net that ``m_cs_tready`` drives
fans out across the whole box, and the repair shielded its branches with
chains. Removing the chains afterwards made the path worse
(-1.10 ns), because the select net then lost its drive, and so did repairing
without buffering (-0.82 ns).

Fix
---

The clamp box went back towards the compact 640 x 90 um of ``top-r5`` and
``top-r7``, in two steps (``top-r9``).

Not checked: global route, which was stopped for the next run.
