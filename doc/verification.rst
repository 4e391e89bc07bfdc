Verification
============

The top-level testbench ``erodium_smu_tb`` drives ``erodium_smu`` at its
ports and checks it against a reference model of the interface manual that
runs inside the bench. It was written from the specification and the
interface manual alone. Every cycle it compares ``out_valid`` and all 7,168
bits of ``out_data`` with the model, checks that ``out_data`` holds while
``out_valid`` is low, checks the register handshake (no ``reg_ack`` without a
request, ``reg_rdata`` changing only when a read completes). ``scan_out`` is
not checked, because the stitched netlist drives it from the chains. The bank model stops a run with a failed assertion on a
read and a write of one address at one edge. The slice is tested where it
stands, in all eight places.

``model/smu_model.py`` is the reference model in Python. It prints the
specification's worked example, checks that the eight words of every row and
parity lie in eight different banks, and runs the banked datapath against the
stencil definition for heights 1 to 9, 255 and 256.

Runs
----

=============================  ===================================================
Run                            Content
=============================  ===================================================
``workload``                   back-to-back tiles of one stream, periodic and not,
                               flush at the end; prints throughput and latency
``heights``                    heights 1, 2 and 3, back to back and with bubbles
``tall``                       height 256 with bubbles
``boundaries``                 periodic and boundary tiles, depths 1 and 2,
                               several boundary values
``streams``                    flush and a second stream with another shape and
                               boundary started as soon as allowed; configuration
                               written during a stream; ``ENABLE`` written while
                               idle and cleared mid-stream at several cycles
``drops``                      rows during a flush and while disabled, error bits,
                               flush of an incomplete plane, of no stream and of a
                               one-plane stream
``core_reset``                 ``rst_n`` alone at its minimum length in mid-traffic
                               and in each ``reg_clk`` cycle of a read and of a
                               write, with a row and a transfer in the first cycle
                               after it
``reg_reset``                  ``reg_rst_n`` alone, likewise
``both_resets`` (two seeds)    both resets together at their minimum length from a
                               random point of random traffic
``registers``                  reset values, read and write of every register,
                               unused bits and addresses
``random``                     random shapes, stream endings and register traffic
=============================  ===================================================

All twelve runs take about 1.5 s of Verilator time together.

Mutants
-------

``signoff`` draws 30 mutants over all modules and 20 more in control logic at
each level. The survivors of the draw at commit ``92ef47a`` are listed here
with the reason that no test catches them. Each changes no output under any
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
                          slack (``scripts/flat_timing.tcl``)
``clock-tree``            insertion delay, skew and the worst slew over every pin of each
                          clock tree on a level's final layout, in both modes at SS, TT and
                          FF; fails where a pin exceeds a clock-path slew limit that the
                          constraints set (``scripts/clock_tree.tcl``)
``targets``               utilization, SLVT share and channel widths of a level
                          (``scripts/targets.tcl``)
========================  ==================================================================

Each was seen to fail on a deliberately damaged copy: a bank flipped to
``R0``, an exchange pin moved south, a misspelt port in the SDC, a bank off
its site, a supply pin disconnected, a scan connection cut, a scan enable
tied low, a reset removed from ``reg_ack``, a top netlist with one scan
input moved to another net, a top netlist with a slice's ``scan_out`` cut,
flat timing tables with one negative slack, and a clock-path slew limit of
20 ps. The top's floorplan check fails on the layout of top-route-3, whose
slice chain ports sit in the center window (``scan_in[0] at x = 248.316 um,
not at slice 0``).

The scan check found both slice chains whole at placement and on the routed
slice (907 and 906 stages), and all 18 of the top's chains whole on the
routed top: 16 through one slice chain each and the top's own chains of
2,598 flops on ``clk`` and 77 on ``reg_clk``. At the top the shift runs as
up to three simulations, each holding the clocks of the slices that it
does not check. A chain cut into a closed loop is reported as flops in no chain,
without naming the chain. The four-state run drives idle inputs only, so a
flop that reloads every cycle from an unreset source is not exercised.
