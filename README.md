# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Routed top, run top-r32](runs/jojoba_dsc_routed.png)

This is release 1.7, the layout of the flow of commit `f760589`, built in
one release folder from a clean checkout (`runs/release-1.7.rst`, which
gives how the build was resumed after a stop in the top's ECO stage); its
RTL is the head's. The partition (cscan-r11) is signed off: its run ends
`SIGNOFF PASS`. The top (top-r32) is not: its whole run ends `SIGNOFF
OPEN` on one item, slew and load over their limits at 35 and 1 pins at the
slow corner, on the store's read-data selection and one read-data
register. Setup (+0.284 ns), hold (+0.052 ns), recovery, clocks, routing,
antenna, DRC, LVS, IR drop, power, crossings, the gate-level bench (24 of
24 runs), coverage and mutants pass at the top. Flat timing across the
levels passes (+0.084 ns setup, +0.004 ns hold), and so does every other
own check, the stricter antenna deck and utilization among them. Every
open item is listed with its figure and cause in `signoff/pending`.

Against release 1.6 (commit `dcfa40e`, top-r31), release 1.7 changes the
top's ECO stage alone (commits `4c881d9` and `f760589`):

* A second round of repair sizes again on the extracted routes of the
  first. The top's setup went from +0.015 ns to +0.284 ns at sign-off, and
  flat timing's functional modes from -0.140 ns to +0.130 ns.
* A `sg13g2_dlygate4sd3_1` stands in front of each of the partition's four
  scan inputs, whose paths have over 3 ns of setup slack. Flat timing's
  hold went from -0.028 ns at `scan_in[20]` to +0.052 ns through the
  partition's pins.
* Each round first sizes the driver of every pin over its slew or load
  limit to the next drive strength of its family, before the round's
  parasitics are read. The store's read-data registers go to
  `sg13g2_sdfrbpq_2`, whose load limit is 0.6 pF, and the pins over their
  limits at the slow corner went from 79 slew and 79 load to 35 and 1.

Release 1.6 (`runs/release-1.6.rst`, commit `dcfa40e`) put a buffer beside
the last delay cell at each of the top's reset tree roots, which took flat
timing's scan-mode reset bound from -1.134 ns to +0.083 ns. In the
partition the global route's repairs leave no delay cell at the reset
tree's root: the port drives a `sg13g2_buf_2` (`runs/top-r32.rst`).
Release 1.5 (`runs/release-1.5.rst`, commit `dd00ba2`) cloned a clock gate
for its registers in another row of macros, cloned the partition's leaf
buffers for far registers, took the law-end unit's work registers out and
added one ECO round by sizing at the top.
Release 1.2 (`runs/release-1.2.rst`, commit `6012c16`) put each partition
output's clamp beside its pin. Release 1.3 (`runs/release-1.3.rst`, commit
`9fa0427`) moved the registers that the tree builder hung far from their
buffer to a leaf near them, which took the top's clock pins below 150 ps.
Release 1.4 (`runs/release-1.4.rst`, commit `39805c4`) carried four RTL
repairs (see RTL freeze below).

The flow times both levels at sign-off's scaling of the wires (1.12 and
0.88 times the capacitance) with the LEF's via resistance, builds the
asynchronous resets as trees, and repairs each level's routed database in
its ECO stage, the top's by sizing alone, so that the flow's extracted
setup figure is sign-off's at the top and within 0.15 ns of it in the
partition.

The top's open electrical item has one cause: the platform's wire figures
read Metal5 at 0.086 fF/um where the extraction reads 0.205
(`make layer-rc`), so the repairs at global route size and buffer the long
Metal5 nets for a fraction of their load. Repairing slew and load on the
fitted figures (x12 in `runs/top-r26.rst`) left 0 slew and 2 load misses on
the extracted routes, but three nets into one SRAM's data pins kept antenna
misses, so that repair is in the flow but off (`GROUTE_DESIGN_LAYER_RC`).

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

After release 1.4, commit `a491d5d` held the law-end queue's assertion until
the reset, since the top's gate-level bench stopped on it before the reset
(`runs/release-1.4.rst`), and commit `6ee1e6a` took the law-end unit's 56
work registers out, so that the partition meets its starting utilization:
a law's amplitudes and indexes wait in the product registers until the table
entry lands, and the merged amplitudes then go to the line memories' write
register. The queue is unchanged. Before that change, commit `0b3be26` added
to the bench run `short_laws` an encoder step at -2, 0, +1, k and k + 2
cycles from the first of two law ends k = 1 and 17 cycles apart; it passed
on the queue before the change, and a mutant that drops the waiting step
failed it. Release 1.5 carries both commits.

## Targets and results

Figures come from the release run (`runs/release-1.7.rst`): the partition's
layout is cscan-r11 and the top's top-r32, built in the release folder at
the flow of `f760589`. Where a row names top-r30, the figure is release
1.5's (`runs/release-1.5.rst`), on the same RTL, synthesis netlist and
routed database. `runs/README.rst` lists every run. Timing figures
rest on the SRAMs' Liberty views at each corner and the flow's one RC deck,
which signoff scales by 1.12 and 0.88 for the slow and fast corners. Power
figures rest on the SRAMs' typical view alone and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup, hold and recovery, every mode and corner | slack >= 0 | setup +0.778 ns, hold +0.097 ns, recovery +1.609 ns | cscan-r11, `signoff` |
| Partition routing, antenna, DRC, LVS, gate-level bench | clean | all pass | cscan-r11, `signoff` |
| Partition static IR drop, sustained window | 0.4% | VSS 0.027%, VDD_CS 0.026% | cscan-r11, `signoff` |
| Partition power, sustained window, typical | none | 3.78 mW (estimate) | cscan-r11, `signoff` |
| Partition clocks | skew of port registers <= 0.5 ns, slew <= 150 ps | 0.177 ns; 58.1 ps at most, none of 1,100 pins over | cscan-r11, `signoff` |
| Partition electrical | Liberty limits | none over | cscan-r11, `signoff` |
| Top global route | no overflow | 0 | top-r30, top-r31 and top-r32 (one routed database) |
| Top detailed route, antenna, DRC, LVS | clean | all pass | top-r32, `signoff` |
| Top setup and hold, every mode and corner | slack >= 0 | setup +0.284 ns, hold +0.052 ns | top-r32, `signoff` |
| Top recovery and removal | slack >= 0 | pass, recovery +1.896 ns, removal +1.113 ns | top-r32, `signoff` |
| Top output budgets | the specification's budgets, 40% for scan ports outside shift | pass, least +0.507 ns at `scan_out[22]` | top-r32, `signoff` |
| Top electrical | Liberty limits | slew over at 35 pins and load over at 1 at the slow corner, on the store's read-data registers and their selection, none at typical and fast (open) | top-r32, `signoff` |
| Top clocks | port skew <= 0.5 ns, slew <= 150 ps at typical | 0.251 ns; 83.2 ps at most, none of 7,165 pins over | top-r32, `signoff` |
| Top static IR drop, sustained window | 1.2% | VDD 0.615%, VSS 0.613%, VDD_CS 0.013% | top-r32, `signoff` |
| Top power, sustained window, typical | none | 99.08 mW (estimate) | top-r32, `signoff` |
| Crossings | every crossing and asynchronous input with its scheme | pass; the raw `cs_pwr_good` is waived only into the C-scan slice, its own capture flop, the register port's capture stage and three flops that take either value | top-r32, `signoff` |
| Gate-level bench, both levels | every run passes from random and all-ones starts | 24 of 24 at each level | cscan-r11, top-r32, `signoff` |
| Flat timing across both levels | slack >= 0 | pass, setup +0.084 ns (the scan modes' bound from `rst_n` into the partition's reset pins) and +0.130 ns in the functional modes, hold +0.004 ns | top-r32 and cscan-r11, `make physical-flat-timing` |
| Scan shift, both levels | every chain shifts | 8,265 flops on 24 chains and 1,100 on 4 shift | top-r32 and cscan-r11, `make scan` |
| Four-state reset | no control output unknown | passes | top-r32 and cscan-r11, `make gatesim` |
| Domain-off simulation, supply and power-good falling apart and together, power lost mid-line | no unknown, resumes after reload | passes | top-r32 and cscan-r11, `make gatesim` |
| Registers at the retained macros' inputs | none reset asynchronously | none, at both levels | top-r32 and cscan-r11, `make macro-inputs` |
| Power intent against the final netlists | every partition output clamped before any VDD load | 152 clamps on 152 outputs, on the UPF's controls, none inside the partition | top-r32 and cscan-r11, `make upf-check` |
| Static IR drop across both levels, at 1.25 times the sustained workload's power | 2% | VDD 0.769%, VSS 0.766%, VDD_CS 0.049% (estimate) | top-r32 and cscan-r11, `make physical-ir` |
| Stricter antenna deck on the top's GDS | Ant.b ratio 220 at most | passes, worst ratio 209.1, 8 gates over 200 | top-r32, `make physical-antenna-strict` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no pair closer, 43 polygons | top-r32, `make physical-tm2` |
| Drawing grid outside the kit's macros | 5 nm | passes | top-r32, `make physical-grid` |
| Utilization | 52% at the start | top 52.1% at the start and 56.8% routed; partition 52.8% at the start and 62.1% routed | top-r32 and cscan-r11, `make physical-utilization` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, partition 26 of 30 and 19 of 20 | top-r30, cscan-r11, `signoff` |
| Coverage, lines and branches | 90% | top 1,476 of 1,476 lines and 678 of 678 branches (one exclusion with its reason), partition 368 of 368 and 174 of 174 | top-r30, cscan-r11, `signoff` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 on the workload grid, 64 laws in a 90 degree sector with the apex 224 px above the top centre and radii of 0 to 608 px | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Top cells | 27,000 budgeted, 54,000 ceiling | 39,004 at synthesis | top-r30, `signoff` |
| Partition cells | 4,000 budgeted, 8,000 ceiling | 4,299 at synthesis | cscan-r11, `signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface and register map
(`doc/interface.rst`), the review record (`doc/design_review.rst`), the RTL,
the reference model and the testbench (thirteen runs, every pixel and C-scan
entry checked, `doc/verification.rst`), the constraints of every mode, the
flow of both levels from RTL to GDS, the partition, whose whole run passes
(cscan-r11), the top's setup, hold, clocks, crossings, routing, antenna,
DRC, LVS, IR, recovery, port budgets, gate-level bench, coverage and
mutants (top-r32), flat timing across the levels, the power intent against the final netlists, the pin
order (`doc/pin_order.rst`), the integration guide (`doc/integration.rst`)
and the hand-off views, which `make handoff` built in the release folder
and whose checks all pass.

Open, each with its figure and cause in `signoff/pending`:

* The top's slew and load misses (35 and 1 pins at the slow corner, 80
  and 78 in release 1.5), on the store's read-data selection and one
  read-data register. They follow from the platform's wire figures, which
  read Metal5 at 40% of its extracted capacitance, so the repairs at global
  route size the long nets' drivers for too small a load
  (`runs/top-r24.rst`). Repaired on the fitted figures they fell to 0 and 2
  on x12's extracted routes, but three nets into one SRAM's data pins then
  kept antenna misses (`runs/top-r26.rst`), and the ECO stage repairs by
  sizing alone, since with buffers its route did not converge (top-r22).
  The ECO stage sizes each such driver to the next strength of its family;
  the slew misses left are driven by `sg13g2_o21ai_1`, whose family has no
  larger cell, and the one load miss (300.7 fF against 300 fF) read under
  the limit on the flow's extraction.
* One marker of the router's own check that the top's ECO stage leaves in
  the write buffer's gap (three in top-r30), which signoff's routing, DRC
  and LVS do not find (`runs/top-r32.rst`). `scripts/eco/route_marker_nets.tcl`, outside
  the flow and CI, routes the nets that the markers name with their
  neighbours; run at the flow of commit `dd00ba2` on a copy of top-r30's
  ECO database, it left no marker.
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
