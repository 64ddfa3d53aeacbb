top-r13: a larger clamp box and a third repair pass
===================================================

The clamp box grew to 640 x 100 um and setup was repaired in three passes,
each followed by legalization. Placed timing met the target in every mode and
global route had no overflow.

Lines from the placed timing and the router::

    func_cs_on     setup WNS  -0.176 ns TNS     -2.49 ns (slow), hold WNS  -0.101 ns (fast)
    scan_shift     setup WNS   2.097 ns TNS      0.00 ns (slow), hold WNS  -0.101 ns (fast)
    Total          2274300        630619           27.73%             0 /  0 /  0
    global route: 0 congested grid cells, overflow 0, setup WNS -3.729 ns TNS -1253.66 ns (slow, flow constraints)

Diagnosis
---------

The gates that drive the store's address and enable pins stood 0.56 to
1.74 mm from those pins, in the gap between the columns. Synthesis shares the
address multiplexer of banks b and b + 4, which lie in the same column on
either side of a row of macros, so the placer put each shared gate between
its two macros and the write buffer. On global-route parasitics that gate's
wire detours around the macros: before bank 2's address pin a two-drive
buffer drove 460 fF, the pin saw a 2.6 ns slew and the macro asked 1.69 ns of
setup, which made these paths the worst at -3.73 ns.

Fix
---

Each store macro gets its own copy of every gate that drives its address or
enables, placed and fixed in front of its pin like the capture flops, and a
shared gate left without loads is removed (``top-r14``). The floorplan check
holds those gates within 100 um of their pins.

Not checked: the copies' effect on global route, which ``top-r15`` measures.
