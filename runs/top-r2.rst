top-r2: first placement with the plan's regions
================================================

Six fences held the units (ingest strip, write buffer in the southwest corner,
south region, a clamp band along the whole 1,100 um of the partition's north
edge, lanes, generator), the capture flops stood in front of their pins, and
timing-driven global placement only weighted the nets. Repair covered slew,
capacitance and fanout alone. The lane nets stayed in the lane region, and the
channels held only the capture flops.

Lines from the placed timing and the worst path (slow corner, ideal clocks;
fanout, capacitance in pF, slew, delay, time)::

    func_cs_on     setup WNS  -4.659 ns TNS  -1244.37 ns (slow), hold WNS  -0.102 ns (fast)
    func_cs_off    setup WNS  -2.941 ns TNS   -541.81 ns (slow), hold WNS  -0.102 ns (fast)
     1    0.006    0.037    0.008    4.358 ^ m_cs_tready (in)
     3    0.181    1.133    0.831    5.189 ^ input16523/X (sg13g2_buf_1)
     5    0.130    0.819    0.682    6.937 ^ fanout18068/X (sg13g2_buf_1)
                                    -4.659   slack (VIOLATED)

The paths that followed, by unit: ``rd_bank_en`` of the issue stage to the
banks' enables (-2.94 ns), the issue stage's fit check to the skid buffer
(-2.51 ns), ``u_regs.cfg_law_count_m1`` to ``u_hcoord`` (-2.11 ns) and the
window's law-slot rotation (-1.44 ns).

Diagnosis
---------

The C-scan slice was spread along the 1,100 um band, so the port buffer of
``m_cs_tready`` drove 181 fF and its fanout buffers 130 fF each, ahead of the
slice's 13 gates. The write buffer's choice of word depends on ``rd_bank_en``,
the issue register's banks of the same cycle, and drives the banks' enables:
that path ran from the lanes at (1,700, 1,156) to the buffer at (382, 120) and
back up to bank 5, about 3.5 mm in one cycle. The configuration path went
through an inverter that drives loads in the ingest and lane regions. The rule
that lets a cell join the region of its drivers had put it in the south region,
at its west end (465, 249). Inside the lanes, the paths were long because every
gate was still of the smallest size.

Fix
---

The clamp band became a 640 x 90 um box at the east end, between the
partition's outputs (x 2,447 to 2,589) and the C-scan pins. The write buffer
moved into the gap between the store columns, between the issue stage and the
eight banks. A cell whose loads lie in several regions now stays free.

================== =========== =========== ===========
Mode               WNS (ns)    TNS (ns)    next: r4
================== =========== =========== ===========
func_cs_on         -4.659      -1,244.37   -4.744
func_cs_off        -2.941      -541.81     -4.744
scan_shift         -0.587      -0.59       -0.916
scan_capture       -4.659      -1,244.96   -4.744
================== =========== =========== ===========

Not checked: global route, since the timing had to come first.
