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

The routed top of release 1.2.1 (487.8 x 130.7 um), laid out anew from the
repaired RTL (run repair-2): eight slices abreast, the top's own logic and
clock trunk in the south strip, the output buffers and wrap repeaters in the
north strip. The routed slice (58.2 x 116.4 um) is in
`doc/images/smu_slice_final.png`. Each level's cells with its spare groups
ringed in red are in `doc/images/smu_slice_spares.png` and
`doc/images/erodium_smu_spares.png` (run repair-2, no spare used). A ring
marks a group's mean place, so those of the north strip's groups stand
below the strip, since their two flops sit on clock leaves in the south
strip. The
pictures are written by the final stages and by `make eco-pictures` and
`flow/spare_picture.tcl`, and scaled down with ImageMagick.

**Status: releases 1.2.1, 1.3 and 1.4 are repaired and give SIGNOFF PASS
at the release bars at all six levels, with every own check passing (run
repair-2).** Two faults of the RTL that the three releases share are mended
(section Repair, below): a stream whose first row follows a complete flush
back to back kept the old shape and boundary, and each reset synchronizer
cleared asynchronously, so its reset reached the domain's flops at an
untimed moment. The slices keep their layouts, and the three tops are laid
out anew from the repaired RTL. Run repair-2 ran `make signoff` with the
release bars in the development build folder, reusing its layouts; the
clean release run from a fresh clone, which compares a rebuild's final DEF
digests, has not been run on the repaired releases and stays listed in
`tb/pending`, with release 1.3's slice hold (+4.9 ps against release
1.2.1's +6.1 ps) and the ingest hold repair's quarter. Release 1.2.1 reads
`ID` 0x3D57_1201, release 1.3 0x3D57_1300 and release 1.4 0x3D58_1400, as
before the repair. Before the repair, release 1.2.1 was commit `dfc5dc6`,
signed off by run release-9 and rebuilt by run release-10, after 1.2
(commit `d6fdcdf`, run release-8), 1.1 (commit `c63d2c9`, run release-4)
and 1.0 (commit `12ce881`, run release-3). The RTL of release 1.2.1 is read
from `build/metal/source`, which `make metal-source` makes by applying the
patches in `eco/` to a copy of `rtl/`, `tb/` and `model/`; speed grade 1200
and the derivative apply their own patches after those.

## Repair of releases 1.2.1, 1.3 and 1.4

Both mends are in `rtl/` and reach all three releases through their
patches (*Erodium-SMU specification*, sections Configuration and Resets;
*Erodium-SMU interface*, sections Configuration and Resets).

- The active copy of `SHAPE` and `BOUNDARY` now also loads in the cycle in
  which the last row or flush row is in the output register, which has
  already taken its configuration (`rtl/smu_sequencer.sv`).
- Each reset synchronizer is two plain flops, so both resets are asserted
  and released at clock edges and reach every synchronously reset flop over
  timed paths (`rtl/smu_reset_sync.sv`). A reset now acts at the third edge
  of its clock after its pin falls, two edges later than before, so
  `out_valid` is low from the fourth `clk` edge and `reg_ack` and
  `reg_rdata` from the third `reg_clk` edge, and `reg_rst_n` must stay low
  for 2 `reg_clk` cycles plus 5 `clk` cycles as well as for 40 ns.

The bench patch `eco/repair_bench.patch` moves the bench's model to the new
counts and load rule and adds a flush-then-stream test to run `streams`;
`make reset-race` simulates a core reset that reaches the request
synchronizer late, with a planted fault (`reset_async_assert`) in the top's
configuration (*Verification*). Each fails on the old RTL and passes on the
repaired one.

Release 1.2.1's top is no longer release 1.2's routed top changed in metal:
it is a new base from its RTL (with release 1.2's and release 1.2.1's
patches), built in a copy of the checkout by the top's flow with the
revision pairs, spare groups and ECO of the grade's and the derivative's
tops (`flow/metal.mk`), beside release 1.2's slice, which it keeps. The
scripts and lists of release 1.2's top ECO and release 1.2.1's change in
metal (`flow/erodium_smu/patch.tcl`, `metal*.tcl`, `flow/eco_netlist.tcl`,
`flow/eco_patch.py`, `flow/eco_patch.tcl`,
`eco/error_summary_connections.txt`, `scripts/compare_masks.py`) stay in
the tree outside the build and CI; they run at commit `1adcda7`. Speed grade
1200's and the derivative's tops are laid out again in their copies.

Two more changes came with the release run (run repair-2). The shared top
ECO repairs hold to a 12 ps margin, since at 10 ps sign-off read release
1.2.1's top at +9.9 ps and the derivative's at +10.05 ps, under the
+10.1 ps of release 1.2.1's old top. The grade's top ECO gives each ingest
path under 20 ps of flow setup one LVT cell, since flat timing read
`ingest_data[518]` at -0.5 ps where sign-off read the top at +11.4 ps.

Figures of run repair-2 (`make signoff SIGNOFF_FLAGS=--release` in the
development build folder at commit `a26bed5`, the two failed top sign-offs
run again at the commit that corrected their reset crossing entries;
sign-off's own figures, flat timing by `make flat-results`, IR drop by
sign-off at the workload and by the own check, vectorless):

| Figure | Release 1.2.1 | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Sign-off at the release bars | SIGNOFF PASS: slice 31 checks, 6 of 6 planted faults; top 31 checks, 7 of 7 planted faults, `reset_async_assert` among them | SIGNOFF PASS: slice 30 checks; top 32 checks, 2 of 2 planted faults | SIGNOFF PASS: slice 30 checks, 2 of 2 planted faults; top 32 checks, 4 of 4 |
| Own checks | 17 of 17 pass, with `reset-race` | 19 of 19 pass in the grade's copy, with `reset-race` | 21 of 21 pass in the derivative's copy, with `reset-race` |
| Slice final DEF | `139088538c2e`, equal to run release-10's | `2f12a831ccbe`, equal to run release-10's | `77453098b78b`, equal to run h128-route-2's |
| Top cells at synthesis (sign-off) | 6,206 | 6,201 | 6,160 |
| Setup at SS: slice, top, flat | +12.6, +17.3, +11.8 ps | +3.6, +19.2, +6.9 ps | +19.4, +44.8, +43.4 ps |
| Hold at FF: slice, top, flat | +6.1, +10.8, +6.1 ps | +4.9 (`tb/pending`), +10.7, +9.0 ps | +8.7, +10.5, +9.0 ps (`shift` +8.0 ps) |
| Wraps, flat setup at SS | +149.0, +126.8 ps | +32.0, +13.4 ps | +81.6, +93.2 ps |
| Slice port groups, flat | positive in all eight instances | positive in all eight instances | positive in all eight instances |
| Top cell area, utilization | 2,307.3 um2, 90.4 % | 2,312.3 um2, 90.4 % | 2,301.4 um2, 89.7 % |
| Top SLVT share | 1.5 % | 1.5 % | 1.9 % |
| Top power at the workload | 408.9 mW | 460.8 mW | 409.4 mW |
| Top IR drop, sign-off, VDD and VSS | 0.69, 0.81 % (limit 2.0 %) | 0.78, 0.91 % (limit 1.8 %) | 0.78, 0.90 % (limit 1.8 %) |
| Top IR drop, own check, VDD and VSS | 0.900, 1.095 % (limit 2.0 %) | 0.997, 1.216 % | 0.976, 1.213 % |
| Top clock-path slew at SS, limit 90 ps | 41.4 ps | 55.7 ps | 55.7 ps |
| Top port skew at SS, limit 47.1 ps | 13.9 ps | 19.8 ps | 24.7 ps |
| Top spares | 36 groups, 1.97 %, none used | 48 groups, 2.64 % | 39 groups, 2.15 % |
| `ID` from the layout's revision pairs | 0x3D57_1201 | 0x3D57_1300 | 0x3D58_1400 |

## Targets and results

Figures of release 1.2.1 from run repair-2 (`make signoff` with the release
bars in the development build folder, the top's sign-off run again at
commit `3aaeae3`) unless the run column says otherwise. Release 1.2.1's
slice is release 1.2's, whose layout the repair left as it was, and its
top is laid out anew from the repaired RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS: 31 checks pass, the lock, frozen, equiv, rtl and gatesim checks among them, 18 of 18 recorded figures compared, 6 of 6 planted faults caught | `signoff --release`, repair-2 |
| Top sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS: 31 checks pass, the lock, equiv, rtl, gatesim, crossings, routing, DRC and levels checks among them, 21 of 21 recorded figures compared, 7 of 7 planted faults caught | `signoff --release`, repair-2 |
| Core clock, slice | 1.0625 GHz at SS, hold at FF | setup +12.6 ps at SS, hold +6.1 ps at FF, extracted | `signoff`, repair-2 |
| Core clock, top | 1.0625 GHz at SS, hold at FF | setup +17.3 ps at SS, hold +10.8 ps at FF, extracted | `signoff`, repair-2 |
| Flat timing, both levels | met in all eight slice contexts, both modes | met: func setup +11.8 ps at SS, hold +6.1 ps at FF in both modes; the wraps +149.0 and +126.8 ps; every slice port group positive in all eight instances | `make flat-results`, repair-2 |
| Rebudget | once, from flat timing | made once from flat-1; budgets before and after, and each instance's flat slack, in the specification | commit `301645e`, flat-7 |
| Throughput | 32 stencils per cycle | 32.0 | bench `workload`, repair-2 |
| Latency, ingest to output | at most 9, fixed | 7 in every run (min 7, max 7) | repair-2 |
| Slice size | planned 24,000 cells | 6,033 cells and 8 banks at synthesis; plan corrected | `make synth`, commit `6829eda` |
| Top's own size | planned 12,000 cells | 6,206 cells at synthesis, counted by sign-off; plan corrected | repair-2 |
| Slice outline | at most 6,775 um2 | 6,774.1 um2 | `signoff`, repair-2 |
| Slice utilization | 48 % at the start | 48.0 % at the floorplan, 56.2 % routed with the spares | `make targets`, repair-2 (routed), release-8 (floorplan) |
| Channels between slices | at most 10 um | 2.1 um | `make targets`, repair-2 |
| SLVT share | at most 25 % of cells | slice 7.1 %, top 1.5 %, routed | `make targets`, repair-2 |
| Power at the workload | banks estimated at 2 mW each | slice 50.17 mW (banks 46.85 mW, their typical view's 5.9 mW each); top 408.9 mW, 7.52 mW of it in the top's own cells | `signoff`, repair-2 |
| Static IR drop | 1.0 % slice, 2.0 % top | sign-off at the workload's power: slice 0.690 % VDD, 0.675 % VSS; top 0.695 % VDD, 0.809 % VSS. Own check, vectorless: slice 0.852 % and 0.833 %, top 0.900 % and 1.095 % | `signoff`, `make ir-drop`, repair-2 |
| Clock-path slew | 90 ps at every tree pin, every corner (derived) | met: slice 68.7 ps, top 41.4 ps, at SS | `make clock-tree`, repair-2 |
| Clock slew at TT | at most 60 ps at register pins | slice 29.7 ps; top 29.1 ps | `signoff`, repair-2 |
| Port skew at SS | at most 47.1 ps | slice 22.3 ps; top 13.9 ps | `signoff`, repair-2 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 96.7 % and 95 %; top 93.3 % and 85 %; survivors in `doc/verification.rst` | `signoff`, repair-2 |
| Coverage | 90 % lines and branches | 100 % and 100 % at both levels | `signoff`, repair-2 |
| Scan chains | every chain shifts | slice 2 chains, top 18 chains through both levels | `make scan-shift`, repair-2 |
| Four-state after reset | no control output unknown | pass | `make four-state`, repair-2 |
| Core reset in mid-read | a read returns the data from before the reset | 776 reset times across a read, the request synchronizer taking the reset late: pass | `make reset-race`, repair-2 |
| Hand-off constraints | load without the sign-off install and time every register | all four load in plain OpenSTA with every register clocked and no endpoint unconstrained (spare flops with their clock tied: 2 in the slice, none at the top): 5,235 and 5,241 slice endpoints timed in `func` and `shift`, 14,539 and 14,555 at the top | `make check-handoff-sdc`, repair-2 |
| ECO, frozen check | ports, pins, pin order, outline and placement of release 1.1 kept, the slice's logic too | kept at both levels; cells moved 0 and resized 0 at both | `signoff`, release-8 |
| Spare cells | a group within 20 um (slice) and 40 um (top) of every logic cell, about 2 % of the area | slice 25 groups, 2.36 %; top 36 groups, 1.97 %; every logic cell within reach (the check does not print the distance) | `make check-spares`, repair-2 |
| Identification | `ID` reads the specified value, revision from the layout | 0x3D57_1201, revision 1 read from the tie pairs | `make check-identification`, repair-2 |

## Release 1.4, derivative H128

The derivative H128 is release 1.2.1's function for tiles of 1 to 128
rows, at release 1.2.1's clock, 1.0625 GHz at SS, with each bank a
`fakeregfile_64x64` (8.36 x 28.0 um, 64 entries) in place of the
128-entry bank, to be released as release 1.4 (specification, section
Derivative H128). Both levels are implemented anew from the RTL on shorter
outlines of release 1.2.1's widths, so that the top keeps every pin's x
place and order, its slice pitch, channels and bump columns. `SHAPE.HEIGHT`
and the slice's `in_row` have 7 bits, `SHAPE` bit 7 is reserved, and `ID`
reads 0x3D58_1400. The block code 0x3D58 names the 128-row range, so a
driver written for 256 rows tells the two blocks apart by `ID`, and on the
derivative a height above 128 runs as `H - 128` rows. Its files are in
`h128/`: the RTL and bench patches applied after release 1.2.1's, its
64-entry bank model, and the flow steps, scripts and constraints that must
work otherwise than release 1.2.1's, which stay as they are. `make
h128-source` copies the checkout to `build/h128/source` with those files in
place and with release 1.2.1's files that name the bank copied with the
64-entry bank's name, and release 1.2.1's flow builds the derivative there
into `build/h128`. Every file that the make targets of releases 1.2.1 and
1.3 read is listed with its SHA-256 in `release_1.2.1.sha256` and
`release_1.3.sha256`, compared in CI; since commit `e7478f6` only the
Makefile (the derivative's include, the test and sign-off targets) and the
list script itself have changed among them.

<img src="doc/images/h128_erodium_smu_final.png" alt="routed erodium_smu, derivative H128" width="560">

The routed top of the derivative (487.8 x 116.9 um), laid out anew from the
repaired RTL (run repair-2); its
slice (58.2 x 102.6 um) is in `doc/images/h128_smu_slice_final.png`. The
pictures are the final stages' `reports/final.png`, scaled down with
ImageMagick.

**Release state**: both levels of the repaired derivative give SIGNOFF
PASS at the release bars and every own check passes in its copy (run
repair-2), in the development build folder. The clean `make signoff` from a
fresh clone that builds and signs off releases 1.2.1, 1.3 and 1.4 side by
side has not been run on the repaired releases (`tb/pending`). Before the
repair, a clean clone of commit `ae50e50` rebuilt both final DEFs of run
h128-route-2 in 47 minutes (run h128-rebuild-1).

The table below describes the derivative's top as it was before the
repair; the repaired top's figures are in section Repair. Figures of the
derivative from run h128-route-2 (the slice at commit
`fdcab89`, the top and flat timing with the top's ECO of commit
`57a32ec`), release 1.2.1's from run release-9 unless marked. Sign-off
figures are sign-off's own; flow timing is the flow's session on extracted
parasitics with the slices by their views.

| Figure | Release 1.2.1 | Derivative H128 |
|---|---|---|
| Core clock at SS | 1.0625 GHz (0.941 ns) | the same |
| Sign-off | SIGNOFF PASS at the release bars, both levels | SIGNOFF PASS at the release bars, both levels: slice 30 checks with 2 of 2 planted faults caught, top 32 checks with 4 of 4, the lock, frozen (ports and pin order against release 1.2.1's top), equiv, rtl, gatesim, goals (widths, areas, latency 7 both ways), levels, drc and record checks among them |
| Setup at SS: slice, top, flat | +12.6, +38.5, +33.1 ps | +19.4, +20.5, +18.2 ps |
| Hold at FF: slice, top, flat | +6.1, +10.1, +6.1 ps | +8.7, +10.1, +9.0 ps (`shift` +7.3 ps) |
| Wraps, flat setup at SS | +133.0, +122.6 ps | +116.8 (east to west), +68.8 ps (west to east) |
| Slice port groups, flat | positive in all eight instances | positive in all eight instances (`doc/h128_flat_slack.rst`) |
| Ingest ports at SS (flow timing) | +33.1 ps flat, `ingest_valid` to an I1 clock gate | `ingest_valid` to strip 0's I1 clock gate +19.3 ps (+18.2 ps flat), `ingest_data` to I1 +119.0 ps |
| Output ports at SS (flow timing) | not read in this form | +249.1 ps |
| Clock insertion, mean at SS, and skew | slice 216.4 and 75.3 ps; top 383.8 and 208.5 ps | slice 213.2 and 77.4 ps; top 392.5 and 207.8 ps (skew with the banks and the slices' registers) |
| Clock-path slew at SS, limit 90 ps | slice 68.7, top 48.4 ps | slice 70.5, top 56.5 ps |
| Cells at synthesis: slice, top | 6,033, 6,212 | 6,013, 6,192 |
| Cell area routed: slice, top | 1,345.8, 2,246.3 um2 | 1,332.7, 2,243.2 um2 |
| Outline: slice, top | 58.2 x 116.4, 487.8 x 130.7 um | 58.2 x 102.6, 487.8 x 116.9 um |
| Utilization: slice at the floorplan, routed; top routed | 48.0 %, 56.2 %; 90.3 % | 48.0 %, 57.0 %; 89.6 % |
| SLVT share: slice, top | 7.1 %, 1.6 % | 15.0 %, 1.3 % |
| Power at the workload: slice, top | 50.17, 408.8 mW | 50.21, 409.3 mW |
| IR drop by sign-off, VDD and VSS: slice, top | 0.690, 0.675 %; 0.695, 0.809 % (limits 1.0 and 2.0 %) | 0.381, 0.397 %; 0.784, 0.901 % (limits 1.2 and 1.8 %) |
| IR drop by the own check, vectorless: slice, top | 0.852, 0.833 %; 0.900, 1.095 % | 0.521, 0.533 %; 0.976, 1.213 % |
| Bumps | 64 VDD, 64 VSS | 64 VDD, 64 VSS, rows placed again |
| Spares: slice, top | 25 and 36 groups, 2.36 % and 2.03 % (release-8) | 21 groups, 1.99 %; 39 groups, 2.20 %; every flop clocked at both levels |
| `ID` | 0x3D57_1201 | 0x3D58_1400 in the bench, gatesim and the layout's revision pairs |
| Latency, throughput, heights | 7 cycles, 32 stencils per cycle, 1 to 256 rows | 7 cycles, 32 stencils per cycle, 1 to 128 rows (both levels' bench) |

What was tried, and what limits the derivative (run records
`h128-place-1`, `h128-route-1`, `h128-flat-1` and `h128-route-2`):

- At placement both levels had room (the slice's exchange outputs +26.6 ps
  the tightest, the top's `ingest_valid` to the I1 clock gates -2.9 ps
  before the tree stage's repair).
- The slice's global route after its first repair round stopped on
  congestion at release 1.2.1's adjustment (GRT-0116) and inside
  repair_timing at 0.20 (GRT-0228, an edge's usage below zero), while a
  full global route of the same placement had no overflow. The derivative
  follows each repair round with a full global route.
- One net, an `INVx1` driving a load 36 um away, stayed over the slew limit
  through the slice's ECO; the derivative's ECO gives such a net of few
  loads a buffer beside its driver.
- The 64-entry bank's 19 VDD pins put the slice's drop at 1.30 % on VDD in
  sign-off and 1.603 % by the own check, over 1.2 %. M5 straps three times
  as dense over the banks brought it to 0.381 % and 0.521 %; the M6 supply
  pins are release 1.2.1's.
- The first flat timing met every path under release 1.2.1's budgets; the
  one rebudget gave the exchange inputs 20 ps more of the outside and took
  it from the exchange outputs and the configuration inputs (specification,
  section Derivative rebudget).
- The top's own scan chain starts 247 um from its pin, and the ECO's hold
  repair, which takes the core scan inputs 15 ps deeper for the slices'
  sake, put two delay cells on that wire: sign-off read -38.7 ps of setup
  there. The derivative's top ECO times `scan_in[16]` at its budget.

The worst flat setup path (run h128-route-2, `func`, SS, in ps) runs from
`ingest_valid` to strip 0's I1 clock gate, across the south strip:

```
                      515.0  934.2 ^ input external delay
     1    0.8   14.0    1.9  936.1 ^ ingest_valid (in)
     3   16.2   62.8   37.4  973.4 ^ input2355/Y (BUFx3_ASAP7_75t_SL)
     2   20.6   31.0   52.5 1025.9 ^ wire9986/Y (BUFx16f_ASAP7_75t_R)
     3   18.6   29.6   73.7 1099.6 ^ wire481/Y (BUFx16f_ASAP7_75t_R)
                64.4   19.2 1118.9 ^ g_strip[0].u_ingest.u_capture_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
                            1137.1   data required time
                              18.2   slack (MET)
```

The slice's worst hold path (run h128-route-2, sign-off, `func`, FF, in
ns) is a slot input into the S1 register, behind two hold buffers:

```
                              0.0000    0.1191 v input external delay
     1    0.5576    0.0065    0.0005    0.1196 v in_data[3] (in)
     1    0.4738    0.0046    0.0118    0.1314 v hold3125/Y (BUFx2_ASAP7_75t_R)
     1    1.1700    0.0064    0.0122    0.1435 v input1659/Y (BUFx2_ASAP7_75t_R)
     1    1.1656    0.0063    0.0130    0.1565 v hold3126/Y (BUFx2_ASAP7_75t_R)
                                        0.1480   data required time
                                        0.0087   slack (MET)
```

The derivative's own checks, run in its copy on its layouts, pass at both
levels: `flat-timing`, `clock-tree`, `targets`, `ir-drop`,
`check-spares`, `check-identification`, `scan-shift` (2 slice chains, 18
top chains), `four-state`, `check-bumps`, `check-floorplan` (width and
48 % at the start), `check-top-floorplan`, `check-h128-pins` (every top
pin's x and every slice pin at release 1.2.1's place, the eighth `in_row`
slot empty), `check-h128-bench` and `check-handoff-sdc`. `make
h128-handoff` writes its package in `build/h128/handoff`.

## Release 1.3, speed grade 1200

Speed grade 1200 is release 1.2.1's function closed at 1.2 GHz (0.833 ns)
at SS, to be released as release 1.3: a new implementation of both levels
from the RTL, on new masks, that drops into release 1.2.1's place with the
same outlines, pins, bumps, latency (7 cycles) and register map, and reads
`ID` 0x3D57_1300 (specification, section Speed grade 1200). Both levels
give SIGNOFF PASS at the release bars, flat timing is met and every own
check passes (run release-10, and with its top laid out anew from the
repaired RTL, run repair-2). It is released with one target listed: the
slice's hold at FF is +4.9 ps, under release 1.2.1's +6.1 ps, after four
attempts (`tb/pending`). Its files are in `grade_1200/`: an RTL patch (I1 loads
every cycle, so that `ingest_valid` reaches only the sequencer, and the
grade's `ID`), a bench patch that changes only the identification
constants, and the configurations, flow steps and constraints that differ
from release 1.2.1's. `make grade-source` copies the checkout to
`build/grade_1200/source` with those files in place, and release 1.2.1's
flow builds the grade there into `build/grade_1200`. Release 1.2.1's
inputs are listed with their SHA-256 in `release_1.2.1.sha256` and
compared in CI (`make check-release-inputs`).

<img src="doc/images/grade_1200_erodium_smu_final.png" alt="routed erodium_smu, speed grade 1200" width="560">

The routed top of speed grade 1200, laid out anew from the repaired RTL
(run repair-2);
its slice is in `doc/images/grade_1200_smu_slice_final.png` (run
grade-route-4). The pictures are the final stages' `reports/final.png`,
scaled down with ImageMagick.

The table below describes the grade's top as it was before the repair;
the repaired top's figures are in section Repair. Figures of speed grade
1200 from runs grade-route-4 (slice, commit
`d210fe8`) and grade-route-6 (top and flat, commit `21f029f`), whose final
DEFs run release-10 rebuilt unchanged from a clean checkout of `21f029f`;
release 1.2.1's from run release-9 unless marked. Flow timing is the flow's own
session on extracted parasitics, with the slices by their views.

| Figure | Release 1.2.1 | Speed grade 1200 |
|---|---|---|
| Core clock at SS | 1.0625 GHz (0.941 ns) | 1.2 GHz (0.833 ns) |
| Sign-off | SIGNOFF PASS at the release bars, both levels | SIGNOFF PASS at the release bars, both levels (release-10): slice 30 checks, top 32, the lock, frozen, equiv, rtl, gatesim and record checks among them, and the top's drc and levels, 2 of 2 planted faults caught |
| Setup at SS: slice, top, flat | +12.6, +38.5, +33.1 ps | +3.6, +14.9, +3.3 ps |
| Hold at FF: slice, top, flat | +6.1, +10.1, +6.1 ps | +4.9 (`tb/pending`), +11.6, +9.0 ps |
| Wraps, flat setup at SS | +133.0, +122.6 ps | +21.6, +11.7 ps |
| Slice port groups, flat | positive in all eight instances | positive in all eight instances (`doc/grade_1200_flat_slack.rst`) |
| Ingest ports at SS (flow timing) | +33.1 ps flat, `ingest_valid` to an I1 clock gate | `ingest_valid` to the sequencer +47.5 ps, `ingest_data` to I1 +15.2 ps |
| Output ports at SS (flow timing) | not read in this form | +133.2 ps |
| Clock insertion, mean at SS, and skew | slice 216.4 and 75.3 ps; top 383.8 and 208.5 ps | slice 230.3 and 90.8 ps; top 385.1 and 213.0 ps (skew with the banks and the slices' registers) |
| Clock-path slew at SS, limit 90 ps | slice 68.7, top 48.4 ps | slice 71.6, top 40.2 ps |
| Cells at synthesis: slice, top | 6,033, 6,212 | 6,033, 6,205 |
| Cell area routed: slice, top | 1,345.8, 2,246.3 um2 | 1,333.4, 2,304.4 um2 |
| Utilization routed: slice, top | 56.2 %, 90.3 % | 56.0 %, 90.4 % |
| SLVT share: slice, top | 7.1 %, 1.6 % | 7.7 %, 0.9 % |
| Power at the workload: slice, top | 50.17, 408.8 mW | 56.27, 460.7 mW |
| IR drop by sign-off, VDD and VSS: slice, top | 0.690, 0.675 %; 0.695, 0.809 % (limits 1.0 and 2.0 %) | 0.78, 0.76 %; 0.78, 0.91 % (limits 1.2 and 1.8 %) |
| IR drop by the own check, vectorless: slice, top | 0.852, 0.833 %; 0.900, 1.095 % | 0.960, 0.938 %; 0.997, 1.216 % |
| Spares: slice, top | 25 and 36 groups, 2.36 % and 2.03 % (release-8) | 23 groups, 2.18 %; 48 groups, 2.65 %; every flop clocked at both levels |
| `ID` | 0x3D57_1201 | 0x3D57_1300 in the bench, gatesim and the layout's revision pairs |
| Latency, throughput | 7 cycles, 32 stencils per cycle | 7 cycles, 32 stencils per cycle (both levels' bench) |

What was tried, and what limits the grade (run records `grade-place-1`,
`grade-flat-1`, `grade-route-2`, `grade-route-4`, `grade-route-5`,
`grade-hold-3`, `grade-route-6` and `grade-hold-4`):

- At 0.833 ns the path from `ingest_valid` to the far I1 clock gates would
  have missed by about 75 ps: 515 ps outside, about 169 ps of port buffer
  and 240 um of wire, and a gate clocked 141 ps ahead of the reference
  register with 53.6 ps of setup (release 1.2.1's flat report). I1 now
  loads every cycle, so `ingest_valid` reaches only the sequencer, and I2
  still loads only for an accepted row; the bench, `rtl` and `gatesim`
  pass on it.
- The slice's logic has about 250 ps to spare at placement. What binds is
  the split of the period at its ports, above all the exchange, whose wrap
  between the end slices takes about 375 ps through seven repeaters each
  way. The rebudget from the grade's first flat timing gave the exchange
  inputs more of the outside (655 and 665 ps, 79 % and 80 %).
- Hold is what limits the slice: after the rebudget its exchange inputs
  keep about 9 ps of setup and 5 to 11 ps of hold alone, so hold repair
  finds no room for a delay cell on the west inputs, and the slice's hold
  at FF is +4.9 ps. Slower port buffers would lift four of its five short
  paths over +6.1 ps, but the fifth input, `west_in[18]`, ends the wrap in
  `u_slice0`, which had +4.1 ps of flat setup in run grade-route-5 and
  +21.6 ps in run grade-route-6 (run grade-hold-3). Nine such cells slowed
  in a trial of the slice's ECO read +6.9 ps and more before routing, but
  +5.0 ps once legalised and routed, with the slice's setup down to
  +2.0 ps (run grade-hold-4), so the slice was left as it is.
- In the flow the scan enable is timed for hold alone: its tree to every
  scan flop with the hold delay that shift needs does not fit in 0.833 ns,
  and its setup repair stopped the incremental router (GRT-0228). Sign-off
  holds the enable constant in `func` and gives it 10 ns in `shift`.
- Flat timing reads the scan inputs into the slices about 11 ps worse for
  hold and 22 to 27 ps worse for setup than the top does through the
  slice's view. With both levels padding them for hold, flat setup missed
  by 14.7 ps in `func` (run grade-route-5). The top's flow now takes them
  30 ps later, and its ECO slows one cell of the six whose hold came out
  short, which left flat setup at +3.3 ps and hold at +9.0 ps (run
  grade-route-6).

The worst flat setup path (run grade-route-6, `func`, SS, in ps) is an
ingest data bit into I1, whose port carries the ingest hold repair:

```
                      515.0  936.6 v input external delay
     1    0.6   15.0    1.4  938.0 v ingest_data[14] (in)
     1    0.8   19.3   34.4  972.4 v hold12937/Y (HB1xp67_ASAP7_75t_R)
     1    0.9   36.8  109.4 1081.7 v input1459/Y (HB4xp67_ASAP7_75t_R)
     1    0.8   24.1   63.9 1145.6 v ingest_delay_10441/Y (HB2xp67_ASAP7_75t_R)
                            1149.0   data required time
                               3.3   slack (MET)
```

The slice's worst hold path (run grade-route-4, sign-off, `func`, FF, in
ns) runs from a west exchange input to lane 0's x-1 output register:

```
                              0.0150    0.1446 v input external delay
     1    0.8692    0.0068    0.0008    0.1454 v west_in[26] (in)
     1    0.9825    0.0058    0.0126    0.1580 v input1875/Y (BUFx2_ASAP7_75t_R)
     1    0.7027    0.0065    0.0131    0.1712 v _4357_/Y (AO21x1_ASAP7_75t_R)
                                        0.1663   data required time
                                        0.0049   slack (MET)
```

The grade's own checks, run in its copy on its layouts, pass at both
levels where they apply: `flat-timing`, `clock-tree`, `targets`,
`ir-drop`, `check-spares`, `check-identification`, `scan-shift`,
`four-state`, `check-bumps` and `check-top-floorplan` (runs grade-route-4
and grade-route-6). `make grade-handoff` writes the grade's package, and
`check-handoff-sdc` passes on it. Run release-10, the full `make signoff`
with the release bars from a clean checkout of `21f029f`, passed every step
for both releases (record `runs/release-10.rst`).

## Release 1.2.1

This section describes release 1.2.1 as it was released, before the repair
laid its top out anew (section Repair). Release 1.2.1 is commit `dfc5dc6`, signed off by run release-9 (records
`runs/release-9.rst` and, for its development in runs metal-1 to metal-27,
`runs/metal-1.rst`). It is release 1.2 with one read-only bit more,
`STATUS[3]` (`ERROR_ANY`, 1 while any bit of `ERROR` is set), and metal
revision 1, made the way a block takes a fix after its masks: in the top's
metal layers alone, from the spare cells and the revision ties that release
1.2 placed (specification, section Release 1.2.1 in metal). `make` still
builds releases 1.1 and 1.2 unchanged, and the change starts from release
1.2's routed top as `make` rebuilds it, whose final DEF equals run
release-8's by SHA-256. The connections are the committed list
`eco/error_summary_connections.txt`, applied by the stage
`metal-top-route` (`flow/erodium_smu/metal.tcl`). The RTL and bench
changes are the patches `eco/error_summary_rtl.patch` and
`eco/error_summary_bench.patch`, applied after release 1.2's.

| Figure | Release 1.2 (`d6fdcdf`, release-8) | Release 1.2.1 (`dfc5dc6`, release-9) |
|---|---|---|
| Sign-off at the release bars | SIGNOFF PASS, both levels; top 33 checks, 5 of 5 planted faults caught | SIGNOFF PASS, both levels; top 32 checks (no `rebuilt` list), 6 of 6 planted faults caught, `handoff_reference_spare` among them; own checks 17 of 17 |
| `ID` | 0x3D57_1200 | 0x3D57_1201, revision 1 read from the tie pairs |
| Top against release 1.2's routed top (frozen check): cells added, removed, resized, moved | | 1 (see below), 0, 0, 0 |
| Nets routed again (frozen check) | | 19 of 25,828 signal nets: the 16 that the list names, the tie nets of groups 1 and 3, and the net of the revision `TIELO` that bit 0 left; every other net's wiring is release 1.2's |
| Spares used at the top | none of 432 | 8 in groups 1 and 3: 3 `NOR2xp33`, 2 `NAND2xp5`, 2 `INVx1`, 1 `AOI22xp5`; 424 free |
| Revision ties used | | bit 0's `TIEHI` |
| Layers changed (`make check-masks`) | | 13: M1 to M7 and V1 to V6; nothing below M1, nor M8 and M9 |
| New bit's worst path to `core_read_data[3]` | | setup +565.1 ps at SS from `ERROR[1]`, hold +88.7 ps at FF from `ERROR[0]`, both through `spare_1_nand2_0`, `spare_1_nor2_0`, `spare_1_nor2_1` and `spare_1_aoi22_0` (flow timing, extracted) |
| Setup at SS: slice, top, flat | +12.6, +38.5, +34.7 ps | +12.6, +38.5, +33.1 ps |
| Register port crossing into `clk` (max delay 941.2 ps), flat at SS | +388.3 ps | +358.1 ps |
| Hold at FF: slice, top, flat | +6.1, +10.1 (10.104), +6.1 ps | +6.1, +10.1 (10.104), +6.1 ps |
| Top cell area | 2,246.3 um2 | 2,246.3 um2 |
| Top power at the workload | 408.8 mW | 408.8 mW |
| Top IR drop, sign-off and own check, VDD and VSS | 0.695, 0.809 %; 0.900, 1.095 % | 0.695, 0.809 %; 0.900, 1.095 % |

Flat setup at SS is 1.6 ps thinner on the same path, from `ingest_valid`
to an ingest clock gate, because the register that sets the ingest ports'
reference, the one whose clock arrives nearest the mean, is another in
release 1.2.1 (`u_slice2/out_data[361]`, 1.7 ps later than
`g_strip[6].u_ingest.in_data[95]`). The register port's crossing lost
30.2 ps on address bit 1, whose register now also drives a spare `NOR2`
of the new select. Both release 1.2 figures in these two rows come from
`make flat-results LAYOUTS=build/eco` on release 1.2's rebuilt layouts at
commit `dfc5dc6`.

The frozen check counts one added cell, the revision pair's `TIEHI`
(`u_reg_host.g_revision[0].u_tie.g_low.u_other`). It stands in release
1.2's layout at the same place, and the placement and base-layer items find
no change, but there none of its pins was connected, and the check does not
count such a cell (at release 1.2 it counted 632 added cells where the DEF
adds 640, these 8 `TIEHI` cells among them). An `except` entry naming it is
refused as matching no change, and the figure stays 1, so no entry is
kept. The metal stage's own comparison of every cell's name, master, place
and orientation finds no cell added, removed, moved or resized.

Routed in the whole layout with every other wire left to the router, the
change's nets kept 27 to 49 violations against untouched wires in the
register strip (runs metal-1 to metal-5). Every other net's wiring is now
held as special wiring while the listed nets are routed, and attached again
unchanged after (run metal-6). The router keeps no corner-to-corner spacing
against special wiring, and 8 corners of the new wires stood within 20 nm
of untouched wires, at the vias of the pins' access, which sign-off's
routing and DRC checks found (runs metal-7 and metal-23). Blockages, wider
held wires and routing other nets again did not clear them (runs metal-9 to
metal-21). The router does space its wires from routing obstructions, so
the held shapes within 5 um of the change's cells are also copied as
obstructions while it routes, and removed after: the corners are gone, with
0 router violations and no rule marker on a net routed again (runs metal-24,
metal-25 and metal-27).

## Release 1.2

Release 1.2 is commit `d6fdcdf`, signed off by run release-8 (record
`runs/release-8.rst`). It is the block's first functional change after
release, made as an ECO on release 1.1's routed layouts, which `make` still
builds from the same RTL and scripts (specification, section Release 1.2
ECO; runs eco-1 and eco-2). The RTL and bench changes are patches in
`eco/`, applied by `make eco-source` to a copy in `build/eco/source`.

- Register `0x07`, `ID`, reads 0x3D57_1200: block code 0x3D57, release 1.2
  and metal revision 0 (interface manual, section Identification). Each
  revision bit comes from its own tie cell with a tie of the other value
  abutting it, so that a change in metal alone can set any revision.
- Spare groups of 12 cells (two each of INV, NAND2, NOR2 and flops, an
  AOI22, an XOR2, a BUF and their tie) within 20 um of every logic cell in
  the slice and 40 um at the top, about 2 % of each level's cell area. Each
  spare flop stands where the routed M2 wiring leaves room for its M2
  obstruction, up to 8 um from its group.
- The top's changed logic was found by comparing the two synthesised
  netlists: 284 register inputs differ in structure, 32 in function (z3),
  and only those 32 cones were copied into the routed top.

| Figure | `smu_slice`, 1.1 | `smu_slice`, 1.2 | `erodium_smu`, 1.1 | `erodium_smu`, 1.2 |
|---|---|---|---|---|
| Cells added, removed, resized, moved (frozen check) | | 300, 0, 0, 0 | | 632, 66, 0, 0 |
| Added by kind (names new in the final DEF) | | 300 spares (25 groups of 12) | | 145 logic cells of the new select (31 INVx1, 25 OR3x1, 24 BUFx2, 20 OA211x2, 12 OA21x2, 12 NOR2x1, 8 NAND2x1, 8 AOI211x1, 5 others), 16 revision ties, 432 spares, 47 hold buffers |
| Nets routed again | | 88 of 10,122 (0.9 %) | | 835 of 25,821 (3.2 %) |
| Spare groups, cells, area, share | | 25, 300, 30.98 um2, 2.36 % | | 36, 432, 44.61 um2, 2.03 % |
| Spare reach, largest | at most 20 um | 16.4 um | at most 40 um | 22.6 um |
| Spare flops with their clock tied | | 2 of 50 | | 48 of 72 |
| Cell area | 1,314.8 um2 | 1,345.8 um2 | 2,191.6 um2 | 2,246.3 um2 |
| Setup at SS, sign-off | +12.4 ps | +12.6 ps | +38.5 ps | +38.5 ps |
| Hold at FF, sign-off | +6.1 ps (6.095) | +6.1 ps (6.109) | +10.1 ps (10.073) | +10.1 ps (10.104) |
| Flat timing of both levels: setup, hold | | | +33.7, +6.1 ps | +34.7, +6.1 ps |
| Power at the workload | 50.15 mW | 50.17 mW | 408.6 mW | 408.8 mW |
| IR drop, sign-off, VDD and VSS | 0.690, 0.675 % | 0.690, 0.675 % | 0.694, 0.809 % | 0.695, 0.809 % |
| IR drop, own check (vectorless) | 0.852, 0.833 % | 0.852, 0.833 % | 0.897, 1.092 % | 0.900, 1.095 % |

The slice's spare flops first shorted with routed M2 wiring that the ECO
had not touched, and the router held 214 to 235 violations however much of
the slice it routed again (run eco-1). Each spare flop is now moved after
the legaliser to the nearest site within 8 um where its M2 obstruction
meets no other net's wiring, and both levels route with no violation (run
eco-2). Read with the slice's new views, the top's start is thinner
in hold (9.3 against 10.1 ps in the flow's timing), so the top's hold
repair now aims at release 1.1's sign-off figure. Its 47 hold buffers brought the nets routed again at the
top to 3.2 %, over the 2 % aimed at: the router was given 539 nets (303 for
the new select, the ties and the spares, then 153 and 83 in the hold
repair's two rounds), and the others whose wiring changed are neighbours
that it moved to make room. The frozen check counts 632 added cells at the
top, 8 fewer than the 640 names that the final DEF adds to the start's,
among which are the 8 TIEHI cells of the revision pairs, with no pin
connected. The difference was not traced further.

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

`make handoff` builds the package of release 1.2.1 in
`build/metal/handoff`: release 1.2's slice and release 1.2.1's repaired top, listed
with each file's level, corner, mode, commit and SHA-256 in `MANIFEST.tsv`.
Release 1.2's own package is that of commit `d6fdcdf`.

| Level | Files |
|---|---|
| `smu_slice` | GDS (banks as empty cells), abstract LEF, Liberty at SS, TT and FF (one corner a session, no driving cell on `clk`), netlist, SPEF, spare-cell map (instance, cell, place, orientation, use, tied pins, and the net on each pin of a used spare) |
| `erodium_smu` | GDS with the slices merged, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, spare-cell map (no spare used), and the `ID` register's value with its fields (0x3D57_1201), the revision read from the layout's tie pairs |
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
design review table (`doc/design_review.rst`); the RTL, frozen at release
1.1, with release 1.2's identification register as a patch in `eco/`, and
the self-checking testbench, mutants and coverage at both levels; the
constraint sets of both levels in both modes, rebudgeted once from flat
timing; both levels from synthesis to GDS by `make`, with scan, clock trees
to a 90 ps clock-path limit, power grids, routing and an ECO stage at each
level; release 1.2's ECO on those layouts at both levels, with spare groups
of 12 cells, flops included, at both levels; the hand-off package with its
manifest, spare maps and constraints that load alone (`make handoff`); flat
timing across both levels with each slice instance's port slack;
the sign-off of releases 1.0, 1.1, 1.2 and 1.2.1 at the release bars at
both levels; release 1.2.1's RTL and bench patches with their coverage and
mutants, its change in metal as a committed list of connections applied by
a scripted stage, with its frozen, equiv, rtl and gatesim checks passing and
its layers compared with release 1.2's (`make check-masks`); the hand-off
constraints' reference registers, now functional registers at both levels,
with `make check-handoff-sdc` failing on a spare cell's pin; and the
project's 17 own checks on release 1.2.1, all passing (run release-9).
For speed grade 1200: its limits, specification section, RTL and bench
patches, configurations and constraints; release 1.2.1's inputs held by
their digests in CI, and the grade's bench held to release 1.2.1's but for
its identification, each check seen failing on a planted fault; both levels
laid out at 0.833 ns with SIGNOFF PASS at the release bars at each, the
lock, frozen, equiv, rtl and gatesim checks among them (run release-10); the one
rebudget from its first flat timing (runs grade-flat-1 and grade-route-4);
flat timing met in all eight instances and both modes, every spare flop
clocked, the revision pairs reading 0x3D57_1300 from the layout, and the
grade's hand-off package (run grade-route-6).
For the derivative H128: its limits, specification section, interface and
integration sections and design review rows D1 to D5; RTL and bench
patches with a 64-entry bank model, heights of 129 to 256 mapped into 1 to
128 and its own tests of 1, 2, 3, 127 and 128 rows, the reserved `SHAPE`
bit and the `ID`, held to release 1.2.1's bench by `make check-h128-bench`;
every input of releases 1.2.1 and 1.3 held by its digest in CI; both
levels laid out at release 1.2.1's widths and pin places with SIGNOFF PASS
at the release bars at each (run h128-route-2); the one rebudget from its
first flat timing (run h128-flat-1); flat timing met in all eight
instances and both modes; every own check passing on its layouts, and its
hand-off package.
For the repair of releases 1.2.1, 1.3 and 1.4: both mends in the RTL, a
bench test and a reset-race simulation that each fail on the old RTL, with
a planted fault; the three tops laid out anew from the repaired RTL beside
their unchanged slices; SIGNOFF PASS at the release bars at all six levels,
flat timing met in all eight instances and both modes for each release,
every own check passing, and the three hand-off packages (run repair-2).

Open:

- The ingest hold repair's quarter of release 1.0's area, listed in
  `tb/pending` (31 % reached).
- Speed grade 1200: the slice's hold at FF is +4.9 ps, under release
  1.2.1's +6.1 ps, on five west exchange inputs, after four attempts
  (`tb/pending`); release 1.3 is released with it listed.
- The clean release run from a fresh clone, one `make signoff` with the
  release bars that builds releases 1.2.1, 1.3 and 1.4 side by side and
  signs off all six levels, has not been run on the repaired releases, so
  no rebuild's final DEF digests are compared (`tb/pending`). Run repair-2
  ran that target with the release bars in the development build folder,
  whose layouts it reused.

Weaknesses:

- Release 1.2.1's repaired top is a new base, not a change in metal of
  release 1.2's top, so it needs every mask of the top again.
- The north strip has no clock tree, so the spare groups there keep their
  two flops on clock leaves in the south strip, about 120 um from the rest
  of their group, at all three repaired tops. In the slice a spare flop can
  stand up to 8 um from the rest of its group, where the routed M2 wiring
  left room for it (run eco-2).
- The slice's hand-off constraints now count their port budgets from
  `s2_data[88]`, the functional register nearest the mean arrival, 0.25 to
  0.51 ps off the mean, while sign-off's own helper still takes the spare
  flop `spare_24_dff_0`, 0.2 to 0.3 ps from it.
- Hold margins are thin: +6.1 ps in the slice and +6.1 ps in flat timing,
  on the slice's paths into its output registers, and +10.8 ps at release
  1.2.1's top, +10.7 ps at the grade's and +10.5 ps at the derivative's,
  with the 10 ps uncertainty in (run repair-2).
- Flat setup at SS is thinner on the repaired tops: +11.8 ps for release
  1.2.1 (+33.1 ps before the repair) and +6.9 ps for the grade, both on
  ingest paths. Flat timing reads the ingest paths about 12 ps thinner than
  sign-off reads them at the top through the slices' views, and the grade's
  top ECO holds them to 20 ps of flow setup by one LVT cell each (run
  repair-2).
- Four weaknesses of the repair's verification (*Verification*): a load one
  cycle earlier also passes every bench run; no run starts a stream behind
  `FLUSH_PARTIAL` with rows still in the pipeline; `reset-race` passes on
  the repaired RTL only as long as sign-off times the reset net within a
  period; and below 250 MHz of `clk`, `reg_rst_n` must stay low longer than
  40 ns.
- The ingest paths still hold 1,030 repair cells of 73.41 um2 and the
  port buffers' 29.86 um2 of excess, 31 % of release 1.0's repair
  (release-4), because the ports' 0 ps hold budget counts from a reference
  register with no reconvergence credit (specification, section Ingest
  hold).
- Release 1.1's fill stage gives 100 registers (release-4) the RVT cell of
  their kind to hold the paths that its ECO's reroute left under 10.5 ps,
  and the flow repairs the top's core scan inputs 15 ps deeper than their
  budget, because flat timing read one of them 14.8 ps thinner than the top
  did through the slice's view (top-route-7).
- The project's own IR-drop check rests on vectorless power, not the
  workload (56.2 mW a slice and 458.7 mW at the top; 0.852 % and 1.095 %
  at worst, release-8); sign-off's IR check takes the workload's power.
- The DRC deck samples windows: 36 of 72 in the slice, 138 of 686 at the
  top (run repair-2).
- The banks have a typical view only, so their arcs and power are
  estimates at every corner, and their arcs derated by 10 %.
- The `shift` hand-off files hold the scan enable at the scan flops, so an
  OpenSTA session times the clock gates' enable pins as well: 6 endpoints
  more than sign-off in the slice and 16 more at the top (release-4).
- The lock check applies only where the locked files stand beside the
  checkout, as in release-9; a clean checkout alone, as in CI, reads it as
  not applicable.
- `make check-spares` judges the spares' count, share, reach, ties,
  dont_touch and clocking, not whether a given fix can be built from the
  spares within reach, nor that every group holds its flops.
- Speed grade 1200's slice lists no planted fault, so its sign-off faults
  check had nothing to judge in run release-10.
- The derivative keeps its own copies of release 1.2.1's scripts where one
  must work otherwise (the slice's floorplan, grid, global route and ECO,
  the top's grid, the floorplan check), because release 1.2.1's files are
  held by their digests. A fix in one of release 1.2.1's scripts does not
  reach the derivative's copy of it. The derivative's top ECO is also
  release 1.2.1's since the repair, so a change to it moves both tops.
- In the derivative's flat timing, `u_slice0`'s `cfg_west_boundary` uses
  291.9 ps of the outside against its 260 ps budget: it comes straight
  from a register at the top's centre, not from the I2 copy under the
  slice, and the rebudget's first flat timing read 122.4 ps for the group.
  Flat timing has +264.1 ps on it, so the budget holds only with the
  slice's own margin (run h128-route-2).
- The derivative's flat hold is +8.0 ps in `shift` (run repair-2).
- The derivative's slice has 15.0 % SLVT cells, twice release 1.2.1's
  7.1 %, from the ECO's setup repair by threshold voltage.

## Using it

The flow needs the installed tools only: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`, and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make test` | the test command: model check, bench, coverage and mutants at both levels, the slice through global placement with its checks, `signoff run --early` on both levels, for release 1.2.1, speed grade 1200 and the derivative H128, with the release input lists and the grade's and derivative's bench checks |
| `make final slice-views` | the slice from synthesis to GDS and its views for the top |
| `make eco-slice` | release 1.2's slice: release 1.1's routed slice with its spare groups, and its views, in `build/eco/smu_slice` |
| `make metal-top` | release 1.2.1's top: the copy in `build/metal/source` (the RTL with release 1.2's and 1.2.1's patches) and the top from synthesis to GDS with its views against release 1.2's slice, in `build/metal/erodium_smu` |
| `make handoff` | the hand-off package in `build/metal/handoff` (release 1.2's slice, release 1.2.1's top), with `MANIFEST.tsv`, its constraints read back by `make check-handoff-sdc` |
| `make signoff` | releases 1.2.1, 1.3 and 1.4 from a clean checkout, side by side on cores of their own, then `signoff` on all six levels and the project's own checks; `SIGNOFF_FLAGS=--release` runs the release bars |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make clock-tree`, `make targets`, `make ir-drop`, `make check-spares`, `make check-identification`, `make check-bumps`, `make check-handoff-sdc` | the project's own checks on release 1.2.1, whose slice is release 1.2's (`DB=` or `LEVEL=` choose the level) |
| `make reset-race` | a core reset in mid-read with the request synchronizer taking it late, on release 1.2.1's RTL (`RESET_RACE_FILES=` for another release's copy) |
| `make eco-pictures` | the slice's cells with its spare groups ringed |
| `make ingest-hold` | the hold figures of the top's ingest paths, strip by strip, on its final layout at FF and SS |
| `make metal-synth` | release 1.2.1's top's own logic with the slices as black boxes, in its copy |
| `signoff run signoff/smu_slice.toml` | sign-off of the slice (and `signoff/erodium_smu.toml` for the top) |
| `make grade-layouts` | speed grade 1200: the copy in `build/grade_1200/source` and both levels to GDS with their views, in `build/grade_1200` |
| `make grade-handoff` | the grade's hand-off package in `build/grade_1200/handoff`, after its flat timing, spares and identification |
| `make check-release-inputs`, `make check-grade-bench` | the inputs of releases 1.2.1 and 1.3 against `release_1.2.1.sha256` and `release_1.3.sha256`, and the grade's bench against release 1.2.1's |
| `make -C build/grade_1200/source LAYOUTS=build TARGET` | any own check above on the grade, in its copy (as `scripts/signoff.sh` runs them) |
| `signoff run signoff/smu_slice_1200.toml` | sign-off of the grade's slice (and `signoff/erodium_smu_1200.toml` for its top) |
| `make h128-layouts` | the derivative H128: the copy in `build/h128/source` and both levels to GDS with their views, in `build/h128` |
| `make h128-handoff` | the derivative's hand-off package in `build/h128/handoff`, after its flat timing, spares and identification |
| `make check-h128-bench`, `make check-h128-pins` | the derivative's bench against release 1.2.1's, and every pin of its layouts against release 1.2.1's places |
| `make -C build/h128/source LAYOUTS=build TARGET` | any own check above on the derivative, in its copy (as `h128/signoff.sh` runs them) |
| `signoff run signoff/smu_slice_h128.toml` | sign-off of the derivative's slice (and `signoff/erodium_smu_h128.toml` for its top) |

Build results go to `build/`. Stages are redone when the content of their
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets and power
- `doc/interface.rst`: ports, registers and every rule seen at them
- `doc/integration.rst`: what chip integration reads first
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/verification.rst`: the bench runs, mutant survivors and own checks
- `runs/`: the table of runs and a record of each run that decided something
