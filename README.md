# Erodium-SMU

Erodium-SMU is the stencil memory of a CFD accelerator's compute cluster, built
in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). The tile loader
streams a tile one 32-point row of FP32 values per cycle, and the block returns
each point's seven-point star (center, x±1, y±1, z±1) at the same rate, 32
stencils per cycle, for tiles of up to 32 x 256 points per plane. The top
`erodium_smu` holds eight copies of the hardened slice `smu_slice` (four lanes
and eight 128x64 register-file banks each, 64 banks in all), the ingest
registers, the row and plane sequencer and a register port on its own clock.

<img src="doc/images/smu_slice_final.png" alt="routed smu_slice" width="200">

The routed slice (commit `bee50d4`, 58.2 x 116.4 um): eight banks in two rows
of facing pairs, the input register and write pipe in the south band, the
crossbar, output register and exchange in the north band. The picture is
written by `make final` and scaled down with ImageMagick. The routed top, eight
slices abreast, is in `doc/images/erodium_smu_final.png` (commit `20344ac`).

**Status: not signed off.** Both levels are routed with GDS, and the slice's
whole `signoff` run gives SIGNOFF PASS under the rebudgeted constraints
(commit `bee50d4`). The top's whole `signoff` run gives SIGNOFF PASS as well
(commit `20344ac`). Flat timing across both levels after the one rebudget misses by
6.0 ps of setup and 14.1 ps of hold, so the design is not signed off. The RTL
is frozen. Each open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | PASS, 27 checks, rebudgeted | `signoff`, slice-signoff-2, commit `bee50d4` |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | `signoff`, top-route-3, commit `20344ac` |
| Core clock, slice | 1.0625 GHz at SS, hold at FF | setup +15.3 ps at SS, hold +7.5 ps at FF, extracted | slice-signoff-2 |
| Core clock, top | 1.0625 GHz at SS, hold at FF | setup +8.9 ps at SS, hold +0.7 ps at FF, extracted | top-route-3 |
| Flat timing, both levels | met in all eight slice contexts | **func SS setup -6.0 ps, FF hold -14.1 ps (missed)**; every slice port group positive in setup, the wraps +86.5 and +158.5 ps | `make flat-timing`, flat-3, commit `20344ac` |
| Rebudget | once, from flat timing | made once from flat-1; budgets before and after in the specification | commit `301645e` |
| Throughput | 32 stencils per cycle | 32.0 | bench `workload`, both sign-off runs |
| Latency, ingest to output | at most 9, fixed | 7 in every run (min 7, max 7) | both sign-off runs |
| Slice size | planned 24,000 cells | 6,033 cells and 8 banks at synthesis; plan corrected | `make synth`, commit `6829eda` |
| Top's own size | planned 12,000 cells | 6,179 cells at synthesis; plan corrected | top-route-3 |
| Slice utilization | 48 % at the start | 48.0 % at the floorplan, 56.0 % routed | `make targets`, slice-route-2 |
| Channels between slices | at most 10 um | 2.1 um | `make targets`, top-route-3 |
| SLVT share | at most 25 % of cells | slice 7.3 %, top 1.2 %, routed | `make targets`, slice-route-2, top-route-3 |
| Static IR drop | 1.0 % slice, 2.0 % top | slice 0.93 % VDD, 0.91 % VSS; top 0.92 % VDD, 1.07 % VSS at 538.9 mW | `signoff`, slice-signoff-2, top-route-3 |
| Routing, DRC, LVS | clean | both levels: routing, drc and lvs pass (drc on 36 of 72 and 138 of 686 windows) | `signoff`, slice-signoff-2, top-route-3 |
| Clock slew at TT | at most 60 ps at register pins | slice 47.4 ps; top 29.5 ps | `signoff`, slice-signoff-2, top-route-3 |
| Mutants caught | 26 of 30, 14 of 20 | pass at both levels; survivors listed in `doc/verification.rst` | both sign-off runs |
| Coverage | 90 % lines and branches | pass at both levels | both sign-off runs |
| Scan chains | every chain shifts | slice 2 chains, top 18 chains through both levels | `make scan-shift`, top-route-3 |
| Four-state after reset | no control output unknown | pass | `make four-state`, commit `20344ac` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
full RTL, frozen, with its self-checking testbench, mutants and coverage at
both levels; the constraint sets of both levels in both modes, rebudgeted once
from flat timing; both levels from synthesis to GDS by `make`, with scan,
clock trees, power grids, routing and the slice's ECO stage; the hand-off
views of both levels (`make handoff`); the sign-off of each level; the project's own
checks (floorplan targets, scan shift through both levels, four-state, clock
trees, targets), all passing on the final layouts except flat timing. `signoff run --early` passes at both levels.

Open:

- Flat timing after the rebudget (flat-3). Setup misses by 6.0 ps on the
  path from the top's `scan_in[0]` into `u_slice0`'s first scan flop, which
  the functional mode times under its scan-port budget. Hold misses by up to
  14.1 ps at FF on ingest inputs into the top's sequencer, whose gated
  `clk_regs` branch arrives 70 ps after the register that the flat run takes
  as the budgets' reference. The top alone passes both.
- `make signoff` from a clean checkout has not been run in full; each
  level's stages were rebuilt by `make` from committed files in this state.
- The locked limits take each bank at 7.9 mW (2 mW added to its Liberty
  power) where the requirement estimates 2 mW; both grids are sized for the
  higher figure.

Weaknesses: the bank clock buffers' outputs reach 122 ps of slew at SS and
the top's split leaves up to 173 ps at their inputs (no clock-path slew limit
is set, so `make clock-tree` only reports them); FF hold inside the top is
thin (+0.7 ps alone); the DRC deck samples windows; the banks have a
typical view only, so their arcs and power are estimates.

## Using it

The flow needs the installed tools only: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make test` | the test command: model check, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` on both levels |
| `make final slice-views` | the slice from synthesis to GDS and its views for the top |
| `make top-final` | the top from synthesis to GDS, with the slice's views |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make clock-tree`, `make targets` | the project's own checks (`DB=` or `LEVEL=` choose the level) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints of both levels in `build/handoff` |
| `make signoff` | everything from a clean checkout, then `signoff` on both levels and the project's own checks; only SIGNOFF PASS counts |
| `make top-synth` | the top's own logic with the slices as black boxes |
| `signoff run signoff/smu_slice.toml` | sign-off of the slice (and `signoff/erodium_smu.toml` for the top) |

Build results go to `build/`. Stages are redone when the content of their
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and every rule seen at them
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/verification.rst`: the bench runs, mutant survivors and own checks
- `doc/integration.rst`: what chip integration needs beyond the interface
- `runs/`: the table of runs and a record of each run that decided something
