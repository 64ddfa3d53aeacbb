# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Routed top, run top-r28](runs/jojoba_dsc_routed.png)

This is release 1.4, made by one `make signoff` from a clean checkout of
commit `39805c4` (`runs/release-1.4.rst`). The design is not signed off.
The release carries four RTL repairs (see RTL freeze below) on a new layout
of both levels. The partition's run (cscan-r10) ends `SIGNOFF FAIL` on its
record alone, whose figures the commits after the release rewrote, and is
open on its clocks: one register hangs on a leaf 208 um away, at
274 ps of slew against 150 ps, and puts the port registers' skew at
0.693 ns against 0.5 ns. The top's run (top-r28) ends `SIGNOFF FAIL` on its
record, on one scan net over the antenna ratio, and on the gate-level bench,
whose runs stopped on an assertion of the partition's RTL before the reset.
Commit `a491d5d` holds that assertion until the reset, and the gate-level
bench then passes 24 of 24 on the release's layouts. The top is open on
setup (-1.859 ns at 89 endpoints) and on slew and load misses on the store's
buses. Every open item is listed with its figure and cause in
`signoff/pending`. Hold, recovery, clocks, routing, DRC, LVS, IR drop,
power, crossings, coverage and mutants pass at the top, and every hand-off
check passes.

Release 1.2 (`runs/release-1.2.rst`, commit `6012c16`) put each partition
output's clamp beside its pin. Release 1.3 (`runs/release-1.3.rst`, commit
`9fa0427`) moved the registers that the tree builder hung far from their
buffer to a leaf near them, which took the top's clock pins below 150 ps.

The flow times both levels at sign-off's scaling of the wires (1.12 and
0.88 times the capacitance) with the LEF's via resistance, builds the
asynchronous resets as trees, and repairs the partition's routed database in
its ECO stage, so that the flow's extracted setup figure is sign-off's at
the top and within 0.15 ns of it in the partition. At the top the 750 um
repeater rule crowded the store's channels at placement (top-r19 to
top-r21), and an ECO repair with buffers of the routed top did not converge
round the store's read bus (top-r22), so release 1.4's top went to sign-off
as routed. The head's flow repairs the routed top by sizing alone (see Since
release 1.4).

The top's open setup and electrical items share one cause: the platform's
wire figures read Metal5 at 0.086 fF/um where the extraction reads 0.205
(`make layer-rc`), so the repairs at global route size and buffer the long
Metal5 nets for a fraction of their load. Repairing slew and load on the
fitted figures (x12 in `runs/top-r26.rst`) left 0 slew and 2 load misses on
the extracted routes, but three nets into one SRAM's data pins kept antenna
misses, so that repair is in the flow but off (`GROUTE_DESIGN_LAYER_RC`).
In top-r28 the global route's last slew and load repair also moved a cell by
219 um, which took its setup from +0.171 ns to -0.566 ns before the route
(`runs/top-r28.rst`).

## Since release 1.4

The head has moved on from release 1.4, and no release has been made of it.
The layouts that the hand-off delivers are still release 1.4's, of commit
`39805c4` (`jojoba_dsc.unreleased_rtl` in `signoff/pending`).

* RTL: commit `a491d5d` holds the law-end queue's assertion until the reset,
  and commit `6ee1e6a` keeps a law's amplitudes and indexes in the law-end
  unit's product registers until the table entry lands and hands the merged
  amplitudes to the line memories' write register then, in place of 56 work
  registers. The queue itself is unchanged. The bench run `short_laws` now
  also sweeps an encoder step around two law ends 1 and 17 cycles apart
  (commit `0b3be26`); it passed on the queue before the change and passes
  after it, with the other eleven runs.
* Partition: cscan-r11 (`runs/cscan-r11.rst`), built from the head in the
  working build, starts at 52.75% of its core against 53.4% in release 1.4,
  so the floorplan check's waiver is gone. Its tree step clones a leaf
  buffer for the registers that it reaches from over 200 um once the buffers
  stand on legal sites, and `signoff run --only clocks` passes on it: clock
  slew 58.1 ps at most, port skew 0.177 ns. Its record runs read setup
  +0.778 ns, hold +0.097 ns and 3.78 mW (estimate). No whole `signoff` run
  of cscan-r11 was made.
* Top flow: the ECO stage repairs the routed top in one round by sizing
  alone, which on top-r28's routed database took the extracted setup from
  -1.859 ns to -0.112 ns, with a clean route and no antenna net left, net47
  included (x14 in `runs/top-r29.rst`). Before global routing an antenna
  cell stands beside each load that an input port's net reaches from over
  500 um, and global route ends with a setup repair by sizing alone and routes
  the whole design again after each incremental route (x15 and x16).
* Top on the head's partition: top-r29 (`runs/top-r29.rst`) reached global
  route and was not routed. Its tree leaves clock nets of the store's
  read-data clock gates on detours round the store's macros: on the global
  route's estimate one level-4 net drives 0.463 pF and adds 1.467 ns of wire
  delay at the fast corner, which puts hold at -0.85 ns on scan paths into
  the store's read-data registers, and the pixel outputs read -0.905 ns.
  Four attempts at its global route were stopped: their repairs ran for
  over 30 minutes without closing hold, or stopped inside the router
  (GRT-0183, GRT-0232). This is the next item to solve before a release of
  the head.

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

After the release, commit `a491d5d` holds the law-end queue's assertion until
the reset, since the top's gate-level bench stopped on it before the reset
(`runs/release-1.4.rst`).

## Targets and results

Figures come from the release run (`runs/release-1.4.rst`): the partition's
layout is cscan-r10 and the top's top-r28, each built from the clean checkout
of `39805c4`, apart from the gate-level bench of the top, which ran at
`a491d5d` on the same layouts. `runs/README.rst` lists every run. Timing
figures rest on the SRAMs' Liberty views at each corner and the flow's one RC
deck, which signoff scales by 1.12 and 0.88 for the slow and fast corners.
Power figures rest on the SRAMs' typical view alone and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup, hold and recovery, every mode and corner | slack >= 0 | setup +0.330 ns, hold +0.042 ns, recovery +0.330 ns | cscan-r10, `signoff` |
| Partition routing, antenna, DRC, LVS, gate-level bench | clean | all pass | cscan-r10, `signoff` |
| Partition static IR drop, sustained window | 0.4% | VSS 0.049%, VDD_CS 0.034% | cscan-r10, `signoff` |
| Partition power, sustained window, typical | none | 4.09 mW (estimate) | cscan-r10, `signoff` |
| Partition clocks | skew of port registers <= 0.5 ns, slew <= 150 ps | 0.693 ns, 18 of 1,148 registers over (open); 274 ps at 1 of 1,156 pins (open) | cscan-r10, `signoff` |
| Partition electrical | Liberty limits | none over | cscan-r10, `signoff` |
| Top global route | no overflow | 0 | top-r28 |
| Top detailed route, antenna, DRC, LVS | clean | 0 violations, DRC and LVS pass; 1 net over the antenna ratio (fail) | top-r28, `signoff` |
| Top setup and hold, every mode and corner | slack >= 0 | setup -1.859 ns (89 of 15,312 endpoints) (open), hold +0.010 ns | top-r28, `signoff` |
| Top recovery and removal | slack >= 0 | pass, recovery +1.803 ns, removal +1.134 ns | top-r28, `signoff` |
| Top output budgets | the specification's budgets, 40% for scan ports outside shift | pass, least +0.778 ns at `scan_out[23]` in `func_cs_on` and `scan_capture` | top-r28, `signoff` |
| Top electrical | Liberty limits | slew over at 86 pins, load over at 99 pins, on the store's buses (open) | top-r28, `signoff` |
| Top clocks | port skew <= 0.5 ns, slew <= 150 ps at typical | 0.301 ns; 87.2 ps at most, none of 7,165 pins over | top-r28, `signoff` |
| Top static IR drop, sustained window | 1.2% | VDD 0.630%, VSS 0.625%, VDD_CS 0.014% | top-r28, `signoff` |
| Top power, sustained window, typical | none | 100.9 mW: macros 38.2, clock 32.5, sequential 19.6, combinational 10.5 (estimate) | top-r28, `signoff` |
| Crossings | every crossing and asynchronous input with its scheme | pass; the raw `cs_pwr_good` is waived only into the C-scan slice, its own capture flop, the register port's capture stage and three flops that take either value | top-r28, `signoff` |
| Gate-level bench, both levels | every run passes from random and all-ones starts | partition passes; top failed all 24 runs on an assertion before the reset, and passes 24 of 24 at `a491d5d` | cscan-r10, top-r28, `signoff` |
| Flat timing across both levels | slack >= 0 | setup -1.956 ns, hold -0.039 ns, 11 misses (open) | top-r28 and cscan-r10, `make physical-flat-timing` |
| Scan shift, both levels | every chain shifts | 8,321 flops on 24 chains and 1,156 on 4 shift | top-r28 and cscan-r10, `make scan` |
| Four-state reset | no control output unknown | passes | top-r28 and cscan-r10, `make gatesim` |
| Domain-off simulation, supply and power-good falling apart and together, power lost mid-line | no unknown, resumes after reload | passes | top-r28 and cscan-r10, `make gatesim` |
| Registers at the retained macros' inputs | none reset asynchronously | none, at both levels | top-r28 and cscan-r10, `make macro-inputs` |
| Power intent against the final netlists | every partition output clamped before any VDD load | 152 clamps on 152 outputs, none behind a buffer | top-r28 and cscan-r10, `make upf-check` |
| Static IR drop across both levels, at 1.25 times the sustained workload's power | 2% | VDD 0.788%, VSS 0.782%, VDD_CS 0.060% (estimate) | top-r28 and cscan-r10, `make physical-ir` |
| Stricter antenna deck on the top's GDS | Ant.b ratio 220 at most | fails, 2 gates at 502.4 on the antenna net that signoff reports | top-r28, `make physical-antenna-strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no pair closer, 43 polygons | top-r28, `make physical-tm2` |
| Drawing grid outside the kit's macros | 5 nm | passes | top-r28, `make physical-grid` |
| Utilization | 52% at the start | top 52.1% at the start and 56.7% routed; partition 53.4% at the start (fail) and 64.0% routed | top-r28 and cscan-r10, `make physical-utilization` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, partition 26 of 30 and 19 of 20 | top-r28, cscan-r10, `signoff` |
| Coverage, lines and branches | 90% | top 1,477 of 1,477 lines and 677 of 677 branches (one exclusion with its reason), partition 369 of 369 and 173 of 173 | top-r28, cscan-r10, `signoff` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 on the workload grid, 64 laws in a 90 degree sector with the apex 224 px above the top centre and radii of 0 to 608 px | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Top cells | 27,000 budgeted, 54,000 ceiling | 39,004 at synthesis | top-r28, `signoff` |
| Partition cells | 4,000 budgeted, 8,000 ceiling | 4,310 at synthesis | cscan-r10, `signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface and register map
(`doc/interface.rst`), the review record (`doc/design_review.rst`), the RTL,
the reference model and the testbench (thirteen runs, every pixel and C-scan
entry checked, `doc/verification.rst`), the constraints of every mode, the
flow of both levels from RTL to GDS, the partition's timing, electrical,
routing, antenna, DRC, LVS, IR and gate-level checks (cscan-r10), the top's
hold, clocks, crossings, routing, DRC, LVS, IR, recovery, port budgets,
coverage and mutants (top-r28), the power intent against the final
netlists, the pin order (`doc/pin_order.rst`), the integration guide
(`doc/integration.rst`) and the hand-off views, which `make handoff` built
in the release folder and whose checks all pass.

Open, each with its figure and cause in `signoff/pending`:

* In release 1.4, the partition's clocks: one register, `u_law_end.take_a`,
  on a leaf buffer 208 um away across the table macro's row, at 274 ps of
  slew, which also puts the port registers' skew at 0.693 ns (cscan-r10).
  The head's partition (cscan-r11) passes the clocks check.
* In release 1.4, the partition's starting utilization, 53.4% against 52%.
  The head's partition starts at 52.75% (cscan-r11).
* In release 1.4, one scan net of the top, `net47`, over the antenna ratio
  at 499.99 against 200, which the route's four antenna rounds left and
  which the stricter antenna deck also reports. The head's ECO stage
  repaired it on top-r28's routed database (x14), and no layout of the head
  has been routed.
* The top on the head's partition (top-r29), whose global route meets
  clock nets detoured round the store's macros (see Since release 1.4).
* The top's gate-level bench in the release run, which stopped on the
  law-end queue's assertion before the reset. It passes at `a491d5d` on the
  release's layouts, and the partition's netlist from that commit differs
  from the release's in 19 cells.
* The top's setup (-1.859 ns at 89 endpoints), on the store's bank address
  nets. It follows from the platform's wire figures, which read Metal5 at
  40% of its extracted capacitance, so the repairs at global route size
  the long nets' buffers for too small a load (`runs/top-r24.rst`), and in
  top-r28 from the global route's last slew and load repair, which moved a
  cell by 219 um (`runs/top-r28.rst`). A sizing pass on fitted figures
  detoured the write buffer's nets in x9 and x11 (`runs/top-r26.rst`), so
  it is off. The head's ECO round by sizing took top-r28's routed database
  to -0.112 ns (x14).
* The slew and load misses on the store's buses (86 and 99 pins), from the
  same reading of Metal5. Repaired on the fitted figures they fell to 0 and
  2 on x12's extracted routes, but three nets into one SRAM's data pins then
  kept antenna misses (`runs/top-r26.rst`). The ECO stage could not repair
  them with buffers without an unconverged route (top-r22, and x5 in
  `runs/top-r24.rst`), and its round by sizing left 81 and 97 on top-r28's
  routed database (x14).
* Flat timing across the levels (setup -1.956 ns, hold -0.039 ns), which
  follows the top's timing.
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
level. It ends with a line `N passed, M failed`. The floorplan check takes a
row `LEVEL.floorplan_ITEM` of `signoff/pending` as a waiver of that item,
prints it with its reason, and fails on a row whose item passes.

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
