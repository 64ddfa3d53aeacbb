# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Routed top, run top-r27](runs/jojoba_dsc_routed.png)

This is release 1.3, made by one `make signoff` from a clean checkout of
commit `9fa0427` (`runs/release-1.3.rst`). The design is not signed off.
The partition's run (cscan-r9) ends `SIGNOFF OPEN` with one clock pin at
153 ps of slew against 150 ps. The top's run (top-r27) ends `SIGNOFF FAIL`
on its record, which held release 1.1's figures and now holds top-r27's,
and on the pending row of the top's clocks, which the run made stale: every
clock pin of the top is now within its slew limit. The top is open on setup
(-0.861 ns at 44 endpoints) and on slew and load misses on the store's read
and write buses. Every open item is listed with its figure and cause in
`signoff/pending`. Hold, recovery, clocks, routing, antenna, DRC, LVS, IR
drop, power, the gate-level bench, coverage and mutants pass at the top.
Every own check but flat timing passes, and every hand-off check but that
of the top's timing views, which reads 25 output hold margins down to
-0.009 ns at the fast view where signoff reads +0.071 ns.

Release 1.2 (`runs/release-1.2.rst`, commit `6012c16`) came first on the
same day: it put each partition output's clamp beside its pin, kept the
top's setup repairs from swapping pins and stopped the global route on any
cell input that a repair leaves unconnected. Release 1.3 adds one change to
the clock tree: the registers that the tree builder hung on inner nets of
the register tree, up to 967 um from their buffer, move to a leaf near them
or to a buffer of their own, which took the top's three clock pins at up to
220 ps below 150 ps.

The flow times both levels at sign-off's scaling of the wires (1.12 and
0.88 times the capacitance) with the LEF's via resistance, builds the
asynchronous resets as trees, and repairs the partition's routed database in
its ECO stage, so that the flow's extracted setup figure is sign-off's at
the top and within 0.15 ns of it in the partition. At the top the 750 um
repeater rule crowded the store's channels at placement (top-r19 to
top-r21), and an ECO repair of the routed top did not converge round the
store's read bus (top-r22), so the top goes to sign-off as routed.

The top's open setup and electrical items share one cause: the platform's
wire figures read Metal5 at 0.086 fF/um where the extraction reads 0.205
(`make layer-rc`), so the repairs at global route size and buffer the long
Metal5 nets for a fraction of their load. Repairing slew and load on the
fitted figures (x12 in `runs/top-r26.rst`) left 0 slew and 2 load misses on
the extracted routes, but three nets into one SRAM's data pins kept antenna
misses, so that repair is in the flow but off (`GROUTE_DESIGN_LAYER_RC`).
After `9fa0427` the flow changes only by that option, and the records and
documents follow the release.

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

Release 1.4 carries four repairs, each with a check that failed before it:

| Commit | Repair | Check |
|---|---|---|
| `8bb609b` | The C-scan engine queues one law's gate results, so a law that ends within 17 cycles of the previous law's end keeps its result. | bench `short_laws`, partition unit bench |
| `0cc8f34` | Each store half keeps the law count of its sector, and the edge tests use the count of the half being imaged. | bench `waiting_sector` |
| `f613dc2` | The register port takes the partition's acknowledge and read data through one capture stage, and the C-scan slice drops a beat that the closing clamps can cut. | `crossings` with the waiver of the raw `cs_pwr_good` narrowed to the slice |
| `7ddf1e5` | The registers at the grid and law table macros' pins take no asynchronous reset. | `make macro-inputs` |

## Targets and results

Figures come from the release run (`runs/release-1.3.rst`): the partition's
layout is cscan-r9 and the top's top-r27, each rebuilt from the clean
checkout of `9fa0427`. `runs/README.rst` lists every run. Timing figures rest on the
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
| Top global route | no overflow | 0 | top-r27 |
| Top detailed route, antenna, DRC, LVS | clean | 0 violations, 0 antenna nets, DRC and LVS pass | top-r27, `signoff` |
| Top setup and hold, every mode and corner | slack >= 0 | setup -0.861 ns (44 of 15,132 endpoints) (open), hold +0.022 ns | top-r27, `signoff` |
| Top recovery and removal | slack >= 0 | pass, recovery +3.709 ns, removal +0.622 ns | top-r27, `signoff` |
| Top output budgets | the specification's budgets, 40% for scan ports outside shift | pass, least +0.190 ns at `scan_out[21]` in `func_cs_on` and +1.255 ns in `scan_capture` | top-r27, `signoff` |
| Top electrical | Liberty limits | slew over at 92 pins, load over at 103 pins, on the store's read and write buses (open) | top-r27, `signoff` |
| Top clocks | port skew <= 0.5 ns, slew <= 150 ps at typical | 0.224 ns; 79.7 ps at most, none of 7,079 pins over | top-r27, `signoff` |
| Top static IR drop, sustained window | 1.2% | VDD 0.622%, VSS 0.621%, VDD_CS 0.013% | top-r27, `signoff` |
| Top power, sustained window, typical | none | 99.7 mW: macros 38.0, clock 32.1, sequential 19.2, combinational 10.5 (estimate) | top-r27, `signoff` |
| Gate-level bench, both levels | every run passes from random and all-ones starts | passes | cscan-r9, top-r27, `signoff` |
| Flat timing across both levels | slack >= 0 | setup -1.019 ns, hold -0.023 ns, 7 misses (open) | top-r27 and cscan-r9, `make physical-flat-timing` |
| Scan shift, both levels | every chain shifts | 8,167 flops on 24 chains and 1,088 on 4 shift | top-r27 and cscan-r9, `make scan` |
| Four-state reset | no control output unknown | passes | top-r27 and cscan-r9, `make gatesim` |
| Domain-off simulation, supply and power-good falling apart and together, power lost mid-line | no unknown, resumes after reload | passes | top-r27 and cscan-r9, `make gatesim` |
| Power intent against the final netlists | every partition output clamped before any VDD load | 152 clamps on 152 outputs, none behind a buffer | top-r24 and cscan-r9, `make upf-check` |
| Static IR drop across both levels, at 1.25 times the sustained workload's power | 2% | VDD 0.777%, VSS 0.776%, VDD_CS 0.054% (estimate) | top-r27 and cscan-r9, `make physical-ir` |
| Stricter antenna deck on the top's GDS | Ant.b ratio 220 at most | passes, worst 200.9, 2 gates over 200 (release 1.2's top-r26 failed at 239.3 inside one SRAM) | top-r27, `make physical-antenna-strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no pair closer, 43 polygons | top-r27, `make physical-tm2` |
| Drawing grid outside the kit's macros | 5 nm | passes | top-r27, `make physical-grid` |
| Utilization | 52% at the start | top 52.0% at the start and 56.7% routed, partition 52.5% and 62.4% | top-r27 and cscan-r9, `make physical-utilization` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20, partition 26 of 30 and 19 of 20 | top-r27, cscan-r9, `signoff` |
| Coverage, lines and branches | 90% | top 1,449 of 1,449 lines and 663 of 663 branches (one exclusion with its reason), partition 353 of 353 and 165 of 165 | top-r27, cscan-r9, `signoff` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 on the workload grid, 64 laws in a 90 degree sector with the apex 224 px above the top centre and radii of 0 to 608 px | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Top cells | 27,000 budgeted, 54,000 ceiling | 38,887 at synthesis | top-r27, `signoff` |
| Partition cells | 4,000 budgeted, 8,000 ceiling | 4,255 at synthesis | cscan-r9, `signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface and register map
(`doc/interface.rst`), the review record (`doc/design_review.rst`), the RTL,
the reference model and the testbench (eleven runs, every pixel and C-scan
entry checked, `doc/verification.rst`), the constraints of every mode, the
flow of both levels from RTL to GDS, the partition's timing, electrical,
routing, antenna, DRC, LVS, IR and gate-level checks (cscan-r9), the top's
hold, clocks, routing, antenna, DRC, LVS, IR, recovery, port budgets,
coverage, mutants and gate-level bench (top-r27), the stricter antenna deck
on the top's GDS, the power intent against the final netlists, the pin
order (`doc/pin_order.rst`), the integration guide (`doc/integration.rst`)
and the hand-off views, which `make handoff` built in the release folder
and whose checks pass but for the top's timing views.

Open, each with its figure and cause in `signoff/pending`:

* The partition's last clock pin at 153 ps of slew (cscan-r9), after three
  changes to the leaf clones that each left another pin over the limit
  (`runs/cscan-r8.rst`).
* The top's setup (-0.861 ns), which follows from the platform's wire
  figures: they read Metal5 at 40% of its extracted capacitance, so the
  repairs at global route size the window's fanout buffers for too small a
  load (`runs/top-r24.rst`). A sizing pass on fitted figures took it to
  -0.119 ns at one endpoint in top-r25, which is not a release, but the
  incremental route after it detoured the write buffer's nets in x9 and
  x11, and a whole route after it kept little of its gain
  (`runs/top-r26.rst`), so it is off.
* The slew and load misses on the store's read and write buses (92 and
  103 pins), from the same reading of Metal5. Repaired on the fitted
  figures they fell to 0 and 2 on x12's extracted routes, but three nets
  into one SRAM's data pins then kept antenna misses (`runs/top-r26.rst`).
  The 750 um rule crowded the store's channels at placement (top-r19 to
  top-r21), and the ECO stage could not repair them without an unconverged
  route (top-r22, and x5 in `runs/top-r24.rst`).
* Flat timing across the levels (setup -1.019 ns, hold -0.023 ns), which
  follows the top's timing.
* The hand-off check of the top's timing views: 25 output hold margins
  of -0.000 to -0.009 ns at the fast view, against a clock latency that
  the check estimates from the tree's paths; signoff's own output hold
  check reads +0.071 ns on the same layout.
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
| `make macro-inputs`, `make macro-inputs-fails` | no register with an asynchronous set or reset at the inputs of the grid and law table macros, on the final netlists (or synthesis netlists before routing), and the case it must fail |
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
