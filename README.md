# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Routed top, run top-r24](runs/jojoba_dsc_routed.png)

This is release 1.1, made by one `make signoff` from a clean checkout of
commit `01bb3a6` (`runs/release-1.1.rst`). The design is not signed off.
The partition's run (cscan-r9) ends `SIGNOFF OPEN` with one clock pin at
153 ps of slew against 150 ps. The top's run (top-r24) ends `SIGNOFF FAIL`
on its record, which held release 1.0's figures and now holds top-r24's,
and is open on setup (-0.755 ns at 55 endpoints), on slew and load misses
on the store's read and write buses, and on three clock pins at up to
203 ps. Every open item is listed with its figure and cause in
`signoff/pending`. Hold, recovery, routing, antenna, DRC, LVS, IR drop,
power, the gate-level bench, coverage and mutants pass at both levels, and
every hand-off check passes.

The flow times both levels at sign-off's scaling of the wires (1.12 and
0.88 times the capacitance) with the LEF's via resistance, builds the
asynchronous resets as trees, and repairs the partition's routed database in
its ECO stage, so that the flow's extracted setup figure is sign-off's at
the top and within 0.15 ns of it in the partition. At the top the 750 um
repeater rule crowded the store's channels at placement (top-r19 to
top-r21), and an ECO repair of the routed top did not converge round the
store's read bus (top-r22), so the top goes to sign-off as routed.

The commits after `01bb3a6` change the top's flow and have not been through
a release run (`runs/top-r25.rst`). They place each partition output's
clamp beside its pin, which took the stricter antenna deck to a pass in
top-r25 (worst ratio 206.7), keep the top's setup repairs from swapping
pins, and stop the global route on any cell input that a repair leaves
unconnected. A last sizing pass at global route on wire figures fitted to
the extraction (the platform reads Metal5 at 0.086 fF/um, the extraction at
0.205) took top-r25 to setup -0.119 ns at one endpoint, but broke the write
buffer's nets in the next trial (x9, -9.350 ns at global route), so it is
off. top-r25 itself left two clamp enables undriven when a pin swap on a
clamp stopped part-way; with no pin swaps no repair stopped in x9, and the
input check would stop the stage if one did. The flow as it stands has run
through the global route only.

## RTL freeze

The RTL is frozen at commit `0fbcb49` ("Take m_cs_tready off the C-scan
slice's long path"). The last two changes before it each answered a report of
`runs/top-r15.rst`: the write buffer's registered write port (-2.79 ns on
global-route parasitics) and the C-scan slice's ready path (-1.31 to +0.02 ns
placed). A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

One change followed the freeze (commit `fb79a01`). The signoff gate-level
bench found the partition's registers holding their random start values at
the top, since the partition's reset fell while its clock was gated and never
met a clock edge. The partition's reset is now released by one register two
`clk` edges after `pg_sync` rises, with the clock running, and register
accesses to the partition wait for that release (`cs_ready`).

## Targets and results

Figures come from the release run (`runs/release-1.1.rst`): the partition's
layout is cscan-r9 and the top's top-r24, each rebuilt from the clean
checkout. `runs/README.rst` lists every run. Timing figures rest on the
SRAMs' Liberty views at each corner and the flow's one RC deck, which
signoff scales by 1.12 and 0.88 for the slow and fast corners. Power figures
rest on the SRAMs' typical view alone and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup, hold and recovery, every mode and corner | slack >= 0 | setup +0.869 ns, hold +0.055 ns, recovery +1.307 ns | cscan-r9, `signoff` |
| Partition routing, antenna, DRC, LVS, gate-level bench | clean | all pass | cscan-r9, `signoff` |
| Partition static IR drop, sustained window | 0.4% | VSS 0.050%, VDD_CS 0.030% | cscan-r9, `signoff` |
| Partition power, sustained window, typical | none | 3.83 mW (estimate) | cscan-r9, `signoff` |
| Partition clocks | skew of port registers <= 0.5 ns, slew <= 150 ps | 0.497 ns; 153 ps at 1 of 1,088 pins (open) | cscan-r9, `signoff` |
| Partition electrical | Liberty limits | none over | cscan-r9, `signoff` |
| Top global route | no overflow | 0 | top-r24 |
| Top detailed route, antenna, DRC, LVS | clean | 0 violations, 0 antenna nets, DRC and LVS pass | top-r24, `signoff` |
| Top setup and hold, every mode and corner | slack >= 0 | setup -0.755 ns (55 of 15,140 endpoints) (open), hold +0.028 ns | top-r24, `signoff` |
| Top recovery and removal | slack >= 0 | pass, recovery +3.589 ns | top-r24, `signoff` |
| Top output budgets | the specification's budgets, 40% for scan ports outside shift | pass, least +0.336 ns at `scan_out[22]` in `func_cs_on` and +0.367 ns in `scan_capture` | top-r24, `signoff` |
| Top electrical | Liberty limits | slew over at 98 pins, load over at 127 pins, on the store's read and write buses (open) | top-r24, `signoff` |
| Top clocks | port skew <= 0.5 ns, slew <= 150 ps at typical | 0.280 ns; 203 ps at 3 of 7,079 pins (open) | top-r24, `signoff` |
| Top static IR drop, sustained window | 1.2% | VDD 0.620%, VSS 0.619%, VDD_CS 0.013% | top-r24, `signoff` |
| Top power, sustained window, typical | none | 99.5 mW: macros 38.0, clock 31.9, sequential 19.2, combinational 10.4 (estimate) | top-r24, `signoff` |
| Gate-level bench, both levels | every run passes from random and all-ones starts | passes | cscan-r9, top-r24, `signoff` |
| Flat timing across both levels | slack >= 0 | setup -0.929 ns, hold -0.015 ns, 7 misses (open) | top-r24 and cscan-r9, `make physical-flat-timing` |
| Scan shift, both levels | every chain shifts | 8,167 flops on 24 chains and 1,088 on 4 shift | top-r24 and cscan-r9, `make scan` |
| Four-state reset | no control output unknown | passes | top-r24 and cscan-r9, `make gatesim` |
| Domain-off simulation, supply and power-good falling apart and together, power lost mid-line | no unknown, resumes after reload | passes | top-r24 and cscan-r9, `make gatesim` |
| Power intent against the final netlists | every partition output clamped before any VDD load | 152 clamps on 152 outputs, none behind a buffer | top-r24 and cscan-r9, `make upf-check` |
| Static IR drop across both levels, at 1.25 times the sustained workload's power | 2% | VDD 0.775%, VSS 0.774%, VDD_CS 0.054% (estimate) | top-r24 and cscan-r9, `make physical-ir` |
| Stricter antenna deck on the top's GDS | Ant.b ratio 220 at most | 4 gates over 220, worst 370.6, at two clamps just north of the partition (open) | top-r24, `make physical-antenna-strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no pair closer, 43 polygons | top-r24, `make physical-tm2` |
| Drawing grid outside the kit's macros | 5 nm | passes | top-r24, `make physical-grid` |
| Utilization | 52% at the start | top 52.0% at the start and 56.6% routed, partition 52.5% and 62.4% | top-r24 and cscan-r9, `make physical-utilization` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20, partition 26 of 30 and 19 of 20 | top-r24, cscan-r9, `signoff` |
| Coverage, lines and branches | 90% | top 1,449 of 1,449 lines and 663 of 663 branches (one exclusion with its reason), partition 353 of 353 and 165 of 165 | top-r24, cscan-r9, `signoff` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Top cells | 27,000 budgeted, 54,000 ceiling | 38,887 at synthesis | top-r24, `signoff` |
| Partition cells | 4,000 budgeted, 8,000 ceiling | 4,255 at synthesis | cscan-r9, `signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface and register map
(`doc/interface.rst`), the review record (`doc/design_review.rst`), the RTL,
the reference model and the testbench (eleven runs, every pixel and C-scan
entry checked, `doc/verification.rst`), the constraints of every mode, the
flow of both levels from RTL to GDS, the partition's timing, electrical,
routing, antenna, DRC, LVS, IR and gate-level checks (cscan-r9), the top's
hold, routing, antenna, DRC, LVS, IR, recovery, port budgets, coverage,
mutants and gate-level bench (top-r24), the power intent against the final
netlists, the pin order (`doc/pin_order.rst`), the integration guide
(`doc/integration.rst`) and the hand-off views, which `make handoff` built
in the release folder and whose checks all pass.

Open, each with its figure and cause in `signoff/pending`:

* The partition's last clock pin at 153 ps of slew (cscan-r9), after three
  changes to the leaf clones that each left another pin over the limit
  (`runs/cscan-r8.rst`).
* The top's setup (-0.755 ns), which follows from the platform's wire
  figures: they read Metal5 at 40% of its extracted capacitance, so the
  repairs at global route size the window's fanout buffers for too small a
  load (`runs/top-r24.rst`). A sizing pass on fitted figures took it to
  -0.119 ns at one endpoint in top-r25, which is not a release, and broke
  the write buffer's nets in x9, so it is off.
* The slew and load misses on the store's read and write buses, which the
  750 um rule would take up but which at the top's placement crowded the
  store's channels (top-r19 to top-r21), and which the ECO stage could not
  repair without an unconverged route (top-r22, and x5 in
  `runs/top-r24.rst`).
* Three clock pins at up to 203 ps on a 1,031 um net of the register tree.
* Flat timing across the levels (setup -0.929 ns, hold -0.015 ns), which
  follows the top's timing.
* Four gates at two clamps just north of the partition over the stricter
  antenna deck's allowance (worst ratio 370.6), where signoff's antenna check
  passes; the commits after the release place each clamp beside its pin,
  and top-r25's GDS passes the deck (worst ratio 206.7).
* The surviving mutants, none of which the ports show under the documented
  inputs.

The sustained workload runs at `DECIM` 4 rather than 2, so that a
sector still outlasts an image at four lanes (design review DR-04).

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only a `SIGNOFF PASS` at every level is signed off.

In top-r16 its `drc` read 3,072 `metal1_pin_Offgrid` markers inside the
partition, all in the kit's SRAM bit-line driver, whose Metal1 pins lie 1 nm
off the 5 nm grid. Since the partition's own run passes `drc` and `lvs`, the
top's run takes the partition as a black box and those markers no longer
count. The project's own check `make physical-grid`
(`scripts/physical/drawing_grid.py`) holds every drawn shape and placement
outside the kit's macros to the technology LEF's manufacturing grid.

The project also uses Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the latency check, the make rebuild check (`make check-make`, which
builds a stub tree twice and fails if the second build runs a stage) and the
unit benches, the flow through placement of both levels (which routes the
partition first, since the top is placed on its views) with the floorplan and
scan check and its failing case, and `signoff run --early` on each placed
level. It ends with a line `N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make route-cscan` | the partition to GDS, with its LEF and a Liberty view per corner, each written in a session of its own |
| `make route-top` | the top to GDS, on the partition's views |
| `make signoff` | `signoff run` on the partition and then the top, then the own checks below, every step even where one before it fails, with the failed steps on its last line |
| `make scan`, `make scan-fails` | shift through every chain of both final netlists, and the cases it must fail |
| `make gatesim`, `make gatesim-fails` | four-state reset and domain-off simulations of the final netlists, and their cases |
| `make physical-checks`, `make physical-cases` | flat timing across both levels, clock slew, IR maps, TopMetal2 spacing, the drawing grid, utilization and the stricter antenna deck, and their cases |
| `make physical-clock-report` | insertion delay, skew, slew and the longest leaf net per clock, group and corner |
| `make physical-sram-power` | the SRAMs' clock power from the joint states of their enables |
| `make layer-rc` | each routing layer's wire RC fitted to a routed top's extraction, written to `flow/common/layer_rc.tcl` (read when a level sets `LAYER_RC = fitted` or `GROUTE_FITTED_SIZING = 1`) |
| `make latency`, `make unit` | latency of groups without contention; unit benches |
| `make handoff` | GDS, LEF with pin antenna areas, Liberty and SPEF per corner, netlist and the resolved SDC of every mode of both levels, with the UPF, in `build/handoff` |
| `make handoff-checks`, `make handoff-cases` | the pin order (`doc/pin_order.rst`), the UPF against the final netlists and layouts, and the views against the GDS and the SDC, and their cases |
| `make images` | pictures of the placed and routed levels in `runs/` |

Stages rebuild when the content of their inputs changes (`build/sums`), not
their dates. Results go to `build/`. The power intent is
`constraints/jojoba_dsc.upf` (IEEE 1801). No tool here reads it, so
`make upf-check` traces every partition output to its always-on clamp and the
clamp enables to the controls that it names. The documents are in `doc/`
(specification, interface and register map, integration guide, pin order,
power, verification and review record), the run records in `runs/`.
