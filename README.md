# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Routed top, run top-r18](runs/jojoba_dsc_routed.png)

The design is not signed off, and release 1.0 has not been made. `make`
takes both levels from RTL to a routed database and GDS. The partition's
layout of record is cscan-r9, whose whole `signoff` run with `--record` ends
`SIGNOFF OPEN`: 28 checks pass and one clock pin is left at 153 ps of slew
against 150 ps. The top's last whole sign-off run is top-r18, built before
the present flow, and ends `SIGNOFF FAIL` on the rows listed in
`signoff/pending`. Four later runs of the top (top-r19 to top-r22) carry the
closure changes; their records in `runs/` say how far each got. top-r22, the
first to reach detailed routing, routed with no violation, and on the flow's
own extraction at sign-off's scaling read setup -0.750 ns and hold -0.069 ns
before its ECO repair, which was running when these figures were written
(sign-off read -1.896 and -0.030 ns on top-r18). The
partition's figures come from commit `32abc6c` and the top's from commit
`a8197f6`.

The flow now times both levels at sign-off's scaling of the wires (1.12 and
0.88 times the capacitance) with the LEF's via resistance, builds the
asynchronous resets as trees, buffers wires over 750 um, and repairs the
routed database in its ECO stage, so that the partition's sign-off reads
within 0.15 ns of the flow's own setup figure. At the top the 750 um rule
at placement crowded the store's channels and made the first global route
read hold misses of up to 8.9 ns, so the top applies it in its ECO stage
alone, and top-r22's first global route read setup -2.7 ns and hold -0.28 ns
before repair (`runs/top-r22.rst`).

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

Figures come from the run named beside them; `runs/README.rst` lists every run.
Timing figures rest on the SRAMs' Liberty views at each corner and the flow's
one RC deck (signoff scales it by 1.12 and 0.88 for the slow and fast corners).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup, hold and recovery, every mode and corner | slack >= 0 | setup +0.869 ns, hold +0.055 ns, recovery +1.307 ns | cscan-r9, `signoff` |
| Partition routing, antenna, DRC, LVS, gate-level bench | clean | all pass | cscan-r9, `signoff` |
| Partition static IR drop, sustained window | 0.4% | VSS 0.050%, VDD_CS 0.030% | cscan-r9, `signoff` |
| Partition power (sustained window of `workload`, typical) | none | 3.83 mW (estimate: typical SRAM view) | cscan-r9, `signoff` |
| Partition clocks | skew of port registers <= 0.5 ns, slew <= 150 ps | 0.497 ns; 153 ps at 1 of 1,088 pins (open) | cscan-r9, `signoff` |
| Partition electrical | Liberty limits | none over | cscan-r9, `signoff` |
| Top global route | no overflow | 0 | top-r18 |
| Top detailed route, antenna, DRC, LVS | clean | 0 violations, 0 antenna nets, DRC and LVS pass | top-r18, `signoff` |
| Top setup, hold and recovery, every mode and corner | slack >= 0 | setup -1.896 ns (223 endpoints), recovery -0.462 ns, output setup -0.124 ns, hold -0.030 ns (2 endpoints) | top-r18, `signoff` |
| Top electrical | Liberty limits | slew over at 1,736 pins (1,420 of them on one tie net), load over at 187 pins | top-r18, `signoff` |
| Top clocks | slew <= 150 ps at typical | 600 ps (157 of 7,079 pins) | top-r18, `signoff` |
| Top static IR drop | 1.2% | VSS 0.223%, VDD 0.200%, VDD_CS 0.013% | top-r18, `signoff` |
| Top power (typical) | none | 20.1 mW over the whole `workload` run; 101.2 mW over its sustained window (estimate: typical SRAM views, `doc/power.rst`) | top-r18, `signoff` |
| Gate-level bench (signoff), both levels | every run passes from random and all-ones starts | passes | cscan-r6, top-r18, `signoff` |
| Flat timing across both levels | slack >= 0 | setup -1.289 ns, hold -0.109 ns, 7 misses | top-r18 and cscan-r6, `make physical-flat-timing` |
| Scan shift, both levels | every chain shifts | 8,167 flops on 24 chains and 1,088 on 4 shift | netlists of top-r18 and cscan-r9, `tests/scan/run.sh` |
| Four-state reset | no control output unknown | passes | netlists of top-r18 and cscan-r9, `tests/gatesim/run.sh reset` |
| Domain-off simulation, supply and power-good falling apart and together, power lost mid-line | no unknown, resumes after reload | passes: 10 lines against the model, five power losses | netlists of top-r18 and cscan-r9, `tests/gatesim/run.sh domain_off` |
| Clock slew at every tree pin (no clock-path limit is set) | Liberty limits | within them, least margin 0.102 ns at an SRAM clock pin | top-r18, `make physical-clock-slew` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no pair closer, 43 polygons | top-r18, `make physical-tm2` |
| Drawing grid outside the kit's macros | 5 nm | passes | top-r18, `make physical-grid` |
| Static IR drop across both levels, at 1.25 times the sustained workload's power | 2% | VDD 1.480%, VDD_CS 0.133%, VSS 1.261% with TopMetal2 straps of 10 um (estimate) | layouts of top-r18 and cscan-r6, `make physical-ir` (`doc/power.rst`); maps in `runs/ir_*.png` are of top-r16 |
| Utilization over the L | 52% at the start | top 52.1% at the start, 57.3% routed; partition 52.5% and 63.4% | top-r18 and cscan-r6, `make physical-utilization` |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels | cscan-r9, top-r18, `signoff` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Coverage, lines and branches | 90% | top 1,449 of 1,449 lines and 663 of 663 branches (one exclusion with its reason); partition 353 of 353 and 165 of 165 | cscan-r6, top-r18, `signoff` coverage |
| Top cells | 27,000 planned, 54,000 ceiling | 38,887 cells at synthesis | top-r18, `signoff` |
| Partition cells | 4,000 planned, 8,000 ceiling | 4,255 cells at synthesis | cscan-r9, `signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface and register map
(`doc/interface.rst`), the review record (`doc/design_review.rst`), the RTL,
the reference model and the testbench (eleven runs, every pixel and C-scan
entry checked, `doc/verification.rst`), the constraints of every mode, the
flow of both levels from RTL to GDS, the partition's timing, electrical,
routing, antenna, DRC, LVS, IR and gate-level checks at sign-off (cscan-r9),
and at the top routing, antenna, DRC, LVS, coverage, mutants and the
gate-level bench (top-r18). The hand-off checks (pin order, power intent,
views) pass on the partition and on the layout of top-r18.

Open, each with its figure in `signoff/pending`:

* The partition's last clock pin at 153 ps of slew (cscan-r9).
* Every timing, electrical and clock row of the top, last measured by
  sign-off on top-r18, whose flow predates the closure changes. top-r19 to
  top-r21 were stopped at global route with setup down to -29.2 ns and hold
  down to -9.2 ns, which the 750 um rule at placement caused
  (`runs/top-r19.rst` to `runs/top-r22.rst`). top-r22, without it, has no
  sign-off run yet.
* Flat timing across the levels, and the own checks that need the top's
  final layout on the present flow: scan, reset and domain-off simulation,
  IR maps, hand-off views of the top and `make handoff`.
* Release 1.0: no `make signoff` from a clean checkout has been run.

The sustained workload runs at `DECIM` 4 rather than the plan's 2, so that a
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
| `make signoff` | `signoff run` on the partition and then the top, then the own checks below |
| `make scan`, `make scan-fails` | shift through every chain of both final netlists, and the cases it must fail |
| `make gatesim`, `make gatesim-fails` | four-state reset and domain-off simulations of the final netlists, and their cases |
| `make physical-checks`, `make physical-cases` | flat timing across both levels, clock slew, IR maps, TopMetal2 spacing, the drawing grid, utilization and the stricter antenna deck, and their cases |
| `make physical-clock-report` | insertion delay, skew, slew and the longest leaf net per clock, group and corner |
| `make physical-sram-power` | the SRAMs' clock power from the joint states of their enables |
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
