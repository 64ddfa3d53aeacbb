cscan-r4: repair at global route in rounds, and the partition's second sign-off run
====================================================================================

``make route-cscan`` at commit ``fb79a01``, 8 threads, 13 minutes from the
floorplan to the views. The partition's netlist is unchanged from cscan-r3
(same MD5); the flow changed at global route. The repairs of slew,
capacitance, setup and hold now run outside the router's incremental mode, and
the whole design is routed again after each round, in two rounds. Inside the
incremental mode the top's router had stopped on GRT-0232 (``top-r16.rst``).

========================== ============================ ============================
Figure (flow constraints)  cscan-r3                     cscan-r4
========================== ============================ ============================
clock tree                 setup +0.091, hold +0.150    setup +0.062, hold +0.150
global route, before       \-                           setup -0.382, hold -0.329
repair round 1, rerouted   \-                           setup +0.371, hold -0.218
repair round 2, rerouted   \-                           setup +0.152, hold +0.069
overflow                   0                            0
detailed route             0 violations, no antenna     0 violations, no antenna
extracted                  setup +0.179, hold -0.040    setup -0.052, hold -0.014
========================== ============================ ============================

Hold moved by up to 0.37 ns from one global route to the next, so a hold
margin at global route holds only as well as the next route resembles the
last one.

Sign-off
--------

``signoff run signoff/cscan.toml`` (whole, every mode, without ``--record``)
on this layout ended ``SIGNOFF FAIL``, 24 checks passed, among them gatesim,
drc, lvs, routing, antenna, ir, power, coverage and bench. ``record`` failed
only because the setup figure moved from the recorded run. Lines of its
report::

    fail recovery/func_cs_on/slow_1p08V_125C: -0.29314 ns (at least 0), rst_n to u_lines.mem_wdata[11]$_DFFE_PN0P_/RESET_B; 7 of 1088 endpoints miss
    fail setup/func_cs_on/slow_1p08V_125C: -0.41203 ns (at least 0), u_law_end.cosine[3]$_DFFE_PN0P_/Q to u_law_end.product_b_high[14]$_DFFE_PN0P_/D; 4 of 2416 endpoints miss
    fail hold/func_cs_on/fast_1p32V_m40C: -0.016035 ns (at least 0), u_regs.table_wdata[56]$_DFFE_PN0P_/Q to u_table.u_sram.u_macro/A_DIN[56]; 1 of 2416 endpoints miss
    fail slew/func_cs_on/slow_1p08V_125C: 14 pins over; worst u_table.u_sram.u_macro/A_DIN[25] 2.037 ns (at most 0.5952)
    fail capacitance/func_cs_on/slow_1p08V_125C: 9 pins over; worst u_regs.cso_reg_rdata[14]$_DFFE_PN0P_/Q 348.2 fF (at most 300)
    fail port_skew/func_cs_on/slow_1p08V_125C/clk: 0.72537 ns (at most 0.5), u_law_end.take_a$_DFFE_PN0P_/CLK at 2.454, mean 1.729; 53 of 1088 port registers over
    fail slew/func_cs_on/typ_1p20V_25C: 280.03 ps (at most 150), u_table.mem_write$_DFF_PN0_/CLK; 22 of 1088 pins over

Sign-off reads the worst setup 0.36 ns below the flow's own extracted figure
(-0.052 ns), since its slow corner scales the wires' RC by 1.12, and the
recovery of the reset tree from ``rst_n`` misses by 0.29 ns. The flow's
margins at global route (0.3 ns setup, 0.15 ns hold) did not cover them.

The port skew comes from a clock gate. The gate of the law-end registers
(``_6228_``) stood 200 um from the root of its subtree, across a line
macro, and the kit has gates of one strength only. Its output net carried
0.106 pF of routed wire, with 0.671 ns of slew and 0.717 ns of delay at the
slow corner. Behind it, ``take_a`` arrived 0.73 ns after the mean.
``u_table.mem_write``'s clock slew comes from a leaf net with 0.277 pF.

Changes for the next run
------------------------

* Repair margins of 0.5 ns setup and 0.2 ns hold (``flow/cscan/config.mk``).
* A clock gate whose subtree starts more than 40 um away drives it through
  a ``sg13g2_buf_16`` placed at the gate (``flow/common/cts.tcl``). On this
  run's placement that buffers 10 of the 21 gates.

The electrical misses and the last hold and setup misses need a repair on
the routed database, whose stage is still off.
