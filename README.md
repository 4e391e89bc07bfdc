# Erodium-SMU

Erodium-SMU is the stencil memory of a CFD accelerator's compute cluster, built
in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). The tile loader
streams a tile one 32-point row of FP32 values per cycle, and the block returns
each point's seven-point star (center, x±1, y±1, z±1) at the same rate, 32
stencils per cycle, for tiles of up to 32 x 256 points per plane. The top
`erodium_smu` holds eight copies of the hardened slice `smu_slice` (four lanes
and eight 128x64 register-file banks each, 64 banks in all), the ingest
registers, the row and plane sequencer and a register port on its own clock.

<img src="doc/images/erodium_smu_final.png" alt="routed erodium_smu" width="560">

The routed top (487.8 x 130.7 um, run top-route-6, commit `1350c16`): eight
slices abreast, the top's own logic and clock trunk in the south strip, the
output buffers and wrap repeaters in the north strip. The routed slice
(58.2 x 116.4 um, run slice-route-4) is in `doc/images/smu_slice_final.png`.
Both pictures are written by `make final` and `make top-final` and scaled
down with ImageMagick.

**Status: not signed off.** `make signoff` from a clean checkout at commit
`1350c16` gave SIGNOFF OPEN at both levels. Every check of the slice passed
but its power and IR drop, which signoff 1.6d refuses to run on the
specification's locked bank power of 0.0 mW (`tool:` rows in
`signoff/pending`), and every check of the top passed but `levels`, which
follows from the slice's open items. Every one of the project's own checks
passed, among them the IR-drop check that stands in at both levels. Flat
timing across both levels is met in all eight slice contexts in both modes.

## Targets and results

Figures from `make signoff` on a clean checkout at commit `1350c16`
(8 threads, 62 minutes), unless the run column says otherwise. The later
commits change documents and records, and move the clock scripts' shared
procedures into `flow/clock_tree.tcl`. `make signoff` from a clean checkout
at commit `a089523`, comparing every figure with the record instead of
writing it (run rebuild-1), built both levels to the same final DEFs byte
for byte, passed the record check at both levels and every own check, and
gave the same two OPEN verdicts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | OPEN: 25 checks pass, power and ir refused by the tool | `signoff`, slice-route-4 |
| Top sign-off | SIGNOFF PASS | OPEN: 27 checks pass, `levels` open with the slice | `signoff`, top-route-6 |
| Core clock, slice | 1.0625 GHz at SS, hold at FF | setup +12.4 ps at SS, hold +6.1 ps at FF, extracted | slice-route-4 |
| Core clock, top | 1.0625 GHz at SS, hold at FF | setup +35.1 ps at SS, hold +9.6 ps at FF, extracted | top-route-6 |
| Flat timing, both levels | met in all eight slice contexts, both modes | met: func setup +31.0 ps at SS, hold +6.1 ps at FF; the wraps +127.7 and +120.9 ps; every slice port group positive in all eight instances | `make flat-timing`, flat-7 |
| Rebudget | once, from flat timing | made once from flat-1; budgets before and after, and each instance's flat slack, in the specification | commit `301645e`, flat-7 |
| Throughput | 32 stencils per cycle | 32.0 | bench `workload`, both sign-off runs |
| Latency, ingest to output | at most 9, fixed | 7 in every run (min 7, max 7) | both sign-off runs |
| Slice size | planned 24,000 cells | 6,033 cells and 8 banks at synthesis; plan corrected | `make synth`, commit `6829eda` |
| Top's own size | planned 12,000 cells | 6,179 cells at synthesis; plan corrected | top-route-6 |
| Slice outline | at most 6,775 um2 | 6,774.1 um2 | `signoff`, slice-route-4 |
| Slice utilization | 48 % at the start | 48.0 % at the floorplan, 55.8 % routed | `make targets`, slice-route-4 |
| Channels between slices | at most 10 um | 2.1 um | `make targets`, top-route-6 |
| SLVT share | at most 25 % of cells | slice 7.3 %, top 1.0 %, routed | `make targets`, slice-route-4, top-route-6 |
| Static IR drop | 1.0 % slice, 2.0 % top | slice 0.852 % VDD, 0.833 % VSS; top 0.897 % VDD, 1.094 % VSS; vectorless, 458.9 mW | `make ir-drop`, slice-route-4, top-route-6 |
| Clock-path slew | 90 ps at every tree pin, every corner (derived) | met: slice 68.7 ps, top 40.8 ps, at SS | `make clock-tree`, slice-route-4, top-route-6 |
| Clock slew at TT | at most 60 ps at register pins | slice 42.3 ps; top 28.6 ps | `signoff`, slice-route-4, top-route-6 |
| Port skew at SS | at most 47.1 ps | slice 21.6 ps; top 8.0 ps | `signoff`, slice-route-4, top-route-6 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 96.7 % and 95 %; top 93.3 % and 85 %; survivors in `doc/verification.rst` | `signoff`, both runs |
| Coverage | 90 % lines and branches | 100 % and 100 % at both levels | `signoff`, both runs |
| Scan chains | every chain shifts | slice 2 chains, top 18 chains through both levels | `make scan-shift` |
| Four-state after reset | no control output unknown | pass | `make four-state` |

## Release 1.0

Release 1.0 is commit `5868b76`, whose layouts `make signoff` built from a
clean checkout at commit `1350c16` (unchanged since: the commits between
touch documents, records and the pending list only). `make handoff` builds
its package in
`build/handoff`, listed with each file's level, corner, mode, commit and
SHA-256 in `MANIFEST.tsv`:

| Level | Files |
|---|---|
| `smu_slice` | GDS (banks as empty cells), abstract LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on `clk`), netlist, SPEF |
| `erodium_smu` | GDS with the slices merged, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF |
| constraints | both levels' SDC files by mode; the slice's budget table before and after the rebudget is in the specification, section Rebudget |
| flat timing | worst paths and the two wraps in `func` and `shift` at SS and FF, and each slice port group's flat slack in `u_slice0` to `u_slice7` |

`signoff run --release` from a clean checkout at commit `5868b76` (run
release-2) gave SIGNOFF FAIL at both levels. The slice failed only on its
power and ir checks, which the tool refuses on the locked bank power. The
top failed only on `levels`, because the slice failed. All ten planted
faults made their checks fail, and the record check compared every
recorded figure at both levels and passed. The release is therefore not
signed off while the tool refuses the slice's power.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
design review table (`doc/design_review.rst`); the full RTL, frozen, with its
self-checking testbench, mutants and coverage at both levels; the constraint
sets of both levels in both modes, rebudgeted once from flat timing; both
levels from synthesis to GDS by `make`, with scan, clock trees to a 90 ps
clock-path limit, power grids, routing and an ECO stage at each level; the
hand-off package with its manifest (`make handoff`); flat timing across both
levels with each slice instance's port slack; and the project's own checks,
each with a planted fault that a release run shows failing, all passing on
the layouts of `1350c16`.

Open:

- The slice's power and IR checks: signoff 1.6d refuses the specification's
  locked bank power of 0.0 mW (`power.macro_mw: ... with a power above
  zero`), so the slice is SIGNOFF OPEN, the top's `levels` check follows, and
  the top's own power counts the slices at nothing (9.0 mW). A copy of the
  configuration with 0.001 mW a bank passed both on slice-route-4 (50.15 mW,
  0.691 % on VDD). `make ir-drop` stands in at both levels.

Weaknesses: hold margins are thin (+6.1 ps in the slice and flat, on the
slice's paths into its output registers, and +9.6 ps at the top, with the
10 ps uncertainty in); the ingest ports still take 4,558 of the top's 4,706
tree-stage hold buffers (top-route-6), for their 0 ps hold budget against a reference
register whose clock path shares only the trunk's root with theirs; the
power behind the IR-drop figures is a vectorless estimate, not the
workload; the DRC deck samples windows (36 of 72 in the slice, 138 of 686
at the top); the banks have a typical view only, so their arcs and power
are estimates. The lock check does not apply in a clean checkout that
has no copy of the locked limits beside it; `make test` compares them.

## Using it

The flow needs the installed tools only: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make test` | the test command: model check, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` on both levels |
| `make final slice-views` | the slice from synthesis to GDS and its views for the top |
| `make top-final` | the top from synthesis to GDS through its ECO stage, with the slice's views |
| `make handoff` | the hand-off package in `build/handoff`, with `MANIFEST.tsv` |
| `make signoff` | everything from a clean checkout, then `signoff` on both levels and the project's own checks; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make clock-tree`, `make targets`, `make ir-drop`, `make check-bumps` | the project's own checks (`DB=` or `LEVEL=` choose the level) |
| `make top-synth` | the top's own logic with the slices as black boxes |
| `signoff run signoff/smu_slice.toml` | sign-off of the slice (and `signoff/erodium_smu.toml` for the top) |

Build results go to `build/`. Stages are redone when the content of their
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets and power
- `doc/interface.rst`: ports, registers and every rule seen at them
- `doc/integration.rst`: what chip integration reads first
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/verification.rst`: the bench runs, mutant survivors and own checks
- `runs/`: the table of runs and a record of each run that decided something
