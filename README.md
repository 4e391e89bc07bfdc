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
slices abreast, is in `doc/images/erodium_smu_final.png` (top-route-4 after
its ECO stage, commit `75b7f08`).

**Status: signed off.** A clean checkout built both levels to GDS with
`make signoff` (commit `75b7f08`). Its `signoff` runs gave SIGNOFF PASS for
the slice and for the top, and flat timing across both levels, after the one
rebudget, is met in all eight slice contexts (flat-5), as are the project's
other own checks. The RTL is frozen. `signoff/pending` keeps one note on the
locked bank power.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | PASS, 26 checks, rebudgeted | `signoff`, slice-signoff-3, commit `75b7f08` |
| Top sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff`, top-route-4 after its ECO, commit `75b7f08` |
| Core clock, slice | 1.0625 GHz at SS, hold at FF | setup +15.3 ps at SS, hold +7.5 ps at FF, extracted | slice-signoff-3 |
| Core clock, top | 1.0625 GHz at SS, hold at FF | setup +6.3 ps at SS, hold +6.7 ps at FF, extracted | top-route-4 |
| Flat timing, both levels | met in all eight slice contexts | met: func setup +22.9 ps at SS, hold +6.7 ps at FF; every slice port group positive in all eight instances; the wraps +109.5 and +118.0 ps | `make flat-timing`, flat-5, commit `75b7f08` |
| Rebudget | once, from flat timing | made once from flat-1; budgets before and after in the specification | commit `301645e` |
| Throughput | 32 stencils per cycle | 32.0 | bench `workload`, both sign-off runs |
| Latency, ingest to output | at most 9, fixed | 7 in every run (min 7, max 7) | both sign-off runs |
| Slice size | planned 24,000 cells | 6,033 cells and 8 banks at synthesis; plan corrected | `make synth`, commit `6829eda` |
| Top's own size | planned 12,000 cells | 6,179 cells at synthesis; plan corrected | top-route-4 |
| Slice utilization | 48 % at the start | 48.0 % at the floorplan, 56.0 % routed | `make targets`, commit `75b7f08` |
| Channels between slices | at most 10 um | 2.1 um | `make targets`, top-route-4 |
| SLVT share | at most 25 % of cells | slice 7.3 %, top 1.1 %, routed | `make targets`, commit `75b7f08` |
| Static IR drop | 1.0 % slice, 2.0 % top | slice 0.93 % VDD, 0.91 % VSS; top 0.92 % VDD, 1.07 % VSS at 539.8 mW | `signoff`, slice-signoff-3, top-route-4 |
| Routing, DRC, LVS | clean | both levels: routing, drc and lvs pass (drc on 36 of 72 and 138 of 686 windows) | `signoff`, slice-signoff-3, top-route-4 |
| Clock slew at TT | at most 60 ps at register pins | slice 47.4 ps; top 32.6 ps | `signoff`, slice-signoff-3, top-route-4 |
| Port skew at SS | at most 47.1 ps | slice 21.9 ps; top 30.6 ps | `signoff`, slice-signoff-3, top-route-4 |
| Mutants caught | 26 of 30, 14 of 20 | pass at both levels; survivors listed in `doc/verification.rst` | both sign-off runs |
| Coverage | 90 % lines and branches | pass at both levels | both sign-off runs |
| Scan chains | every chain shifts | slice 2 chains, top 18 chains through both levels | `make scan-shift`, commit `75b7f08` |
| Four-state after reset | no control output unknown | pass | `make four-state`, commit `75b7f08` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
full RTL, frozen, with its self-checking testbench, mutants and coverage at
both levels; the constraint sets of both levels in both modes, rebudgeted once
from flat timing; both levels from synthesis to GDS by `make`, with scan,
clock trees, power grids, routing and an ECO stage at each level; the
hand-off views of both levels (`make handoff`); the sign-off of each level;
flat timing across both levels; and the project's own checks (floorplan
targets of both levels, scan shift through both levels, four-state, clock
trees, targets). `make signoff` ran in full from a clean checkout at commit
`75b7f08`: both `signoff` runs and all nine of the project's own checks
passed (`11 passed, 0 failed`). `signoff run --early` passes at both levels.

Open:

- The locked limits take each bank at 7.9 mW (2 mW added to its Liberty
  power) where the requirement estimates 2 mW; both grids are sized for the
  higher figure.

Weaknesses: the top's own registers took the clock over about 85 ps at FF in
top-route-3 (extracted, flat), since the tree builder put the ingest clock
gates on wide leaves, and the tree is built the same way now; an attempt to
pad the early branches after global routing cost 2,100 more hold buffers
and an incremental route that did not end (`runs/top-balance-1.rst`). The
tree stage inserts 4,955 hold buffers, and the flow repairs the core inputs
to 20 ps past their hold budget to cover the flat reference register. Hold margins are thin at both levels (+6.7 ps
flat, +7.5 ps in the slice). The bank clock buffers' outputs reach 122 ps of
slew at SS and the top's split leaves up to 175 ps at SS at their inputs (no
clock-path slew limit is set, so `make clock-tree` only reports them); the
DRC deck samples windows; the banks have a typical view only, so their arcs
and power are estimates. The lock check does not apply in a clean checkout
that has no copy of the locked limits beside it; `make test` compares them.

## Using it

The flow needs the installed tools only: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make test` | the test command: model check, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` on both levels |
| `make final slice-views` | the slice from synthesis to GDS and its views for the top |
| `make top-final` | the top from synthesis to GDS through its ECO stage, with the slice's views |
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
