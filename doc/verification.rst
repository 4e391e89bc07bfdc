Verification
============

The top-level testbench ``erodium_smu_tb`` drives ``erodium_smu`` at its
ports and checks it against a reference model of the interface manual that
runs inside the bench. It was written from the specification and the
interface manual alone. Release 1.2's bench is release 1.1's with the patch
``eco/id_register_bench.patch``, applied with the RTL patch to the copy in
``build/eco/source``. Release 1.2.1's bench adds
``eco/error_summary_bench.patch`` in a copy of its own, ``build/metal/source``.
Every cycle it compares ``out_valid`` and all 7,168 bits of ``out_data`` with
the model, checks that ``out_data`` holds while ``out_valid`` is low, and
checks the register handshake. No ``reg_ack`` may
rise without a request, nor during a core reset for a request raised after
``rst_n`` fell, and ``reg_rdata`` may change only when a read completes. A
wrong ``ID`` is reported field by field, against metal revision 1 in release
1.2.1. ``scan_out`` is
not checked, because the stitched netlist drives it from the chains. The bank model stops a run with a failed assertion on a
read and a write of one address at one edge. The slice is tested where it
stands, in all eight places.

``model/smu_model.py`` is the reference model in Python. It prints the
specification's worked example, checks that the eight words of every row and
parity lie in eight different banks, and runs the banked datapath against the
stencil definition for heights 1 to 9, 255 and 256. In release 1.2 it also
holds the register map with ``ID`` and a register-read function, and checks
that ``ID`` reads 0x3D57_1200 field by field after reset, during a stream
and after a partial flush, and that 0x08 to 0xFF read 0. In release 1.2.1
``ID`` reads 0x3D57_1201, and the model also checks ``ERROR_ANY`` against
``ERROR`` for each of the seven values with an error set, as the bits are
cleared one at a time in either order, all at once and by reset.

Runs
----

===========================  =====================================================
Run                          Content
===========================  =====================================================
``workload``                 back-to-back tiles of one stream, periodic and not,
                             flush at the end; prints throughput and latency
``heights``                  heights 1, 2 and 3, back to back and with bubbles
``tall``                     height 256 with bubbles
``boundaries``               periodic and boundary tiles, depths 1 and 2,
                             several boundary values
``streams``                  flush and a second stream with another shape and
                             boundary started as soon as allowed; configuration
                             written during a stream; ``ENABLE`` written while
                             idle and cleared mid-stream at several cycles
``drops``                    rows during a flush and while disabled, error bits,
                             flush of an incomplete plane, of no stream and of a
                             one-plane stream
``core_reset``               ``rst_n`` alone at its minimum length in mid-traffic
                             and in each ``reg_clk`` cycle of a read and of a
                             write, with a row and a transfer in the first cycle
                             after it and ``ID`` read after each reset, and three
                             ``ID`` reads requested 0, 1 and 2 ``reg_clk`` cycles
                             into a core reset of 120 ns
``reg_reset``                ``reg_rst_n`` alone, likewise, with ``ID`` read after
                             each reset
``both_resets`` (two seeds)  both resets together at their minimum length from a
                             random point of random traffic, ``ID`` read after
                             them
``registers``                reset values, read and write of every register,
                             unused bits and addresses, and ``ID`` written with
                             0xFFFF_FFFF, 0 and a random value while a stream is
                             active, and read with registers 0x00 to 0x06 after
                             each write, all unchanged
``random``                   random shapes, stream endings and register traffic
===========================  =====================================================

Release 1.2 keeps the twelve runs, which took about 1.5 s of Verilator time
together in release 1.1. Every run that reads all registers reads 0x00 to
0x07, ``ID`` among them. The 120 ns core reset of ``core_reset`` is three
times the minimum, so that a ``reg_ack`` raised too early would fall inside
it.

In release 1.2.1 the runs that raise each of the three errors (``drops``,
``registers`` and ``random``) and the runs of a single reset (``core_reset``
and ``reg_reset``) read ``STATUS`` after every other register access. The
register model expects ``ERROR_ANY`` to be the OR of its error bits. It
accepts either value only while no error bit is known to be set and one is in
doubt, as for an error that arrives while a clearing write is in flight.
``reg_reset`` holds ``DROP_DISABLED`` across its resets with a transfer and
clears it before the three without one. It ends with a register reset after a
read of nonzero data and 8 idle ``reg_clk`` cycles, in which ``reg_rdata``
must stay 0. ``registers`` raises the three errors twice more, writes
``STATUS`` with all ones and with 0 while they are set, and clears them from
bit 0 up, then all at once with a single write. Every ``STATUS`` read is
compared in all 32 bits. Each of these five runs prints its counts of
``STATUS`` reads, clearing writes and resets in ``NOTE ERROR_ANY`` lines.
With these reads the twelve runs take 2 to 3.5 s of Verilator time together.

The bench patch ``eco/repair_bench.patch``, applied after release 1.2.1's,
moves the bench's model to the repaired design and adds one test. The
model loads the active copy in the cycle in which the last row is in the
output register, takes the core reset at the third ``clk`` edge after
``rst_n`` falls (rows due up to then must come out whole and correct, and
none after), and clears ``reg_ack`` and ``reg_rdata`` from the third
``reg_clk`` edge of a register reset, judging a transfer that completes at
the first two edges like any other. At the end of ``streams``, six streams
are each started in the cycle of the last flush row's output, with a shape
and boundary written during the stream before (heights 3, 1, 128, 5, 2 and
4 to 40), and are checked stencil by stencil with ``ACTIVE_SHAPE`` and
``ACTIVE_BOUNDARY`` read. On the old load condition ``streams`` fails at the
first of them, and on the old asynchronous synchronizer ``core_reset``,
``reg_reset`` and ``both_resets`` fail. A load one cycle earlier still
(with the last row in S4) passes every run, since the slices read the
registered copies a cycle later, and no run starts a stream behind
``FLUSH_PARTIAL`` while rows are still in the pipeline.

``make reset-race`` (``tests/reset_race_tb.sv``, Icarus) runs a read of
``BOUNDARY`` with a core reset of 40 ns falling 0 to 31 ns after the
request's first ``clk`` edge, in 40 ps steps (776 cases). It models a reset
net that reaches the request synchronizer 470 ps after the acknowledge flop:
at an edge less than 470 ps after the domain reset rose, the
synchronizer's flops take their non-reset values. It fails when
``core_read_data`` changes while the core is in reset, when the read returns
anything but the value from before the reset or, for a repeated access, 0,
and when either domain reset changes between edges of its clock. On the old
synchronizer 375 of 776 cases fail. The model never acts on the repaired
one, so its pass rests on sign-off's timing of the reset net within a
period.

Results
-------

The function checks of run release-8 give these results for release 1.2, as
items passed or mutants caught:

======================  ==================  ======================
Check                   ``erodium_smu``     ``smu_slice``
======================  ==================  ======================
design                  14 of 14            14 of 14
bench                   16 of 16            15 of 15
coverage, lines         100 % (285 of 285)  100 % (76 of 76)
coverage, branches      100 % (98 of 98)    100 % (18 of 18)
mutants, all modules    28 of 30            29 of 30
mutants, control logic  17 of 20            19 of 20
======================  ==================  ======================

Release 1.2.1's function checks (lock, design, bench, coverage and mutants)
give the same results at both levels, with the same survivors (run
release-9).

Mutants
-------

``signoff`` draws 30 mutants over all modules and 20 more in control logic at
each level. The survivors of the draw at commit ``92ef47a`` are listed here
with the reason that no test catches them, and release 1.2's draw (run
release-8) leaves the same ones. Each changes no output under any
sequence that the interface manual allows.

=====  ========================================  ===================================================
Level  Mutant                                    Reason
=====  ========================================  ===================================================
top    ``host_request`` stuck at 1 in the set    The acknowledge is high only after a request, so
       term of ``wait_drop``                     the term differs only with a stale acknowledge,
                                                 which a register reset of the minimum length
                                                 clears first.
top    reset of the sequencer's ``last_plane``   The flag is read only by emitting slots, and the
       lost                                      first plane of every stream loads it first.
top    load condition of the command flops       The registered request lags the pins by one
       inverted                                  ``reg_clk`` cycle, and the host holds the command
                                                 stable, so the flops hold the same value either
                                                 way while the core samples them.
top    ``~ack`` stuck at 1 in the request start  A new request meets a high acknowledge only after
                                                 a register reset shorter than the minimum.
top    ``command_write`` stuck at 0 in the       The core's read-data register also loads on
       read-data load                            writes, but the ``reg_clk`` side copies it only on
                                                 reads.
slice  ``!s1_last_row`` stuck at 1 in the y+1    The extra bank read in the last row is replaced by
       read enable                               the boundary value and meets no write.
slice  reset of ``s3_emit`` lost                 Its inputs are reset, so it clears one cycle into
                                                 a reset that lasts at least 40 cycles.
=====  ========================================  ===================================================

The first of these could be caught by a register reset shorter than the
minimum, which the interface manual does not allow, so no run makes one.

Own checks
----------

These scripts cover what ``signoff`` does not.

========================  ==================================================================
Make target               Check
========================  ==================================================================
``ci-place``              the placed slice has no unconstrained endpoint, no constraint that
                          matches nothing, no illegal macro and no unconnected supply pin, in
                          both modes (``scripts/check_place.tcl``)
``check-floorplan``       utilization, bank orientation and channel facing, keep-outs, pin
                          sides and heights, routing layers (``scripts/check_floorplan.tcl``)
``check-top-floorplan``   on the placed top: slice placement, channels, strip cells under
                          their slices, each slice's ingest and scan ports under it and its
                          outputs above it, routing layers (``scripts/check_top_floorplan.tcl``)
``scan-shift``            traces every chain of a database's netlist and shifts an
                          alternating pattern and a walking one through it in Icarus with the
                          kit's cell models; at the top it follows each chain through the
                          slice instances' own chains in the slice's netlist and shifts both
                          netlists together (``scripts/scan_shift.py``)
``four-state``            a four-state Icarus run of the RTL in which ``out_valid``,
                          ``reg_ack``, ``reg_rdata`` and ``scan_out`` are never unknown after
                          both resets (``tests/four_state_tb.sv``)
``flat-timing``           both levels' final netlists with the top's SPEF and each slice
                          instance's SPEF by path, in ``func`` and ``shift`` at SS and FF, with
                          each slice port's flat slack in all eight instances, the wraps, and
                          the outside delay that each port group uses; fails on any negative
                          slack, and where the budgets after the rebudget in
                          ``constraints/smu_slice_budgets.tsv`` are not those of the slice's
                          sign-off configuration and constraints
                          (``scripts/flat_timing.tcl``)
``clock-tree``            insertion delay, skew and the worst slew over every pin of each
                          clock tree on a level's final layout, in both modes at SS, TT and
                          FF; fails where a pin exceeds a clock-path slew limit that the
                          constraints set (``scripts/clock_tree.tcl``)
``targets``               utilization, SLVT share and channel widths of a level
                          (``scripts/targets.tcl``)
``check-bumps``           the top's bump list in its sign-off configuration against the one
                          that its grid stage wrote, point by point as parsed values; fails
                          when either file is missing or does not parse
                          (``scripts/check_bumps.py``)
``handoff``               writes ``MANIFEST.tsv`` with each hand-off file's level, corner,
                          mode, commit and SHA-256, and fails when a listed file is missing
                          or empty (``flow/erodium_smu/top.mk``)
``check-handoff-sdc``     reads each constraint file that the hand-off manifest lists in a
                          plain OpenSTA session with the package's netlist and views and the
                          kit's Liberty at SS, and prints the endpoints that it times; fails
                          on a line that does not read, on any message while reading, on a
                          data port without ``-min`` and ``-max`` delays, rise and fall,
                          against a reference pin, on a reference pin of a spare cell (in
                          the package's spare map or named ``spare_*``), on a missing
                          spare map, on a register clock pin without a rising
                          and a falling clock arrival, on an unconstrained endpoint, and
                          unless the manifest lists one file for each level and mode
                          (``scripts/check_handoff_sdc.tcl``)
``ir-drop``               static IR drop of each rail on the slice's final layout, with its
                          M6 supply pins as the voltage sources and the power of the TT views
                          at a vectorless activity of 0.5 transitions a cycle on every input
                          but the clock and the scan enable; fails above the slice's IR-drop
                          limit. It checks the grid beside the power and IR checks of
                          ``signoff``, which take the power of the bench's workload
                          (``scripts/ir_drop.tcl``)
``ir-drop``               with ``LEVEL=erodium_smu``, the same on the top's final layout,
                          fed at the bumps of the top's sign-off configuration, each of
                          which must lie on an M9 strap of its rail, with every slice
                          instance at the total power that the slice's run measured and M8
                          and M9 at the resistance of the platform's extraction rules;
                          fails above the top's IR-drop limit and when the slice's power
                          is missing (``scripts/ir_drop.tcl``)
``check-spares``          the spare groups, cells and area of each level's final layout (or
                          of the level that ``LEVEL`` names), their share of the
                          standard-cell area and the largest distance from a logic cell to
                          the nearest group, written with the spare map, and the count of
                          used spares by cell. A spare is used when its output is connected,
                          and a ``TIELO`` when its net reaches beyond its group. It fails
                          when there is no spare, the share is outside 1.5 to 3 %, the
                          distance exceeds the level's radius, a spare is not dont_touch, an
                          input of a free spare is unconnected or off its group's tie net,
                          a free spare flop's clock is off the ``clk`` tree, an input of a
                          used spare has no driver or the output of a used spare has no
                          load (``scripts/check_spares.tcl``)
``check-masks``           every GDS layer and datatype of two top layouts, release 1.2's
                          and release 1.2.1's by default, compared by the XOR of the top
                          cell's flattened shapes and named by the platform's layer
                          properties, written to ``masks.tsv``. It fails when a layer that
                          is not a metal or via from M1 and V1 up differs, when a file does
                          not read or has other than one top cell, and when a layer has no
                          name (``scripts/compare_masks.py``)
``check-identification``  the metal revision of ``ID`` read from the top's final layout, each
                          bit from the tie of its pair that drives a net with loads, written
                          with the register's fields and value. It fails when a bit lacks
                          its pair of one ``TIEHI`` and one ``TIELO``, when a pair is not
                          dont_touch, not abutted or has not exactly one driving tie, and
                          when the revision differs from ``ID_REVISION`` of the RTL package
                          (``scripts/identification.tcl``)
========================  ==================================================================

In release 1.2 the checks read the ECO's final layouts, except
``ci-place``, ``check-floorplan``, ``check-top-floorplan`` and
``check-bumps``, which judge stages that the ECO keeps from release 1.1.

Each check was seen to fail on a deliberately damaged input. One such input
for every check is planted again at each release. The sign-off
configurations list them as faults, with their scripts and patches in
``tests/faults``, and ``signoff run --release`` requires each check to pass
on a clean copy of the project and its build and to fail with its message on
the damaged copy. The times are those of the check on the damaged and on the
clean copy in run release-4 on three cores, except for
``check-handoff-sdc``, whose times are of the check run alone on the
damaged and the clean hand-off.

=======================  =============================  ==================================================  ========
Check                    Fault                          Damaged input                                       Time (s)
=======================  =============================  ==================================================  ========
``ci-place``             ``bank_supply_open``           placed slice, the ``VDD`` pin of bank 5 off its     11 / 22
                                                        net
``check-floorplan``      ``bank_flipped``               slice after repair, bank 2 turned to ``R0``         1 / 1
``check-top-floorplan``  ``scan_pin_center``            top after repair, ``scan_in[0]`` moved to the       8 / 9
                                                        middle of the south edge
``scan-shift``           ``scan_enable_low``            routed slice netlist, the scan enable of the flop   17 / 17
                                                        of ``out_data[100]`` tied low
``four-state``           ``reg_ack_reset``              RTL, the reset of ``reg_ack`` removed               2 / 2
``flat-timing``          ``wrap_net_resistance``        top SPEF, the first net of the wrap from            195 / 193
                                                        ``u_slice7``'s ``east_out[0]`` at 100 times its
                                                        resistance
``clock-tree``           ``clock_slew_limit``           slice ``func`` constraints, a clock-path slew       29 / 29
                                                        limit of 20 ps
``targets``              ``slvt_everywhere``            routed slice, every cell swapped to SLVT            1 / 1
``ir-drop``              ``slice_straps_cut``           routed slice, the VDD straps of M6 across the       25 / 25
                                                        lower bank row removed
``check-bumps``          ``bump_moved``                 the top's list of feed points as its grid stage     1 / 1
                                                        wrote it, the first VDD point moved 3 um along x
``check-handoff-sdc``    ``handoff_reference_renamed``  the top's ``func`` constraints for integration,     14 / 21
                                                        the core clock's reference register renamed
``check-handoff-sdc``    ``handoff_reference_spare``    the slice's hand-off constraints with their port    not timed
                                                        budgets counted from a clocked spare flop of the
                                                        slice's spare map
=======================  =============================  ==================================================  ========

In run release-4, as in release-3, every planted fault made its check fail
with its message. In run release-5, 10 of the 11 did. The build of
``slvt_everywhere`` failed there, because the spares' dont_touch refused its
swap to SLVT (ODB-0368), so the faults check could not judge it. The build
now lifts dont_touch first, and in run release-8 all 11 planted faults,
``slvt_everywhere`` among them, made their checks fail with their
messages. In run release-9, on release 1.2.1, all 12 did, the new
``handoff_reference_spare`` among them.
``check-spares``, which release 1.2 adds, was seen to fail on release 1.1's
layouts, which hold no spares (``no spare cells``), and on a spare NAND2
input taken off its tie (``1 inputs untied``). With used spares, it was
seen to fail on release 1.2's top with one spare NAND2 input moved to a
logic net and its output open (``1 inputs of free cells off the tie, half
used``), and with another NAND2 used with one input unconnected and its
output on a net without a load. ``check-masks`` was seen to fail on release
1.1's top against release 1.2's, on which 11 layers below M1 differ, and on
release 1.2's top against a copy with one shape on layer 200/0, which has
no name. It passes on release 1.2's top against itself and against a copy
with one M3 shape added. ``check-identification`` was
seen to fail on release 1.1's top, which holds no revision ties, and on a
scratch top whose bit 5 ties stood one site apart or whose bit 0 was driven
by its TIEHI.
In release-1, ``slice_straps_cut`` could not be judged, because the IR-drop
check then failed on the clean copy too (1.006 % on the slice's VDD).

The other damaged inputs on which the checks were seen to fail are not
planted at a release. They are a misspelt port in the SDC and a bank off its
site (``ci-place``), an exchange pin moved south (``check-floorplan``), a
scan connection cut, a top netlist with one scan input moved to another net
and a top netlist with a slice's ``scan_out`` cut (``scan-shift``), flat
timing tables with one negative slack and a budget table with ``west_in`` at
690 ps where the configuration has 695 (``flat-timing``), one VDD strap of
the slice removed (``ir-drop``, 1.002 % on VDD), a bump list with a single
VDD bump, a top layout with the VDD pin of ``u_slice3`` off its net and one
without four VDD straps of M9 near the middle (``ir-drop`` at the top), and
a hand-off with one flat timing report emptied (``handoff``), and hand-off
constraints with a misspelt port pattern, an unknown command, the stencil
outputs' ``-min`` budget deleted and the reference pin dropped from the
reference (``check-handoff-sdc``). The same check fails on release 1.0's
``shift`` files, which hold ``scan_en`` at its port (1,800 of the slice's
1,821 register clock pins without a clock arrival and 4,338 unconstrained
endpoints, and 2,048 of 2,691 and 4,096 at the top). The hand-off check is not planted at a
release because ``make handoff`` copies about 1 GB of views each time. The slice
constraints are inputs of its placement stage, so a damaged SDC would place
the slice again before ``ci-place`` runs, and that check is tested on a
damaged database instead. The top's shift takes about 3.5 minutes on each
copy, so the release tests the scan check on the slice's netlist. The flat
timing tables are written by the check itself, so its release fault damages
the top's SPEF instead. The top's floorplan check also fails on the layout
of top-route-3, whose slice chain ports sit in the center window
(``scan_in[0] at x = 248.316 um, not at slice 0``).

The scan check found both slice chains whole at placement and on the routed
slice (907 and 906 stages), and all 18 of the top's chains whole on the
routed top: 16 through one slice chain each and the top's own chains of
2,598 flops on ``clk`` and 77 on ``reg_clk``. At the top the shift runs as
up to three simulations, each holding the clocks of the slices that it
does not check. A chain cut into a closed loop is reported as flops in no chain,
without naming the chain. These are release 1.1's chains. Release 1.2's
spare flops are plain ``DFFHQNx1`` cells outside every chain, and the check
counts scan flops only. The four-state run drives idle inputs only, so a
flop that reloads every cycle from an unreset source is not exercised.

On the layout of slice-signoff-3 the IR-drop check put the slice at
56.3 mW, 5.85 mW of it in each bank, with a worst drop of 0.85 % on VDD and
0.83 % on VSS, both at the banks. Without the M6 strap of VDD that crosses
the middle of the lower bank row, the drop on VDD reached 1.002 %, so the
grid has little margin over the banks. On slice-route-3, whose tree put
each bank's clock buffer in the middle of the bank channel, it read
1.006 % on VDD at 56.2 mW. On slice-route-4, with those buffers on the
channel's VDD strap, it reads 0.852 % on VDD and 0.833 % on VSS at
56.0 mW. At the top (release-4), with 9.2 mW in the top's own cells and
each slice at the slice's 56.0 mW, 457.3 mW in all, the worst drop is
0.90 % on VDD and 1.09 % on VSS. This power is an estimate and not the
testbench workload. Sign-off's own power and IR checks take the workload:
50.15 mW and 0.690 % on VDD, 0.675 % on VSS in the slice, 408.6 mW and
0.694 % on VDD, 0.809 % on VSS at the top (release-4). These are release
1.1's figures, and release 1.2's are given in the integration notes
(*Erodium-SMU integration*, section Power).

Release 1.2 ECO
---------------

Release 1.2's layouts are an ECO on release 1.1's (*Erodium-SMU
specification*, section Release 1.2 ECO). The ECO finds the changed logic
with its own comparison of the two synthesised netlists, and sign-off
judges the result independently with these checks:

========  ================================================================
Check     On release 1.2
========  ================================================================
frozen    each level's final layout against release 1.1's
          (``build/<level>/final.odb``), keeping ports, pins, pin order,
          outline and placement at both levels and the logic of the slice.
          The exceptions are the cells that the ECO removed at the top,
          and at the slice the spare flops, which the logic check counts
          as added registers.
equiv     the final netlist against ``files.synth``, which at the top is
          the resynthesised netlist of the patched RTL, so the patched
          layout is proved equal to release 1.2's synthesis. The slice's
          ``files.synth`` is release 1.1's, because its RTL is unchanged.
rtl       the final netlist against the design files, which name the
          patched copy in ``build/eco/source``
gatesim   every bench run of release 1.2 on ``files.synth`` and on the
          final netlist
========  ================================================================

The ECO stage writes the top's removed cells as the frozen check's
exceptions. Release 1.2's sign-off configuration of the top read them from
``signoff/erodium_smu.removed.toml``, and ``make signoff`` compared that
file with the one that the ECO stage wrote, so that the exceptions were
those of the layout signed off. Release 1.2.1's configuration starts from
release 1.2's layout and needs neither, so the file is no longer kept. Both levels' spare checks and
the top's identification check run beside sign-off (Own checks, above).

=================  =======================  =====================
Figure             ``smu_slice``            ``erodium_smu``
=================  =======================  =====================
cells added        300                      632
cells removed      0                        66
cells resized      0                        0
cells moved        0                        0
nets routed again  88 of 10,122             835 of 25,821
=================  =======================  =====================

The figures are the frozen check's, from run release-8. Runs eco-1 and
eco-2 hold the ECO's development.

Release 1.2.1 in metal
----------------------

Release 1.2.1 changes the top in metal alone (*Erodium-SMU specification*,
section Release 1.2.1 in metal). The slice keeps release 1.2's layout, views
and sign-off configuration. At the top:

========  ================================================================
Check     On release 1.2.1
========  ================================================================
frozen    the final layout against release 1.2's (``build/eco/erodium_smu/
          final.odb``), keeping ports, pins, pin order, outline,
          placement, base layers (the same cells in the same places, fill
          too) and clock tree, with no exception, and holding the wiring
          of M8 and M9 unchanged. The ``layers`` key names layers whose
          wires, vias and fill must not change: a short run of the frozen
          check alone with M2 named failed on the change's new vias.
equiv     the patched netlist against ``files.synth``, the resynthesised
          netlist of release 1.2.1's RTL
rtl       the final netlist against release 1.2.1's RTL in
          ``build/metal/source``
gatesim   every bench run of release 1.2.1 on ``files.synth`` and on the
          final netlist
========  ================================================================

Beside sign-off, ``make check-masks`` compares release 1.2's and release
1.2.1's top GDS layer by layer and fails on a change below M1, ``make
check-spares`` holds the used spares to their own rules and the free ones
to the old, and ``make check-identification`` reads revision 1 from the tie
pairs.

=================  ================================================
Figure             ``erodium_smu``
=================  ================================================
cells added        1 (see below)
cells removed      0
cells resized      0
cells moved        0
nets routed again  19 of 25,828 signal nets: the 16 that the list names, the
                   tie nets of groups 1 and 3, and the net of the
                   revision ``TIELO`` that bit 0 left
layers changed     M1 to M7 and V1 to V6 (13)
=================  ================================================

The figures are the frozen check's and ``make check-masks``'s, from run
release-9, ``make signoff`` with the release bars from a clean checkout of
``dfc5dc6``, which gave SIGNOFF PASS at both levels with every own check
passing and every planted fault caught (run metal-27, on the working tree,
gave the same figures). Up to run metal-23 the top's
routing and DRC checks failed on 8 corner-to-corner spacings of 20 nm
between the change's new wires and untouched wires (M2.S.6 and M3.S.6 in
the deck's sampled windows), because the router keeps no such spacing
against the special wiring that holds the untouched nets. The stage now
also copies the held shapes near the change as routing obstructions, which
the router does space from (specification, section Release 1.2.1 in
metal). The area's own rule check, ``flow/erodium_smu/metal_check.tcl``,
fails on a marker of a net routed again, and was seen to fail on run
metal-23's layout with its 8 corners.

The one added cell is ``u_reg_host.g_revision[0].u_tie.g_low.u_other``,
the revision pair's ``TIEHI``. It stands in release 1.2's layout, at the
same place, and the placement and base layer items find no change, but in
release 1.2 none of its pins was connected, and the frozen check does not
count such a cell (it counted 632 added cells at release 1.2's top where
the DEF adds 640, the 8 unconnected ``TIEHI`` cells among them). The metal
stage's own check, which compares every cell's name, master, place and
orientation with the start, finds no cell added, removed, moved or
resized. A trial configuration with this cell under the frozen check's
``except`` failed with the entry matching no change, and the count stayed
at 1, so the configuration lists no exception.

Speed grade 1200
----------------

Speed grade 1200 (release 1.3) is verified by the same bench, unchanged but
for its identification constants, and signed off by its own configurations,
``signoff/smu_slice_1200.toml`` and ``signoff/erodium_smu_1200.toml``
(*Erodium-SMU specification*, section Speed grade 1200). Every sign-off
check runs on the grade as on release 1.2.1, and so does every own check,
in the grade's copy of the checkout on its layouts (``scripts/signoff.sh``).

==============  ==============================================================
Check           On the grade
==============  ==============================================================
bench, gatesim  every bench run, with ``ID`` 0x3D57_1300 expected
rtl             the final netlist against the grade's RTL in
                ``build/grade_1200/source``, which has I1 loading every cycle
equiv           the final netlist against the grade's own synthesis
frozen          the final layout against release 1.2.1's of the same level,
                keeping ports, pins, pin order and outline
goals           latency 7 in every run, both ways, and 32 stencils a cycle
==============  ==============================================================

Two own checks guard the split between the grade and release 1.2.1, and
each is planted with a fault in the grade's top configuration:

=============================  =====================================  ==============================
Check                          Fails when                             Planted fault
=============================  =====================================  ==============================
``make check-release-inputs``  a file that release 1.2.1's build      ``release_input_edited``: a
                               reads is edited, added or removed,     line added to release 1.2.1's
                               against ``release_1.2.1.sha256``       top functional constraints
``make check-grade-bench``     the grade's bench or model differs     ``grade_bench_changed``: one
                               from release 1.2.1's beyond the        wait of the bench lengthened
                               identification constants               in the grade's copy
=============================  =====================================  ==============================

Both were also seen to fail by hand, the first on an edited and on an added
file, the second on a changed line. The IR-drop check takes each level's
limit from the limits that its sign-off configuration includes, so the
grade is held to 1.2 % in the slice and 1.8 % at the top.

Derivative H128
---------------

The derivative H128 (release 1.4) is verified by release 1.2.1's bench
through a patch of its own, which maps every tile height of 129 to 256
rows into 1 to 128 (``tile_height(h)`` is ``(h - 1) mod 128 + 1``),
narrows ``SHAPE_MASK`` to 0x0001_FF7F and expects ``ID`` 0x3D58_1400. It
adds three tests, each run after one of release 1.2.1's in the same run
(``+also=NAME``), since sign-off takes twelve runs at most:

==================  ==========================  ================================================
Test                Runs after                  Content
==================  ==========================  ================================================
``tiles``           ``heights``                 tiles of 1, 2, 3, 127 and 128 rows, back to
                                                back and with bubbles, a partial flush, rows
                                                during a flush and ``ENABLE`` cleared while rows
                                                arrive, with the bank collision assertion armed
``shape_reserved``  ``registers``               ``SHAPE`` written with bit 7 set reads it as 0,
                                                and its streams take bits [6:0] plus one as the
                                                height
``id``              ``reg_reset``               ``ID`` before, during and after a stream, and
                                                after writes to it
==================  ==========================  ================================================

The bank collision assertion was seen to fire in both ``tiles`` and
``tall`` on a copy whose first row always reads y-1. The reference model
takes 128 rows, 64 entries a bank and the parity in address bit 5, and
checks that every pair's 64 entries are written exactly once. Coverage is
100 % of lines and branches at both levels, and the mutants caught are
28 of 30 and 17 of 20 at the top and 29 of 30 and 19 of 20 in the slice,
with the same survivors as release 1.2.1 (section Mutants).

``make check-h128-bench`` fails when a run of release 1.2.1's bench, or a
test that its dispatcher accepts, is missing from the derivative's runs,
or when the derivative's bench or model differs from release 1.2.1's
beyond the height mapping, the ``SHAPE`` mask, the identification and the
added tests. The derivative's own floorplan and pin checks hold the
slice's width and its 48 % at the start, and every pin of both levels at
release 1.2.1's place. Each is planted with a fault:

===============================  =========================================================
Planted fault                    Check and damaged input
===============================  =========================================================
``h128_bench_run_dropped``       ``check-h128-bench``: ``+test=tall +seed=2`` taken out of
                                 the top's run list
``h128_bench_line_changed``      ``check-h128-bench``: a row count of the ``tall`` test
                                 halved in the derivative's copy
``h128_release_script_edited``   ``check-release-inputs``: a line added to release 1.2.1's
                                 IR-drop script
``h128_top_pin_moved``           ``check-h128-top-pins``: ``ingest_data[56]`` moved east
                                 in the routed top
``slice_pin_moved``              ``check-h128-slice-pins``: ``scan_in[0]`` moved into the
                                 empty eighth ``in_row`` slot of the routed slice
``slice_width``                  ``check-floorplan``: the slice's width set to what a 1:2
                                 outline gives, 54.648 um
===============================  =========================================================

Every one was caught in its level's sign-off with the release bars (run
h128-route-2).
