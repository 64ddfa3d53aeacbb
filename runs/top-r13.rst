top-r13: the top's placement as the flow stands
================================================

The outline is 3,044 x 2,029 um with the notch above x 1,979 and y 1,217, sized
for 52% by the floorplan stage from 677,279 um2 of cells (after synthesis
buffers are removed and flops are swapped for their scan twins) and
1,979,524 um2 of macros and partition. The store columns stand at x 100 and
985, with a 100 um gap for the write buffer, and the channels, grid row and
partition are those of the plan. ``flow/jojoba_dsc/regions.tcl`` fences six
regions for global placement and places the 640 capture flops in front of
their pins. Setup is repaired in three passes, each followed by legalization.

Lines from the placed timing, the floorplan check and the router::

    func_cs_on     setup WNS  -0.176 ns TNS     -2.49 ns (slow), hold WNS  -0.101 ns (fast)
    func_cs_off    setup WNS  -0.176 ns TNS     -0.18 ns (slow), hold WNS  -0.101 ns (fast)
    scan_shift     setup WNS   2.097 ns TNS      0.00 ns (slow), hold WNS  -0.101 ns (fast)
    scan_capture   setup WNS  -0.176 ns TNS     -2.49 ns (slow), hold WNS  -0.101 ns (fast)
    pass regions: lanes from (1786, 564) to (3024, 1198): 468805 um2 of cells in 785699 um2, 59.7%, at most 60
    pass regions: 640 capture flops for 10 macros, the farthest 23.4 um from its pin, at most 100
    Total          2274300        630619           27.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5599692 um
    [INFO GRT-0303] Global routing runtime = 00:10:58

Regions
-------

============= ============================== ================================ ======
Region        Box (um)                       Contents                         Fill
============= ============================== ================================ ======
ingest        (20, 256) to (94, 1,367)       ingest                           29.6%
write buffer  (891, 256) to (979, 1,373)     write buffer                     55.2%
south         (20, 23) to (1,918, 256)       ring, registers, power sequencer 7.9%
clamps        (2,384, 464) to (3,024, 564)   clamps, C-scan slice             51.4%
lanes         (1,786, 564) to (3,024, 1,198) imaging core                     59.7%
generator     (100, 1,373) to (1,770, 1,770) vertical stage                   8.7%
============= ============================== ================================ ======

Worst paths
-----------

All failing paths run from ``m_cs_tready`` into ``u_csout``
(``rtl/cscan_out.sv``). The port arrives at 4.35 ns, and in the 3.7 ns left
the slice passes it through ``output_free`` and ``pop`` (three gates), the
append position ``kept_count - pop`` and its comparison with each entry (up to
seven more on the entry data paths), and the entries' shift and load
enables, whose select nets reach all 240 entry flops.
The repair shields that net's branches with chains of single-drive buffers (21
in series, 2.4 ns, on the worst path), and removing them made the entry data
paths worse (-0.80 ns). The RTL fix is to compute the append position and the
entries' enables for both values of ``pop`` from registered state, and
``next_last`` for both values of the handshake, and to select with ``pop`` and
the handshake in the last gate, so that ``m_cs_tready`` passes about three
gates to the flops.

The next paths meet timing with little margin: ``rd_bank_en`` of the issue
stage through the write buffer's choice of word to the banks' data, address
and enable pins (+0.01 to +0.03 ns), the horizontal stage's own window base
(+0.03 ns), the beam's ``tuser`` into the ingest (+0.07 ns) and the
configuration into the horizontal stage (+0.08 ns).

On global-route parasitics, before any repair there, the store's paths fall
to -3.73 ns. The last gates before bank 2's address pin stand in the gap
between the columns, and the route to the pin detours through the gap between
the macro rows, so a two-drive buffer drives 460 fF and the pin sees a 2.6 ns
slew, against which the macro asks 1.69 ns of setup. This path also loses the
1 ns by which the macros are to be clocked early. The write buffer's choice
should be registered: the buffer chooses its next word from registered state
alone and holds it in a write register at the store, and a bank's write
enable becomes that register's valid and bank match, gated by
``rd_bank_en[b]``, so that a word whose bank is read waits a cycle. The
forced write after ``wb_stall`` still writes, since no pass issues then. The
issue register then reaches the banks through two gates.

============================= =========== ===========
Figure                        top-l8      top-r13
============================= =========== ===========
Placed WNS, functional modes  -0.241 ns   -0.176 ns
Placed WNS, scan shift        1.687 ns    2.097 ns
Global-route overflow         8,129       0
Wire length                   7.37 m      5.60 m
Router's runtime              28 min      11 min
============================= =========== ===========

Not checked
-----------

The clock tree, hold repair, timing after repair at global route, detailed
routing and DRC. The mode constraints still leave two synchroniser inputs
without input delay in every mode and 162 endpoints unconstrained in
``func_cs_off``. The flow constraints time ``scan_en`` and ``test_mode`` at
the functional clock, so the repair also works on a ``scan_en`` path into the
partition and a ``test_mode`` path into reset pins that no mode has.
