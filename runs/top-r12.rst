top-r12: a mouth for the channels
=================================

The lane region starts 10 um east of the store's halo again, at x 1,786, and
fills 58.8%.

Lines from the router and the placed timing::

    Total          2274300        634859           27.91%             0 /  0 /  0
    global route: 0 congested grid cells, overflow 0, setup WNS -3.079 ns TNS -1221.20 ns (slow, flow constraints)
    func_cs_on     setup WNS  -1.307 ns TNS     -5.20 ns (slow), hold WNS  -0.106 ns (fast)

Diagnosis
---------

The mouth removed the last overflow. The slice's paths from ``m_cs_tready``
fell to -1.31 ns, with a chain of 21 single-drive buffers again: the second
repair pass had built it, and the final legalization spread its stacked cells.
Repairing without buffer moves gave -1.08 ns, since the slice's select net
then lacks drive.

Fix
---

The clamp box grew to 640 x 100 um, which lowers its fill to 50% and the
lanes' to 59.8%, and a third repair pass follows the second legalization
(``top-r13``). Of two trials on this floorplan, two passes gave -0.368 ns and
three gave -0.176 ns.

Not checked: whether a fourth pass would converge further.
