top-r31: the top of release 1.6, with a buffer at the reset tree's root
=======================================================================

top-r31 is the top of release 1.6 (``release-1.6.rst``). Up to the routed
database it is top-r30 (``top-r30.rst``): the release built the same
partition netlist, and its ``5_route.odb`` is byte for byte release 1.5's.
Only the ECO stage differs (commit ``dcfa40e``): a buffer beside the last
delay cell at each reset tree's root (``ECO_RESET_ROOT_BUFFER``) and a
setup margin of 0.3 ns for the repair by sizing (``ECO_SETUP_MARGIN``).
The experiments x20 and x21 ran the ECO stage on a copy of release 1.5's
routed database at 7 threads, beside the release.

The cause: a delay cell on the reset tree's route
--------------------------------------------------

Flat timing of release 1.5 (``make physical-flat-timing`` on top-r30 and
cscan-r11) read the scan modes' 8 ns bound from ``rst_n`` into the
partition's reset pins at -1.134 ns. The top's reset tree reached
``u_pwr.u_reset_bypass`` at 6.425 ns, and the partition's tree took
2.45 ns more::

    input8/X (sg13g2_buf_2)                              0.666    0.673
    fanout6882/X (sg13g2_buf_1)                          0.608    1.281
    reset_tree_core_rst_n_delay_0388/X (dlygate4sd3_1)   0.617    2.268
    reset_tree_core_rst_n_delay_1389/X (dlygate4sd3_1)   1.795    4.063   0.273 pF, slew 1.717 ns
    reset_tree_core_rst_n_3_0386/X (sg13g2_buf_8)        0.934    4.997
    ...
    u_pwr.u_reset_bypass/X (sg13g2_mux2_1)               0.312    6.425

The two delay cells that ``flow/common/reset_tree.tcl`` puts at the tree's
root hold its removal checks out of the hold margin; the last of them drove
the route to the tree's first two buffers. The top's own timing, on the
partition's view, read the same path at +0.304 ns into ``u_cscan/rst_n``:
the view's setup arc of 1.318 ns at that pin counts the partition's tree
from its clock pin, and a bound set with ``-ignore_clock_latency`` leaves
the partition's insertion delay (1.207 ns) out.

The ECO of release 1.6 (x20)
----------------------------

x20 ran the ECO stage of ``dcfa40e`` on the copy. It put a ``sg13g2_buf_8``
beside the last delay cell of the trees of ``core_rst_n`` and
``u_ring.handshake_rst_n``; at the 0.3 ns margin the sizing resized 18
cells (11 in top-r30) and put in 22 hold buffers::

    eco: reset_tree_core_rst_n_delay_1389 drives 2 loads of core_rst_n through a sg13g2_buf_8 beside it
    eco: before setup WNS -0.433 ns (slow), hold WNS 0.023 ns (slow) -0.005 ns (fast), 79 slew and 79 capacitance misses; after 1 rounds setup WNS 0.015 ns (slow), hold WNS 0.161 ns (slow) 0.047 ns (fast), 79 slew and 79 capacitance misses; 1 routing violations, 0 antenna nets

The release's ECO at 8 threads gave the same figures and the same final
netlist as x20. The reset now reaches the bypass at 5.207 ns: the last
delay cell takes 0.640 ns and the new buffer 0.235 ns to drive 0.270 pF.
Flat timing of top-r31 with cscan-r11::

    func_cs_on    slow       -0.140      -0.329      0.042       0.000
    func_cs_on    fast        2.545       0.000     -0.028      -0.029
    scan_shift    slow        0.083       0.000      0.042       0.000
    scan_shift    fast        4.861       0.000     -0.028      -0.029

The scan modes' reset bound went from -1.134 ns to +0.083 ns. The
functional modes read -0.140 ns on ``u_imaging.u_window.capture_law_phase[1]``
to ``window_points[247]``, which sign-off reads at +0.015 ns: the sizing
reached +0.183 ns on the resizer's estimates of its changed nets, but the
routed and extracted nets gave back most of it. Hold reads -0.028 ns at
``scan_in[20]`` into ``u_cscan/u_samples.sample_data[12]``'s scan input,
where the top's own timing on the view reads about +0.07 ns (release 1.5:
-0.022 ns; release 1.3: -0.023 ns).

Why flat timing reads the top's own paths lower than sign-off was looked at
on top-r30's path from ``window_tag[71]`` (flat -0.130 ns, sign-off
+0.031 ns): flat timing reads the flow's extraction, on which that path's
nets carry 1 to 2% more capacitance than on sign-off's (``fanout2886``
54.6 fF against 53.4 fF, ``clk`` 130.4 fF against 128.3 fF), and each of its
18 stages is a few ps slower, 0.1 ns on the data path and 0.07 ns on the
clock paths' skew. The cause of the difference between the two extractions
was not looked into.

A second round and delayed scan inputs (x21)
--------------------------------------------

x21 took x20's stage with two changes, which commit ``4c881d9`` puts into
the flow: a ``sg13g2_dlygate4sd3_1`` in front of each of the
partition's four scan inputs, whose paths have over 3 ns of setup slack
(``ECO_SCAN_INPUT_DELAY``), and a second ECO round, which sizes again on the
extracted routes of the first (``ECO_ROUNDS = 2``)::

    eco: round 1, 1 routing violations, 0 antenna nets, setup WNS -0.030 ns (slow), hold WNS 0.158 ns (slow) 0.046 ns (fast), 80 slew and 79 capacitance misses
    eco: round 2, 1 routing violations, 0 antenna nets, setup WNS 0.186 ns (slow), hold WNS 0.169 ns (slow) 0.051 ns (fast), 79 slew and 79 capacitance misses

The second round resized 7 cells and put in 2 hold buffers. Flat timing of
x21 with cscan-r11 passes::

    FLAT TIMING PASS: worst setup 0.044 ns (func_cs_on, slow), worst hold 0.003 ns (func_cs_on, fast)

with the reset bound at +0.083 ns and hold through the partition's pins at
+0.053 ns. signoff was not run on x21. The second round adds about 45
minutes to the stage.

Sign-off
--------

The top's whole run in the release::

    SIGNOFF OPEN jojoba_dsc (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

Setup +0.015 ns at the slow corner (``capture_law_phase[1]`` to
``window_points[247]``), hold +0.047 ns at the fast corner, recovery
+1.873 ns (top-r30: +0.663 ns), removal +1.111 ns (+1.371 ns), no antenna
net, clock slew 83.2 ps at most at typical and port skew 0.245 ns at the
slow corner. Slew is over its limit at 79 pins and load at 79 at the slow
corner, on the store's read-data registers and their selection (top-r30:
80 and 78).

The ECO's route left one marker of the router's own check, the Metal4
spacing between VDD and the clock net ``clknet_1_1_1__30242_`` at
(931.6, 1009.0) um in the write buffer's gap that top-r30 also had (top-r30:
3 markers); signoff's ``routing``, ``drc`` and ``lvs`` pass.
