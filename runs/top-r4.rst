top-r4: placed for wire length, without timing repair
=====================================================

The clamps stood in a 640 x 90 um box at the east end, the write buffer in the
gap between the store columns, and global placement ran for wire length (see
``top-r3``). Only slew, capacitance and fanout were repaired.

The worst path, in ``func_cs_on`` and ``func_cs_off`` (fanout, capacitance in
pF, slew, delay, time)::

     2    0.054    0.289    0.513    0.513 v u_imaging.u_issue.rd_bank_en[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8    0.277    1.430    1.034    1.547 v fanout4508/X (sg13g2_buf_1)
     3    0.095    0.916    1.642    3.189 ^ _48145_/Y (sg13g2_inv_1)
     2    0.116    1.588    1.459   10.755 v _47370_/Y (sg13g2_nand3_1)
     1    0.121    1.034    1.416   12.171 ^ _47448_/Y (sg13g2_nand2_1)
                   0.168    0.004   12.706 ^ u_store.g_bank[0].u_sram.u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                    -4.744   slack (VIOLATED)

Diagnosis
---------

The write buffer's path from the issue register to the banks' enables was now
about 2.5 mm of wire instead of 3.5, but it and every other long path were built of
the smallest gates: single-drive buffers on 277 fF, an inverter with a 1.4 ns
input slew, a three-input NAND driving 116 fF. Repair of slew and fanout does
not size for timing, and nothing else did.

Fix
---

The top's placement stage repairs setup on the legal placement
(``PLACE_REPAIR_TIMING = 1`` in ``flow/jojoba_dsc/config.mk``), then legalizes
again, as the stock flow does after placement.

================== =========== =========== ===========
Mode               WNS (ns)    TNS (ns)    next: r5
================== =========== =========== ===========
func_cs_on         -4.744      -844.47     -0.293
func_cs_off        -4.744      -327.17     -0.280
scan_shift         -0.916      -3.93       1.858
scan_capture       -4.744      -848.40     -0.293
================== =========== =========== ===========

Not checked: global route.
