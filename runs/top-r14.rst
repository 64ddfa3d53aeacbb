top-r14: a copy of the bank control gates at each macro
=======================================================

The 88 gates that drive the store's address and enable pins (nine address
bits and two enables of eight banks) were copied per macro and placed in front
of their pins, at most 26 um away. The paths from the issue stage to the banks
now meet timing with 0.10 ns or more.

Lines from the placed timing and the repair::

    func_cs_on     setup WNS  -0.768 ns TNS     -3.21 ns (slow), hold WNS  -0.091 ns (fast)
    pass regions: 88 bank address and enable pins driven by gates, the farthest 26.3 um from its pin, at most 100
     1    0.003    0.043    0.202    5.197 v rebuffer6263/X (sg13g2_buf_1)
     1    0.002    0.029    0.096    7.819 v rebuffer6213/X (sg13g2_buf_1)

Diagnosis
---------

The C-scan slice's path from ``m_cs_tready`` fell to -0.77 ns, on a chain of
30 single-load buffers that the repair had stacked after the slice's second
gate. Runs ``top-r8`` to ``top-r12`` show the same kind of chain in every
run, so the slice's slack depended on where the repair happened to string
one. Removing whole chains made other paths worse (``top-r8``), because a
chain also keeps a side branch off the critical net. Keeping the last buffer
of each chain and repairing once more, on this database, gave -0.070 ns in
``func_cs_on`` and +0.021 ns in ``func_cs_off``.

Fix
---

Each repair pass ends by removing every repair buffer whose one load is
another repair buffer, which keeps the last buffer of each chain, and then
legalizes (``top-r15``).

Not checked: global route, which was stopped for the next run.
