top-r29: the top on cscan-r11, an ECO by sizing, and the global route's repairs
===============================================================================

top-r29 is the top built in the working build on the partition views of
cscan-r11 (``cscan-r11.rst``), at 8 threads, with the flow of release 1.4 up
to its tree. Its tree step reads::

    clock tree: setup WNS -0.418 ns (slow), hold WNS 0.100 ns (fast), latency 3.379 ns

against +0.008 ns for top-r28. The experiments x13 to x16 ran on copies of
top-r28's databases from the release folder of 1.4.

ECO by sizing on top-r28's routed database (x13, x14)
------------------------------------------------------

Both ran ``flow/common/eco.tcl`` on top-r28's ``5_route.odb`` with
``ECO_REPAIR=1 ECO_BUFFERING=0 ECO_ROUNDS=1``, so that setup is repaired by
sizing alone on the extracted wires, hold by the resizer's hold repair at a
margin of 0.05 ns, and the route's antenna rounds follow.

x13 took pin swaps as well. The repair resized 30 cells, swapped the pins of
7 and put in 2 hold buffers, and read setup +0.051 ns on its estimate. The
route ended its five iterations with 5 shorts on Metal2 at (920.5, 605.5) um,
between the scan enable net ``net3985`` and ``u_store.u_wbuf.write_addr[0]``
beside the write buffer's registers, and routing the 99 nets beside them
afresh left the same 5. The run was stopped after an hour, in the router's
single-threaded guide-tile iterations of the second retry.

x14 took no pin swaps, as the top's other setup repairs do
(``REPAIR_PIN_SWAP = 0``)::

    [INFO RSZ-0051] Resized 37 instances: 37 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO ANT-0002] Found 0 net violations.
    eco: before setup WNS -1.859 ns (slow), hold WNS 0.157 ns (slow) 0.009 ns (fast), 86 slew and 99 capacitance misses; after 1 rounds setup WNS -0.112 ns (slow), hold WNS 0.257 ns (slow) 0.045 ns (fast), 81 slew and 97 capacitance misses; 0 routing violations, 0 antenna nets

The route converged after five iterations, the antenna round repaired the
nets that the route left, net47 among them, and the extracted setup rose
from -1.859 ns to -0.112 ns. The run took 33 minutes at 4 threads. The top
now takes this round (``ECO_REPAIR``, ``ECO_BUFFERING`` and ``ECO_ROUNDS``
in ``flow/jojoba_dsc/config.mk``), and the ECO stage's setup repair no
longer swaps pins where the level asks for none.

Global routes of top-r29
------------------------

Every attempt started from top-r29's tree with the flow of the time and was
stopped before its global route ended:

* With the repairs of release 1.4 and the last sizing pass, the hold repair
  of the first round found 1,947 endpoints (TNS -75.5 ns, against 424 and
  -3.9 ns in top-r28) and stopped inside the router::

      [ERROR GRT-0183] Net clknet_1_0_1__30239_: heap underflow during 3D maze routing.
      global route: the repairs of timing_1 stopped (GRT-0183)

  The legalization after it moved cells by up to 372 um, and the
  incremental route had not ended after 20 minutes.
* With the tree's non-default rules taken off the clock nets and the
  antenna cells at the ports' far loads, the rounds read setup -25.830 ns
  after the first slew and load repair, -16.261 ns after the first timing
  repair and -14.909 ns with hold -1.721 ns after the second slew and load
  repair. The rules stay on the clock nets.
* With the antenna cells and the rules kept, the first timing repair
  stopped over capacity (GRT-0232), and the second slew and load repair
  read -17.932 ns and hold -1.096 ns.
* With the whole design routed again after each incremental route, the
  first round read -3.104 ns and hold -2.206 ns, and the hold repair of the
  first timing round then worked for over 30 minutes at up to -1.63 ns on
  ``u_store.rd_data[320]``'s scan input.

A global route of top-r29's tree with no repair explains the hold misses.
On the placement estimate hold reads -0.072 ns at worst, on the pixel
outputs; on the global route's it reads -0.905 ns there and -0.851 ns at
``u_store.rd_data[320]$_DFFE_PP_/SCD``, whose clock comes through
``u_store.rd_data_clock_gate_1`` and the buffers of its tree::

    2    0.463    0.022    0.062    1.555 ^ clkbuf_4_5_0__30233_/X (sg13g2_buf_16)
    4    0.026    0.069    1.467    3.022 ^ clkbuf_5_10_0__30233_/X (sg13g2_buf_16)

so that the level-4 net of that tree drives 0.463 pF, a route round the
store's macros, and adds 1.467 ns of wire delay at the fast corner. The
register is then clocked at 3.022 ns against 1.614 ns for the write buffer's
register that drives its scan input. No change to the top's tree has been
made for it yet.

The global route on top-r28's tree (x15, x16)
---------------------------------------------

x15 ran the global route step of the current flow on a copy of top-r28's
``4_cts.odb`` with release 1.4's partition views, at 6 threads. The rounds
read setup -5.887, -9.368, -2.381, -15.590 and -3.467 ns, and the last
sizing pass +0.232 ns on its estimate before its incremental route and
-0.648 ns after it, with hold -0.902 ns. Routing the whole result again once
read -1.168 ns and hold -0.234 ns.

x16 is x15 with the whole design routed again after each incremental route
(``GROUTE_FULL_REROUTE = 1``)::

    global route: after design_1, setup WNS -1.545 ns TNS -75.73 ns (slow), hold WNS -0.460 ns (fast)
    global route: after timing_1, setup WNS 0.002 ns TNS 0.00 ns (slow), hold WNS -0.163 ns (fast)
    global route: after design_2, setup WNS -0.081 ns TNS -0.08 ns (slow), hold WNS -0.318 ns (fast)
    global route: after timing_2, setup WNS -0.032 ns TNS -0.03 ns (slow), hold WNS -0.178 ns (fast)
    global route: after design_last, setup WNS 0.122 ns TNS 0.00 ns (slow), hold WNS -0.223 ns (fast)
    global route: after timing_last, setup WNS 0.093 ns TNS 0.00 ns (slow), hold WNS -0.255 ns (fast)
    global route: 31 congested grid cells, overflow 31; ...

Neither was routed in detail. The top now routes the whole design again after
each round and keeps the last sizing pass.

Clones by macro side on gated nets (x17)
----------------------------------------

x17 ran the tree step on top-r29's placement with the rule that gives a
clock net's loads on the far side of a macro a clone of their buffer
(``split_clock_sides``) applied to gated nets as well, in a scratch copy of
the flow. It added 17 clones::

    clock: 17 clones of clock buffers added for loads on the far side of a macro
    clock tree: setup WNS -0.458 ns (slow), hold WNS 0.100 ns (fast), latency 3.431 ns

A global route of that tree with no repair had not ended after 38 minutes,
where top-r29's own tree took under 4, and it was stopped. The rule stays
out of the flow.
