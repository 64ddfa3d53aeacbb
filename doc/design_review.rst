Design review record
====================

The faults below were found in the design of jojoba-dsc by working concrete
cases through it step by step, first through its specification and later
through its routed layouts. Each row gives the failing case, its severity,
the change made to the design or the reason for none, and the test or run
that checks it. Bench runs are named by their ``+test=`` argument (see the
verification document). Rows whose check is still open are listed in
``signoff/pending``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - With the apex 8 px above the top centre and points spanning 100 px,
       the group at x 248 to 255 of row 0 takes its lowest law and its
       lowest word from different lanes. No lane fits, and the pass repeats
       forever.
     - serious
     - The first pass takes its word from the lanes at the lowest law. Each
       later pass takes the law and word of the lowest-numbered lane left, so
       every pass issues a lane and a group needs at most ``LANES`` passes.
     - Bench ``dr01``, and an assertion in ``issue`` that every pass of a
       group with inside lanes issues a lane. At the exact geometry of the
       case the old rule still fits lane 0 (sample 28.85, window 16 to 30),
       so the unit bench of ``issue`` also runs the group with its sample
       positions doubled, where the old rule's fit mask is empty.
   * - DR-02
     - A two-pass group holds the coordinate register while a pipelined
       generator presents two more groups, and one of them is lost.
     - serious
     - A skid buffer as deep as the horizontal stage sits in front of the
       coordinate register, and a registered almost-full stops new cells.
     - Every run checks every group of every image, and ``backpressure``
       adds forced writes and random back-pressure.
   * - DR-03
     - With ``LAW_COUNT`` 48, beats 48 to 63 carry power-up contents, and with
       short steps laws carry results from two steps earlier.
     - serious
     - Each line has a valid vector of 64 flops, cleared when the line
       starts. An unwritten entry streams as amplitude 0 and depth 0xFFFF.
     - Bench ``short_steps``.
   * - DR-04
     - At ``DECIM`` 1 a sector takes 16,384 cycles and an image about 24,700,
       so the ingest waits a third of the time.
     - minor
     - The sustained workload runs at a ``DECIM`` whose sector is longer
       than an image. That is 2 at eight lanes, and 4 at the four lanes that
       the first synthesis chose (synth-lanes), where an image takes about
       49,400 cycles.
     - Bench ``workload``, in which the ingest takes a sample in 99.98% of
       the image's cycles.
   * - DR-05
     - A group with two or more extra passes leaves after more than 9 cycles.
     - minor
     - The limit of 9 cycles applies to groups issued in one pass with no
       forced write and no back-pressure, which take 8 cycles.
     - The latency test (``make latency``) measures 8 cycles, and 9 for the
       first group of a beat that four lanes pair.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-06
     - At boot or after power-up ``isolate`` is still 1, the partition's clock
       gate followed ``isolate``, and every reload write is lost.
     - serious
     - The partition's clock gate follows ``pg_sync`` (or ``test_mode``) and
       the register port's read data opens on ``pg_sync`` alone.
     - Bench ``isolate`` (power cycle and reload) and the domain-off
       simulation.
   * - DR-07
     - ``cs_pwr_good`` and VDD_CS fall together, the synchroniser keeps the
       clamps open for two cycles, and an unknown reaches ``m_cs_tvalid``.
     - serious
     - The clamps also close at once on the raw ``cs_pwr_good``, hardware
       sets ``isolate``, and the slice discards beats captured in the two
       synchroniser cycles.
     - The domain-off simulation of the final netlist (``make gatesim``)
       with its clamp cases, and bench ``isolate`` at RTL.
   * - DR-08
     - After a completed write both toggles are 1, ``ring_rst_n`` alone resets
       the request toggle, and the core executes a write to address 0.
     - serious
     - The request toggle and the held frame are reset by ``rst_n`` through a
       ``ring_clk`` reset synchroniser. ``ring_rst_n`` clears only the shift
       path.
     - Bench ``resets`` (each reset in each cycle of a transfer).
   * - DR-09
     - ``m_cs_tready`` is low at beat 29 when ``isolate`` is written, the
       clamps close, and the next line joins the open packet.
     - serious
     - ``isolate`` is a request that lets the line finish first. A power loss
       is finished by the always-on beat counter with zero beats.
     - Bench ``isolate`` with the stream checker on every stream.
   * - DR-10
     - A 0 shifted through the ``pg_sync`` flop pulses the partition's reset
       and clears its chains mid-shift.
     - serious
     - In ``test_mode`` the partition's reset follows ``rst_n`` alone.
     - Bench run ``test_mode``, and the scan shift simulation through every
       chain (``make scan``) with its case ``scan_reset_bypass``.
   * - DR-11
     - ``rst_n`` falls between the request toggle and its arrival, and the
       ring later reports done for a lost write.
     - minor
     - A sticky ``lost`` bit in the response, and a minimum ``rst_n`` of three
       ``ring_clk`` periods.
     - Bench ``resets``.
   * - DR-12
     - Law 63 needs law 64 and point 255 needs word 32, whose address fields
       wrap, and pixels blend another law's data.
     - minor
     - Each pixel is tested against ``LAW_COUNT - 1`` and 255. An integer at
       the edge keeps its value and its fraction is forced to 0.
     - Bench ``short_steps`` (pixels on the last law and point).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-13
     - A 90 um channel carries about 377 nets at its east end against 213
       tracks a layer.
     - serious
     - 150 um channels, even words in channel A and odd words in channel B,
       so 384 bits leave the store, and a 75 um gap between columns.
     - The first global route's congestion report and picture in ``runs/``.
   * - DR-14
     - About 250 bits of per-lane coordinates pass a 69 um gap beside the
       notch together with the clock trunk.
     - serious
     - The horizontal stage sits in the lane region, so about 100 bits cross,
       through a 166 um passage.
     - The first global route's congestion report.
   * - DR-15
     - About 0.36 mm2 of cells in a 0.51 mm2 lane region is over 80% after the
       tree and repair.
     - serious
     - The partition is lower and the lane region runs from y 470 to 1,176.
     - Utilization per region after placement (``make check-floorplan``).
   * - DR-16
     - The placer counts the partition at its outline, so the core as first
       sized gave 57.5%.
     - serious
     - Each level is sized at 52% over its own core, the top counting the
       partition at its outline.
     - The floorplan check in CI.
   * - DR-17
     - The drop limits were split without the factor of 1.25, so 2% at the
       workload becomes 2.5% at 1.25 times its power.
     - serious
     - 1.2% at the top and 0.4% in the partition, 2% at 1.25 times the power.
     - The ``ir`` check of ``signoff`` at both levels, and the IR maps with
       the sum of both levels' drop (``make physical-ir``).
   * - DR-18
     - The 784.48 um macros did not fit 784 um columns.
     - minor
     - Regions recomputed from the macros' exact sizes.
     - The ``macros`` check of ``signoff`` and the floorplan check.
   * - DR-19
     - Address and data have 0.85 and 1.05 ns of hold at the slow corner, so
       about 1,800 macro inputs would need padding.
     - minor
     - The store and grid macros are clocked about 1 ns ahead of the flops.
     - Timing reports at both corners after the clock tree (pending).
   * - DR-20
     - The 64x64 access is 5.04 to 5.46 ns (5.73 ns derated).
     - minor
     - Table and line outputs go straight to flops.
     - The partition's timing reports.
   * - DR-21
     - The four 16-bit fields fill the 64-bit line entry, leaving no room for
       a valid bit.
     - minor
     - The valid vectors of DR-03 are flops.
     - As DR-03.
   * - DR-22
     - The stall had to hold the generator pipeline and grid reads 1 to 2 mm
       away.
     - minor
     - As DR-02 and DR-14, the stall stays inside the lane region.
     - The placed timing report of the stall path.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-23
     - With the peak at index 1,000, a wedge delay of 200 and cosine 0.5,
       adding the wedge gives 700. The part is travelled only after the
       wedge, so the depth is 400. Model and RTL written from the same
       formula agree on the error.
     - serious
     - Depth is ``(max(index - wedge, 0) x cosine) >> 15``.
     - Bench ``depth``, with depths worked out by hand.
   * - DR-24
     - An encoder step during law-end work swaps the lines between the read
       and the write, so the old position's peak is merged into the new line.
     - serious
     - A law belongs to the line accumulating when its last sample is
       accepted. A step waits for the law-end work of that line's laws,
       queued ones included, then swaps.
     - Bench ``short_steps`` (a step in the cycle of a law's last sample and
       during law-end work).
   * - DR-25
     - A zoomed grid keeps reading laws 61 to 63 while the other half fills.
       Its last words wait in the write buffer, the half is marked ready, and
       the next image shows stale points.
     - serious
     - A half is ready only when the last word of its last law has been
       written into the macro.
     - Bench ``backpressure`` (zoomed grid).
   * - DR-26
     - ``ring_rst_n`` falls just before a ``ring_clk`` edge while ``ring_upd``
       captures the frame, and a write keeps its command with corrupted
       address or data bits.
     - serious
     - ``ring_rst_n`` is synchronised on both edges, clears the shift path
       synchronously and blocks ``ring_upd`` while it is active.
     - Bench ``resets`` (a ring reset in each cycle of a transfer) and the
       crossings check.
   * - DR-27
     - ``rst_n`` is pulsed during law 20 and the beamformer continues the
       sector, so the rest of law 20 would become law 0 and every later
       sector would be shifted.
     - serious
     - After reset and after a sector's last law, samples are discarded until
       ``tuser``. ``tuser`` always starts law 0, and an overlong law's surplus
       is discarded through its ``tlast``.
     - Bench ``malformed``.
   * - DR-28
     - ``cs_pwr_good`` falls close to a ``clk`` edge while beat 30 enters the
       slice, and its valid, data and counter flops resolve differently, so
       the line ends after 63 beats.
     - serious
     - ``cs_pwr_good`` is synchronised on both edges. The slice holds each
       beat for two cycles and discards it if power-good fell meanwhile, and
       its counter counts only beats that leave, so a line always has 64
       beats.
     - Bench ``isolate`` and the domain-off simulation (``make gatesim``).

Closure review
--------------

These rows come from the first routed layouts (cscan-r6 and top-r18), read
against the specification's targets and the sign-off reports. Each names the
run or test that checks it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CR-01
     - Top power was 20.1 mW in top-r18, less than the store's reads alone
       (six 512x64 reads a cycle at 68.9 pJ is 47.5 mW), because sign-off
       averaged the whole ``workload`` run, which spends 89% of its time
       loading the grid over the ring. The IR target was met at the wrong
       power.
     - serious
     - The run prints the bounds of image 0 (every lane busy, the next
       sector streaming, C-scan on) and both sign-off configurations average
       power over that window. The top's TopMetal2 straps are 20 um wide,
       since VDD then read 1.06% on the layout of top-r18 against the top's
       1.2%.
     - The ``power`` and ``ir`` checks of ``signoff``, and ``make
       physical-ir`` at 1.25 times that power (``doc/power.rst``). In
       release 1.7 the top draws 99.08 mW over the window and drops 0.769%
       on VDD at 1.25 times that power.
   * - CR-02
     - The top's worst setup paths in top-r18 were bare wires.
       ``u_store.rd_data[163]`` drove 915 fF and a hold buffer in front of
       the same bus 708 fF, and the path missed by 1.896 ns on one
       flop-to-flop hop.
     - serious
     - Every wire over 750 um, the slow corner's ``buf_4`` spacing
       (specification, Floorplan), gets a repeater. The partition applies
       the rule at placement, global route and ECO. The top applies it
       nowhere, because at its placement the rule crowded the store's
       channels (top-r19 to top-r21) and in its ECO stage it buffered 1,293
       nets, so that the whole top was routed again (top-r22). Slew and load
       are repaired once more after the last hold repair, which had put its
       buffers at the driver.
     - The ``slack`` and ``electrical`` checks of ``signoff`` at the top.
       In top-r32 (release 1.7) two ECO rounds by sizing alone took the
       extracted setup from -0.433 ns to +0.284 ns, and ``slack`` passes;
       ``electrical`` stays open with 35 pins over their slew limit and 1
       over its load limit at the slow corner, on the store's read-data
       selection and one read-data register (``signoff/pending``). Repaired on the
       fitted wire figures, the loads fell to 2 pins over on x12's extracted
       routes, which left three antenna misses at one SRAM's pins
       (``runs/top-r26.rst``).
   * - CR-03
     - The flow timed both corners on nominal wires, so sign-off read setup
       0.53 ns (partition, cscan-r6) to 0.82 ns (top, top-r18) below the
       flow's own figure.
     - serious
     - Estimates and extractions scale the capacitance by 1.12 and 0.88, and
       vias take the LEF's resistance (``flow/common/parasitics.tcl``). Each
       corner has its own SPEF and view. The top's last global route still
       read setup 1.16 ns kinder than its extraction in top-r23, because the
       platform gives Metal5 0.086 fF/um where the extraction gives 0.205
       (``make layer-rc``, fitted on top-r23's routes). Buffering on the
       fitted figures crowded the store's channels (x2 in
       ``runs/top-r24.rst``). A sizing pass alone on them at the end of the
       global route reached -0.119 ns in top-r25, but its incremental route
       detoured the write buffer's nets in x9 (-9.350 ns) and x11, and a
       whole route after it kept little of its gain (``runs/top-r26.rst``),
       so the top keeps the platform's figures and the pass is off
       (``GROUTE_FITTED_SIZING``).
     - Run cscan-r8, where sign-off read setup 0.780 ns against the flow's
       0.685 ns. At the top, the experiments of ``runs/top-r24.rst`` and the
       run top-r25.
   * - CR-04
     - The partition's leaf nets reached 561 um against 60 um clusters
       (cscan-r6), the store's read-data registers saw 600 ps of clock slew
       (top-r18), and port registers in ``u_law_end`` were 0.77 ns after the
       mean (cscan-r6).
     - serious
     - The tree builder's own legalization joined macros and a blockage
       5.9 um apart into one obstruction and moved buffers to its edge. The
       partition's tree now runs without it, ungated clock buffers get a
       clone beyond a macro, and a leaf over 200 um gets a clone for its far
       half; once the buffers stand legal, a register that a leaf still
       reaches from over 200 um gets a clone of its buffer beside it. The
       top keeps the builder's legalization and no clones, since
       with either change its first global route read setup -13.7 to
       -29.1 ns and hold down to -8.5 ns (top-r19, top-r20). Instead each
       of its leaf buffers whose registers reach past 200 um moves to their
       centre, which took the leaves over 200 um from 80 to 8 (top-r24),
       and each register that the builder hung on an inner net of the tree
       farther than 200 um from its buffer moves to a leaf near it or to a
       buffer of its own (top-r27). Before the top's tree is built, a clock
       gate's registers in another row of macros get a clone of the gate,
       so that no tree below a gate crosses the store's banks (top-r30).
     - ``make physical-clock-report`` and the ``clocks`` check of
       ``signoff``. In cscan-r9 the port skew was 0.497 ns, and one pin stayed
       open at 153 ps. In cscan-r10 (release 1.4) one register on a leaf
       208 um away reads 274 ps and puts the port skew at 0.693 ns, open.
       In cscan-r11 (release 1.5), whose tree step clones a leaf buffer for
       a register that it reaches from over 200 um once the buffers stand on
       legal sites, no clock pin reads over 58.1 ps and the port skew is
       0.177 ns. In top-r23 the port skew was 0.298 ns, and 136 pins
       under the store's read-data clock gates read up to 468 ps. In top-r24
       (release 1.1) the port skew was 0.280 ns, those pins read 37 to
       44 ps, and 3 pins on a 1,031 um net of the register tree stayed open
       at up to 203 ps. In top-r27 (release 1.3) the port skew was 0.224 ns
       and no clock pin read over 79.7 ps, in top-r28 (release 1.4) the port
       skew was 0.301 ns and no clock pin read over 87.2 ps, and in top-r32
       (release 1.7) the port skew is 0.251 ns and no clock pin reads over
       83.2 ps.
   * - CR-05
     - Recovery missed by 0.325 ns in the partition (cscan-r6) and 0.462 ns
       at the top (top-r18), because the resets reached their pins through
       chains of single-strength fanout buffers with up to 0.75 ns of slew.
     - serious
     - Each reset is stripped of those chains and built as a tree of
       ``buf_8`` clusters of eight behind two delay cells, timed as a data
       net by its recovery and removal checks (specification, floorplan
       section). At the top the ECO stage puts a buffer beside the last
       delay cell to drive the route to the tree's first buffers, which the
       delay cell had driven at 1.7 ns of slew (from top-r31). In the
       partition the global route's repairs leave no delay cell at the
       root (top-r32).
     - Recovery and removal in ``signoff``. Recovery passes in cscan-r8 and
       at the top from top-r22 on; in top-r32 recovery is +1.896 ns and
       removal +1.113 ns. ``make physical-flat-timing`` times the scan
       modes' 8 ns bound from ``rst_n`` through both levels' trees, which
       neither level's sign-off times whole: -1.134 ns in release 1.5,
       +0.083 ns in release 1.6 and +0.084 ns in release 1.7.
   * - CR-06
     - 1,420 SRAM BIST pins hung on one tie net (top-r18), and
       ``u_stream.cso_tdata`` drove 418 fF at 3.38 ns of slew in the
       partition (cscan-r6).
     - serious
     - Ties are grouped also where their net drives a port. The
       ``cso_tdata`` nets were long wires to the port buffers, which the
       750 um repeater rule now covers.
     - The ``electrical`` check of ``signoff``, with none over in cscan-r8.
   * - CR-07
     - Setup missed by 0.514 ns from ``u_law_end.cosine`` to
       ``product_b_high`` in the partition (cscan-r6).
     - moderate
     - The report of cscan-r6 shows loads rather than logic depth. The flop
       drove 196 fF at 1.24 ns of slew, two single-strength gates drove
       160 fF each, and a hold cell added 0.67 ns. The RTL is unchanged. The path passes once the flow times at
       sign-off's scaling and buffers long wires.
     - Setup in the ``signoff`` run of cscan-r8 (+0.780 ns at the slow
       corner).
   * - CR-08
     - CI did not run coverage, although the RTL is frozen.
     - minor
     - ``make ci`` runs coverage at both levels (about 18 s each).
     - ``make ci``.
   * - CR-09
     - The outline was computed from the netlist, so a later netlist could
       move it under chip integration.
     - moderate
     - The outline scripts draw the frozen figures, whose derivation stays in
       the specification, and sign-off holds the die area to its goal.
     - The ``goals`` check of ``signoff`` (die area).
   * - CR-10
     - ``make images`` rebuilt a finished clock tree.
     - moderate
     - Make 4.4 took the level's config stamp for an intermediate file, and
       an intermediate file with a FORCE prerequisite remakes everything
       above it. Every stamp is named and ``.NOTINTERMEDIATE`` replaces the
       bare ``.SECONDARY``.
     - ``make check-make``, which fails on the old rule.
   * - CR-11
     - Sign-off's antenna check left out the partition's inputs, whose
       abstract had no antenna areas.
     - moderate
     - The partition's abstract carries the gate and diffusion areas behind
       each pin, and the stricter antenna deck runs on the top's GDS as a
       separate check.
     - ``make physical-antenna-strict``, which found 14 gates up to a ratio
       of 202.8 inside the store's SRAMs on top-r18, within the limit of
       220 that stands. On top-r23 and top-r24 it finds 4 gates over 220
       just north of the partition, worst 370.6 in top-r24: the inputs of
       two clamps that stood 350 and 220 um from their partition pins.
       Since release 1.2 each clamp stands beside its pin (at most 21 um
       from it on x6's placement), and the deck passed release 1.3's GDS
       (top-r27, worst 200.9); on release 1.2's (top-r26) it found two gates
       inside one SRAM at 239.3. On release 1.4's (top-r28) it found two
       gates at 502.4 on one scan net that the route's antenna rounds left.
       From release 1.5 the top puts an antenna cell beside each load that an
       input port's net reaches from over 500 um, and the deck passes its GDS
       (top-r30 to top-r32, worst 209.1).
   * - CR-12
     - ``scan_out[23]`` missed its at-speed output budget in
       ``scan_capture`` by 0.124 ns (top-r18).
     - minor
     - The path is the partition's last scan flop through the clamps to the
       port. The 40% budget stays. A zero output budget in capture, on the
       grounds that the tester strobes ``scan_out`` in shift cycles alone,
       failed sign-off's ``sdc`` check, which wants a budget above zero
       (top-r22). The flow now times at sign-off's scaling and repairs the
       path at global route.
     - Output setup in ``scan_capture`` in ``signoff``, +1.278 ns on
       ``scan_out[23]`` in top-r23, where every output meets its budget. In
       top-r24 the least output margin was +0.367 ns at ``scan_out[22]`` in
       ``scan_capture``, in top-r27 +1.255 ns at ``scan_out[21]``, in top-r28
       +0.778 ns at ``scan_out[23]``, and in top-r32 it is +0.507 ns at
       ``scan_out[22]``.
