top-r32: the top of release 1.7, with a second ECO round, delayed scan inputs and sized limit drivers
======================================================================================================

top-r32 is the top of release 1.7 (``release-1.7.rst``). Up to the routed
database it is top-r30 and top-r31: the release built the same partition
netlist (cscan-r11), and the top's routed database read the same figures
before repair (setup -0.433 ns, 79 slew and 79 load misses on the flow's
extraction). Only the ECO stage differs from top-r31's, by three changes
of commit ``4c881d9``:

* a second round of repair, which sizes again on the extracted routes of
  the first (``ECO_ROUNDS = 2``);
* a ``sg13g2_dlygate4sd3_1`` in front of each of the partition's four scan
  inputs (``ECO_SCAN_INPUT_DELAY``), where flat timing of top-r31 read hold
  at -0.028 ns and the paths have over 3 ns of setup slack;
* the driver of each pin over its slew or load limit sized up to the next
  drive strength of its family (``ECO_LIMIT_SIZING``), so that the store's
  read-data registers go from ``sg13g2_sdfrbpq_1`` (0.3 pF limit) to
  ``sg13g2_sdfrbpq_2`` (0.6 pF).

The first two are x21 of ``top-r31.rst``.

Reset trees at both levels
--------------------------

The top's ECO puts a ``sg13g2_buf_8`` beside the last delay cell at the
root of each reset tree whose delay cell drives a load other than a delay
cell: in top-r32 those of ``core_rst_n`` and ``u_ring.handshake_rst_n``::

    eco: reset_tree_u_ring_handshake_rst_n_delay_1413 drives 3 loads of u_ring.handshake_rst_n through a sg13g2_buf_8 beside it
    eco: reset_tree_core_rst_n_delay_1389 drives 2 loads of core_rst_n through a sg13g2_buf_8 beside it

In the partition, after its tree step, the last root delay cell of its one
reset tree (``net574``) stood at (24, 289) um and drove the tree's first two
buffers, a box of 696 um in half-perimeter. The global route's repairs take
both delay cells out: in the routed database the port ``rst_n`` drives
``fanout574``, a ``sg13g2_buf_2`` at (25, 298) um, which drives those two
buffers, and no delay cell is left at the root. A start of the release with
``ECO_RESET_ROOT_BUFFER = 1`` in the partition's configuration, stopped after
the partition's ECO stage, found no tree to buffer there, so the partition
keeps its setting of 0 and its layout is cscan-r11's.

The stop in the second ECO round
--------------------------------

The release's ``make signoff`` from a clean checkout of ``f3b966f``
at eight threads, sized 82 drivers in the first ECO round, and the round's
extracted routes read::

    eco: round 1, 1 routing violations, 0 antenna nets, setup WNS -0.030 ns (slow), hold WNS 0.158 ns (slow) 0.046 ns (fast), 35 slew and 4 capacitance misses

against 80 slew and 79 load misses in x21's first round, with the same setup
and hold. The second round sized 4 drivers after the round's parasitics had
been estimated and read, and ``repair_timing`` stopped on
``EST-0104 inconsistent parasitics state``; make deleted the stage's
database. The same stop came on the partition's routed database with four
cells swapped after ``estimate_parasitics``, and none with the swaps before
it, so commit ``f760589`` sizes the limit drivers first in each round.

x22 ran the ECO stage of ``f3b966f`` with ``ECO_LIMIT_SIZING = 0`` on a copy of
the release's routed database at seven threads, beside the release; its
first round read as x21's (setup -0.030 ns, 80 slew and 79 load misses).
It was stopped in its second round when the release stopped.

The ECO stage of f760589
------------------------

The ECO stage was then run again in the release folder, on the checkout
moved to ``f760589``, at twelve threads (``make
build/jojoba_dsc/final.gds``; the partition's ECO stage, rebuilt at eight
threads by ``make route-cscan``, gave the same netlist, abstract and clock
latency as cscan-r11)::

    eco: round 1, 1 routing violations, 0 antenna nets, setup WNS -0.030 ns (slow), hold WNS 0.158 ns (slow) 0.046 ns (fast), 35 slew and 4 capacitance misses
    eco: round 2, 4 drivers of pins over their slew or capacitance limit sized up
    eco: before setup WNS -0.433 ns (slow), hold WNS 0.023 ns (slow) -0.005 ns (fast), 79 slew and 79 capacitance misses; after 2 rounds setup WNS 0.284 ns (slow), hold WNS 0.172 ns (slow) 0.052 ns (fast), 35 slew and 0 capacitance misses; 1 routing violations, 0 antenna nets

The first round sized 82 drivers and resized 18 cells for setup and put in
22 hold buffers; the second round resized 11 cells and put in 2 hold
buffers. Both rounds' routes ended with one marker of the router's own
check.

Flat timing of top-r32 with cscan-r11 (``make physical-flat-timing``)::

    func_cs_on    slow        0.134       0.000      0.097       0.000
    func_cs_on    fast        2.547       0.000      0.004       0.000
    func_cs_off   slow        0.130       0.000      0.097       0.000
    func_cs_off   fast        2.546       0.000      0.004       0.000
    scan_shift    slow        0.084       0.000      0.097       0.000
    scan_shift    fast        4.862       0.000      0.004       0.000
    scan_capture  slow        0.084       0.000      0.097       0.000
    scan_capture  fast        2.547       0.000      0.004       0.000
    FLAT TIMING PASS: worst setup 0.084 ns (scan_shift, slow), worst hold 0.004 ns (func_cs_on, fast)

The worst setup is the scan modes' bound from ``rst_n`` into
``u_cscan/u_lines.captured[32]``'s reset pin, and the functional modes'
worst is +0.130 ns (``m_cs_tready`` to ``u_csout.entry_data_clock_gate_2``).
The worst hold, +0.004 ns, is inside the top
(``u_imaging.u_skid.slot[2][47]`` to
``u_imaging.u_issue.coord_sample_fraction[14]``); through the partition's
pins hold reads +0.052 ns.

Sign-off
--------

The top's first whole run failed ``record`` alone beside the open
``electrical``, on the setup slack (+0.284 ns against the recorded
+0.025 ns) and the excepted endpoints (6,656 against 6,650); after the
record run, the second whole run read::

    SIGNOFF OPEN jojoba_dsc (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

Setup +0.284 ns at the slow corner (``u_imaging.u_window.window_tag[67]`` to
``u_imaging.u_lane[0].select_11[1]``), hold +0.052 ns at the fast corner,
recovery +1.896 ns, removal +1.113 ns, least output margin +0.507 ns at
``scan_out[22]``, port skew 0.251 ns and clock slew 83.2 ps at most. Slew
is over its limit at 35 pins and load at 1 at the slow corner, none at
typical and fast (top-r31: 79 and 79 at the slow corner, 44 and 16 load
pins at typical and fast). Power over the sustained window is 99.08 mW, and
IR drop 0.615% on VDD.
