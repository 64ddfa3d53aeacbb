# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Routed top, run top-r16](runs/jojoba_dsc_routed.png)

The design is not signed off. Both levels have been taken from RTL to a routed
database and GDS, and `signoff` has run whole on each (SIGNOFF FAIL at both;
`runs/cscan-r3.rst`, `runs/top-r16.rst`). What
stays open is listed below and in `signoff/pending`.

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
| Partition setup, hold and recovery, every mode and corner | slack >= 0 | setup met; recovery -0.094 ns (4 reset pins), hold -0.039 ns (1 SRAM input) | cscan-r3, `signoff` |
| Partition routing, antenna, DRC, LVS | clean | 0 violations, 0 nets, 0 markers (862 rules), 0 opens and shorts | cscan-r3, `signoff` |
| Partition static IR drop | 0.4% | VSS 0.049%, VDD_CS 0.035% | cscan-r3, `signoff` |
| Partition power (workload, typical) | none | 3.22 mW | cscan-r3, `signoff` |
| Partition clocks | skew of port registers <= 0.5 ns, slew <= 150 ps | 0.73 ns, 227 ps (8 pins) | cscan-r3, `signoff` |
| Partition electrical | Liberty limits | slew up to 4.04 ns at 52 pins, load up to 489 fF at 14 pins | cscan-r3, `signoff` |
| Top global route | no overflow | 21 (11 grid cells), with setup -8.66 ns and hold -2.09 ns on its parasitics, unrepaired | top-r16 |
| Top detailed route | 0 violations | 0 violations; 59 nets over the antenna ratio (up to 232 of 200); 1 VDD-VSS short at a supply tap | top-r16, `signoff` |
| Top DRC | clean | 3,072 metal1_pin_Offgrid markers inside the partition's area, nothing else | top-r16, `signoff` |
| Top setup and hold, every mode and corner | slack >= 0 | setup -9.08 ns (422 endpoints), hold -1.19 ns (360 endpoints) at the slow corner | top-r16, `signoff` |
| Flat timing across both levels | slack >= 0 | setup -7.44 ns, hold -1.17 ns, 12 misses | top-r16 and cscan-r3, `make physical-flat-timing` |
| Scan shift, both levels | every chain shifts | 8,166 flops on 24 chains and 1,088 on 4 shift | `make scan` on top-r16 and cscan-r3 |
| Four-state reset | no control output unknown | passes | `make gatesim` |
| Domain-off simulation | no unknown, resumes after reload | fails before any power loss (8 C-scan beats off by one in a field) | `make gatesim` |
| Gate-level bench (signoff) | every run passes | fails from unknown start values at the top | top-r16, `signoff` |
| Clock slew at every tree pin (no clock-path limit is set) | Liberty limits | within them, worst 0.505 of 0.595 ns at an SRAM clock pin | top-r16, `make physical-clock-slew` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no pair closer, 41 polygons | top-r16, `make physical-tm2` |
| Static IR drop across both levels, at 1.25 times the workload's power | 2% | VDD 0.822%, VDD_CS 0.080%, VSS 0.583% (top to the partition's pins plus the partition) | top-r16 and cscan-r3, `make physical-ir`, maps in `runs/ir_*.png` |
| Utilization over the L | 52% at the start | top 52.1% at the start, 57.7% routed; partition 52.5% and 62.1% | `make physical-utilization` |
| Top mutants | 26 of 30, 14 of 20 in control | passed | top-r16, `signoff` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Coverage, lines and branches | 90% | top 1,444 of 1,444 lines, 662 of 663 branches (one excluded with its reason); partition 100% | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 25 of 30 | cscan-r3, `signoff` |
| Top cells | 27,000 planned, 54,000 ceiling | 38,869 cells at synthesis (31,294 logic cells before the last RTL changes) | `runs/synth-lanes.rst` |
| Partition cells | 4,000 planned, 8,000 ceiling | 4,255 cells at synthesis | cscan-r3, `signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review record (`doc/design_review.rst`), the RTL,
the reference model and the testbench (eleven runs, every pixel and C-scan
entry checked, `doc/verification.rst`), the constraints of every mode, the
flow of both levels from RTL to GDS, and the partition's routing, DRC, LVS,
antenna, IR and power at its sign-off run.

Open, each with its figure in `signoff/pending`: the partition's recovery and
hold misses, its output nets' slew and load, the clock skew and slew of its
u_law_end subtree, and its mutant score; the top's timing, electrical, clock,
antenna and gate-level misses, its supply-tap short, its off-grid markers in DRC and its LVS; the
domain-off simulation, flat timing and the IR maps. The gate-level bench finds
registers that the RTL bench reads as 0 after reset but that are not reset: an
RTL change with that reason is the first item of the next pass.
The top's global route is the open problem of this pass: its repairs there
stopped the router (GRT-0232), and hold on the clock nets' routed estimate
moved by over 2 ns from the placed one (`runs/top-r16.rst`).

The repair on the routed database (`flow/common/eco.tcl`) is off: its router
stopped on its own wires to off-grid pins (DRT-1010) and on broken nets
(DRT-0206), and drawing every net again left shorts that its own count missed
(`runs/cscan-r1.rst`). Both levels rely on margins of the repair at global
route instead.

The sustained workload runs at `DECIM` 4 rather than the plan's 2, so that a
sector still outlasts an image at four lanes (design review DR-04).

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only a `SIGNOFF PASS` at every level is signed off.

One of its items cannot serve this design as it stands and stays open with a
reason that starts with `tool:` in `signoff/pending`. At the top, `drc` checks
the kit's SRAMs inside the partition's GDS, whose bit-line driver draws
Metal1 pins 1 nm off the 5 nm grid (3,072 `metal1_pin_Offgrid` markers in
top-r16), although it takes the kit's SRAMs as black boxes in the partition's
own run and in the top itself. The project's own check `make physical-grid`
(`scripts/physical/drawing_grid.py`) stands in: every drawn shape and
placement outside the kit's macros must lie on the technology LEF's
manufacturing grid. It also uses
Yosys with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
latency check and the unit benches, the flow through placement of both levels
(which routes the partition first, since the top is placed on its views) with
the floorplan and scan check and its failing case, and `signoff run --early` on
each placed level. It ends with a line `N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make route-cscan` | the partition to GDS, with its LEF and a Liberty view per corner, each written in a session of its own |
| `make route-top` | the top to GDS, on the partition's views |
| `make signoff` | `signoff run` on the partition and then the top, then the own checks below |
| `make scan`, `make scan-fails` | shift through every chain of both final netlists, and the cases it must fail |
| `make gatesim`, `make gatesim-fails` | four-state reset and domain-off simulations of the final netlists, and their cases |
| `make physical-checks`, `make physical-cases` | flat timing across both levels, clock slew, IR maps, TopMetal2 spacing, the drawing grid and utilization, and their cases |
| `make latency`, `make unit` | latency of groups without contention; unit benches |
| `make handoff` | GDS, LEF, Liberty per corner, netlist and SPEF of both levels, with the constraints and the UPF, in `build/handoff` |
| `make images` | pictures of the placed and routed levels in `runs/` |

Stages rebuild when the content of their inputs changes (`build/sums`), not
their dates. Results go to `build/`. The power intent is
`constraints/jojoba_dsc.upf` (IEEE 1801); no tool here reads it, so it is not
checked. The documents are in `doc/`, the run records in `runs/`.
