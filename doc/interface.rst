jojoba-dsc interface
====================

``jojoba_dsc`` takes envelope samples from the beamformer on one AXI4-Stream
input and sends pixel beats and C-scan lines on two AXI4-Stream outputs. You
reach its registers through a serial configuration ring. Wherever two requests
can meet on one address or resource, the outcome is given below. All signals
are active high unless their name ends in ``_n``. Every input and output of the
core domain is sampled or launched on the rising edge of ``clk``, and every
ring signal on the rising edge of ``ring_clk``.

Ports
-----

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

=========== ===== ===== ============================================================
Port        Dir   Width Description
=========== ===== ===== ============================================================
clk         in    1     core clock, 115 MHz, from the DDR2 controller
rst_n       in    1     core reset, asserted asynchronously, at least 150 ns low
=========== ===== ===== ============================================================

Beam input (west edge)
~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========================================================
Port            Dir   Width Description
=============== ===== ===== ========================================================
s_beam_tdata    in    16    envelope sample, unsigned
s_beam_tvalid   in    1     sample valid
s_beam_tready   out   1     sample accepted when high with ``s_beam_tvalid``
s_beam_tlast    in    1     last sample of a law
s_beam_tuser    in    1     first sample of a sector (law 0, sample 0)
=============== ===== ===== ========================================================

Pixel output (east edge, below the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========================================================
Port            Dir   Width Description
=============== ===== ===== ========================================================
m_pix_tdata     out   64    eight pixels, pixel ``x mod 8`` in byte ``x mod 8``
m_pix_tvalid    out   1     beat valid
m_pix_tready    in    1     beat accepted when high with ``m_pix_tvalid``
m_pix_tlast     out   1     last beat of an image (frame address 24,575)
m_pix_tuser     out   16    frame address ``64 y + x div 8`` of the beat
=============== ===== ===== ========================================================

C-scan output (east edge, below the pixel pins)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========================================================
Port            Dir   Width Description
=============== ===== ===== ========================================================
m_cs_tdata      out   64    line entry of one law (see C-scan line)
m_cs_tvalid     out   1     beat valid
m_cs_tready     in    1     beat accepted when high with ``m_cs_tvalid``
m_cs_tlast      out   1     last beat of a line (law 63)
m_cs_tuser      out   16    line number
=============== ===== ===== ========================================================

Encoder, power-good and ring (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========================================================
Port            Dir   Width Description
=============== ===== ===== ========================================================
enc_step        in    1     encoder step, a one-cycle pulse synchronous to ``clk``
cs_pwr_good     in    1     VDD_CS power-good, asynchronous, low resets the sequencer
ring_clk        in    1     ring clock, 20 MHz, asynchronous to ``clk``
ring_rst_n      in    1     ring shift path reset, at least 3 ``ring_clk`` periods low
ring_sdi        in    1     ring serial data in
ring_sdo        out   1     ring serial data out
ring_upd        in    1     execute the frame in the shift path
=============== ===== ===== ========================================================

Test (south edge)
~~~~~~~~~~~~~~~~~

=============== ===== ===== ========================================================
Port            Dir   Width Description
=============== ===== ===== ========================================================
test_mode       in    1     0 in functional use
scan_en         in    1     scan shift enable
scan_in         in    24    chain inputs (0 ring, 1 to 19 core, 20 to 23 C-scan)
scan_out        out   24    chain outputs, low in functional use
=============== ===== ===== ========================================================

Stream rules
------------

All three streams follow AXI4-Stream. Once ``tvalid`` is high it stays high,
with all other signals of the stream unchanged, until the handshake. No output
stream raises ``tvalid`` while its logic is in reset, and ``s_beam_tready`` is
low during ``rst_n`` and until the fourth ``clk`` edge after ``rst_n`` rises.

Beam stream
~~~~~~~~~~~

A sector is ``LAW_COUNT`` laws, each of 256 x ``DECIM`` samples, the first with
``s_beam_tuser`` and each law's last with ``s_beam_tlast``.

* Samples before the first ``tuser`` after reset, and samples between a
  sector's last law and the next ``tuser``, are accepted and discarded and set
  ``STATUS.frame_error``. Between sectors ``s_beam_tready`` is low while no
  half is empty, because the next sample may start a sector, and for the three
  cycles after a sector's last sample.
* A ``tuser`` sample always starts law 0 of a new sector. If it comes while a
  sector is filling, that sector restarts and ``STATUS.frame_error`` is set.
* A ``tlast`` before the law's last sample ends the law early. The point that
  holds the ``tlast`` sample takes the peak of the samples it received, and the
  later points of the law are 0. ``STATUS.law_short`` is set, and
  ``s_beam_tready`` may be low for up to 40 cycles while the law is padded.
* A law whose last sample (256 x ``DECIM`` - 1) has no ``tlast`` ends there.
  Its later samples are accepted and discarded up to and including the next
  ``tlast`` (or until a ``tuser``), and ``STATUS.law_long`` is set. The
  surplus of a sector's last law is held like samples between sectors and sets
  no ``frame_error``. A ``tuser`` there starts the next sector without
  ``frame_error``.
* The start sample of a sector is held (``s_beam_tready`` low) while both
  halves of the store are ready or being read.

Pixel stream
~~~~~~~~~~~~

While ``CTRL.run`` is 1, the block starts an image whenever the previous image
has been issued and a sector is ready, taking the oldest ready sector. An image
is 24,576 beats in raster order, frame addresses 0 to 24,575, with
``m_pix_tlast`` on the last. Clearing ``run`` lets the image in progress finish.

Pixel ``(x, y)`` is computed from the sector through the grid, as the
specification describes. The node positions are interpolated bilinearly to
the pixel, the result passes the edge tests, and the four neighbouring points
are interpolated bilinearly with 6-bit fractions and the rounding
``(sum + 2048) >> 12``. A pixel outside the sector is 0.

C-scan line
~~~~~~~~~~~

Beat ``l`` of a line (``l`` = 0 to 63, ``m_cs_tlast`` on 63) carries the entry
of law ``l``:

========= ================================================
Bits      Field
========= ================================================
63:48     gate A peak amplitude
47:32     gate A depth
31:16     gate B peak amplitude
15:0      gate B depth
========= ================================================

An entry that no law wrote in the line is ``0x0000_FFFF_0000_FFFF``. The gate
result of a law is its peak amplitude over samples ``start`` to
``start + width - 1`` and the index ``i`` of the first sample at that peak,
taken from amplitude 0 at index ``start``. The depth is
``(max(i - wedge, 0) x cosine) >> 15`` with the law's table entry. Within a line
a law's first result replaces the entry. A later result of the same law
replaces a gate's amplitude and depth only when its amplitude is strictly
larger.

A line leaves in 64 consecutive cycles when ``m_cs_tready`` stays high from
16 cycles before its first beat to its last. Otherwise its beats can have
gaps.

A law belongs to the line that is accumulating in the cycle in which its last
sample is accepted at ``s_beam`` (its ``tlast`` sample, or its sample
256 x ``DECIM`` - 1 if cut). A law that a ``tuser`` interrupts gives no
result. An ``enc_step`` in cycle ``s`` closes the line for
every law whose last sample was accepted in cycle ``s`` or earlier. The line
then streams with its line number on ``m_cs_tuser``. The first line after the
partition's reset is number 0, and each later line counts one more.

A step that arrives while the previous line is still streaming, or while an
earlier step still waits for law-end work, sets ``STATUS.cs_overrun`` and does
not close the line, and the next step closes both steps' laws. The engine
judges a step against its own stream. Because the always-on slice can hold up
to four beats and a step reaches the engine five cycles after ``enc_step``,
the rule reads as follows at ``m_cs``. A step four or more cycles before the
handshake of beat 59 of the streaming line is always an overrun. A step 8 or
more cycles after the handshake of beat 63 never is. Between the two, either
outcome may occur.

While ``CS_CTRL.isolate`` is 1 steps are ignored and laws still accumulate. A
step is taken again from the cycle after ``isolate`` is cleared.

If ``cs_pwr_good`` falls during a line, the line is finished with beats of
``m_cs_tdata`` 0 and the line's number up to ``m_cs_tlast``. Beats that the
partition sent in the last two cycles before the loss can be among the zero
beats.

Ring
----

The configuration ring is a serial daisy chain on ``ring_clk``. The block is
one 76-bit stage of it, held in the always-on domain, so the ring works
whether VDD_CS is on or off. A frame is 76 bits:

======== ========== =====================================================
Bits     Field      Description
======== ========== =====================================================
75:74    command    0 no operation, 1 write, 2 read, 3 no operation
73:64    address    register address (see Register map)
63:0     data       write data, ignored for a read
======== ========== =====================================================

Sending a frame
~~~~~~~~~~~~~~~

Hold ``ring_upd`` low and shift the frame in on ``ring_sdi``, bit 75 first,
one bit at each rising edge of ``ring_clk``. Then hold ``ring_upd`` high for
exactly one rising edge. At that edge the stage does not shift. It executes
the frame and loads the response into its shift path. Bit 75 of the response
is on ``ring_sdo`` from the update edge on, and each following shift edge
brings out the next bit, so you collect the response by sampling
``ring_sdo`` at the 76 shift edges of the next frame. In a chain of several
stages, shift 76 bits per stage and give one update for the whole chain.

Never give two update edges without shifting in between. The second update
would execute the response as a frame, and a response with ``done`` set and
``in_reset`` clear reads as a read command.

A write or read crosses into ``clk`` as a request, and the held frame stays
unchanged until the core acknowledges it. A request completes within 100
``clk`` cycles plus four ``ring_clk`` periods of its update, while both
clocks run. The 76 shift edges of the next frame take longer, so frames sent
back to back (an update every 77 ``ring_clk`` periods) never meet a pending
request.

Response
~~~~~~~~

======== ========== ==========================================================
Bits     Field      Description
======== ========== ==========================================================
75       done       no request was pending at this update, so the request of
                    the previous update, if any, has completed
74       in_reset   the core was in reset at this update, and the frame was
                    not executed
73       lost       a request was dropped by a core reset since the previous
                    update
72       isolated   ``STATUS.cs_isolated``, synchronised to ``ring_clk``
71       rejected   this frame held a request and was not executed, because
                    the previous request was still pending
70:64    zero
63:0     data       read data of the last completed read, 0 after ``rst_n``
======== ========== ==========================================================

To read a register, send a read frame and then any frame. The response of the
second update carries the data with ``done`` set. If ``done`` is clear the
read has not completed yet and the data is older, so send a no-operation
frame and look again. A no-operation frame is never rejected and serves to
poll ``done``, ``lost`` and ``isolated``.

``lost`` survives ``rst_n``, whose cut request it records, and is cleared by
its report and by ``ring_rst_n``. A lost write to GRID or CS_TABLE has
either reached its own word whole or not at all, and no other word has
changed, so write it again. ``isolated`` follows
``STATUS.cs_isolated`` up to three ``ring_clk`` periods late.

Register map
------------

Every register is 64 bits wide and lives in the ``clk`` domain. The address is
10 bits. Reset values are those after ``rst_n``. GRID and CS_TABLE are SRAM
macros, which no reset clears. A macro holds its contents through ``rst_n``
for as long as its supply stays on, and its contents are unknown after its
supply comes up.

============== ============ ====== ================== =========== ========================
Address        Name         Access Reset              Held in     Read while VDD_CS is off
============== ============ ====== ================== =========== ========================
0x000 to 0x338 GRID         RW     unknown            VDD         the stored word
0x339 to 0x33F reserved     \-     \-                 \-          0
0x340 to 0x37F CS_TABLE     RW     unknown            VDD_CS      0, writes are lost
0x380          CS_GATE_A    RW     0                  VDD_CS      0, writes are lost
0x381          CS_GATE_B    RW     0                  VDD_CS      0, writes are lost
0x382 to 0x3BF reserved     \-     \-                 \-          0
0x3C0          CTRL         RW     0x0000_0000        VDD         the register
0x3C1          SECTOR       RW     0x0000_003F        VDD         the register
0x3C2          CS_CTRL      RW     0x0000_0001        VDD         the register
0x3C3          STATUS       mixed  0x0000_0100        VDD         the register
0x3C4          ID           RO     0x4A44_0104        VDD         the register
0x3C5 to 0x3FF reserved     \-     \-                 \-          0
============== ============ ====== ================== =========== ========================

The upper 32 bits of CTRL, SECTOR, CS_CTRL, STATUS, ID and the gate
registers read 0. A reserved address reads 0 and ignores writes, and so does
every bit that the tables below do not list.

In the Held in column, VDD is the always-on domain (``PD_TOP`` in the UPF)
and VDD_CS the C-scan partition (``PD_CSCAN``). A ring access to a partition
address completes at once while the partition is not ready, which is while
``pg_sync`` is 0 and for two ``clk`` cycles after it rises. Such a read
returns 0 and such a write is discarded. The response reports ``done`` as
for any other access. The gate registers are cleared by the partition's own
reset, which follows ``rst_n`` and a low ``pg_sync``, so they read 0 after
every power-up of VDD_CS.

GRID
~~~~

Address ``n = 33 r + c`` holds node ``(r, c)`` of the coordinate grid, row
``r`` from 0 to 24 and column ``c`` from 0 to 32. Node ``(r, c)`` sits in
grid macro ``r mod 2`` at word ``33 (r div 2) + c``.

===== ======== ================================================================
Bits  Field    Description
===== ======== ================================================================
15:0  S        sample position in display points, signed, 6 fraction bits
31:16 L        law position, signed, 6 fraction bits
32    outside  the node lies outside the sector
63:33 \-       stored and read back, not used
===== ======== ================================================================

A ring access to GRID takes one grid cycle ahead of the vertical coordinate
stage, which waits that cycle. Load every node after power-up and before
setting ``CTRL.run``.

CS_TABLE
~~~~~~~~

Address ``0x340 + l`` holds the table entry of law ``l`` (0 to 63).

===== ======== ================================================================
Bits  Field    Description
===== ======== ================================================================
15:0  cosine   unsigned Q1.15, 0x8000 is 1.0
31:16 wedge    wedge delay in samples, unsigned
63:32 \-       stored and read back, not used
===== ======== ================================================================

The engine reads entry ``l`` at the end of every law ``l`` and computes each
gate's depth as ``(max(index - wedge, 0) x cosine) >> 15``. A ring access
waits for a cycle in which the law-end work does not read the table. Load
every entry after each power-up of VDD_CS.

CS_GATE_A, CS_GATE_B
~~~~~~~~~~~~~~~~~~~~

===== ======== ====== ======= ==========================================================
Bits  Field    Access Reset   Description
===== ======== ====== ======= ==========================================================
11:0  start    RW     0       first sample index of the gate
27:16 width    RW     0       samples in the gate, 0 for an empty gate
===== ======== ====== ======= ==========================================================

A gate covers sample indices ``start`` to ``start + width - 1`` of every law.
The sum is 13 bits wide, so it never wraps. The engine takes both gates'
settings at each law's first sample, so a write takes effect from the next law.

CTRL
~~~~

===== ======== ====== ======= ==========================================================
Bits  Field    Access Reset   Description
===== ======== ====== ======= ==========================================================
0     run      RW     0       1 starts an image whenever a sector is ready and the
                              previous image has left the vertical stage. Writing 0
                              lets the image in progress finish.
===== ======== ====== ======= ==========================================================

SECTOR
~~~~~~

===== ============ ====== ======= ======================================================
Bits  Field        Access Reset   Description
===== ============ ====== ======= ======================================================
5:0   law_count_m1 RW     63      ``LAW_COUNT - 1``
11:8  decim_m1     RW     0       ``DECIM - 1``
19:16 gain_shift   RW     0       right shift of each peak before saturation to 8 bits
===== ============ ====== ======= ======================================================

The ingest takes all three fields at each sector's start sample and keeps the
law count with the half that the sector fills. A sector and its image use the
fields of that start sample, whatever SECTOR holds later. You can write SECTOR
at any time, and the write applies from the next start sample.

CS_CTRL
~~~~~~~

===== ======== ====== ======= ==========================================================
Bits  Field    Access Reset   Description
===== ======== ====== ======= ==========================================================
0     isolate  RW     1       request isolation of the C-scan domain
===== ======== ====== ======= ==========================================================

Writing 1 is a request. Encoder steps are ignored from then on, while laws
still accumulate. A step that already reached the partition is still taken.
Since a ring write lands in a ``clk`` cycle that the ring does not fix, the
outcome for a step given near the write is free. The line that is streaming,
or that such a step closes, finishes through its ``m_cs_tlast`` handshake
under any back-pressure. When the
partition and the always-on C-scan slice have been idle for four cycles, the
stream clamps close and ``STATUS.cs_isolated`` sets.

Writing 0 clears ``cs_isolated`` in the next cycle, opens the stream clamps
if ``pg_sync`` is 1, and lets steps be taken again. Clear ``isolate`` only
after VDD_CS is on, ``STATUS.cs_power`` reads 1 and the gates and the table
are loaded. If it is cleared while VDD_CS is off, ``cs_isolated`` reads 0
although the clamps stay closed, and the stream clamps open with the next
power-up before any reload.

The hardware sets ``isolate`` when ``cs_pwr_good`` falls while the domain is
not isolated (``STATUS.power_lost``).

STATUS
~~~~~~

===== ============= ====== ======= =========================================================
Bits  Field         Access Reset   Description
===== ============= ====== ======= =========================================================
0     law_short     W1C    0       a law ended early and was padded
1     law_long      W1C    0       a law was cut at its last sample
2     frame_error   W1C    0       samples discarded outside a sector, or a sector restarted
3     cs_overrun    W1C    0       an encoder step arrived while a line was streaming
4     power_lost    W1C    0       ``cs_pwr_good`` fell while the domain was not isolated
8     cs_isolated   RO     1       the stream clamps are closed and VDD_CS may be removed
9     image_busy    RO     0       a store half is held by an image, from its start until
                                   its last pass leaves the issue stage
10    cs_power      RO     \-      ``pg_sync``, ``cs_pwr_good`` synchronised to ``clk``
===== ============= ====== ======= =========================================================

A sticky bit sets on its event and stays set until you write 1 to it. Writing
0 leaves it alone. An event in the same cycle as the write of 1 keeps the bit
set. ``cs_power`` reads 0 during ``rst_n`` and follows ``cs_pwr_good`` two
``clk`` edges after the release.

ID
~~

===== ======== ====== ======= ==========================================================
Bits  Field    Access Reset   Description
===== ======== ====== ======= ==========================================================
7:0   lanes    RO     4       ``LANES``
15:8  version  RO     1       register map version
31:16 magic    RO     0x4A44  identifies the block
===== ======== ====== ======= ==========================================================

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ingest write and a pass read on one store bank
     - The read goes first and the word waits in the write buffer. A word
       that waits while the buffer holds four is written in the next cycle,
       and no pass is issued then.
   * - A pass and a word still in the write buffer
     - They cannot meet. A half is ready only when all its words are written.
   * - Ring write to a grid node during an image
     - The access takes the next grid cycle. Pixels of that image may use the
       old or the new node. Images started after the ring reports ``done``
       use the new one.
   * - Ring read of a grid node during an image
     - The access takes the next grid cycle and returns the stored node.
   * - Ring write to a CS_TABLE entry during law-end work
     - The write waits for a free table cycle. A law whose work read the
       entry first uses the old value. The order with a law ending during the
       write is free.
   * - Ring write to CS_GATE_A or B during a law
     - It takes effect at the next law's first sample.
   * - Ring write to SECTOR while sectors are in flight
     - A sector whose start sample is accepted after the ring reports
       ``done`` uses the new fields. Sectors started before, and their images,
       keep their own. The order with a start sample near the write is free.
   * - Ring access to the partition while it is not ready
     - It completes at once. A read returns 0 and a write is lost.
   * - ``cs_pwr_good`` falling during a ring access to the partition
     - It completes once and reports ``done``. A read returns its data or 0,
       and a write may or may not reach the partition.
   * - Ring write of 1 to a STATUS bit in the cycle of its event
     - The bit stays set.
   * - Ring write of 0 to ``CS_CTRL.isolate`` in the cycle of a power loss
     - ``isolate`` is set.
   * - Ring frame during ``rst_n``
     - It is not executed, and the response reports ``in_reset``.
   * - Ring frame during ``ring_rst_n``
     - ``ring_upd`` is ignored and the shift path is held at 0.
   * - Request frame while the previous request is pending
     - It is not executed, and the response reports ``rejected``.
   * - ``rst_n`` while a ring request is pending
     - The request is dropped and ``lost`` is reported.
   * - ``ring_rst_n`` while a ring request is pending
     - The request completes and is reported as ``done``.
   * - ``isolate`` written during a line
     - The line finishes through its ``m_cs_tlast`` handshake under any
       back-pressure, then ``cs_isolated`` is set.
   * - ``enc_step`` while a line streams
     - Overrun, as under C-scan line.
   * - ``enc_step`` in the cycle of a law's last sample
     - The law belongs to the line that the step closes.
   * - ``cs_pwr_good`` falling during a line
     - Zero beats up to ``m_cs_tlast``, and ``power_lost`` and ``isolate``
       are set.

Resets
------

======================= =================================================================
Reset                   What it does
======================= =================================================================
``rst_n``               clears the imaging path, registers, ring handshake and partition.
                        Halves become empty, and the sector framing waits for ``tuser``.
``ring_rst_n``          clears the ring shift path only. Registers and transfers survive.
``cs_pwr_good`` low     resets the partition, closes the clamps and sets ``isolate``.
======================= =================================================================

``rst_n`` must be low for at least three ``ring_clk`` periods (150 ns), and
``ring_rst_n`` for at least three ``ring_clk`` edges, with both clocks running.
The first access after a reset ends is served normally. This holds for a sample
in the first cycle in which ``s_beam_tready`` is high, and for a ring frame at
the first ``ring_upd`` after ``ring_rst_n`` or ``rst_n`` has been high for
three ``ring_clk`` edges. Apply both resets together at power-up, because only
``ring_rst_n`` clears ``lost``.

Outside a reset, ``clk`` and ``ring_clk`` can each stop for any time. The
block resumes when they run again, and a pending request completes once both
run.