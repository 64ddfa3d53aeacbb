jojoba-dsc verification
=======================

The block is verified at its ports against a bit-exact reference model. The
model and the testbench were written from the specification and the interface
document, not from the RTL, and the testbench reaches nothing inside the design.
A separate latency bench looks inside the design to time the issue pipeline.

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
(a pixel, depths, edge tests, framing, packing, the merge). Run it with::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module model_check \
      model/jojoba_model.sv tb/jojoba_stimulus.sv tb/model_check.sv && obj_dir/Vmodel_check

Testbench
---------

The top is ``jojoba_dsc_tb`` in ``tb/jojoba_dsc_tb.sv``. Its sequences are in
``tb/jojoba_dsc_tb_runs.svh``, grids and sample streams in
``tb/jojoba_stimulus.sv``, and ``tb/axis_checker.sv`` checks the AXI4-Stream
rules on ``s_beam``, ``m_pix`` and ``m_cs`` (a stalled beat holds, no
``tvalid`` in reset, ``tlast`` on the last beat of an image or line).

Every pixel of every image and every entry of every C-scan line is compared
with the model. Images take completed sectors in order, one image each. A law
belongs to the line that accumulates when its last sample is accepted, judged
in port cycles. Where the interface document leaves the outcome of a step free
(from the handshake of beat 59 to 8 cycles after beat 63), the bench keeps both
outcomes and settles on the one that the ports show. Ring responses are checked
for ``in_reset``, ``lost``, ``rejected`` and ``isolated`` on every update.

Each run is one ``+test=NAME`` entry. Several names separated by commas run in
one simulation. ``+seed=N`` changes the stimulus and ``+verbose`` traces steps,
sectors and the beats after a power loss. The signoff command adds
``+period_ns=8.695``. A run passes when its last line is ``BENCH PASS``.

Runs
----

============ ================================================================== ================
Run          What it checks                                                     Findings
============ ================================================================== ================
workload     64 laws, 90 degree sector, apex 224 px above the top centre, radii DR-02, DR-04
             0 to 608 px, C-scan on with steps, ingest at one sample a cycle,
             ``ring_clk`` at 50 ns; prints ``FIGURE lanes`` and ``FIGURE
             image_cycles`` and the ingest's share of cycles
apex_top     apex on the top edge, where groups need many extra passes          DR-02
backpressure a zoomed grid that keeps the window on laws 61 to 63 or 62 to 64;  DR-02, DR-12
             one image with ``m_pix_tready`` high while a sector streams, so
             ingest words wait for forced writes and law 63 is written last;
             two images under random ``m_pix_tready`` with their beat rate;
             random ``m_cs_tready`` throughout
dr01         apex 8 px above the top centre, radii 0 to 100 px: the group at x  DR-01
             248 to 255 of row 0 must finish
resets       ``rst_n`` alone, ``ring_rst_n`` alone and both, each at 150 ns, in DR-08, DR-11
             mid-traffic at a random point; each reset at 16 points of a ring
             transfer; a frame updated during ``rst_n``; the first frame at the
             third ring edge after release; registers and node 0 kept
regmap       reset values, every register read back, a sample of grid nodes and
             table entries, reserved addresses, W1C and read-only bits,
             no-operation frames, ``ring_clk`` at 50 ns
isolate      ``CS_CTRL.isolate`` written while a line waits at beats 4, 33 and  DR-06, DR-07,
             62 and at a free moment; ``cs_isolated`` only after ``tlast``;     DR-09
             steps ignored while isolated; ``cs_pwr_good`` low in mid-line:
             zero beats to ``tlast``, ``power_lost`` and isolate set, partition
             access without power; power-up, reload while isolated, lines again
malformed    samples before the first ``tuser``, short laws (one sample too),   DR-02
             cut laws, a cut last law ended by the next ``tuser``, a restart in
             mid-law, both halves busy, ``rst_n`` in mid-sector while the
             beamformer goes on with the old sector
short_steps  LAW_COUNT 48 and 1 with pixels on the last law and the last point, DR-03, DR-12
             steps every few laws, a step in the cycle of a law's last sample,
             steps 1 to 10 cycles later, overruns in mid-line and just before
             the handshake of beat 59
depth        depths worked by hand and typed into the bench (peak at index      DR-03
             1000, wedge 200, cosine 0.5 gives 400; an index below the wedge
             gives 0; cosine 1.0), and the merge of two results of a law
============ ================================================================== ================

All ten runs together take about 10 s of processor time on the RTL.

Figures
-------

================================= ============= =====================================
Figure                            Value         Note
================================= ============= =====================================
``lanes`` (ID register)           4
``image_cycles`` (workload)       49,361        24,680 at eight lanes, goal 25,300
model passes (workload)           49,355        203 beyond one a group at 4 lanes
ingest share during the image     99.98%        DECIM 4
forced-write stalls               1,376         50,528 cycles for 49,152 passes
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
* A ring response reflects the state before its update: ``done`` of the
  previous request, and the read data of a read in the response of the next
  update. ``done`` is checked on no-operation updates only.
* A ring update at the third ``ring_clk`` edge after ``rst_n`` or ``ring_rst_n``
  rises is served, and the shift path takes its first bit at that edge after a
  ring reset.
* A law whose sector restarts before its last sample gives no C-scan result.
* A tuser sample ending the surplus of a cut last law does not set
  ``frame_error``, since no sector is filling.
* After a power loss in mid-line up to four real beats may still leave (the
  always-on slice holds four), then only zero beats.

Not checked here
----------------

The domain-off four-state simulation, the scan shift simulation, gate-level
runs and coverage are separate checks. The bench does not assert inside the
design that every pass issues a lane (DR-01), because it reaches nothing inside
``dut``; the RTL carries that assertion.

