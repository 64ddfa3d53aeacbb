top-r19: global route stopped after the first repair round
===========================================================

top-r19 is ``make route-top`` at 8 threads on the scripts of commit
``9161bde`` and the far-leaf clones that commit ``32abc6c`` holds, with the
changes of ``cscan-r8.rst`` on the top: the flow at sign-off's
scaling, reset trees, the 750 um wire rule at placement and global route, the
tree builder without its own legalization round obstructions, far leaves
cloned, and the tie grouping that splits a tie whose net drives a port. It ran
on the views of cscan-r9 and was stopped in the first repair round at global
route.

Placement and tree
------------------

Placement built two reset trees (``_28620_``, the reset synchroniser's
output behind the scan bypass, with 137 ``buf_8`` cells in three levels, and
``u_ring.handshake_rst_n`` with 22) and held 101 clock nets from repair. The
ties now number 2,348, none over eight loads. The tree step cloned 22 clock
buffers for loads beyond a macro and 15 leaf buffers, and read a mean
insertion delay of 3.404 ns at the slow corner and setup +0.052 ns on the
placed estimate.

Global route
------------

The first global route needed 50 extra iterations and a second series of
extra iterations to reach no overflow, where top-r18's needed one series, and
``repair_design`` with the 750 um rule then found 1,107 long wires and
inserted 2,119 buffers in 1,154 nets::

    global route before repair: setup WNS -13.658 ns TNS -281.47 ns (slow), hold WNS -1.337 ns (fast)
    global route: after design_1, setup WNS -42.900 ns TNS -2104.48 ns (slow), hold WNS -1.324 ns (fast)

The same steps repeated on a copy of the tree database gave the paths. The
clock network's delay at the write buffer was 6.19 ns on the routed estimate
against 3.40 ns on the placement, and the write buffer's bus nets had become
routes of 1.2 to 1.6 pF::

    4    1.616    0.185    0.379    7.544 v wire9184/X (sg13g2_buf_8)
    6    1.228    4.753    8.689   16.233 v fanout1628/X (sg13g2_buf_1)
    8    1.337    4.656    2.455   18.688 v fanout1627/X (sg13g2_buf_1)
    1    0.994   19.292   13.809   32.498 ^ _42827_/Y (sg13g2_a221oi_1)
                                   -42.900   slack (VIOLATED)

The tree buffers that the builder no longer kept off the macros were
legalized into the channels round the store, where the banks' buses run, and
the routes detoured. The long-wire rule measures the routed length, so at
global route it buffered detours on Steiner trees that the routes do not
follow. The setup repair had run for 40 minutes on 668 endpoints when the run
was stopped.

The next run (top-r20) keeps the tree builder's legalization at the top and
applies the 750 um rule at placement only. The partition keeps both changes,
which cscan-r8 and cscan-r9 routed without overflow.
