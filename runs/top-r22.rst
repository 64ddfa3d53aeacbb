top-r22: no long-wire rule at the top's placement
=================================================

top-r22 is ``make route-top`` at 8 threads on commit ``a25e561``
with ``PLACE_WIRE_LENGTH_REPAIR = 0`` at the top: its placement repair runs
without the 750 um rule, as top-r18's did, and every other closure change
stays (sign-off's scaling, reset trees, the ECO stage, the tie grouping, the
frozen outline and the wider TopMetal2 straps). It ran on the views of
cscan-r9, with synthesis, floorplan and grid taken over from top-r20.

Placement and global route
--------------------------

The placement repair inserted 4,710 buffers in 997 nets, against 6,132 in
1,516 with the rule. The tree step read a mean insertion delay of 3.457 ns
and setup +0.002 ns. The first global route needed 12 extra iterations,
where top-r19 to top-r21 needed two series of 50::

    global route before repair: setup WNS -2.724 ns TNS -172.83 ns (slow), hold WNS -0.280 ns (fast)
    global route: after design_1, setup WNS -1.264 ns TNS -67.90 ns (slow), hold WNS -0.280 ns (fast)
    global route: after timing_1, setup WNS -0.610 ns TNS -2.64 ns (slow), hold WNS -0.281 ns (fast)
    global route: after design_2, setup WNS -2.548 ns TNS -90.00 ns (slow), hold WNS -0.281 ns (fast)
    global route: after timing_2, setup WNS -3.902 ns TNS -110.96 ns (slow), hold WNS -0.281 ns (fast)
    global route: after design_last, setup WNS 0.146 ns TNS 0.00 ns (slow), hold WNS -0.281 ns (fast)

========================= ============ ============ ============ ============
First global route        top-r18      top-r19      top-r21      top-r22
========================= ============ ============ ============ ============
long-wire rule, placement no           yes          yes          no
extra iterations          50           100          100          12
setup before repair       -8.656 ns    -13.658 ns   -24.763 ns   -2.724 ns
hold before repair        -2.087 ns    -1.337 ns    -8.861 ns    -0.280 ns
========================= ============ ============ ============ ============

top-r18's and top-r22's figures are on different parasitics (top-r22's at
sign-off's scaling), so they compare loosely. The 1,422 extra buffers that the
rule placed crowded the channels round the store, and the first global
route's detours there took the store's clock leaves 7 ns late.

Each incremental route after a repair moved setup by up to 3 ns, and the
hold repair left 0.281 ns, which the ECO stage takes up on the extracted
routes.

Detailed route
--------------

The first detailed route ended with no violation after five iterations, about
20 minutes at 8 threads. The antenna check then found 280 nets over the
ratio. The first antenna round's route took about 40 minutes, most of it on
one thread in a few tiles that held 52 violations, and ended with none, and
the check then found 22 nets over the ratio. The second round left 6 and
the third 1, each routed without a violation.

ECO stage
---------

The routed database, extracted in a session of its own at sign-off's
scaling, read::

    eco: routed, setup WNS -0.750 ns (slow), hold WNS 0.150 ns (slow) -0.069 ns (fast), 110 slew and 129 capacitance misses

against top-r18's sign-off figures of setup -1.896 ns, hold -0.030 ns and
slew over the limit at 1,736 pins. Three ECO attempts were made on this
database. None finished a round, and the top now goes to sign-off as routed
(``ECO_REPAIR = 0`` in ``flow/jojoba_dsc/config.mk``).

The first attempt applied the 750 um rule in the ECO stage::

    [INFO RSZ-0037] Found 1180 long wires.
    [INFO RSZ-0038] Inserted 1439 buffers in 1293 nets.

The detailed route then started over on the whole top (40,865 violations
after its first iteration, 3,298 after 45 minutes) and was stopped. The
second attempt left the rule out (``ECO_WIRE_LENGTH_REPAIR = 0``). Its
repair inserted 170 buffers in 257 nets for slew and load, 11 for setup and
29 for hold, and on the estimates setup reached +0.049 ns and hold +0.050 ns.
Its route fell from 12,018 violations to 89 in six multithreaded
iterations, and then ran guide-tile iterations on one thread, 14 minutes
each, for 86 and then 78 violations, so it was stopped too. The third
attempt stopped the router after those six iterations and routed the
markers' neighbours again::

    eco: routing 535 neighbours of markers afresh
    [INFO DRT-0199]   Number of violations = 300.
    eco: routing 708 neighbours of markers afresh

Of the 300 violations, 226 were shorts and 74 spacing errors, 150 of them
within one 200 um square at x 1,600 to 1,800 um and y 1,000 to 1,200 um,
between the store's banks, on ``rd_data`` nets and the repair's buffers on
them. Rerouting more nets widened the failure instead of clearing it, so the
attempt was stopped before its antenna rounds.

===================================== ============ ============ ============
ECO attempt on top-r22                first        second       third
===================================== ============ ============ ============
long-wire rule                        yes          no           no
router iterations                     20           20           6
nets changed by the repair            1,293+       about 330    about 330
violations when stopped               3,298        78           300
===================================== ============ ============ ============

The routed database of top-r22 is clean (no routing violation, one antenna
net), so the top's sign-off run takes it as routed, and the setup, hold,
slew and load misses above stay open. A repair at the top would need room
for its buffers along the read bus, where the third attempt's violations
gathered.

Sign-off (run top-r22)
----------------------

``signoff run signoff/jojoba_dsc.toml --record`` on the routed database,
with the ECO stage passing it on unrepaired, took 43 minutes at six cores
and ended ``SIGNOFF FAIL``. 23 checks passed, among them routing, LVS, IR,
power, the gate-level bench and recovery, which top-r18 missed by 0.462 ns.
Sign-off's setup figure equals the flow's extracted one (-0.750 ns), so the
flow now times at sign-off's scaling::

    fail setup/func_cs_on/slow_1p08V_125C: -0.74986 ns (at least 0), u_imaging.u_window.window_tag[71]$_DFFE_PP_/Q to u_imaging.u_lane[1].select_11[0]$_DFFE_PP_/D; 61 of 15138 endpoints miss, by 11.92 ns in all
    fail hold/func_cs_on/fast_1p32V_m40C: -0.068626 ns (at least 0), u_imaging.u_skid.slot[2][121]$_DFFE_PP_/Q to u_imaging.u_window.window_points[17]$_DFFE_PP_/SCD; 6 of 14976 endpoints miss
    fail capacitance/func_cs_on/slow_1p08V_125C: 129 pins over; worst fanout846/X 470.9 fF (at most 300), u_store.rd_data[416]$_DFFE_PP_/Q 466.2 fF (at most 300)
    fail slew/func_cs_on/typ_1p20V_25C: 680.68 ps (at most 150), u_store.rd_data[216]$_DFFE_PP_/CLK; 152 of 7079 pins over
    fail nets: 1 nets break an antenna rule: net6796 on Metal3 at _42693__bank4/B1 (ratio 285.96, at most 200.00)
    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1443.84, 1617.17) in jojoba_dsc
    fail output_delay/scan_capture: scan_out[10], scan_out[11], scan_out[12] and 20 more: [0, 0] ns against the mean clock arrival at slow_1p08V_125C (max above 0)

The last line is the zero output budget that the project tried for
``scan_out`` in capture, which sign-off's ``sdc`` check rejects, so the 40%
budget was restored. Power over the sustained window is 100.49 mW.

The own checks on this layout (``make scan``, ``make gatesim``, the physical
checks and ``make upf-check``) found:

* scan shift, four-state reset and domain-off simulation pass
* flat timing misses 7 times, worst setup -0.910 ns and hold -0.104 ns
* the stricter antenna deck finds 6 gates over the allowance, worst ratio
  500.6, four of them just north of the partition
* ``make upf-check`` fails: 26 of the partition's 152 outputs reach a hold
  delay cell on VDD before their clamp
* the top's abstract was not written, since its obstructions reach 5 um below
  the die and the outline cut looked for the die's exact box

The partition's output nets are now held from repair, the outline cut takes
any obstruction that covers the die, and the top has a fourth antenna round.
These changes go into top-r23.

=========================== ============ ============
Sign-off figure             top-r18      top-r22
=========================== ============ ============
setup (slow)                -1.896 ns    -0.750 ns
hold (fast)                 -0.030 ns    -0.069 ns
recovery                    -0.462 ns    passes
slew over (slow)            1,736 pins   109 pins
load over 300 fF (slow)     187 pins     129 pins
clock slew (typical)        600 ps       681 ps
antenna nets                0            1
power, sustained window     101.2 mW     100.5 mW
=========================== ============ ============

