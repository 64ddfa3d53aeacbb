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
