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

The routed top (487.8 x 130.7 um, run top-route-6, which release-3 rebuilt
byte for byte at commit `12ce881`): eight slices abreast, the top's own logic and
clock trunk in the south strip, the output buffers and wrap repeaters in the
north strip. The routed slice (58.2 x 116.4 um) is in
`doc/images/smu_slice_final.png`. Both pictures are written by `make final`
and `make top-final` and scaled down with ImageMagick.

**Status: signed off, release 1.0.** `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) from a clean checkout at commit `12ce881` (run
release-3, 79 minutes on 8 threads) gave SIGNOFF PASS at both
levels, with every recorded figure compared, every planted fault caught and
every one of the project's own checks passing. Flat timing across both
levels is met in all eight slice contexts in both modes. `tb/pending`
is empty.

## Targets and results

Figures from run release-3 (`make signoff` with the release bars from a
clean checkout at commit `12ce881`, which rebuilt both levels from their
RTL to the layouts of runs slice-route-4 and top-route-6) unless the run
column says otherwise. The commits after `12ce881` change documents and
records only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS at the release bars | PASS: 29 checks pass, 6 of 6 planted faults caught, 18 of 18 recorded figures equal | `signoff --release`, release-3 |
| Top sign-off | SIGNOFF PASS at the release bars | PASS: 30 checks pass, 5 of 5 planted faults caught, 21 of 21 recorded figures equal | `signoff --release`, release-3 |
| Core clock, slice | 1.0625 GHz at SS, hold at FF | setup +12.4 ps at SS, hold +6.1 ps at FF, extracted | `signoff`, release-3 |
| Core clock, top | 1.0625 GHz at SS, hold at FF | setup +35.1 ps at SS, hold +9.6 ps at FF, extracted | `signoff`, release-3 |
| Flat timing, both levels | met in all eight slice contexts, both modes | met: func setup +31.0 ps at SS, hold +6.1 ps at FF; the wraps +127.7 and +120.9 ps; every slice port group positive in all eight instances | `make flat-timing`, release-3 |
| Rebudget | once, from flat timing | made once from flat-1; budgets before and after, and each instance's flat slack, in the specification | commit `301645e`, flat-7 |
| Throughput | 32 stencils per cycle | 32.0 | bench `workload`, release-3 |
| Latency, ingest to output | at most 9, fixed | 7 in every run (min 7, max 7) | release-3 |
| Slice size | planned 24,000 cells | 6,033 cells and 8 banks at synthesis; plan corrected | `make synth`, commit `6829eda` |
| Top's own size | planned 12,000 cells | 6,179 cells at synthesis; plan corrected | release-3 |
| Slice outline | at most 6,775 um2 | 6,774.1 um2 | `signoff`, release-3 |
| Slice utilization | 48 % at the start | 48.0 % at the floorplan, 55.8 % routed | `make targets`, release-3 |
| Channels between slices | at most 10 um | 2.1 um | `make targets`, release-3 |
| SLVT share | at most 25 % of cells | slice 7.3 %, top 1.0 %, routed | `make targets`, release-3 |
| Power at the workload | banks estimated at 2 mW each | slice 50.15 mW (banks 46.85 mW, their typical view's 5.9 mW each); top 410.2 mW | `signoff`, release-3 |
| Static IR drop | 1.0 % slice, 2.0 % top | sign-off at the workload's power: slice 0.690 % VDD, 0.675 % VSS; top 0.694 % VDD, 0.809 % VSS. Own check, vectorless: slice 0.852 % and 0.833 %, top 0.897 % and 1.094 % | `signoff`, `make ir-drop`, release-3 |
| Clock-path slew | 90 ps at every tree pin, every corner (derived) | met: slice 68.7 ps, top 40.8 ps, at SS | `make clock-tree`, release-3 |
| Clock slew at TT | at most 60 ps at register pins | slice 42.3 ps; top 28.6 ps | `signoff`, release-3 |
| Port skew at SS | at most 47.1 ps | slice 21.6 ps; top 8.0 ps | `signoff`, release-3 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 96.7 % and 95 %; top 93.3 % and 85 %; survivors in `doc/verification.rst` | `signoff`, release-3 |
| Coverage | 90 % lines and branches | 100 % and 100 % at both levels | `signoff`, release-3 |
| Scan chains | every chain shifts | slice 2 chains, top 18 chains through both levels | `make scan-shift`, release-3 |
| Four-state after reset | no control output unknown | pass | `make four-state`, release-3 |
| Hand-off constraints | load without the sign-off install | all four load in plain OpenSTA; 1,207 of 1,209 slice ports and 8,314 of 8,317 top ports budgeted, the rest clocks and `scan_en` | `make check-handoff-sdc`, release-3 |

## Release 1.0

Release 1.0 is commit `12ce881`, signed off by run release-3 (record
`runs/release-3.rst`). `make handoff` builds its package in
`build/handoff`, listed with each file's level, corner, mode, commit and
SHA-256 in `MANIFEST.tsv`:

| Level | Files |
|---|---|
| `smu_slice` | GDS (banks as empty cells), abstract LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on `clk`), netlist, SPEF |
| `erodium_smu` | GDS with the slices merged, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF |
| constraints | one file for each level and mode (`constraints/LEVEL_MODE.sdc`), each with the register that its port budgets count from named by `-reference_pin`, so that it loads in OpenSTA without the sign-off command; the slice's budget table before and after the rebudget is in the specification, section Rebudget |
| flat timing | worst paths and the two wraps in `func` and `shift` at SS and FF, and each slice port group's flat slack in `u_slice0` to `u_slice7` |

The integration notes (`doc/integration.rst`, section Views) say which
files to load at each level and mode. Commit `5868b76`, earlier named here
as release 1.0, was not one: its release run (release-2) failed on the
slice's power and IR checks, which signoff 1.6d refused on the limits then
locked.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
design review table (`doc/design_review.rst`); the full RTL, frozen, with its
self-checking testbench, mutants and coverage at both levels; the constraint
sets of both levels in both modes, rebudgeted once from flat timing; both
levels from synthesis to GDS by `make`, with scan, clock trees to a 90 ps
clock-path limit, power grids, routing and an ECO stage at each level; the
hand-off package with its manifest and constraints that load alone
(`make handoff`); flat timing across both levels with each slice
instance's port slack; sign-off at the release bars at both levels; and the
project's own checks, each with a planted fault that the release run shows
failing, all passing.

Open: nothing that sign-off or the project's own checks judge.

Weaknesses:

- Hold margins are thin: +6.1 ps in the slice and in flat timing, on the
  slice's paths into its output registers, and +9.6 ps at the top, with the
  10 ps uncertainty in (release-3).
- The ingest ports take 4,558 of the top's 4,706 tree-stage hold buffers
  (top-route-6, the layout that release-3 rebuilt), for their 0 ps hold
  budget against a reference register whose clock path shares only the
  trunk's root with theirs.
- The project's own IR-drop check rests on vectorless power (56.0 mW a
  slice, 458.9 mW at the top; 0.852 % and 1.094 % at worst, release-3), not
  the workload; sign-off's IR check takes the workload's power.
- The DRC deck samples windows: 36 of 72 in the slice, 138 of 686 at the
  top (release-3).
- The banks have a typical view only, so their arcs and power are
  estimates at every corner: 5.86 mW a bank at the workload, 46.85 of the
  slice's 50.15 mW (release-3), and their arcs derated by 10 %.
- In `shift`, OpenSTA passes no clock edge through a clock gate whose
  enable is held, so an integrator's OpenSTA session leaves the gated
  registers untimed under the hand-off's `shift` files (integration notes,
  section Views).
- The lock check does not apply in a clean checkout that has no copy of
  the locked limits beside it; `make test` compares them.

## Using it

The flow needs the installed tools only: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make test` | the test command: model check, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` on both levels |
| `make final slice-views` | the slice from synthesis to GDS and its views for the top |
| `make top-final` | the top from synthesis to GDS through its ECO stage, with the slice's views |
| `make handoff` | the hand-off package in `build/handoff`, with `MANIFEST.tsv`, its constraints read back by `make check-handoff-sdc` |
| `make signoff` | everything from a clean checkout, then `signoff` on both levels and the project's own checks; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make clock-tree`, `make targets`, `make ir-drop`, `make check-bumps`, `make check-handoff-sdc` | the project's own checks (`DB=` or `LEVEL=` choose the level) |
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
