jojoba-dsc integration notes
============================

``jojoba_dsc`` is a hard block with an L-shaped outline that fills the chip's
area beside the DDR2 controller. It runs on the controller's half-rate clock
``clk`` (115 MHz) and on a 20 MHz configuration ring clock ``ring_clk``. It
has two 1.2 V supplies, the always-on VDD and the switched VDD_CS, over a
common VSS. VDD_CS feeds only the C-scan partition ``cscan``, a hardened
block inside the top that a load switch on the board can turn off in
imaging-only use. The interface document (``doc/interface.rst``) specifies
every port and the register map, and the pin order document
(``doc/pin_order.rst``) gives every pin's place.

The block is not yet signed off. The open items and their figures are listed
under Measured results.

Outline
-------

The die is a 1.5:1 rectangle less its northeast corner, 35% of the width by
40% of the height, which the DDR2 controller occupies.

======================= ===========================================================
Item                    Value
======================= ===========================================================
die                     3,045 x 2,030 um
notch                   x > 1,979 um and y > 1,218 um (1,066 x 812 um)
core margin             20 um on every edge, rounded up to whole rows and sites
                        (core box from (20.16, 22.68) to (3,024.96, 2,007.18) um)
partition ``cscan``     1,100 x 435 um at the core's southeast corner
partition core margin   2 um, rounded up to whole rows and sites (core box from
                        (2.40, 3.78) to (1,097.76, 430.92) um in the partition)
======================= ===========================================================

Both outlines are frozen. The specification derives them in its Floorplan
section from the cell areas of the first synthesis at four lanes and a
starting utilization of 52%. ``flow/jojoba_dsc/outline.tcl`` and
``flow/cscan/outline.tcl`` draw them as constants, so that a later netlist
cannot move them, and the floorplan step prints the utilization that each
netlist gives.

Runs up to top-r18 sized the outline from their own netlist, so the layout of
top-r18 is 3,042 x 2,028 um with the notch at x > 1,977 um and y > 1,217 um.
The coordinates below are read from the layout of top-r21, whose floorplan,
macros, pins and supply taps are fixed from placement on, and those inside the
partition from the layout of cscan-r11. The LEF of the delivered run is the
reference for every coordinate.

Macros
------

The top holds ten RM_IHPSG13_1P_512x64_c2_bm_bist macros (784.48 x 191.34 um)
and the partition. The partition holds three RM_IHPSG13_1P_64x64_c2_bm_bist
macros (784.48 x 64.36 um). No macro is turned by 90 degrees. Every macro has
its pins on one long edge on Metal2 and blocks Metal1 to Metal4, so Metal5 is
the only signal layer over it, running east to west. Each macro keeps a halo
of 6 um.

=========================== ======= ============ =============================================
Instance                    Macro   Orientation  Lower-left corner, um (layout of top-r21)
=========================== ======= ============ =============================================
store banks 0 and 1         512x64  MX           (100.26, 261.66) and (985.38, 261.66)
store banks 2 and 3         512x64  R0           (100.26, 603.00) and (985.38, 603.00)
store banks 4 and 5         512x64  MX           (100.26, 834.66) and (985.38, 834.66)
store banks 6 and 7         512x64  R0           (100.26, 1,176.00) and (985.38, 1,176.00)
grid banks 0 and 1          512x64  R0           (100.26, 1,795.84) and (985.38, 1,795.84)
``u_cscan``                 cscan   R0           (1,925.28, 22.68)
line 0 in ``u_cscan``       64x64   MX           (253.38, 3.78) in the partition (cscan-r11)
line 1 in ``u_cscan``       64x64   R0           (253.38, 210.20) in the partition (cscan-r11)
table in ``u_cscan``        64x64   MX           (253.38, 286.56) in the partition (cscan-r11)
=========================== ======= ============ =============================================

``flow/jojoba_dsc/macros.tcl`` places the store in two columns at x 100 and
x 985 um. The 100 um gap between the columns holds the write buffer, which
drives all eight banks. The banks stand in four rows around two channels,
channel A from y 453 to 603 um and channel B from y 1,026 to 1,176 um. The
lower macro of each channel is flipped (MX) so that its pins face up into the
channel, and the upper one faces down. The two grid macros stand in the same
columns 20 um below the core's north edge with their pins down. The partition
stands flush with the core's east and south edges. ``flow/cscan/macros.tcl``
stacks the partition's three macros 60 um short of its east edge.

The block's abstract obstructs every layer that the block uses over the
whole L and leaves the notch free for the DDR2 controller. Route none of your
own wires across the block.

Pins
----

Every signal pin is 0.2 x 1.0 um on a routing track at the die edge.
``flow/jojoba_dsc/pins.tcl`` spreads each group evenly along its stretch in
name order. The pin order document lists every pin with its place.

.. list-table::
   :header-rows: 1
   :widths: 40 15 12 33

   * - Pins
     - Edge
     - Layer
     - Stretch, um (layout of top-r21)
   * - ``s_beam_*`` (20)
     - west
     - Metal3
     - y 420 to 1,178
   * - ``m_cs_*`` (83)
     - east
     - Metal3
     - y 441 to 683
   * - ``m_pix_*`` (83)
     - east
     - Metal3
     - y 723 to 1,205
   * - ``cs_pwr_good``, ``enc_step``, ``ring_*`` (7)
     - south
     - Metal2
     - x 121 to 378
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode`` (50)
     - south
     - Metal2
     - x 415 to 1,873
   * - ``clk``, ``rst_n``
     - notch edge
     - Metal2
     - 30 and 40 um east of the notch's inner corner

The beam pins face the beamformer on the west, and the pixel and C-scan
streams leave on the east edge below the notch. ``clk`` and ``rst_n`` enter
on the edge that faces the DDR2 controller in the notch, where the clock
trunk starts.

The pin order document is read from the layout of top-r32, the top of
release 1.7.

Power
-----

Supply taps
~~~~~~~~~~~

Every supply enters through TopMetal2 pins on the die edge. The block has no
supply ring. Connect your chip grid to every tap.

======== ============ ======= ===================================================================
Supply   Edge         Taps    Place, um (layout of top-r32)
======== ============ ======= ===================================================================
VDD      south        3       10 um wide, 20 um high pads centred at x 330, 990 and 1,590
VDD      west         2       20 um high, centred at y 683 and 1,403
VSS      south        3       10 um wide, 20 um high pads centred at x 350, 950 and 1,610
VSS      west         2       20 um high, centred at y 723 and 1,323
VDD_CS   south        4       20 um wide, centred at x 2,063, 2,338, 2,613 and 2,888
======== ============ ======= ===================================================================

``flow/jojoba_dsc/pdn.tcl`` puts the south VDD and VSS taps west of the
partition, on the TopMetal1 straps nearest a sixth, a half and five sixths of
the way to the partition's west edge. The west taps extend the TopMetal2
straps nearest a third and two thirds of the die height. The VDD_CS taps sit at an eighth,
three eighths, five eighths and seven eighths of the partition's span and run
on TopMetal2 up to its lowest VDD_CS strap. No VDD metal crosses the
partition, and no supply enters from the east or the north.

Each south VDD and VSS pad is as tall as the grid's TopMetal1 to TopMetal2
via under it, whose lowest shape sits on the die edge, so no supply metal
lies outside the outline (``make views-check-top`` on top-r32). Release 1.0
(top-r23) had 10 um pads whose vias reached 5 um below the die.

Grid
~~~~

===================== ========== ============ ======= ============ ======== ============
Level                 Layer      Direction    Width   Pair spacing Pitch    Nets
===================== ========== ============ ======= ============ ======== ============
top                   Metal1     horizontal   0.44 um \-           row      VDD, VSS
top                   TopMetal1  vertical     6 um    14 um        60 um    VDD, VSS
top                   TopMetal2  horizontal   20 um   20 um        120 um   VDD, VSS
top, over the SRAMs   Metal5     horizontal   2 um    6 um         48 um    VDD, VSS
top, over partition   TopMetal2  horizontal   20 um   20 um        120 um   VDD_CS, VSS
partition             Metal1     horizontal   0.44 um \-           row      VDD_CS, VSS
partition             TopMetal1  vertical     6 um    14 um        60 um    VDD_CS, VSS
partition, SRAMs      Metal5     horizontal   2 um    4 um         20 um    VDD_CS, VSS
===================== ========== ============ ======= ============ ======== ============

Each strap has a strap of the other net beside it, and the pair spacing is
the gap between the two. The Metal1 rails follow the cell rows. The top's
TopMetal2 straps are 20 um wide, because with straps of 10 um the sustained
workload's power took the top's VDD drop to 1.055% of its 1.2% (layout of
top-r18), worst on the east edge below the notch.

The Metal5 straps cross the SRAMs' Metal4 supply pins and leave most Metal5
tracks to the buses. The partition's supply pins are its TopMetal1 straps,
which the top joins from the TopMetal2 straps above them, and the top's VSS
straps are bridged to the partition's VSS straps in line with them. TopMetal2
lines wider than 5 um keep at least 5 um from a neighbour that runs beside
them for over 50 um (the kit's TM2.bR).

The specification's limit on static IR drop is 2% at 1.25 times the power of
the sustained workload, divided between the levels as 1.2% for the top and
0.4% for the partition at the workload's own power. The analysis holds every
tap at its ideal voltage, so the drop of your grid up to the taps comes on
top of the figures under Measured results.

Clamps
~~~~~~

Every partition output passes a clamp gate in the always-on domain. The
clamps stand in a 640 x 100 um box above the partition's east end, beside the
C-scan output slice. The UPF describes them as the isolation strategies
``iso_stream``, ``iso_port`` and ``iso_idle``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 40 10

   * - Partition outputs
     - Gate
     - Open while
     - Closed
   * - ``cso_tvalid``, ``cso_tdata``, ``cso_tuser``, ``cso_overrun`` (82)
     - AND
     - ``!isolated & pg_sync & cs_pwr_good``, or ``test_mode``
     - 0
   * - ``cso_reg_ack``, ``cso_reg_rdata``, ``scan_out[3:0]`` (69)
     - AND
     - ``pg_sync & cs_pwr_good``, or ``test_mode``
     - 0
   * - ``cso_idle`` (1)
     - OR
     - ``pg_sync & cs_pwr_good``, or ``test_mode``
     - 1

The clamps close on the raw ``cs_pwr_good`` at once, so that an unknown from a
domain that is losing its supply never reaches an always-on flop in the two
cycles that ``pg_sync`` takes to fall.

Clocks and port budgets
-----------------------

======== ======== =============================== ============================ ==========
Clock    Port     Period                          Setup and hold uncertainty   Relation
======== ======== =============================== ============================ ==========
clk      clk      8.695 ns, 50 ns in scan shift   0.26 ns and 0.05 ns          core clock
ring_clk ring_clk 50 ns in every mode             1.0 ns and 0.05 ns           asynchronous to ``clk``
======== ======== =============================== ============================ ==========

The four modes are functional with VDD_CS on (``func_cs_on``), functional with
it off (``func_cs_off``), scan shift and scan capture. The table gives the
largest input or output delay that each port allows, in ns. Every minimum
delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Ports
     - Clock
     - func_cs_on
     - func_cs_off
     - scan_capture
     - scan_shift
   * - ``s_beam_*``
     - clk
     - 3.5
     - 3.5
     - 3.5
     - 3.5
   * - ``m_pix_*``
     - clk
     - 4.35
     - 4.35
     - 4.35
     - 4.35
   * - ``m_cs_*``
     - clk
     - 4.35
     - 4.35
     - 4.35
     - 4.35
   * - ``enc_step``
     - clk
     - 4.6
     - 4.6
     - 4.6
     - 4.6
   * - ``ring_sdi``, ``ring_upd``, ``ring_sdo``
     - ring_clk
     - 20
     - 20
     - 20
     - 20
   * - ``scan_in[0]``, ``scan_out[0]``
     - ring_clk
     - 20
     - 20
     - 20
     - 20
   * - ``scan_in[23:1]``, ``scan_out[23:1]``, ``scan_en``, ``test_mode``
     - clk
     - 3.478
     - 3.478
     - 3.478
     - 20
   * - ``rst_n``, ``ring_rst_n``, ``cs_pwr_good``
     - none
     - 8
     - 8
     - 8
     - 8

Budgets count from the mean arrival of the clock at the block's registers,
not from the clock pin. The top's mean register insertion delay is 3.180 ns
at the slow corner (top-r18), and the Liberty views carry the real arcs, so
time the chip against them. The scan ports take 40% of their clock's period.
The asynchronous inputs are bounded to 8 ns from the pin to their
synchronisers and have no hold check. The budgets assume a
``sg13g2_buf_4`` driving every input and 15 fF on every output.

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast (1.32 V, -40 C) corners, with 5% on-chip variation on cells and wires.
In the functional modes ``test_mode`` and ``scan_en`` must be held at 0. In
``func_cs_off`` the clamps are taken as closed, so no path leaves the
partition.

Resets
------

=============== ======================================== ==============================================
Input           Minimum                                  Release
=============== ======================================== ==============================================
``rst_n``       150 ns low (three ``ring_clk`` periods,  core two ``clk`` edges after it rises, ring side
                18 ``clk`` cycles), both clocks running  two ``ring_clk`` edges after, first frame
                                                         executed at the third ``ring_clk`` edge
``ring_rst_n``  three ``ring_clk`` edges low             two ``ring_clk`` edges after it rises
``cs_pwr_good`` two ``clk`` periods low                  partition reset released four ``clk`` edges
                                                         after it rises
=============== ======================================== ==============================================

All three are asserted asynchronously and released through synchronisers of
their own clock. ``cs_pwr_good`` must stay low for two ``clk`` periods so
that its synchroniser is sure to see it. In practice it stays low for as long
as VDD_CS is off.

At power-up, proceed as follows:

#. Ramp VDD, and VDD_CS if the C-scan engine is wanted, with ``rst_n`` and
   ``ring_rst_n`` low, ``test_mode`` and ``scan_en`` low and
   ``cs_pwr_good`` low.
#. Start ``clk`` and ``ring_clk``, hold both resets low for at least
   150 ns, then release them. Both are needed, because only ``ring_rst_n``
   clears the ring's ``lost`` flag.
#. Load the 825 grid nodes and write SECTOR.
#. If VDD_CS is on, raise ``cs_pwr_good`` and bring up the C-scan domain as
   described below.
#. Set ``CTRL.run`` and start the beam stream.

Over the ring, one frame takes 77 ``ring_clk`` periods (3.85 us at 20 MHz)
when the block is the only stage of the chain. Loading the grid takes 825
frames (3.2 ms), and loading the table and both gates 66 frames (254 us).
The grid and the table keep their contents through ``rst_n`` for as long as
their supply stays on.

C-scan power sequence
---------------------

Power-down
~~~~~~~~~~

=== ============================================== ===============================================================
No. You                                            Block
=== ============================================== ===============================================================
1   write 1 to ``CS_CTRL.isolate``                 ignores encoder steps from the next ``clk`` cycle and finishes
                                                   the line that streams, through its ``m_cs_tlast`` handshake
2   poll ``STATUS.cs_isolated``, or the            closes the stream clamps and sets ``cs_isolated`` once the
    ``isolated`` bit of any ring response,         partition and the C-scan slice have been idle for four ``clk``
    until it reads 1                               cycles
3   drive ``cs_pwr_good`` low                      closes the register-port clamps at once, stops the partition's
                                                   clock two ``clk`` edges later and resets the partition one edge
                                                   after that
4   open the load switch                           nothing more
=== ============================================== ===============================================================

``cs_pwr_good`` must be low no later than the ``clk`` cycle in which VDD_CS
starts to fall. Drive it low before you open the switch.

Power-up
~~~~~~~~

=== ============================================== ===============================================================
No. You                                            Block
=== ============================================== ===============================================================
1   close the load switch with ``cs_pwr_good``     keeps every clamp closed
    low
2   raise ``cs_pwr_good`` once VDD_CS is within    raises ``pg_sync`` two ``clk`` edges later, which opens the
    its range                                      register-port clamps and starts the partition's clock, and
                                                   releases the partition's reset two edges after that
3   poll ``STATUS.cs_power`` until it reads 1      the partition is ready long before the next frame executes
4   write CS_GATE_A, CS_GATE_B and the 64          clears the gates at its reset, and the table holds unknown
    CS_TABLE entries                               values until it is written
5   write 0 to ``CS_CTRL.isolate``                 opens the stream clamps in the next cycle and takes encoder
                                                   steps again, the first line being number 0
=== ============================================== ===============================================================

Laws accumulate while ``isolate`` is 1, so the first line after step 5 holds
every law that ended since the partition left reset, including any that ended
before its table entry was written. Discard that line unless the beam stream
was stopped during the reload.

Power loss
~~~~~~~~~~

If ``cs_pwr_good`` falls while the domain is not isolated, the clamps close at
once. Two cycles after ``pg_sync`` falls, the hardware has set
``CS_CTRL.isolate`` and ``STATUS.power_lost``. The always-on C-scan slice
then finishes the open line with zero beats up to ``m_cs_tlast``, after up
to four beats that it already held. To recover, clear ``power_lost`` by writing 0x10 to STATUS and
follow the power-up sequence.

Configuration ring
------------------

The ring is a daisy chain. ``ring_sdo`` of one stage drives ``ring_sdi`` of
the next, and ``ring_clk``, ``ring_rst_n`` and ``ring_upd`` are common to all
stages. This block is one 76-bit stage. The interface document gives the
frame, the response and the register map. ``clk`` must run for a request to
complete, because the request crosses into ``clk``. The ring works with
VDD_CS off, and a partition address then reads 0.

Scan test
---------

Scan flops are ``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbpq_2`` where repair
sized one up, and the clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``. Each chain holds the
flops of one clock and one power domain, 500 at most.

=============== =========== ======== ========================================
Chains          Clock       Domain   Flops each (top-r32 and cscan-r11)
=============== =========== ======== ========================================
0               ring_clk    VDD      227
1 to 18         clk         VDD      366
19              clk         VDD      350
20 to 23        clk         VDD_CS   275 (the partition's chains 0 to 3)
=============== =========== ======== ========================================

The 24 chains hold 8,265 flops, 7,165 of the top and 1,100 of the partition.
Chains 20 to 23 are the partition's own chains, and their outputs pass the
clamps.

=============== ============= =========== ============== =============== ============
Phase           ``test_mode`` ``scan_en`` ``clk``        ``ring_clk``    ``rst_n``
=============== ============= =========== ============== =============== ============
shift           1             1           50 ns          50 ns           high
capture         1             0           8.695 ns       50 ns           high
=============== ============= =========== ============== =============== ============

Hold ``test_mode`` at 1 for the whole test. The reset synchronisers of
``rst_n`` then pass it straight through, the clamps are open, the partition's
clock gate is on and the partition's reset follows ``rst_n`` alone, whatever
``cs_pwr_good`` does. ``ring_rst_n`` still passes its two-flop synchroniser
and clears the shift path at the third ``ring_clk`` edge after it falls.
Move ``rst_n`` only while the clocks stand. VDD_CS must be on. Pulse one
clock in each capture, because the paths between ``clk`` and ``ring_clk``
have no hold check. Outside ``test_mode`` every ``scan_out`` bit is held at 0.

The SRAM macros are on no chain, and their BIST inputs are tied inactive, so
scan does not test the memory arrays. No test patterns have been generated.
``make scan`` shifts a pattern through every chain of the final netlists and
checks each output (top-r18 and cscan-r6).

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff``. The
top's netlist instantiates ``cscan``, whose own netlist comes with it, and the
top's GDS contains the partition.

=============== ======================================================================
View            Contents
=============== ======================================================================
GDS             ``final.gds``, the routed block, with the partition's layout merged in
LEF             ``jojoba_dsc.lef`` and ``cscan.lef``, the abstract of each level with
                pins and obstructions, and on each pin the antenna gate and diffusion
                areas behind it (``flow/common/abstract_antenna.py``). The top's
                obstructions are cut to its L.
Liberty         timing model of each routed level at slow_1p08V_125C, typ_1p20V_25C
                and fast_1p32V_m40C, each timed on its own corner's SPEF
Verilog         ``final.v``, the final netlist of each level without physical-only
                cells
SPEF            ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` of each
                level, from one extraction with its capacitance scaled by 1.12, 1.0
                and 0.88
SDC             one file per mode, written resolved from the final database. The
                top has ``func_cs_on``, ``func_cs_off``, ``scan_shift`` and
                ``scan_capture``, and the partition all but ``func_cs_off``.
UPF             ``jojoba_dsc.upf``, domains ``PD_TOP`` and ``PD_CSCAN``
pin order       ``doc/pin_order.rst``
register map    ``doc/interface.rst``
IR maps         ``runs/ir_VDD.png``, ``runs/ir_VDD_CS.png`` and ``runs/ir_VSS.png``
=============== ======================================================================

``flow/common/mode_sdc.tcl`` reads each mode's files from ``constraints/``
against the routed clock tree and writes them out with ``write_sdc``, so the
SDC sources no script and holds numbers where the constraints had variables.
The written SDC still rests on the following:

* A port budget that counts from the mean clock arrival is written as a
  delay with ``-reference_pin`` on the register clock pin nearest that mean,
  by its name inside the level (``u_regs.addr[1]$_DFFE_PP_/CLK`` when
  written from the layout of cscan-r11). Read the SDC with the level's
  own ``final.v``, or prefix the block's instance path in a chip-level
  netlist.
* ``set_driving_cell`` names ``sg13g2_buf_4`` without its library, so your
  tool must have read the kit's standard-cell Liberty.
* The clocks are written as propagated, so time the level with its routed
  tree and SPEF.

No implementation tool here reads the UPF. ``make handoff-checks`` compares
its clamps and their controls with both final netlists, and each abstract and
Liberty view with the GDS and the port budgets.

Measured results
----------------

.. note::

   The figures are those of release 1.7 (``runs/release-1.7.rst``), whose
   layouts are top-r32 and cscan-r11, except where a row names top-r30.

Figures marked as estimates rest on power at the typical corner alone, the
SRAMs' power included. Power and IR drop are taken over the sustained window
of the ``workload`` run, which the power document (``doc/power.rst``)
describes.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Figure
     - Target
     - Measured
     - Run
   * - top setup, every mode, slow corner
     - slack >= 0
     - +0.284 ns
     - top-r32, ``signoff``
   * - top hold, every corner
     - slack >= 0
     - +0.052 ns at the fast corner
     - top-r32, ``signoff``
   * - top recovery and removal
     - slack >= 0
     - pass, recovery +1.896 ns, removal +1.113 ns
     - top-r32, ``signoff``
   * - top port budgets and port skew
     - budgets met, skew 0.5 ns at most
     - pass, skew 0.251 ns
     - top-r32, ``signoff``
   * - top clock slew, typical corner
     - 150 ps at most
     - pass, 83.2 ps at most over 7,165 clock pins
     - top-r32, ``signoff``
   * - top slew and load
     - Liberty limits
     - 35 pins over in slew and 1 in load at the slow corner, none at
       typical and fast, open
     - top-r32, ``signoff``
   * - partition setup (slow), hold (fast) and recovery
     - slack >= 0
     - +0.778 ns, +0.097 ns and +1.609 ns
     - cscan-r11, ``signoff``
   * - partition skew of port registers, slow corner
     - 0.5 ns at most
     - pass, 0.177 ns
     - cscan-r11, ``signoff``
   * - partition clock slew, typical corner
     - 150 ps at most
     - pass, 58.1 ps at most over 1,100 clock pins
     - cscan-r11, ``signoff``
   * - flat timing across both levels
     - slack >= 0
     - pass, setup +0.084 ns (the scan modes' bound from ``rst_n`` into the
       partition's reset pins) and +0.130 ns in the functional modes, hold
       +0.004 ns
     - top-r32 and cscan-r11, ``make physical-flat-timing``
   * - DRC, LVS, antenna, routing
     - clean
     - pass at both levels
     - top-r32 and cscan-r11, ``signoff``
   * - stricter antenna deck on the top's GDS
     - Ant.b ratio 220 at most
     - pass, worst ratio 209.1
     - top-r32, ``make physical-antenna-strict``
   * - static IR drop across both levels at 1.25 times the sustained power
       (estimate)
     - 2%
     - VDD 0.769%, VDD_CS 0.049%, VSS 0.766%
     - top-r32 and cscan-r11, ``make physical-ir``
   * - top static IR drop at the sustained power (estimate)
     - 1.2%
     - VDD 0.615%, VSS 0.613%, VDD_CS 0.013%
     - top-r32, ``signoff``
   * - partition static IR drop at the sustained power (estimate)
     - 0.4%
     - VDD_CS 0.026%, VSS 0.027%
     - cscan-r11, ``signoff``
   * - power over the sustained window, typical corner (estimate)
     - none
     - top 99.08 mW with the partition's 3.78 mW
     - top-r32 and cscan-r11, ``signoff``
   * - mean clock insertion delay at the registers, slow corner
     - none
     - top 3.282 ns, partition 1.415 ns (1.207 ns in the
       partition's timing view)
     - top-r30, cscan-r11
   * - cells at synthesis
     - 54,000 at most
     - 39,004, partition 4,299
     - top-r32 and cscan-r11
   * - scan shift
     - every chain shifts
     - 8,265 flops on 24 chains
     - top-r32 and cscan-r11
   * - domain-off simulation
     - no unknown, resumes after reload
     - pass, lines again after power loss and reload
     - top-r32 and cscan-r11
   * - power intent, clamps before any always-on load
     - every partition output
     - 152 of 152
     - top-r32 and cscan-r11, ``make upf-check``
   * - image throughput at the eight-lane rate, on the workload grid (64 laws
       in a 90 degree sector, apex 224 px above the top centre, radii of 0 to
       608 px)
     - 25,300 cycles at most
     - 24,680 cycles
     - bench ``workload`` on RTL
   * - coordinates to pixel, groups without contention
     - 9 cycles at most
     - 8 cycles, 9 for the first group of a paired beat
     - ``make latency`` on RTL

The IR maps of the release run (``runs/ir_VDD.png``, ``runs/ir_VDD_CS.png``
and ``runs/ir_VSS.png``) are static, at 1.25 times the sustained workload's
power, against ideal supplies at the taps of each level (the top's TopMetal2
taps, and the partition's TopMetal1 pins for its own share). At the sustained
power itself sign-off reads the top's worst VDD drop, 7.38 mV, at
(2,544.7, 949.1) um and its worst VSS drop, 7.35 mV, at (2,466.5, 1,042.9) um,
both in the east part below the notch, the farthest from the taps.

======== ======== ======= ========= ========= ===============================
Level    Supply   Taps    Power     Worst     Share of the 2% budget
======== ======== ======= ========= ========= ===============================
top      VDD      5       119.0 mW  9.23 mV   0.769%, of 1.50% for the top
top      VSS      5       124.0 mW  9.19 mV   0.766%, of 1.50% for the top
top      VDD_CS   4       4.72 mW   0.20 mV   0.016%, of 1.50% for the top
cscan    VDD_CS   18      4.72 mW   0.39 mV   0.032%, of 0.50% for the partition
cscan    VSS      19      4.72 mW   0.40 mV   0.034%, of 0.50% for the partition
======== ======== ======= ========= ========= ===============================

The top's timing reads the partition through its Liberty view, and the flat
timing reads both final netlists. The ECO stage repaired the extracted
routes of both levels, the top's by sizing alone. The partition's timing
view puts its mean clock arrival 0.208 ns earlier than sign-off does, and
the top clocks the partition's pin ahead of its own registers by the view's
figure. The partition's abstract carries the antenna areas of its 109
inputs and 152 outputs (cscan-r11). ``signoff/pending``
lists every open item with its cause.
