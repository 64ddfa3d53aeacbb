# jojoba-dsc

jojoba-dsc is the sectorial scan converter and gated C-scan engine of a
phased-array flaw detector ASIC. It converts the focal laws that the
beamformer streams into a 512 x 384 image of 8-bit pixels, and in a separately
powered domain it gates each law, projects the peaks to depth and merges them
into one C-scan line per encoder step. It runs at 115 MHz in IHP SG13G2 with 13
single-port SRAM macros, in two levels: `jojoba_dsc` (top, always-on VDD) and
`cscan` (a hardened partition on the switched VDD_CS).

![Placed top level, run top-r15](runs/jojoba_dsc_placed.png)

The design is not signed off. It has been taken through placement at both
levels; clock trees, routing, GDS and a whole `signoff` run come next.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed setup, slow corner, every mode (trial netlist) | WNS >= -0.43 ns | +0.007 ns (worst of four modes), TNS 0 | `runs/top-r15.rst`, clean checkout |
| Placed setup, partition, every mode | WNS >= -0.43 ns | +0.748 ns | partition placement (`make place-cscan`) |
| Setup and hold after routing, every mode | slack >= 0 | not yet (no clock tree) | |
| Top global route | no overflow | overflow 0 (clean checkout) | `runs/top-r15.rst` |
| Image throughput | image_cycles x lanes / 8 <= 25,300 | 49,361 x 4 / 8 = 24,680 | bench `workload` |
| Coordinates to pixel, groups without contention | <= 9 cycles | 8 cycles, 9 for the first group of a paired beat | `make latency` |
| Starting utilization | 52% per level | top 52.1% at floorplan, 53.1% placed; partition 52.5%, 54.1% placed | `runs/top-r13.rst`, partition placement |
| Top cells | 27,000 planned, 54,000 ceiling | 31,294 logic cells at synthesis, `LANES` 4 | `runs/synth-lanes.rst` |
| Partition cells | 4,000 planned, 8,000 ceiling | 4,021 logic cells at synthesis | `runs/synth-lanes.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 and 20; partition 25 and 20 | `make ci` |
| Static IR drop | 1.2% top, 0.4% partition | not yet (no routed grid) | |
| Domain-off simulation | no unknown, resumes after reload | RTL bench `isolate` passes; netlist run not yet | |

Timing figures before routing use ideal clocks and estimated wires and rest
on the SRAMs' Liberty views at the slow corner. The partition figures are
from its placement at 4 threads.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the review record (`doc/design_review.rst`), the full RTL of both levels, the
reference model and the testbench (ten runs, every pixel and C-scan entry
checked, described in `doc/verification.rst`), the constraints of every mode,
and placement of both levels on the designed floorplan, with global route of
the top.

Open items stand in `signoff/pending`, each with its reason: every check that
needs the routed database or GDS, the domain-off simulation (DR-07), the scan
shift simulation (DR-10), the IR maps (DR-17), and the partition's mutant
score (25 of 30, five survivors that change nothing at the ports in an RTL
simulation).

The sustained workload runs at `DECIM` 4 rather than the plan's 2, so that a
sector still outlasts an image at four lanes (design review DR-04).

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only a `SIGNOFF PASS` at every level is signed off. It also uses
Yosys with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

The test command is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
latency check and the unit benches, the flow through placement of both levels
with the floorplan and scan check (and the check's failing case), and
`signoff run --early` on each placed level. It ends with a line
`N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth-cscan`, `make place-cscan` | the partition through placement, and its views for the top |
| `make synth-top`, `make place-top` | the top through placement |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, taps, chains and layers |
| `make latency` | latency of groups without contention |
| `make unit` | unit benches of the imaging core, store and partition |

Results go to `build/`. The documents are in `doc/`, the run records in `runs/`.
