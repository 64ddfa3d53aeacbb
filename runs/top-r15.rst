top-r15: the top's placement as the flow stands
================================================

The floorplan stage sizes the outline for 52% from the synthesised cells
(677,521 um2 after synthesis buffers are removed and flops are swapped for
their scan twins) and 1,979,524 um2 of macros and partition: 3,044 x 2,029 um,
with the notch above x 1,979 and y 1,217. The store columns stand at x 100
and 985, with a 100 um gap for the write buffer, and the channels, grid row
and partition are those of the plan. ``flow/jojoba_dsc/regions.tcl`` fences
six regions for global placement, and places the 640 capture flops and a
copy of each of the 88 bank address and enable gates in front of their pins.
Setup is repaired in three passes, each ending with the chains of repair
buffers shortened and a legalization.

The run was made twice: in ``build/jojoba_dsc`` with the two added input
delays, and from a clean checkout with ``constraints/`` as committed, where
the partition and the top were synthesised afresh. The clean run is the
figure of record. Lines from the clean run's placed timing, floorplan check
and router::

    func_cs_on     setup WNS   0.007 ns TNS      0.00 ns (slow), hold WNS  -0.112 ns (fast)
    func_cs_off    setup WNS   0.035 ns TNS      0.00 ns (slow), hold WNS  -0.112 ns (fast)
    scan_shift     setup WNS   1.797 ns TNS      0.00 ns (slow), hold WNS  -0.112 ns (fast)
    scan_capture   setup WNS   0.007 ns TNS      0.00 ns (slow), hold WNS  -0.112 ns (fast)
    repair: second pass, 48 chained buffers removed
    pass regions: lanes from (1786, 564) to (3025, 1198): 468955 um2 of cells in 786308 um2, 59.6%, at most 60
    pass regions: 640 capture flops for 10 macros, the farthest 24.1 um from its pin, at most 100
    pass regions: 88 bank address and enable pins driven by gates, the farthest 22.9 um from its pin, at most 100
    Total          2276198        631667           27.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5595393 um
    [INFO GRT-0303] Global routing runtime = 00:12:17

The run in ``build/jojoba_dsc`` placed at +0.016 ns in the functional modes
and left one track of overflow on Metal5, in the strip between the store and
the partition at (1,901, 511), where the channel's read data, the grid's read
data on its way to the registers and the issue stage's addresses cross.

Regions
-------

============= ============================== ================================ ======
Region        Box (um)                       Contents                         Fill
============= ============================== ================================ ======
ingest        (20, 256) to (94, 1,367)       ingest                           29.7%
write buffer  (891, 256) to (979, 1,373)     write buffer                     54.5%
south         (20, 23) to (1,919, 256)       ring, registers, power sequencer 7.9%
clamps        (2,385, 464) to (3,025, 564)   clamps, C-scan slice             48.8%
lanes         (1,786, 564) to (3,025, 1,198) imaging core                     59.6%
generator     (100, 1,373) to (1,770, 1,770) vertical stage                   8.7%
============= ============================== ================================ ======

Worst paths
-----------

Every mode meets the placed target. The paths with least margin, in
``func_cs_on``:

================================================== ========= ===================
Path                                               Slack     Endpoints < 0.15 ns
================================================== ========= ===================
``m_cs_tready`` into ``u_csout``                   +0.007 ns 5
window tag to a lane's neighbour select            +0.035 ns 5
window law-slot rotation                           +0.047 ns 6
horizontal stage's window base                     +0.087 ns 1
``rd_bank_en`` through the write buffer to A_MEN   +0.104 ns 1
================================================== ========= ===================

``m_cs_tready`` arrives at 4.35 ns, and in the 3.7 ns left the slice
(``rtl/cscan_out.sv``) passes it through ``output_free`` and ``pop`` (three
gates), the append position ``kept_count - pop`` and its comparison with each
entry (up to seven more on the entry data paths), and the entries' shift and
load enables, whose select nets reach all 240 entry flops. Its slack ranged
from -1.31 to +0.02 ns over runs ``top-r8`` to ``top-r15``, because it depends
on what the repair does to that select net. The
RTL fix is to compute the append position and the entries' enables for both
values of ``pop`` from registered state, and ``next_last`` for both values of
the handshake, and to select with ``pop`` and the handshake in the last gate,
so that ``m_cs_tready`` passes about three gates to the flops.

On global-route parasitics, before any repair there, the flow constraints
read -2.80 ns. The worst paths are inside the ingest (``pack_point`` to
``pad_word``, in the 74 um strip on the west edge) and the write buffer's
paths to the banks' enables (-2.79 ns). In the run in ``build/jojoba_dsc`` one
gate of the write buffer drove the address copies of all eight banks, 442 fF
with a 7.9 ns slew, which repair on global-route parasitics must buffer. These paths
also lose the 1 ns by which the store's macros are to be clocked early. The
write buffer's choice should be registered: the buffer chooses its next word
from registered state alone and holds it in a write register at the store,
and a bank's write enable becomes that register's valid and bank match, gated
by ``rd_bank_en[b]``, so that a word whose bank is read waits a cycle. The
forced write after ``wb_stall`` still writes, since no pass issues then. The
issue register then reaches the banks through two gates.

============================= =========== ===========
Figure                        top-l8      top-r15
============================= =========== ===========
Placed WNS, functional modes  -0.241 ns   +0.007 ns
Placed WNS, scan shift        1.687 ns    1.797 ns
Global-route overflow         8,129       0
Wire length                   7.37 m      5.60 m
Router's runtime              28 min      12 min
============================= =========== ===========

Not checked
-----------

The clock tree, hold repair, timing after repair at global route, detailed
routing and DRC. The mode constraints still leave two synchroniser inputs
without input delay in every mode and 162 endpoints unconstrained in
``func_cs_off``. The flow constraints time ``scan_en`` and ``test_mode`` at
the functional clock, so the repair also works on a ``scan_en`` path into the
partition that no mode has. Whether the result holds from one netlist to the
next is not known: the slice's slack moved by over a nanosecond between runs
that differed only in the repair's choices.
