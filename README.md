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

The routed top (487.8 x 130.7 um, run release-4 at commit `c63d2c9`):
eight slices abreast, the top's own logic and clock trunk in the south strip,
the output buffers and wrap repeaters in the north strip. The routed slice (58.2 x 116.4 um) is in
`doc/images/smu_slice_final.png`. Both pictures are written by `make final`
and `make top-final` and scaled down with ImageMagick.

**Status: signed off, release 1.1.** `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) from a clean checkout at commit `c63d2c9`, with
the locked limits beside it so that the lock check applies (run release-4,
91 minutes on 8 threads), gave SIGNOFF PASS at both levels, with every
recorded figure compared, every planted fault caught and every one of the
project's own checks passing. Flat timing across both levels is met in all
eight slice contexts in both modes. `tb/pending` lists one item: the hold
repair on the top's ingest paths is 31 % of release 1.0's, not the quarter
aimed at (Release 1.1, below).

## Targets and results

Figures from run release-4 (`make signoff` with the release bars from a
clean checkout at commit `c63d2c9`, which rebuilt both levels from their RTL)
unless the run column says otherwise. The commits after `c63d2c9` change
documents and records only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS at the release bars | PASS: 30 checks pass, the lock check among them, 6 of 6 planted faults caught, 18 of 18 recorded figures equal | `signoff --release`, release-4 |
| Top sign-off | SIGNOFF PASS at the release bars | PASS: 31 checks pass, the lock check among them, 5 of 5 planted faults caught, 21 of 21 recorded figures equal | `signoff --release`, release-4 |
| Core clock, slice | 1.0625 GHz at SS, hold at FF | setup +12.4 ps at SS, hold +6.1 ps at FF, extracted | `signoff`, release-4 |
| Core clock, top | 1.0625 GHz at SS, hold at FF | setup +38.5 ps at SS, hold +10.1 ps at FF, extracted | `signoff`, release-4 |
| Flat timing, both levels | met in all eight slice contexts, both modes | met: func setup +33.7 ps at SS, hold +6.1 ps at FF in both modes; the wraps +134.6 and +120.3 ps; every slice port group positive in all eight instances | `make flat-timing`, release-4 |
| Rebudget | once, from flat timing | made once from flat-1; budgets before and after, and each instance's flat slack, in the specification | commit `301645e`, flat-7 |
| Throughput | 32 stencils per cycle | 32.0 | bench `workload`, release-4 |
| Latency, ingest to output | at most 9, fixed | 7 in every run (min 7, max 7) | release-4 |
| Slice size | planned 24,000 cells | 6,033 cells and 8 banks at synthesis; plan corrected | `make synth`, commit `6829eda` |
| Top's own size | planned 12,000 cells | 6,179 cells at synthesis; plan corrected | release-4 |
| Slice outline | at most 6,775 um2 | 6,774.1 um2 | `signoff`, release-4 |
| Slice utilization | 48 % at the start | 48.0 % at the floorplan, 55.8 % routed | `make targets`, release-4 |
| Channels between slices | at most 10 um | 2.1 um | `make targets`, release-4 |
| SLVT share | at most 25 % of cells | slice 7.3 %, top 1.2 %, routed | `make targets`, release-4 |
| Power at the workload | banks estimated at 2 mW each | slice 50.15 mW (banks 46.85 mW, their typical view's 5.9 mW each); top 408.6 mW, 7.44 mW of it in the top's own cells | `signoff`, release-4 |
| Static IR drop | 1.0 % slice, 2.0 % top | sign-off at the workload's power: slice 0.690 % VDD, 0.675 % VSS; top 0.694 % VDD, 0.809 % VSS. Own check, vectorless: slice 0.852 % and 0.833 %, top 0.897 % and 1.092 % | `signoff`, `make ir-drop`, release-4 |
| Clock-path slew | 90 ps at every tree pin, every corner (derived) | met: slice 68.7 ps, top 48.6 ps, at SS | `make clock-tree`, release-4 |
| Clock slew at TT | at most 60 ps at register pins | slice 42.3 ps; top 26.7 ps | `signoff`, release-4 |
| Port skew at SS | at most 47.1 ps | slice 21.6 ps; top 7.5 ps | `signoff`, release-4 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 96.7 % and 95 %; top 93.3 % and 85 %; survivors in `doc/verification.rst` | `signoff`, release-4 |
| Coverage | 90 % lines and branches | 100 % and 100 % at both levels | `signoff`, release-4 |
| Scan chains | every chain shifts | slice 2 chains, top 18 chains through both levels | `make scan-shift`, release-4 |
| Four-state after reset | no control output unknown | pass | `make four-state`, release-4 |
| Hand-off constraints | load without the sign-off install and time every register | all four load in plain OpenSTA with every register clocked and no endpoint unconstrained: 5,235 and 5,241 slice endpoints timed in `func` and `shift`, 14,541 and 14,557 at the top | `make check-handoff-sdc`, release-4 |

## Release 1.1

Release 1.1 is commit `c63d2c9`, signed off by run release-4 (record
`runs/release-4.rst`). It changes the top's hold repair on the ingest paths
and the hand-off's `shift` constraints. The slice, the RTL, the testbench and
the limits are release 1.0's.

| Figure | Release 1.0 (`12ce881`, release-3) | Release 1.1 (`c63d2c9`, release-4) |
|---|---|---|
| Hold-repair cells on the ingest paths | 4,577 BUFx2 | 1,030: 117 HB1xp67, 899 HB2xp67, 8 HB3xp67, 6 hold buffers |
| Their area, with the HB4xp67 port buffers' excess over BUFx2 | 333.66 um2 | 103.27 um2 (31 %) |
| Top cell area (standard cells) | 2,424.7 um2 | 2,191.6 um2 |
| Top power at the workload: own cells, total | 9.00 mW, 410.2 mW | 7.44 mW, 408.6 mW |
| Setup at SS: slice, top, flat | +12.4, +35.1, +31.0 ps | +12.4, +38.5, +33.7 ps |
| Hold at FF: slice, top, flat | +6.1, +9.6, +6.1 ps | +6.1, +10.1, +6.1 ps |
| Port skew at SS: slice, top | 21.6, 8.0 ps | 21.6, 7.5 ps |
| Insertion to the top's registers, SS and FF (`make clock-tree`) | 380.9, 237.9 ps (top-route-6) | 383.4, 240.3 ps |
| `shift` hand-off files in plain OpenSTA | 13 of 1,813 slice and 554 of 2,602 top registers clocked | every register clocked, no endpoint unconstrained |

The ingest ports' hold budget counts from the reference register with the
5 % derate on both whole clock paths, so each capture register needs about
58 ps after the port at FF however the clock is built. The ports now buffer
with HB4xp67 and each short path takes the smallest delay cell that covers
it (specification, section Ingest hold; runs ingest-hold-1 and
ingest-hold-2). The top's cell area fell by 233.1 um2, more than the
230.4 um2 that the ingest repair gave up. A quarter of release 1.0's repair
was aimed at and is not reached, so it stands in `tb/pending`: a port needs
about 46 ps beyond a BUFx2 port buffer, and the kit's delay cells give at
best 34 ps for 0.102 um2.

`make handoff` builds the package in `build/handoff`, listed with each
file's level, corner, mode, commit and SHA-256 in `MANIFEST.tsv`:

| Level | Files |
|---|---|
| `smu_slice` | GDS (banks as empty cells), abstract LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on `clk`), netlist, SPEF |
| `erodium_smu` | GDS with the slices merged, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF |
| constraints | one file for each level and mode (`constraints/LEVEL_MODE.sdc`), each with the register that its port budgets count from named by `-reference_pin`, so that it loads in OpenSTA without the sign-off command; the `shift` files hold the scan enable at the scan flops' SE pins, so that every register is clocked; the slice's budget table before and after the rebudget is in the specification, section Rebudget |
| flat timing | worst paths and the two wraps in `func` and `shift` at SS and FF, and each slice port group's flat slack in `u_slice0` to `u_slice7` |

The integration notes (`doc/integration.rst`, section Views) say which
files to load at each level and mode.

Release 1.0 is commit `12ce881`, signed off by run release-3. Commit
`5868b76`, earlier named as release 1.0, was not one: its release run
(release-2) failed on the slice's power and IR checks, which signoff 1.6d
refused on the limits then locked.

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

Open: the ingest hold repair's quarter of release 1.0's area, listed in
`tb/pending` (31 % reached). Nothing that sign-off or the project's own
checks judge is open.

Weaknesses:

- Hold margins are thin: +6.1 ps in the slice and in flat timing, on the
  slice's paths into its output registers, and +10.1 ps at the top, with
  the 10 ps uncertainty in (release-4).
- The ingest paths still hold 1,030 repair cells of 73.41 um2 and the
  port buffers' 29.86 um2 of excess, 31 % of release 1.0's repair
  (release-4), because the ports' 0 ps hold budget counts from a reference
  register with no reconvergence credit (specification, section Ingest
  hold).
- The fill stage gives 100 registers (release-4) the RVT cell of their
  kind to hold the paths that the ECO's reroute left under 10.5 ps, and
  the flow repairs the top's core scan inputs 15 ps deeper than their
  budget, because flat timing read one of them 14.8 ps thinner than the top
  did through the slice's view (top-route-7).
- The project's own IR-drop check rests on vectorless power (56.0 mW a slice, 457.3 mW at the top; 0.852 % and 1.092 % at worst, release-4),
  not the workload; sign-off's IR check takes the workload's power.
- The DRC deck samples windows: 36 of 72 in the slice, 138 of 686 at the
  top (release-4).
- The banks have a typical view only, so their arcs and power are
  estimates at every corner: 5.86 mW a bank at the workload, 46.85 of the
  slice's 50.15 mW (release-4), and their arcs derated by 10 %.
- The `shift` hand-off files hold the scan enable at the scan flops, so an
  OpenSTA session times the clock gates' enable pins as well: 6 endpoints
  more than sign-off in the slice and 16 more at the top (release-4).
- The lock check applies only where the locked files stand beside the
  checkout, as in release-4; a clean checkout alone, as in CI, reads it as
  not applicable.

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
| `make ingest-hold` | the hold figures of the top's ingest paths, strip by strip, on its final layout at FF and SS |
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
