jojoba-dsc interface
====================

This document gives everything that is seen at the ports and registers of
``jojoba_dsc``: ports, stream rules, the ring frame, the register map and the
outcome wherever two requests can meet on one address or resource. All
signals are active high unless their name ends in ``_n``. Every input and
output of the core domain is sampled or launched on the rising edge of
``clk``, and every ring signal on the rising edge of ``ring_clk``.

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
scan_in         in    24    chain inputs: 0 ring, 1 to 19 core, 20 to 23 C-scan
scan_out        out   24    chain outputs, low in functional use
=============== ===== ===== ========================================================

Stream rules
------------

All three streams follow AXI4-Stream. Once ``tvalid`` is high it stays high,
with all other signals of the stream unchanged, until the handshake. No output
stream raises ``tvalid`` while its logic is in reset, and ``s_beam_tready`` is
low during ``rst_n`` and for the two cycles of its release.

Beam stream
~~~~~~~~~~~

A sector is ``LAW_COUNT`` laws, each of 256 x ``DECIM`` samples, the first with
``s_beam_tuser`` and each law's last with ``s_beam_tlast``.

* Samples before the first ``tuser`` after reset, and samples between a
  sector's last law and the next ``tuser``, are accepted and discarded and set
  ``STATUS.frame_error``. Between sectors ``s_beam_tready`` is low while no
  half is empty, because the next sample may start a sector.
* A ``tuser`` sample always starts law 0 of a new sector. If it comes while a
  sector is filling, that sector restarts and ``STATUS.frame_error`` is set.
* A ``tlast`` before the law's last sample ends the law early. The point that
  holds the ``tlast`` sample takes the peak of the samples it received, and the
  later points of the law are 0. ``STATUS.law_short`` is set, and
  ``s_beam_tready`` may be low for up to 40 cycles while the law is padded.
* A law whose last sample (256 x ``DECIM`` - 1) has no ``tlast`` ends there.
  Its later samples are accepted and discarded up to and including the next
  ``tlast`` (or until a ``tuser``), and ``STATUS.law_long`` is set.
* The start sample of a sector is held (``s_beam_tready`` low) while both
  halves of the store are ready or being read.

Pixel stream
~~~~~~~~~~~~

While ``CTRL.run`` is 1, the block starts an image whenever the previous image
has been issued and a sector is ready, taking the oldest ready sector. An image
is 24,576 beats in raster order, frame addresses 0 to 24,575, with
``m_pix_tlast`` on the last. Clearing ``run`` lets the image in progress finish.

Pixel ``(x, y)`` is computed from the sector by the grid, as the specification
describes: bilinear interpolation of the node positions, the edge tests, and
bilinear interpolation of the four neighbouring points with 6-bit fractions and
the rounding ``(sum + 2048) >> 12``. A pixel outside the sector is 0.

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

While ``m_cs_tready`` stays high, a line leaves in 64 consecutive cycles.

A law belongs to the line that is accumulating in the cycle in which its last
sample is accepted at ``s_beam`` (its ``tlast`` sample, or its sample
256 x ``DECIM`` - 1 if cut). An ``enc_step`` in cycle ``s`` closes the line for
every law whose last sample was accepted in cycle ``s`` or earlier. The line
then streams, ``m_cs_tuser`` giving its line number: 0 for the first line after
the partition's reset, one more for each line.

A step that arrives while the previous line is still streaming, or while an
earlier step still waits for law-end work, sets ``STATUS.cs_overrun`` and does
not close the line, and the next step closes both steps' laws. The engine
judges a step against its own stream, and the always-on slice can hold up to
four beats, and a step reaches the engine five cycles after ``enc_step``, so
at ``m_cs`` the rule reads as follows. A step four or more cycles before the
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

The ring shifts on the rising edge of ``ring_clk``. A frame is 76 bits, sent
most significant bit first:

======== ========== =====================================================
Bits     Field      Description
======== ========== =====================================================
75:74    command    0 no operation, 1 write, 2 read, 3 no operation
73:64    address    register address
63:0     data       write data (ignored for a read)
======== ========== =====================================================

Each ``ring_clk`` edge shifts ``ring_sdi`` into bit 0 and moves bit 75 to
``ring_sdo``, so the node is a 76-bit stage of a daisy chain. When
``ring_upd`` is high at an edge, that edge does not shift. Instead the frame in
the shift path is executed and the shift path is loaded with the response:

======== ========== =====================================================
Bits     Field      Description
======== ========== =====================================================
75       done       the last executed request has completed
74       in_reset   the core was in reset at this update
73       lost       a request was lost to a core reset since the last report
72       isolated   ``STATUS.cs_isolated``
71       rejected   a frame was not executed because a request was pending
70:64    zero
63:0     data       read data of the last completed read
======== ========== =====================================================

A frame is not executed when the core is in reset (``in_reset``) or the
previous request is still pending (``rejected``). A request takes at most
2 ``ring_clk`` periods plus 100 ``clk`` cycles, so frames at least 78
``ring_clk`` periods apart never meet a pending one. The read data of a read
executed at one update leaves in the response of the next update. ``lost`` and
``rejected`` clear once reported.

Register map
------------

============== ============== ====== ==================================================
Address        Name           Access  Description
============== ============== ====== ==================================================
0x000 to 0x338 GRID           RW     node ``n = 33 r + c`` (row 0 to 24, column 0 to 32)
0x340 to 0x37F CS_TABLE       RW     table entry of law ``address - 0x340`` (partition)
0x380          CS_GATE_A      RW     gate A (partition)
0x381          CS_GATE_B      RW     gate B (partition)
0x3C0          CTRL           RW     control
0x3C1          SECTOR         RW     sector format
0x3C2          CS_CTRL        RW     C-scan control
0x3C3          STATUS         RW1C   status
0x3C4          ID             RO     identification
============== ============== ====== ==================================================

Every other address reads 0 and ignores writes. Registers hold all 64 bits of
a GRID or CS_TABLE word as written. Unlisted bits of the other registers read 0.

GRID
~~~~

===== ======== ======================================================
Bits  Field    Description
===== ======== ======================================================
15:0  S        sample position, signed, 6 fraction bits
31:16 L        law position, signed, 6 fraction bits
32    outside  the node lies outside the sector
===== ======== ======================================================

CS_TABLE
~~~~~~~~

===== ======== ======================================================
Bits  Field    Description
===== ======== ======================================================
15:0  cosine   unsigned Q1.15, 0x8000 is 1.0
31:16 wedge    wedge delay in samples
===== ======== ======================================================

CS_GATE_A, CS_GATE_B
~~~~~~~~~~~~~~~~~~~~

===== ======== ======= ==============================================
Bits  Field    Reset   Description
===== ======== ======= ==============================================
11:0  start    0       first sample index of the gate
27:16 width    0       samples in the gate, 0 for an empty gate
===== ======== ======= ==============================================

CTRL, SECTOR, CS_CTRL
~~~~~~~~~~~~~~~~~~~~~

========= ===== =============== ===== =========================================
Register  Bits  Field           Reset Description
========= ===== =============== ===== =========================================
CTRL      0     run             0     start images while sectors are ready
SECTOR    5:0   law_count_m1    63    ``LAW_COUNT - 1``
SECTOR    11:8  decim_m1        0     ``DECIM - 1``
SECTOR    19:16 gain_shift      0     right shift before saturation to 8 bits
CS_CTRL   0     isolate         1     request isolation of the C-scan domain
========= ===== =============== ===== =========================================

STATUS
~~~~~~

===== ============= ====== =====================================================
Bits  Field         Access Description
===== ============= ====== =====================================================
0     law_short     W1C    a law ended early and was padded
1     law_long      W1C    a law was cut at its last sample
2     frame_error   W1C    samples discarded outside a sector, or a sector restarted
3     cs_overrun    W1C    a step arrived while a line was streaming
4     power_lost    W1C    ``cs_pwr_good`` fell while the clamps were open
8     cs_isolated   RO     the C-scan domain is isolated and may be powered down
9     image_busy    RO     an image is being generated
10    cs_power      RO     ``pg_sync``, the synchronised ``cs_pwr_good``
===== ============= ====== =====================================================

ID
~~

===== ======== ======================================================
Bits  Field    Description
===== ======== ======================================================
7:0   lanes    ``LANES``
15:8  version  1
31:16 magic    0x4A44
===== ======== ======================================================

Where requests meet
-------------------

=================================================== ==========================================================
Case                                                Outcome
=================================================== ==========================================================
ingest write and a pass read on one store bank      the read goes first, the word waits in the write buffer; a
                                                    word that waits when the buffer holds four is written in
                                                    the next cycle and no pass is issued then
a pass and a word still in the write buffer         cannot meet: a half is ready only when all its words are
                                                    written
ring write to a grid node during an image           the write waits for a free grid cycle; pixels of that image
                                                    may use the old or the new node, images started after the
                                                    ring reports done use the new one
ring read of a grid node during an image            waits for a free grid cycle and returns the stored node
ring write to a CS_TABLE entry during law-end work  waits for a free table cycle; the law whose work read the
                                                    entry first uses the old value, the order with a law ending
                                                    during the write is free
ring write to CS_GATE_A or B during a law           takes effect at the next law's first sample
ring write to SECTOR while sectors are in flight    order free; write SECTOR while ``run`` is 0 and before the
                                                    next ``tuser``
ring access to the partition in its reset          completes at once; reads return 0, writes are lost. The
                                                    partition is in reset while ``pg_sync`` is 0 and for two
                                                    cycles after it rises
ring frame during ``rst_n``                         not executed, ``in_reset`` reported
ring frame during ``ring_rst_n``                    ``ring_upd`` ignored, shift path held at 0
``rst_n`` while a ring request is pending           the request is dropped and ``lost`` is reported
``ring_rst_n`` while a ring request is pending      the request completes and is reported as done
isolate written during a line                       the line finishes through its ``m_cs_tlast`` handshake
                                                    under any back-pressure, then ``cs_isolated`` is set
``enc_step`` while a line streams                   overrun, as under C-scan line
``enc_step`` in the cycle of a law's last sample    the law belongs to the line that the step closes
``cs_pwr_good`` falling during a line               zero beats up to ``m_cs_tlast``; ``power_lost`` and
                                                    ``isolate`` set
=================================================== ==========================================================

Resets
------

======================= =================================================================
Reset                   What it does
======================= =================================================================
``rst_n``               clears the imaging path, registers, ring handshake and partition;
                        halves become empty, the sector framing waits for ``tuser``
``ring_rst_n``          clears the ring shift path only; registers and transfers survive
``cs_pwr_good`` low     resets the partition, closes the clamps, sets ``isolate``
======================= =================================================================

The first access after a reset ends is served normally: a sample in the first
cycle in which ``s_beam_tready`` is high, a ring frame at the first
``ring_upd`` after ``ring_rst_n`` has been high for three ``ring_clk`` edges or
``rst_n`` for three ``ring_clk`` edges.
