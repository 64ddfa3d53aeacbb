top-r20: the tree builder's legalization kept, clones of clock buffers
======================================================================

top-r20 is ``make route-top`` at 8 threads on commit ``32abc6c``: top-r19's
flow with the tree builder's own legalization round obstructions kept at the
top (``CTS_OBSTRUCTION_AWARE = 1``) and the 750 um wire rule at placement
only (``GROUTE_WIRE_LENGTH_REPAIR = 0``). The partition's layout is that of
cscan-r9. The run was stopped at global route.

The tree step cloned 21 ungated clock buffers for loads beyond a macro and 80
leaf buffers whose registers reached over 200 um, four times the partition's
share, since the builder's legalization had pushed the top's buffers to the
macros' edges. The placed estimate read a mean insertion delay of 3.502 ns
and setup +0.002 ns. The first global route then needed two series of 50 extra
iterations, where top-r18's needed one, and read::

    global route before repair: setup WNS -29.085 ns TNS -2894.66 ns (slow), hold WNS -8.484 ns (fast)

against setup -8.656 ns and hold -2.087 ns for top-r18's tree, which had no
clones. A hold miss of 8.5 ns is a clock miss, which the data repairs cannot
take up, so the run was stopped. The clones join the parent net at the middle
of the far half of each leaf, so each of them carries the leaf's detour round
the macros up one level, and at the top the parents are long nets already.

The next run (top-r21) builds the top's tree as top-r18 did
(``CTS_SPLIT_LEAVES = 0``) and keeps every other change. Its placement is
top-r20's, which the changed switches do not read.
