cscan-r11: the law-end unit's smaller work registers and clones on legal leaves
==============================================================================

cscan-r11 is ``make route-cscan`` at 8 threads in the working build, on the
RTL of commit ``6ee1e6a`` and the tree step of the commit that follows it. It
takes two changes against cscan-r10 (release 1.4):

* The law-end unit holds a law's amplitudes and indexes in its product
  registers until the table entry lands, and hands the merged amplitudes to
  the line memories' write register then, in place of 56 work registers.
* The tree step hangs a register that a leaf net reaches from over 200 um on
  a clone of its leaf buffer beside it, once the buffers stand on legal
  sites (``split_far_sinks`` in ``flow/common/clock_sinks.tcl``).

Starting utilization
--------------------

The floorplan of the new netlist reads::

    Design area 246805 um^2 53% utilization.

that is 246,805 um2 of cells and macros over the 467,872 um2 of rows, or
52.75%, against 53.4% in cscan-r10 and the target of 52% within one point.
Two earlier netlists of the same day read 248,369 um2 (53.08%, the index
registers alone gone) and 248,331 um2 (53.08%, with one subtraction in place
of a comparison and a subtraction).

The far leaf
------------

In cscan-r10 the register ``u_law_end.take_a`` stood 258 um (Manhattan)
from its leaf buffer ``clkbuf_2_2_0__3035_``, and ``take_b`` 262 um from
``clkbuf_2_1_0__3035_``. The far-leaf clones of the tree step measure from
the tree builder's buffer sites, and the legalization after them moved these
buffers off the table macro's row, out of the clones' reach. On legal sites
the new rule found::

    clock: u_law_end.product_a_high\[11\]$_DFFE_PN0P_ moved from clknet_3_5_0__3075_ to a clone of its buffer
    clock: u_law_end.product_a_high\[13\]$_DFFE_PN0P_ moved from clknet_3_5_0__3075_ to a clone of its buffer
    clock: u_law_end.product_a_high\[14\]$_DFFE_PN0P_ moved from clknet_3_5_0__3075_ to a clone of its buffer
    clock: u_lines.mem_wdata\[28\]$_DFFE_PN0P_ moved from clknet_3_4_0__3077_ to a clone of its buffer
    clock: u_lines.mem_wdata\[31\]$_DFFE_PN0P_ moved from clknet_3_5_0__3077_ to a clone of its buffer
    clock: 3 leaf buffers cloned and 0 moved, on legal sites, for registers more than 200 um away

``signoff run signoff/cscan.toml --only clocks`` on this layout::

    FAIL  clocks       15 of 16 items passed, 12 s
            fail pending/*: nothing fails under the pending row cscan:clocks: remove the row

with the clock slew at typical at 58.1 ps at most (``u_stream.out_last``),
against 273.8 ps in cscan-r10, and the port registers' skew at the slow
corner at 0.177 ns, against 0.693 ns. The pending row ``cscan:clocks`` goes.

Flow figures
------------

::

    clock tree: setup WNS 0.042 ns (slow), hold WNS 0.100 ns (fast), latency 1.461 ns
    global route: 0 congested grid cells, overflow 0; before repair setup WNS -0.662 ns TNS -1.93 ns (slow), hold WNS 0.015 ns (fast); after repair setup WNS 0.502 ns TNS 0.00 ns (slow), hold WNS 0.092 ns (fast)
    detailed route: 0 routing violations, no antenna violations
    final: setup WNS 0.772 ns TNS 0.00 ns (slow), hold WNS 0.090 ns TNS 0.00 ns (fast), flow constraints

``signoff run --record`` of the slack, constrained and exceptions checks
read setup +0.778 ns and hold +0.097 ns, and with the power, placement, size,
routing and parasitics checks wrote this layout's figures to
``runs/signoff.csv``, so that the release, which builds the same partition
from the same files at the same thread count, meets its record.

Release 1.5
-----------

Release 1.5 built this partition again from a clean checkout of commit
``dd00ba2`` (``release-1.5.rst``). Its final netlist is the same file as
this run's, and its extracted parasitics differ only in their date line.
Its whole ``signoff`` run passed::

    SIGNOFF PASS cscan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check reading this run's figures, clock slew 58.1 ps at
most and port skew 0.177 ns.
