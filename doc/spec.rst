jojoba-dsc specification
========================

jojoba-dsc converts the sector of focal laws streamed by the beamformer into a
512 x 384 raster image of 8-bit pixels. In a separately powered domain it gates
each law, projects the gated peaks to depth and merges them into one C-scan line
per encoder step. The block runs on the DDR2 controller's half-rate clock
(``clk``, 115 MHz, 8.695 ns) in IHP SG13G2, holds 13 single-port SRAM macros and
is hardened in two levels.

What you see at the ports and registers is specified in the interface
document, which gives the ports, the stream rules, the ring frame and the
register map, with the outcome wherever requests meet. This document describes
how the block is built.

Levels
------

================ ============ ===================== ================ ===============
Level            Module       Supply                SRAM macros      Cell budget
================ ============ ===================== ================ ===============
top              jojoba_dsc   VDD (always on)       8 store, 2 grid  27,000
partition        cscan        VDD_CS (switched)     1 table, 2 line  4,000
================ ============ ===================== ================ ===============

The partition is a hardened block on the south edge of the top. It has its own
power grid and no always-on instance inside. Every partition output is clamped
in the top.

Unit list
---------

========================= ================= ============================================
Instance                  Module            Function
========================= ================= ============================================
u_ingest                  ingest            peak hold, point packing, sector framing
u_store                   sector_store      eight 512x64 banks, half states, read capture
u_store.u_wbuf            write_buffer      eight-word write buffer
u_vcoord                  vcoord            two 512x64 grid banks, vertical interpolation
u_imaging                 imaging_core      the lane region, below
u_imaging.u_hcoord        hcoord            horizontal interpolation, edge tests, first window
u_imaging.u_skid          coord_skid        skid buffer in front of the coordinate register
u_imaging.u_issue         issue             coordinate register, fit check, passes, stall
u_imaging.u_window        window            law-slot rotation and window register
u_imaging.u_lane[i]       lane              neighbour select and bilinear interpolation
u_imaging.u_assemble      group_assemble    merge of passes into groups, pairing at 4 lanes
u_imaging.u_ofifo         out_fifo          12-entry output FIFO with bypass
u_imaging.u_writer        pixel_writer      the pixel stream slice
u_ring                    ring_node         ring shift path and request toggle (``ring_clk``)
u_regs                    reg_file          control and status registers, access routing
u_pwr                     power_seq         power-good synchroniser, isolation, partition reset and clock gate
u_clamp                   cs_clamps         clamps on every partition output
u_csout                   cscan_out         always-on C-scan stream slice and beat counter
u_cscan                   cscan             C-scan engine (partition)
========================= ================= ============================================

SRAMs, clock gates, synchronisers and clamps are instantiated only through the
wrappers ``sram_512x64``, ``sram_64x64``, ``clock_gate``, ``sync_2ff``,
``reset_sync`` and ``clamp_and`` / ``clamp_or``. Every SRAM wrapper ties the BIST
inputs inactive, the bit mask to all ones and ``A_DLY`` to 1, and holds the
macro as instance ``u_macro``.

Sizes
-----

============================ ========== ===========================================
Quantity                     Value      Derivation
============================ ========== ===========================================
image                        512 x 384  display format
grid                         33 x 25    one node every 16 pixels, plus the far edge
laws per sector              1 to 64    ``LAW_COUNT``
points per law               256        display depth
samples per law              256 DECIM  ``DECIM`` 1 to 16, so at most 4,096
words per law                32         eight 8-bit points a word
words per sector             2,048      64 x 32, one half of the store
store bank depth             512        two halves x 16 law groups x 16 word pairs
``LANES``                    4          see Cell count
output beat                  8 pixels   64 bits
beats per image              24,576     512 x 384 / 8
output FIFO                  12 beats   in flight from S1 to S7 plus the bypass
write buffer                 8 words    forced write at 4, so 4 words of margin
============================ ========== ===========================================

Imaging path
------------

Ingest
~~~~~~

The ingest unit accepts one sample a cycle. A sector is ``LAW_COUNT`` laws of
256 x ``DECIM`` samples. Display point ``p`` of a law is the peak of samples
``p * DECIM`` to ``p * DECIM + DECIM - 1``, shifted right by ``GAIN_SHIFT`` and
saturated to 255. Point ``p`` goes to bits ``8 * (p mod 8) + 7`` down to
``8 * (p mod 8)`` of word ``p div 8``.

Framing follows ``s_beam_tuser`` and ``s_beam_tlast``:

* After reset, and after the last law of a sector, samples are discarded until a
  sample with ``s_beam_tuser`` high arrives. Such a sample always starts law 0 of
  a new sector. If a sector is filling, that half restarts from law 0.
* A law ends with its ``s_beam_tlast``. A law whose ``tlast`` comes before sample
  256 x ``DECIM`` - 1 is padded with zero points. The point in which ``tlast``
  falls takes the peak of the samples it received. ``s_beam_tready`` is low while
  the padding words are written into the write buffer.
* A law whose sample 256 x ``DECIM`` - 1 carries no ``tlast`` ends there. Its
  surplus samples are accepted and discarded up to and including its ``tlast``.
* When the sector's start sample arrives and no half is empty, ``s_beam_tready``
  stays low until a half is empty.

Each case sets a sticky status bit (see the interface document).

Every sample that belongs to a law (index below 256 x ``DECIM``) is forwarded
to the partition, registered, with its law number and first and last flags. The
last flag marks the law's final forwarded sample, which is its ``tlast`` sample
or, in a law that is cut, sample 256 x ``DECIM`` - 1.

Sector store
~~~~~~~~~~~~

The store is eight RM_IHPSG13_1P_512x64_c2_bm_bist macros. Word ``w`` of law
``l`` lives in bank ``b = (l mod 4) + 4 * (w mod 2)`` at address
``{half, l div 4, w div 2}`` (1 + 4 + 4 bits). Banks 0 to 3 form channel A (even
words) and banks 4 to 7 channel B (odd words).

Each half is empty, filling, ready or being read. The ingest fills an empty
half. A half becomes ready only when the last word of law ``LAW_COUNT - 1`` has
been written into its macro, not when the ingest accepted it, so a pass can
never read a word that still waits in the write buffer. The coordinate
generator takes the oldest ready half when it starts an image. The half returns
to empty when the image's last pass leaves the issue register.

The write buffer holds eight words with their bank, address and half. The
oldest word stands in a write register beside the banks, and the other seven
wait behind it in the order in which they were pushed. Bank ``b`` is written in
a cycle in which the register holds a word for bank ``b`` and ``rd_bank_en[b]``
is low, so a read always goes first and a word whose bank is read waits in the
register. At the end of a cycle in which its word is written, or while it is
empty, the register takes the oldest waiting word. The buffer therefore writes
at most one word a cycle in the order of the pushes, and two words with one
address are written in order. The choice of word depends on registers alone,
and ``rd_bank_en`` reaches a bank's enables through one gate. A pushed word is
written two cycles after its push at the earliest. The register's word counts
among the words held. When the buffer holds four or more words, it raises
``wb_stall``. In the cycle after ``wb_stall`` is high no pass is issued, so the
register's word is written then. The ingest stops with ``s_beam_tready`` low
while the buffer is full.

Every macro output ``A_DOUT`` is captured by flops placed at its pins and goes
nowhere else. The store's and grid's macros are clocked about 1 ns ahead of the
flops (see Clocks).

Coordinate generator
~~~~~~~~~~~~~~~~~~~~

A grid node is a 64-bit word. Bits 15:0 hold the sample position ``S`` and bits
31:16 the law position ``L``, both signed with 6 fraction bits. Bit 32 is the
outside flag. Node ``(r, c)`` (row 0 to 24, column 0 to 32) has the ring index
``n = 33 r + c``. Even rows lie in grid bank 0 and odd rows in grid bank 1, at
address ``33 (r div 2) + c``, so the two rows around a pixel are read in one
cycle.

The vertical stage works on one pixel row ``y`` at a time, with node row
``r = y div 16`` and weight ``ky = y mod 16``. For each node column it reads
both rows and forms, for ``L`` and ``S`` alike,

``V = 16 N(r, c) + ky (N(r + 1, c) - N(r, c))``

which is exact in 22 bits with 10 fraction bits. A column's outside flag is the
OR of both nodes' flags. For cell ``c`` it sends the pair ``V(c), V(c + 1)``
(about 100 bits) through the passage beside the notch to the lane region, under
credit flow control with four credits.

The horizontal stage forms, for pixel ``x`` with ``kx = x mod 16``,

``H = 16 V(c) + kx (V(c + 1) - V(c))`` and ``P = H >>> 8`` (floor)

which gives each lane's law and sample positions with 6 fraction bits. A pixel
is outside when either column flag is set, when either position is negative,
when its law integer exceeds ``LAW_COUNT - 1`` or when its sample integer
exceeds 255. A law integer equal to ``LAW_COUNT - 1`` or a sample integer equal
to 255 keeps its integer and has its fraction forced to 0.

The horizontal stage also finds the first pass's window (below). It never
stalls. A skid buffer of six entries, as deep as the horizontal stage and its
three register stages with margin, sits in front of the coordinate register.
A registered almost-full stops new cells into the horizontal stage, so the
issue stall never reaches back to the grid.

Groups and passes
~~~~~~~~~~~~~~~~~

A group is ``LANES`` horizontally adjacent pixels of one row. ``LANES`` divides
16, so a group never straddles a grid cell. The window of a pass is three laws
``lb`` to ``lb + 2`` and 16 points ``8 w0`` to ``8 w0 + 15``. A lane fits when it
is inside, its law integer lies in ``lb`` to ``lb + 1`` and its sample integer in
``8 w0`` to ``8 w0 + 14``.

* The first pass takes ``lb`` as the lowest law integer of the inside lanes and
  ``w0`` as the lowest sample integer among the lanes at that law, divided by 8.
* Each later pass takes ``lb`` and ``w0`` from the lowest-numbered lane still
  left.

Both rules issue at least one lane, so a group needs at most ``LANES`` passes. A
group whose lanes are all outside takes one pass that reads nothing. While a
group has lanes left, the coordinate register holds it for another cycle. The
check and the stall complete in one cycle, and the stall reaches only the
coordinate register, the skid buffer and the issue register.

Nothing below the issue stage stalls. The issue stage sends a pass only while
the output FIFO has a free entry for every group in flight, and not in the
cycle after ``wb_stall``.

Pipeline
~~~~~~~~

===== ===== =================================================================
Stage Cycle Work
===== ===== =================================================================
S0    0     coordinate register with per-lane positions, first window and frame address
S1    1     issue register with fit mask and pass, whose bank addresses drive six macros
S2    2     SRAM access, ``A_DOUT`` captured at the macro pins
S3    3     law-slot rotation at each channel's east end, window register
S4    4     each lane selects its four neighbours and fractions
S5    5     interpolation along the sample axis
S6    6     interpolation along the law axis, rounding, group assembly
S7    7     output FIFO write, bypassed when the FIFO is empty
S8    8     ``m_pix_tvalid`` with the beat and its frame address
===== ===== =================================================================

A group issued in one pass, with no forced write and no back-pressure, leaves 8
cycles after its coordinate register, one inside the specification's limit of
9. A group with ``k`` extra passes leaves after ``8 + k`` cycles.

Lanes
~~~~~

A lane at law position ``li + fl / 64`` and sample position ``si + fs / 64``
takes the four points ``P00 = (li, si)``, ``P01 = (li, si + 1)``,
``P10 = (li + 1, si)`` and ``P11 = (li + 1, si + 1)``. Where a fraction is 0
the neighbour on that axis is not used, and the lane takes the base point in
its place. The pixel is

``((P00 (64 - fs) + P01 fs) (64 - fl) + (P10 (64 - fs) + P11 fs) fl + 2048) >> 12``

An outside lane gives the background value 0.

Pixel writer
~~~~~~~~~~~~

Pixel ``x`` of a beat lies in bits ``8 (x mod 8) + 7`` down to ``8 (x mod 8)``.
With four lanes the group assembly pairs two groups into one beat before the
output FIFO, so the FIFO and its credits always count beats. The frame address is
``64 y + x div 8`` and travels beside the data through passes and
back-pressure.

C-scan engine
-------------

The partition keeps gates A and B. Each has a start and a width in samples and
covers sample indices ``start`` to ``start + width - 1`` of every law. Gate
settings are taken at each law's first sample. Within a gate the engine keeps
the peak amplitude and the index of its first occurrence, starting from
amplitude 0 at index ``start``, so a gate that sees no larger sample reports
amplitude 0 at its start.

At the end of a law the engine reads the law's table entry (cosine ``k`` in
unsigned Q1.15, wedge delay ``d`` in samples) and computes for each gate

``depth = (max(index - d, 0) x k) >> 15``

The wedge delay is removed before projection, because the gate measures time
of flight from the law's first sample and only the samples after the wedge are
travelled in the part.

The result is merged into the accumulating line entry of that law. The first
result of a law in a line replaces the entry. A later one replaces a gate's
amplitude and depth only where its amplitude is strictly larger. Each line has a
valid vector of 64 flops, cleared when the line starts, and an entry that no law
wrote streams out as amplitude 0 and depth 0xFFFF.

The law-end work takes 17 cycles per law (table and line read, a 12-cycle
shift-and-add multiply for both gates, merge, line write) and handles one law
at a time. Two law ends can be one cycle apart, for example a full law followed
by a law of one sample or by a restart of law 0. The ingest holds
``s_beam_tready`` low while it pads a law that ends early, so any three law
ends span at least 35 cycles. The engine therefore queues the gate results of
one law, with its law number and line, while another law's work runs. Results
are merged in the order in which their laws ended, so a second result of an
entry merges against the entry as the first one left it.

A law belongs to the line that is accumulating when its last sample is
accepted at ``s_beam``. The sample stream and ``enc_step`` reach the engine with
equal delay. When a step arrives, the engine completes the law-end work of the
laws that belong to the closing line, queued ones included, then swaps the
lines. A law that ends after the step waits in the queue for the swap. The
finished line streams out as 64 beats. A step that arrives while the previous
line is still streaming does not swap and raises the overrun pulse, and the
next step closes both steps' laws.

Register port
~~~~~~~~~~~~~

The top reaches the gate registers and the table through a ``clk`` register
port. A table access waits for a cycle in which the law-end work does not use
the table macro.

Ring and registers
------------------

The ring node sits in the top in the ``ring_clk`` domain, so the ring works with
VDD_CS off. A write or read crosses to ``clk`` as a request toggle through a
two-flop synchroniser while the frame stays held, and the acknowledge returns
the same way with the held read data.

The request toggle, the held frame and the held response are reset by ``rst_n``
through a ``ring_clk`` reset synchroniser. ``ring_rst_n`` is synchronised to
``ring_clk`` on both edges and clears only the shift path, synchronously, while
``ring_upd`` is ignored. A ring reset alone therefore never creates, repeats or
cuts a transfer, and an asynchronous ring reset edge can never meet a capture of
the shift path into the held frame. A core reset clears both ends of the
handshake together.

The ring side takes the core's reset state from its own ``rst_n`` reset
synchroniser, so a frame is executed from the third ``ring_clk`` edge after
``rst_n`` rises, when the core has already left reset. The ``ring_rst_n``
synchroniser has no reset of its own, because a reset from ``rst_n`` would
hide a ring reset given together with it. The two ``lost`` flops survive
``rst_n`` and are cleared by the synchronised ``ring_rst_n`` or by their
report, so both resets together report no lost request. Apply both resets at
power-up.

Clocks
------

======== ========== ========================== =====================================
Clock    Port       Period                     Notes
======== ========== ========================== =====================================
clk      clk        8.695 ns (50 ns in shift)  core, from the DDR2 controller
ring_clk ring_clk   50 ns                      asynchronous to ``clk``
======== ========== ========================== =====================================

The partition's clock is gated in the top by ``pg_sync`` (or ``test_mode``)
through a ``clock_gate`` wrapper. The store and grid macros sit on a branch of
the tree that arrives about 1 ns before the flops. This pays the macros' input
hold (0.85 ns on address, 1.05 ns on data at the slow corner) and gives the read
path that time back, because the macros' clock-to-output at the slow corner is
6.31 to 6.73 ns (7.07 ns derated) and leaves only about 1.1 ns for the wire to
the capture flop and the skew.

Crossings
---------

======================================= ========================= =================
From                                    To                        Scheme
======================================= ========================= =================
``rst_n``                               ``clk`` and ``ring_clk``  reset
``ring_rst_n``, ``cs_pwr_good``         their clocks              synchroniser
``cs_pwr_good``                         ``pg_capture``            one capture
``cs_pwr_good`` through the clamps      register port capture,    one capture
                                        C-scan slice
``cs_pwr_good`` through the clamps      idle history, isolated    either value safe
                                        state, overrun bit
ring request toggle, ack toggle         two-flop synchronisers    synchroniser
core reset state, isolated state        ``ring_clk``              synchroniser
held frame, held response               core and ring registers   qualified
======================================= ========================= =================

Every crossing and asynchronous input is bounded to 8 ns. In ``test_mode`` the
reset synchronisers of ``rst_n`` pass it straight through. ``ring_rst_n`` still
passes its two-flop synchroniser and clears the shift path at the third
``ring_clk`` edge after it falls. Power sequencing describes the paths of the
raw ``cs_pwr_good`` through the clamps.

Resets
------

========== =============== =================================================== ====================
Reset      Clears          Released                                            Minimum length
========== =============== =================================================== ====================
rst_n      core, ring      two edges of each clock                             3 ``ring_clk`` periods
           handshake,
           partition
ring_rst_n ring shift path two ``ring_clk`` edges after it rises               3 ``ring_clk`` periods
cs_rst_n   partition       two ``clk`` edges after ``pg_sync`` rises            from ``rst_n``
========== =============== =================================================== ====================

``rst_n`` must last three ``ring_clk`` periods (150 ns, 18 ``clk`` cycles) so
that the ring side always sees it. This covers every pipeline and handshake
that it clears, because they are reset asynchronously or at the first ``clk``
edge, and the longest synchroniser is two stages. ``ring_rst_n`` must be low
for three ``ring_clk`` edges to pass its two-flop synchroniser.

The registers at the pins of the grid and table macros take no reset, so that
a reset never changes those pins between clock edges. Their enables fall at the
first ``clk`` edge of a reset, because the logic before them is reset at
once. One register decides each write while its address and data are held, so
a write that a reset cuts reaches its own word whole or not at all.

Power sequencing
----------------

``cs_pwr_good`` is synchronised to ``clk`` on both edges into ``pg_sync``. The
partition's reset, the partition's clock gate and the C-scan slice's line
completion follow ``pg_sync``. The partition's reset is released two ``clk``
edges after ``pg_sync`` rises, so that its registers are cleared while its clock
runs, and falls one edge after ``pg_sync`` falls. Register accesses to the
partition wait for that release (``cs_ready``). So that an unknown from a
domain that has just lost its supply cannot reach an always-on flop in the two
synchroniser cycles, the clamps also close at once on the raw ``cs_pwr_good``.
A clamp that closes near a ``clk`` edge can leave the flops that take its output
with a mix of old and new bits. The register file therefore takes the
partition's acknowledge and read data through one capture stage, and completes
the access three edges after the capture. A read keeps the captured data only
if ``pg_sync``, which samples power-good one edge after the capture, is still
1, and otherwise returns 0. The slice holds each beat for two cycles and
discards it if ``pg_sync`` or ``pg_capture`` falls meanwhile. ``pg_capture``
is a single flop on the raw ``cs_pwr_good``, so it shows the fall one edge
before ``pg_sync``, in time to drop a beat taken at the edge of the fall. The
clamped idle and overrun reach flops that may take either value in that
cycle, since isolation and ``power_lost`` follow anyway. The beat counter
counts only beats that leave at ``m_cs``, so a line always ends after 64
beats.

To power the domain down, you write ``CS_CTRL.isolate``, wait for
``STATUS.cs_isolated`` and then remove VDD_CS. To power it up, you apply
VDD_CS and wait for ``cs_pwr_good`` and the release of the partition's reset.
You then reload the gate registers and the table over the ring and clear
``isolate``.

If ``cs_pwr_good`` falls while the clamps are open, the clamps close and the
hardware sets ``isolate`` and ``STATUS.power_lost``. The slice then finishes
the open line with zero beats up to ``m_cs_tlast``.

Scan
----

Scan flops are ``sg13g2_sdfrbpq_1`` and clock gates ``sg13g2_slgcp_1`` with the
test enable on ``scan_en``. Chains hold flops of one clock and one power domain,
500 at most. Chain 0 holds the ``ring_clk`` flops, chains 1 to 19 the top's
``clk`` flops, and chains 20 to 23 the partition's flops on the partition's own
``scan_in[3:0]`` and ``scan_out[3:0]``, whose outputs pass the clamps. No chain
ends on a synchroniser's first stage. In ``test_mode`` the reset synchronisers
of ``rst_n`` pass it straight through, the clamps are open, the partition's
clock gate is on and ``cs_rst_n`` follows ``rst_n`` alone. ``ring_rst_n`` still
passes its two-flop synchroniser and clears the shift path at the third
``ring_clk`` edge after it falls.

Floorplan
---------

The die is an L, a 1.5:1 rectangle less its northeast corner of 35% of the
width by 40% of the height, which belongs to the DDR2 controller. Each level
is sized for 52% utilization of its own cells and macros over its own core,
and the top counts the partition at its outline. With the cell areas of the
first synthesis at four lanes (run synth-lanes, scan flops included), the
top's die is 3,045 x 2,030 um with the notch at x > 1,979 um and
y > 1,218 um, and the partition is 1,100 x 435 um. The top's die height H
solves
(1.5 H - 2 m) (H - 2 m) - 0.21 H^2 = A / 0.52 for its cells and macros of area
A and a core margin m of 20 um, and the partition's height is its core area
over its 1,096 um core width plus its 2 um margins. The outline is frozen at
these figures, which ``flow/jojoba_dsc/outline.tcl`` and
``flow/cscan/outline.tcl`` draw as constants, so that a later netlist cannot
move it. The floorplan step prints the utilization that each netlist gives.

=============== ============================================================ ==================================
Region          Place (origin at the die's southwest corner)                 Contents
=============== ============================================================ ==================================
store           columns from x 100 and x 985, four macro rows from y 262     eight 512x64 banks, channel A
                                                                             (y 453 to 603) and channel B
                                                                             (y 1,026 to 1,176)
ingest          west edge, beside the store                                  ingest
write buffer    the 100 um gap between the store columns                     write buffer
lanes           east of the store, below the notch                           imaging core
generator       between the store and the grid macros                        vertical stage
grid            north edge, columns as the store                             two 512x64 grid banks, R0
south           south edge west of the partition                             ring node, registers, sequencer
partition       south edge at the east                                       ``cscan``
clamp box       640 x 100 um above the partition's east end                  clamps and the C-scan slice
=============== ============================================================ ==================================

Macros are never turned by 90 degrees. Their pins lie on one long edge on
Metal2 and they block Metal1 to Metal4. In each store column the lower macro
of a channel is flipped (MX) so that its pins face up, and the upper one is
R0 with its pins facing down, so every store pin edge faces its channel. The
lower row of a channel holds banks 0 and 1 (4 and 5) from west to east, the
upper row banks 2 and 3 (6 and 7). Metal5 is the only signal layer over the
macros and runs east to west. Placement fences the regions for global
placement only, because repair and clock buffers join no group. The write
buffer sits between the store columns, because its write register drives the
address and data inputs of all eight banks. The store's capture flops and a
copy of each bank's address and enable gates are placed within 25 um of their
macro's pins. After global placement each partition output's clamp moves just
outside the partition's pin that drives it, so that no long wire reaches a
clamp's input from a driver that joins it only on the pin's metal.

The beam pins lie on the west edge, the pixel pins on the east edge from
y 720 to just below the notch and the C-scan pins below them, the ring,
encoder, power-good, test and scan pins on the south edge, and ``clk`` and
``rst_n`` on the notch edge near its inner corner. VDD and VSS each enter
through five TopMetal2 taps, three on the south edge west of the partition
and two on the west edge. VDD_CS enters through four TopMetal2 taps on the
south edge within the partition's span. TopMetal2 lines wider than 5 um keep
5 um from a neighbour that runs beside them for over 50 um. The partition's
grid uses Metal1, Metal5 and TopMetal1, with its supply pins on TopMetal1,
and no VDD metal crosses it.

In the partition, every signal wire longer than 750 um is given a repeater
at placement and again at global route. At the slow corner a
``sg13g2_buf_4`` has about 0.11 ns of intrinsic delay, 1.09 kOhm of drive
and 3.6 fF of input capacitance, and a routed wire has 2.07 Ohm and 0.194 fF
per um (the nominal 0.173 fF scaled by 1.12, as sign-off scales it). The
repeater spacing that gives the least delay per length,
sqrt(2 (t0 + R Cin) / (r c)), is then 750 um, at about 0.52 ns per mm. The
top applies the rule at none of its stages, and its long wires are repaired
by their slew, load and setup. With the rule, the top's placement repair put
6,132 buffers on 1,516 nets (run top-r21), against 4,710 on 997 without it
(run top-r22). With the rule, the store's clock leaves arrived 7 ns late on
the first global route and hold missed by up to 8.9 ns (runs top-r19 to
top-r21). Without it, hold missed by 0.28 ns (run top-r22). In the ECO stage
the rule buffered 1,293 nets of the routed top, whose detailed route then
started over on the whole top (run top-r22).

The asynchronous resets are distributed as trees of ``sg13g2_buf_8`` cells,
each driving at most eight loads grouped by place. They are timed as data
nets by their recovery and removal checks and are not balanced against the
clock, because the whole cycle after the input or synchroniser delay is
available and each pin is checked on its own.

Unit interfaces
---------------

All signals below are in the ``clk`` domain unless noted. ``cfg_*`` come from
``u_regs``. A pulse is high for one cycle.

Ingest and store
~~~~~~~~~~~~~~~~

================== ======== ===== =======================================================
Signal             From     Width Meaning
================== ======== ===== =======================================================
wb_push            ingest   1     push a word into the write buffer
wb_word            ingest   64    eight points
wb_bank            ingest   3     bank ``(l mod 4) + 4 (w mod 2)``
wb_addr            ingest   9     ``{half, l div 4, w div 2}``
wb_room            store    1     registered, high when the buffer can take a push now
fill_half          store    1     the filling half while one fills, else an empty half
fill_ok            store    1     a half is empty, so a sector may start
fill_start         ingest   1     pulse as a sector starts (or restarts) in ``fill_half``
fill_done          ingest   1     pulse as law ``LAW_COUNT - 1`` of the filling half is pushed
half_law_count_m1  ingest   2 x 6 ``LAW_COUNT - 1`` of each half's sector, from ``fill_start``
================== ======== ===== =======================================================

The store marks the filling half ready once ``fill_done`` has come and no word
of that half remains in the write buffer.

Image start and release
~~~~~~~~~~~~~~~~~~~~~~~

================== ======== ===== =======================================================
Signal             From     Width Meaning
================== ======== ===== =======================================================
rd_ready           store    1     a half is ready
rd_ready_half      store    1     the oldest ready half
rd_take            vcoord   1     pulse as an image starts on ``rd_ready_half``
rd_release         issue    1     pulse as the image's last pass leaves the issue register
rd_release_half    issue    1     its half
================== ======== ===== =======================================================

Store reads
~~~~~~~~~~~

================== ======== ======== ====================================================
Signal             From     Width    Meaning
================== ======== ======== ====================================================
rd_bank_en         issue    8        registered in S1, read bank ``b`` in this cycle
rd_bank_addr       issue    8 x 9    registered in S1, address of each bank
wb_stall           store    1        registered, no pass may enter S1 at the end of this cycle
rd_data            store    8 x 64   captured ``A_DOUT`` of each bank, valid in S3
================== ======== ======== ====================================================

``rd_data[b]`` keeps its value when bank ``b`` is not read.

Vertical to horizontal stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ======== ===== =======================================================
Signal             From     Width Meaning
================== ======== ===== =======================================================
cell_valid         vcoord   1     a cell record is sent in this cycle
cell_y             vcoord   9     pixel row
cell_c             vcoord   5     cell column (pixels ``16 c`` to ``16 c + 15``)
cell_l0, cell_s0   vcoord   22    ``V`` of column ``c`` (10 fraction bits)
cell_o0            vcoord   1     outside flag of column ``c``
cell_l1, cell_s1   vcoord   22    ``V`` of column ``c + 1``
cell_o1            vcoord   1     outside flag of column ``c + 1``
cell_half          vcoord   1     store half of the image
cell_last          vcoord   1     last cell of the image
cell_credit        hcoord   1     pulse as one cell leaves the receiving FIFO
================== ======== ===== =======================================================

The sender starts with four credits and sends only while it holds one. Either
side may add register stages to these signals, because the credit loop absorbs
any delay.

Grid and register port
~~~~~~~~~~~~~~~~~~~~~~

================== ======== ===== =======================================================
Signal             From     Width Meaning
================== ======== ===== =======================================================
grid_req           regs     1     pulse that requests node ``grid_addr``
grid_write         regs     1     write when 1, read when 0
grid_addr          regs     10    ring node index ``33 r + c``
grid_wdata         regs     64    node word
grid_ack           vcoord   1     pulse as the access completes
grid_rdata         vcoord   64    read data, valid with ``grid_ack``
================== ======== ===== =======================================================

The partition's register port (``cs_reg_*``) has the same form with a 7-bit
address. Addresses 0 to 63 select the table, 64 gate A and 65 gate B.

Sample stream to the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ======== ===== =======================================================
Signal             From     Width Meaning
================== ======== ===== =======================================================
smp_valid          ingest   1     a sample of a law
smp_data           ingest   16    the sample
smp_law            ingest   6     law number
smp_first          ingest   1     sample 0 of the law
smp_last           ingest   1     the law's last forwarded sample
================== ======== ===== =======================================================

``smp_*`` are registered one cycle after the handshake at ``s_beam``. The top
registers them once more (``cs_smp_*``) and registers ``enc_step`` twice
(``cs_step``), so both reach the partition with equal delay.

Partition ports
~~~~~~~~~~~~~~~

================== ===== ===== ==========================================================
Port               Dir   Width Meaning
================== ===== ===== ==========================================================
clk                in    1     gated core clock
rst_n              in    1     ``cs_rst_n``
test_mode          in    1     test mode
scan_en            in    1     scan shift enable
scan_in            in    4     chain inputs
scan_out           out   4     chain outputs
cs_smp_valid       in    1     sample stream as above
cs_smp_data        in    16
cs_smp_law         in    6
cs_smp_first       in    1
cs_smp_last        in    1
cs_step            in    1     encoder step
cs_isolate         in    1     ``CS_CTRL.isolate``
cs_tready          in    1     the slice takes a beat in this cycle
cs_reg_req         in    1     register port request pulse
cs_reg_write       in    1
cs_reg_addr        in    7
cs_reg_wdata       in    64
cso_reg_ack        out   1     register port acknowledge pulse
cso_reg_rdata      out   64
cso_tvalid         out   1     line beat valid
cso_tdata          out   64    line entry
cso_tuser          out   16    line number
cso_idle           out   1     no line streams and no step is pending (OR clamp)
cso_overrun        out   1     pulse as a step arrives while a line is streaming
================== ===== ===== ==========================================================

A beat passes when ``cso_tvalid`` and ``cs_tready`` are both high. ``cs_tready``
is a registered signal of the slice. Beat ``l`` of a line is law ``l``, so the
slice makes ``m_cs_tlast`` from its own count. ``cso_reg_*`` open on ``pg_sync``
and the raw ``cs_pwr_good``, ``cso_tvalid``, ``cso_tdata``, ``cso_tuser`` and
``cso_overrun`` also need ``!isolated``, and ``cso_idle`` (forced to 1) opens
like ``cso_reg_*``.
``test_mode`` opens every clamp.

Cell count
----------

``LANES`` was set at the first synthesis of both levels to come nearest the
top's budget of 27,000 cells. The table gives the cell counts of that
synthesis (run synth-lanes). Logic cells exclude buffers, ties and macros.

=================== ============ ========= ========= =========== ===========
Level               All cells    Buffers   Logic     Flops       Clock gates
=================== ============ ========= ========= =========== ===========
top, ``LANES`` 8    95,468       48,289    47,168    8,839       107
top, ``LANES`` 4    39,000       7,695     31,294    7,128       99
cscan               4,258        234       4,021     1,088       21
=================== ============ ========= ========= =========== ===========

Four lanes leave the top 16% above its budget and eight lanes put it 75% over,
so ``LANES`` is 4. The imaging core alone takes about 22,000 cells at four
lanes and 37,000 at eight, because the horizontal stage, skid buffer, window
and lanes all scale with the lane count. No function was cut and no logic was
added to move the count.

The throughput goal is ``image_cycles`` x lanes / 8 <= 25,300 on the workload
grid, 64 laws in a 90 degree sector with the apex 224 px above the top centre
and radii of 0 to 608 px. At four lanes an image on that grid takes about
49,350 cycles in the bench's ``workload`` run (run synth-lanes). That is 24,680
cycles at the eight-lane rate, inside the goal. A sector at ``DECIM`` 2 then
waits for a free half.
