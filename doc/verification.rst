jojoba-dsc verification
=======================

The block is tested at its ports against a bit-exact reference model. The
model and the testbench were written from the specification and the interface
document, not from the RTL, and the testbench reaches nothing inside the
design. A separate latency bench looks inside the design to time the issue
pipeline.

Reference model
---------------

``model/jojoba_model.sv`` is the package ``jojoba_model``. It holds plain
functions and classes and no timing.

=================== ==========================================================
Part                What it computes
=================== ==========================================================
``ingest_model``    sector framing (``tuser``, short, cut and restarted laws),
                    display points and their packing, gate results of each law
                    with the gate settings of its first sample
``grid_model``      node fields, the vertical and horizontal stages (``V``,
                    ``H``, ``P = H >>> 8``), the edge tests, the bilinear pixel,
                    the beat at a frame address, and the passes of a group
``cscan_model``     depth ``(max(index - wedge, 0) x cosine) >> 15``, the line
                    merge by amplitude, valid vectors, line numbers
=================== ==========================================================

``tb/model_check.sv`` checks the model alone against values worked by hand
(a pixel, depths, edge tests, framing, packing and the merge). You run it
with::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module model_check \
      model/jojoba_model.sv tb/jojoba_stimulus.sv tb/model_check.sv && obj_dir/Vmodel_check

Testbench
---------

The top is ``jojoba_dsc_tb`` in ``tb/jojoba_dsc_tb.sv``. Its sequences are in
``tb/jojoba_dsc_tb_runs.svh``, grids and sample streams in
``tb/jojoba_stimulus.sv``. ``tb/axis_checker.sv`` checks the AXI4-Stream
rules on ``s_beam``, ``m_pix`` and ``m_cs``. A stalled beat must hold, no
``tvalid`` may rise in reset, and ``tlast`` must fall on the last beat of an
image or line.

Every pixel of every image and every entry of every C-scan line is compared
with the model. Images take completed sectors in order, one image each. A law
belongs to the line that accumulates when its last sample is accepted, judged
in port cycles. Where the interface document leaves the outcome of a step free
(from the handshake of beat 59 to 8 cycles after beat 63), the bench keeps both
outcomes and settles on the one that the ports show. Ring responses are checked
for ``in_reset``, ``lost``, ``rejected`` and ``isolated`` on every update. A
C-scan line whose first beat follows 16 cycles of ``m_cs_tready`` high, which
then stays high to the last beat, must leave in 64 consecutive cycles.

You select a run with ``+test=NAME``, and several names separated by commas
run in one simulation. ``+seed=N`` changes the stimulus, and ``+verbose``
traces steps, sectors and the beats after a power loss. The signoff command adds
``+period_ns=8.695``. A run passes when its last line is ``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it checks
     - Findings
   * - workload
     - 64 laws in a 90 degree sector, with the apex 224 px above the top
       centre and radii of 0 to 608 px. C-scan is on with steps, the ingest
       takes one sample a cycle and ``ring_clk`` runs at 50 ns. The run
       prints ``FIGURE lanes``, ``FIGURE image_cycles`` and the ingest's
       share of cycles.
     - DR-02, DR-04
   * - apex_top
     - The apex on the top edge, where groups need many extra passes.
     - DR-02
   * - backpressure
     - A grid zoomed in two bands, laws 62 to 63 above pixel row 192 and 61
       to 62 below row 208, with points from 254 on the top row down to 0.
       Images 0 and 1 run with ``m_pix_tready`` high, each while a sector
       streams within one band, and must lose the same cycles to forced
       writes (within 48). Images 1 and 2 begin by reading the last words of
       a sector that ended while the image before them read those banks.
       Two images run under random ``m_pix_tready`` with their beat rate
       measured, and the last beat of each is held for 3 cycles.
       ``m_cs_tready`` is random throughout.
     - DR-02, DR-12, DR-25
   * - dr01
     - The apex 8 px above the top centre and radii of 0 to 100 px, where
       the group at x 248 to 255 of row 0 must finish.
     - DR-01
   * - resets
     - ``rst_n`` alone, ``ring_rst_n`` alone and both, each for 150 ns, in
       mid-traffic at a random point. Each reset at 16 points of a ring
       transfer, and a frame updated during ``rst_n``. The first frame at
       the third ring edge after release, with the registers and node 0
       kept. ``rst_n`` in each of the 6 cycles after a law's last sample,
       after which the next line holds no entry.
     - DR-08, DR-11
   * - regmap
     - Reset values, every register read back, a sample of grid nodes and
       table entries, reserved addresses, W1C and read-only bits and
       no-operation frames, with ``ring_clk`` at 50 ns.
     -
   * - isolate
     - ``CS_CTRL.isolate`` written while a line waits at beats 4, 33 and 62
       and at a free moment, with ``cs_isolated`` expected only after
       ``tlast`` and steps ignored while isolated. ``cs_pwr_good`` low in
       mid-line, which must give zero beats to ``tlast`` and set
       ``power_lost`` and ``isolate``, and a partition access without
       power. Then power-up, a reload while isolated, and lines again.
     - DR-06, DR-07, DR-09
   * - malformed
     - Samples before the first ``tuser``, short laws (one sample too), cut
       laws, a cut last law ended by the next ``tuser``, a restart in
       mid-law, both halves busy, and ``rst_n`` in mid-sector while the
       beamformer goes on with the old sector.
     - DR-02
   * - short_steps
     - A line before any law, with every entry unwritten. ``LAW_COUNT`` 48
       and 1 with pixels on the last law and the last point, and steps
       every few laws. A step in the cycle of a law's last sample and steps
       1 to 10 cycles later, overruns in mid-line, and steps in each cycle
       from 6 before the handshake of beat 59 on.
     - DR-03, DR-12
   * - depth
     - Depths worked by hand and typed into the bench (a peak at index
       1000 with wedge 200 and cosine 0.5 gives 400, an index below the
       wedge gives 0, and cosine 1.0), and the merge of two results of a
       law.
     - DR-03
   * - test_mode
     - In ``test_mode`` the reset synchronisers pass ``rst_n`` straight
       through, so a frame at the first ``ring_clk`` edge after release is
       executed, where in functional use it reports ``in_reset``. The
       partition is reset by ``rst_n`` alone, and the gate registers survive
       ``cs_pwr_good`` falling and rising.
     - DR-10
   * - short_laws
     - Sectors of 64 laws in which law 1 has 1, 2, 17 or 18 samples and is
       accepted in the cycle after law 0's last sample, and sectors in which
       a ``tuser`` right after law 0 restarts the sector with a law 0 of 1 or
       17 samples. For k of 1 and 17, both kinds run again with an encoder
       step 2 cycles before the first law end, on it, 1 cycle after it (k of
       17), on the second law end and 2 cycles after that. Gate A covers
       samples 0 to 4,094 and gate B 0 to 7, and a step follows each sector.
       Every law end must give its result, and the two results of law 0
       merge in order.
     -
   * - waiting_sector
     - Two sectors of 64 laws imaged, then a sector of 32 laws that waits
       with ``run`` at 0 while SECTOR is set back to 64 laws. Its image must
       show 32 laws, with pixels beyond law 31 outside and law 31's fraction
       forced to 0.
     -

The signoff command takes twelve runs at most, so ``short_laws`` and
``waiting_sector`` run in one simulation. The bench check of release 1.7's
top run gives 16.1 s of simulation for all thirteen on the RTL (its figure
``rtl_simulation_s``).
The ``coverage`` check of ``signoff`` measures line and branch coverage over
them at both levels. One branch is excluded, with its reason, in
``signoff/jojoba_dsc.toml``.

Figures
-------

The bench prints the figures below.


================================= ============= =====================================
Figure                            Value         Note
================================= ============= =====================================
``lanes`` (ID register)           4             sign-off bench of top-r18
``image_cycles`` (workload)       49,361        sign-off bench of top-r18, 24,680 at
                                                eight lanes against a goal of 25,300
model passes (workload)           49,355        203 beyond one a group at 4 lanes
ingest share during the image     99.98%        DECIM 4
forced-write cycles               1,540         either band, 50,692 cycles for 49,152
                                                passes (backpressure)
beat rate (backpressure)          100%          beats per cycle with ``m_pix_tready``
================================= ============= =====================================

The workload runs at DECIM 4 when the design has four lanes and at DECIM 2 with
eight, so that a sector takes longer than an image and the ingest never waits.
At four lanes an image takes about 49,400 cycles, longer than a DECIM 2 sector
of 32,768.

Latency
-------

``tests/latency/run.sh`` builds ``tests/latency/latency_tb.sv``, which loads the
workload grid, streams two sectors and times every group from the cycle it
enters the coordinate register to the first cycle of ``m_pix_tvalid`` with its
frame address. A group counts when it is issued in one pass in its first cycle
(no forced write, a free output entry) and ``m_pix_tready`` stays high. With
four lanes a beat holds two groups, and the pair counts only when its second
group follows at once. The run fails above 9 cycles, and the script also runs
it with ``+limit=7`` and fails unless that run fails.

===================== ==========
Result                Groups
===================== ==========
8 cycles              24,373
9 cycles              24,373
other groups          406
===================== ==========

Readings of the specification
-----------------------------

The bench settles these points, which the documents leave open:

* GRID and CS_TABLE keep their contents through ``rst_n``, since they are
  macros. The resets run reloads only the registers.
* A ring response reflects the state before its update. It carries ``done``
  of the previous request, and the data of a read arrives in the response of
  the next update. ``done`` is checked on no-operation updates only.
* A ring update at the third ``ring_clk`` edge after ``rst_n`` or ``ring_rst_n``
  rises is served, and the shift path takes its first bit at that edge after a
  ring reset.
* After a power loss in mid-line up to four real beats may still leave (the
  always-on slice holds four), then only zero beats.
* A pass reads the banks of the three laws of its window and no others, so an
  ingest word on the fourth law's banks never waits for a forced write. Two
  bands whose windows each leave one law in four to the ingest therefore cost
  a streaming sector the same forced writes. The backpressure run compares two
  such bands instead of predicting each stall, because the documents do not
  fix the delay from a sample to its word's push.

Mutants
-------

The mutant check of the signoff command (``signoff run signoff/NAME.toml
--only mutants``) draws 30 mutants over all modules and 20 in control logic
at each level, and a mutant is caught when a run fails or hangs. A mutant that
a proof shows to change no output is replaced by another. The partition is
tested through this bench as ``dut.u_cscan``. The bar is 85% of the first
draw and 70% of the second at both levels. The figures below come from that
check on the present bench.

=========== ============= ============= ================================
Level       All modules   Control       Run time
=========== ============= ============= ================================
jojoba_dsc  27 of 30      17 of 20      6.2 min with ``-j 4``
cscan       26 of 30      19 of 20      3.3 min with ``-j 4``
=========== ============= ============= ================================

Both levels meet the bar. Every survivor left is one that the ports cannot
show, or one whose effect the documents leave free. ``signoff/pending`` lists
each with its reason.

These checks answer mutants that the other runs miss. Each was seen to fail on
its mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Seen at the ports as
     - Check
   * - Bank 4 read by every pass (``issue``)
     - Words for bank 4 wait for forced writes while the window leaves that
       bank free, so the band on laws 61 to 63 costs 255 cycles more than
       the band on laws 62 to 64.
     - ``backpressure``, band comparison
   * - A half marked ready while its words wait (``write_buffer``, DR-25)
     - The next image starts behind the last one and reads stale points of
       law 63 in its first rows.
     - ``backpressure``, images 1 and 2
   * - ``m_pix_tlast`` lost while a beat waits (``pixel_writer``)
     - ``tlast`` falls on frame address 24,575 while the beat stalls.
     - ``backpressure``, last beat held for 3 cycles
   * - Reads past entry 63 (``cscan_stream``)
     - A step taken 1 to 3 cycles before the handshake of beat 59 lands as
       the last read of the line wraps to entry 0, and the next line's beat 0
       carries the old entry.
     - ``short_steps``, steps from 6 cycles before that handshake

The survivors below change nothing that the ports can show in an RTL
simulation under the documented inputs, or change only what the documents
leave free. The Draw column gives the level and the mutant's number in the
check's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Mutant
     - Draw
     - Reason
   * - Register port clamp never closes (``power_seq``)
     - jojoba_dsc 4
     - While ``pg_sync`` is low the partition is held in reset, and its
       acknowledge, read data and idle outputs then equal the clamped values.
       The open clamp differs only in the two cycles between the fall of
       ``cs_pwr_good`` and that of ``pg_sync``. An RTL simulation keeps the
       partition's outputs valid there, and the documents leave the
       acknowledge time of a partition access free, so a read caught by the
       power loss may return its data or 0. The domain-off simulation of the
       final netlist is the check that shows the unknown.
   * - Half 0 ignores its queued words (``write_buffer``)
     - jojoba_dsc 96, control
     - The buffer is first in, first out, and a sector of at least 32 words
       passes through a buffer of eight. A queued word of half 0 therefore
       stands behind a word of half 0 in the write register, except in the
       cycle after it enters an empty buffer. That cycle comes two cycles
       before the half can be marked done, so the half never becomes ready
       earlier. A probe in a copy of the RTL found no cycle in which the
       change acts in any of the eleven runs.
   * - Queued gate results taken in every cycle (``cscan_law_end``)
     - jojoba_dsc 104, control
     - A result waits in the queue for at most 18 cycles, and only behind
       the work of a law that ended at most 36 cycles before it. The waiting
       law then has at most 36 samples and ends early, and the ingest holds
       the beam port for at least 29 cycles while it pads that law. The gate
       results stay those of the waiting law until its work starts.
   * - The slice keeps every young beat after a power loss (``cscan_out``)
     - jojoba_dsc 108, control
     - In an RTL simulation ``cs_pwr_good`` falls between clock edges, so the
       clamps never cut a beat, and the beats that the slice then sends are
       whole and within the four that the interface allows after a loss. The
       unit testbench ``cscan_out_tb``, whose partition model leaves a cut
       beat as the clamps close, fails on this mutant.
   * - Bit 13 of a held word set (``ingest``)
     - jojoba_dsc 12
     - A held word is pushed only while ``wb_room`` is low, which needs eight
       words in the buffer. From four words on, the buffer writes a word in
       every cycle and takes at most one, so it never fills.
   * - First stage of the acknowledge synchroniser not reset (``ring_node``)
     - jojoba_dsc 23
     - The flop takes ``ack_toggle``, which ``rst_n`` holds at 0, at every
       ``ring_clk`` edge of the reset, and ``rst_n`` lasts at least three
       ``ring_clk`` periods.
   * - ``request`` not reset (``cscan_regs``)
     - cscan 8
     - The partition's reset lasts two clocked edges after ``pg_sync`` rises,
       and at those edges ``request`` takes ``cs_reg_req``, which the register
       file holds low until ``cs_ready``. A run of 40 partition reads cut by
       a power loss and started again at its return did not show it.
   * - ``sample_last`` not reset (``cscan_samples``)
     - cscan 100, control
     - The two clocked edges of the partition's reset clear it from
       ``cs_smp_valid``, which is low while the partition is in reset.
   * - Bit 3 of the step count inverted (``cscan_law_end``)
     - cscan 13
     - The count runs 8, 1, 10, 3 and so on to 11, twelve values as before,
       so the multiply still takes 12 cycles.
   * - ``accumulating`` not reset (``cscan_lines``)
     - cscan 28
     - Both lines are built alike and start empty, so starting on the other
       one changes nothing at the ports.
   * - ``reg_pending`` not reset (``cscan_table``)
     - cscan 31
     - The two clocked edges of the partition's reset clear it from the
       law-end read, which is low while the partition is in reset.

Gate-level checks
-----------------

These checks run on the final netlists of both levels (``make scan`` and
``make gatesim``). Each has cases in ``tests/cases`` that it must fail
(``make scan-fails`` and ``make gatesim-fails``).

Scan shift
~~~~~~~~~~

In ``tests/scan`` a tracer follows every chain from ``scan_in`` through scan
data pins, buffers, delay cells, the clamps and the gates that hold the scan
outputs low outside test mode. It lists any scan flop that is on no chain or
on two. A Verilator bench then shifts a pseudo-random pattern through every
chain in ``test_mode`` and checks each output against the input delayed by
the traced length. The cases tie one flop's scan enable low, swap the scan
data of two flops, and tie the partition's reset bypass low (DR-10).

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/gatesim`` makes two Icarus runs of the top netlist with the
partition's netlist inside. The copied cell models give every flop and latch
a clock-to-Q delay of 0.1 ns. Without it, the zero-delay clock tree lets a
flop that sits behind more clock buffers than its driver take the driver's
new value.

* In ``reset``, every flop starts unknown and both resets are held for
  150 ns. No control output, partition control input or clamp output may
  stay unknown after release.
* In ``domain_off``, every net and flop inside ``u_cscan`` is forced unknown
  while ``cs_pwr_good`` falls one or three cycles before the supply, in the
  same cycle, and in mid-line. No top output and no flop outside the
  partition may become unknown. Power, power-good, the reset release and a
  ring reload follow, and the C-scan lines are replayed against the
  reference model (DR-07, DR-28).

The cases remove the reset of a control flop and open the stream and
register-port clamps.

Macro inputs
~~~~~~~~~~~~

``make macro-inputs`` traces every input pin of the grid's and the law table's
macros back through logic to its registers, and fails where one of them has an
asynchronous set or reset. It reads the final netlists, or the synthesized
ones before layout. Its case (``make macro-inputs-fails``) resets the write
enable's register with ``rst_n``.

Not checked here
----------------

The layout checks of ``scripts/physical`` are listed in the README. The bench
does not assert inside the design that every pass issues a lane (DR-01),
because it reaches nothing inside ``dut``. The RTL carries that assertion.
