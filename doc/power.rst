jojoba-dsc power and IR drop
============================

The block draws its largest current in the sustained workload, with the C-scan
domain on and every lane busy. Power and static IR drop are therefore measured
over that part of the testbench's ``workload`` run alone. Release 1.7
(top-r32 and cscan-r11) reads 99.08 mW over the window, and IR drops of
0.769% on VDD and 0.766% on VSS at 1.25 times that power
(``runs/release-1.7.rst``); release 1.6 (top-r31), on the same routed
database, read 99.07 mW, with 37.9 mW in the macros and 31.2 mW in the
clock network (``runs/release-1.6.rst``). Every
other figure on this page was taken on the layouts of top-r18 and cscan-r6,
at the typical corner
(1.20 V, 25 C) in the mode ``func_cs_on``. The activity was simulated without
cell delays, so glitch power is left out. The figures are estimates, because
they rest on the SRAMs' typical Liberty alone.

Sustained window
----------------

The ``workload`` run first loads the 825 grid nodes over the ring at 50 ns,
which takes about 3.5 ms, and then makes one image of 49,361 cycles. Power
averaged over the whole run is therefore mostly that of the grid load. The
run prints the bounds of image 0 as the figures ``sustained_from_ns`` and
``sustained_to_ns``, which ``signoff/jojoba_dsc.toml`` and
``signoff/cscan.toml`` both give as ``[power] from_ns`` and ``to_ns``. The
partition is tested in the top's bench, so its window is the same. The table
gives the window of the ``workload`` run behind the power figures of top-r18
and cscan-r6.

======================= ======================================================
Property                Value
======================= ======================================================
start                   3,515,792.8 ns, the first pixel beat of image 0
end                     3,944,917.2 ns, the last pixel beat of image 0
length                  429.1 us, 49,353 cycles of ``clk`` at 8.695 ns
share of the run        10.8% of 3,957,325 ns
lanes                   4, issuing 49,355 pixel groups in 49,361 cycles
beam stream             sector 1 streams, one sample in 99% of the cycles
C-scan                  on, a step every 3,000 to 6,000 cycles, each line
                        leaving on ``m_cs``
======================= ======================================================

Power
-----

The table compares the whole run, on which ``signoff`` judged top-r18, with
the sustained window on the same layouts (``signoff run --only power,ir`` on
the layouts of top-r18 and cscan-r6). The groups are those of the ``power``
check. The macro group holds the ten SRAMs of the top and the partition. The
partition counts with the power of its own run over the same window. Because
that run was not a whole one, its 4.20 mW was passed to the top's run as
``power.macro_mw``.

=============================== ============ ================
Part, mW                        Whole run    Sustained window
=============================== ============ ================
clock network                   11.57        32.57
sequential cells                3.51         19.15
combinational cells             1.30         11.17
SRAMs of the top                0.47         34.14
partition                       3.24         4.20
**total**                       **20.08**    **101.23**
internal                        11.44        76.03
switching                       5.39         20.99
leakage                         0.02         0.02
=============================== ============ ================

Inside the partition (cscan-r6) the window raises the clock network from
2.57 to 3.00 mW, the sequential cells from 0.63 to 1.06 mW and the
combinational cells from 0.04 to 0.13 mW. Its three SRAMs draw under 3 uW.

SRAM read power
~~~~~~~~~~~~~~~

On the layout of top-r18, each store bank reads in 72% of the cycles of the
window, which makes 5.7 reads a cycle over the eight banks, and each grid SRAM
reads in 26%. The
timer takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent when it weighs
the clock pin's energy of each enable state. The wrapper drives ``A_MEN`` as
``A_REN`` or ``A_WEN``, so that reading squares the share of read cycles and
leaves out about a third of the read energy. ``make physical-sram-power``
computes the same clock pin power from the joint states of the enables. The
table gives its result on the layouts of top-r18 and cscan-r6.

=========================== ============ ================ ==========
Clock pins of SRAMs, mW     Timer        Joint states     Added
=========================== ============ ================ ==========
top, ten 512x64 SRAMs       33.99        49.80            15.81
partition, three 64x64      0.00         0.08             0.08
=========================== ============ ================ ==========

With the joint states, the sustained power of the block on the layout of
top-r18 is about 117 mW. The ``power`` and ``ir`` checks of ``signoff`` use
the timer's 101.23 mW.

IR drop
-------

The specification limits the static drop to 2% of 1.2 V at 1.25 times the
sustained power, on each rail and across both levels. ``make physical-ir``
analyses both levels at that power, adds the drop of the top at the
partition's pins to the drop inside the partition, and draws a map of each
rail. It takes the power of each level from the ``power`` check of its
``signoff`` run, and stops when that run's power is not over a window of the
workload. Every tap is held at its ideal voltage.

The table gives the worst drop of each rail across both levels, on the
layouts of top-r18 and cscan-r6. The whole-run column takes the power of the
whole ``workload`` run. The last column adds the SRAMs' joint-state power of
the previous section to the top.

====== ============== ================ ================ ===================================
Rail   Whole run      Sustained window With SRAM joint  Worst place, layout of top-r18, um
                                       states
====== ============== ================ ================ ===================================
VDD    0.588%         1.480%, 17.8 mV  1.557%, 18.7 mV  east edge below the notch
                                                        (3,021, 919)
VDD_CS 0.120%         0.133%, 1.6 mV   0.133%, 1.6 mV   west part of the partition
                                                        (2,099, 219)
VSS    0.582%, in the 1.261%, 15.1 mV  1.342%, 16.1 mV  east of the store, above the
       partition                                        partition (2,408, 802)
====== ============== ================ ================ ===================================

The worst VDD and VSS drops lie east of the store, between the partition and
the notch. No VDD or VSS tap lies east of x 1,610 um, and the worst VDD point
is 1,430 um east of the nearest one. The sustained power is five times that
of the whole run, and the worst drop of VDD and VSS grew between two and two
and a half times. VDD now uses three quarters of the limit. The top's own
share of the limit is 1.5% at 1.25 times the power (1.2% at the power
itself). VDD takes 1.48% with the timer's power and 1.56% with the SRAMs'
joint states, so that estimate exceeds the top's share, while the sum of both
levels stays within 2%.

``signoff`` judges each level at the sustained power itself, against 1.2% at
the top and 0.4% in the partition. The table gives its drop on the layouts of
top-r18 and cscan-r6.

====== ===================== ===================== ====================
Rail   Top, whole run        Top, window           Partition, window
====== ===================== ===================== ====================
VDD    0.200%                1.055%, 12.7 mV       \-
VDD_CS 0.013%                0.016%, 0.2 mV        0.045%, 0.54 mV
VSS    0.223%                1.043%, 12.5 mV       0.063%, 0.76 mV
====== ===================== ===================== ====================

At the top VDD and VSS leave about 0.15% of their 1.2% limit. The SRAMs'
joint-state power raised the worst VDD drop of ``make physical-ir`` by 5%,
which would take this one to about 1.11%. This analysis was not run with
that power.

Note that on the layout of cscan-r6 ``make physical-ir`` finds 4.9 mV on VSS
inside the partition at 1.25 times its power, where the ``ir`` check of
``signoff`` finds 0.76 mV at the power itself. The two analyses feed the same
19 pins, and the cause of the difference has not been found.

To repeat the analysis, you run ``signoff`` on the partition and then on the
top, and then ``make physical-ir``. The top counts the partition with the
power of the partition's latest whole run on the same GDS, so run the
partition whole first. To read runs whose folder is not ``build/signoff``,
set ``TOP_POWER`` and ``PARTITION_POWER`` to their power reports.
