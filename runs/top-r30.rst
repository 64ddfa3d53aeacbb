top-r30: the top of release 1.5, with a clone of a clock gate in each row of macros
====================================================================================

top-r30 is the top of release 1.5 (``release-1.5.rst``). Its tree step gives
a clock gate's registers in another row of macros a clone of the gate before
the tree is built (``split_gated_rows`` in ``flow/common/clock_sinks.tcl``,
``CTS_SPLIT_GATED_ROWS``). The experiments x18 and x19 ran the tree step of
the working copy on top-r29's placement (``top-r29.rst``), at 8 threads.

The cause: trees that cross the store
-------------------------------------

Each of the store's four read-data gates (``u_store.rd_data_clock_gate`` to
``_3``) clocks 64 registers in channel A (y 453 to 603 um) and 64 in channel
B (y 1,026 to 1,176 um), the capture flops of bank b and bank b + 4. No
vertical wire crosses a macro, so a net between the channels runs round the
banks' ends or through the write buffer's gap. In top-r29's tree, as in
top-r28's, the tree builder parted the two rows only at the level above its
leaves: its legalization had set the buffers of the upper levels on channel
A's edge, so that 12 level-4 nets of each gate's tree crossed the banks. On
top-r29's global route one of them, ``clknet_4_5_0__30233_``, drove
0.463 pF with 1.467 ns of wire delay at the fast corner, and hold read
-0.851 ns at ``u_store.rd_data[320]``'s scan input.

A buffer for the far row (x18)
------------------------------

x18 gave the registers of a gate in another row of macros a ``sg13g2_buf_16``
at their centre, on the gate's net. The tree builder built the far row's tree
below it, but took the buffer for a macro and balanced the gate's register
tree against it with delay buffers::

    clock tree: setup WNS -0.704 ns (slow), hold WNS 0.100 ns (fast), latency 3.884 ns

against -0.418 ns and 3.379 ns for top-r29's tree, with 176 delay buffers
against 111 and 2,069 hold buffers against 1,906. It was stopped there.

A clone of the gate (x19)
-------------------------

x19 gave those registers a clone of the gate at their centre, which shares
the gate's inputs. The rule made six clones: one for each read-data gate's
64 registers in the other channel, one for 13 registers of
``cs_smp_data_clock_gate`` and one for one register of
``u_store.u_wbuf.slot_addr_clock_gate_1``. Each gate's tree then stays in its
channel, and the register tree reaches the clone as it reaches every gate::

    clock: 6 clones of clock gates added for registers in another row of macros
    clock tree: setup WNS -0.451 ns (slow), hold WNS 0.100 ns (fast), latency 3.495 ns

with 1,272 hold buffers against 1,906 for top-r29's tree. No gate needed a
buffer at its output (6 for top-r29). A global route of the tree with no
repair read, against top-r29's tree::

    x19:     placement estimate: setup -0.435 hold 0.052; global route estimate: setup -5.030 hold -0.147
    top-r29: placement estimate: setup -0.399 hold -0.072; global route estimate: setup -5.827 hold -0.905

The worst setup paths of both lie on the store's bank address nets, which
the repairs at global route take up. The rule went into the flow with the
clone (commit ``dd00ba2``).

Global route
------------

The release run's global route of top-r30 read the same figures as x19's,
whose tree it is::

    global route before repair: setup WNS -5.388 ns TNS -255.69 ns (slow), hold WNS -0.124 ns (fast)
    global route: after design_1, setup WNS -1.984 ns TNS -96.01 ns (slow), hold WNS -0.199 ns (fast)
    global route: after timing_1, setup WNS -0.323 ns TNS -0.85 ns (slow), hold WNS 0.012 ns (fast)
    global route: after design_2, setup WNS -0.349 ns TNS -0.62 ns (slow), hold WNS -0.068 ns (fast)
    global route: after timing_2, setup WNS -1.159 ns TNS -1.83 ns (slow), hold WNS 0.051 ns (fast)
    global route: after design_last, setup WNS 0.010 ns TNS 0.00 ns (slow), hold WNS 0.038 ns (fast)
    global route: sizing on the platform layer RC, setup WNS 0.305 ns TNS 0.00 ns (slow)
    global route: after timing_last, setup WNS 0.302 ns TNS 0.00 ns (slow), hold WNS 0.060 ns (fast)
    global route: 0 congested grid cells, overflow 0

against top-r28's last round at -0.566 ns and hold +0.004 ns, and none of
top-r29's attempts ending.

Detailed route and ECO
----------------------

The route ended clean after its antenna rounds, which found 308, 26, 7 and
then no nets and put in 662, 42 and 13 diodes::

    detailed route: 0 routing violations, no antenna violations

The ECO round by sizing (``ECO_REPAIR``, ``ECO_BUFFERING = 0``) resized 11
cells for setup and put in 22 hold buffers on the extracted wires; one
antenna round after its route found 3 nets and put in 6 diodes::

    eco: before setup WNS -0.433 ns (slow), hold WNS 0.023 ns (slow) -0.005 ns (fast), 79 slew and 79 capacitance misses; after 1 rounds setup WNS 0.025 ns (slow), hold WNS 0.163 ns (slow) 0.048 ns (fast), 80 slew and 78 capacitance misses; 3 routing violations, 0 antenna nets
    final: setup WNS 0.025 ns TNS 0.00 ns (slow), hold WNS 0.048 ns TNS 0.00 ns (fast), flow constraints

The ECO's route left three markers of the router's own check, all in the
write buffer's gap beside VDD stripes: a Metal4 spacing between VDD and the
clock net ``clknet_1_1_1__30242_`` at (931.6, 1009.0) um, which stood through
every route of the stage, a Metal5 spacing between VDD and ``_00250_`` at
(927.2, 940.9) um and a Metal4 short between VDD and ``net2199`` at
(932.6, 986.5) um. The routes of the markers' neighbours leave out clock
nets and the nets that a marker names. signoff's ``routing``, ``drc`` and
``lvs`` all pass on this layout, and the flow's own count stays in
``signoff/pending`` (``jojoba_dsc.eco_router_markers``). On a copy of the
ECO's database, routing the named nets afresh with their neighbours, 180
nets in all, left the router with 0 markers
(``scripts/eco/route_marker_nets.tcl``, outside the flow and CI, at the flow
of commit ``dd00ba2``); the flow does not take that step, so that the
release is the head's.

Sign-off
--------

The top's whole run in the release (``release-1.5.rst``) passed every check
but ``electrical``, which stays open, ``record``, whose figures the release
rewrote, and three pending rows under which nothing failed any more
(``slack``, ``antenna``, ``levels``)::

    SIGNOFF FAIL jojoba_dsc (not signed off): 25 passed; failed: antenna, slack, levels, record; open: electrical; not applicable: lock, frozen, rebuilt, faults

Setup +0.025 ns at the slow corner (``u_imaging.u_window.window_tag[67]``
to ``u_imaging.u_lane[0].select_11[1]``), hold +0.048 ns at the fast corner,
no antenna net, clock slew 83.2 ps at most at typical and port skew
0.250 ns at the slow corner. Slew is over its limit at 80 pins and load at
78 at the slow corner, on the store's read-data registers and their
selection (release 1.4: 86 and 99).

``make physical-clock-report`` on the release's layouts read each of the
eight trees below the store's read-data gates and their clones with 64
registers, at most 0.022 ns of skew at the slow corner and no leaf net over
108 um; in top-r29's tree, 12 level-4 nets of each gate's tree crossed the
banks.
