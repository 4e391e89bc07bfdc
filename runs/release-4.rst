release-4
=========

``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``c63d2c9`` into an empty build folder, with an empty HOME and the
locked limits and testbench beside the checkout, so that the lock check
applies (91 minutes on 8 threads, 03:39 to 05:10 UTC). It built both levels
from their RTL, wrote the hand-off, ran ``signoff run --release`` on both
levels, and then the project's own checks. This is the release 1.1 run.

.. code-block:: text

   handoff: 28 files, each in build/handoff/MANIFEST.tsv
   handoff-constraints: PASS constraints/smu_slice_func.sdc (smu_slice, func): 1209 ports, 1207 budgeted against a reference pin, 2 clock or held ports, 5235 endpoints timed
   handoff-constraints: PASS constraints/smu_slice_shift.sdc (smu_slice, shift): 1209 ports, 1208 budgeted against a reference pin, 1 clock or held ports, 5241 endpoints timed
   handoff-constraints: PASS constraints/erodium_smu_func.sdc (erodium_smu, func): 8317 ports, 8314 budgeted against a reference pin, 3 clock or held ports, 14541 endpoints timed
   handoff-constraints: PASS constraints/erodium_smu_shift.sdc (erodium_smu, shift): 8317 ports, 8315 budgeted against a reference pin, 2 clock or held ports, 14557 endpoints timed
   PASS slice_signoff (360 s)
   PASS top_signoff (1233 s)
   PASS handoff_constraints (24 s)
   PASS bump_list (1 s)
   PASS top_floorplan (5 s)
   PASS slice_scan_shift (21 s)
   PASS top_scan_shift (357 s)
   PASS four_state (1 s)
   PASS slice_ir_drop (23 s)
   PASS top_ir_drop (62 s)
   PASS flat_timing (0 s)
   PASS slice_targets (0 s)
   PASS top_targets (2 s)
   PASS slice_clock_tree (32 s)
   PASS top_clock_tree (37 s)
   15 passed, 0 failed

The slice's final DEF is byte for byte that of release-3 and so of
slice-route-4. The top's differs from top-route-7, whose flow lacked the
15 ps margin on the core scan inputs (run record ingest-hold-2).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        3 of 3 items passed, 197 s
   PASS  ir           2 of 2 items passed, 242 s
   PASS  faults       6 of 6 items passed, 97 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 154 s
   PASS  ir           2 of 2 items passed, 230 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 400 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS erodium_smu: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass the release bars, the lock check among them. The record
check compared 18 figures at the slice and 21 at the top with
``runs/signoff.csv``, whose top rows run top-route-7 wrote, and found them
within their bounds. All eleven planted faults made their checks fail with
their messages.

Figures
-------

==============================  ==========================  ==========================
Figure                          ``smu_slice``               ``erodium_smu``
==============================  ==========================  ==========================
Setup, SS                       +12.4 ps                    +38.5 ps
Hold, FF                        +6.1 ps                     +10.1 ps
Port skew, SS                   21.6 ps                     7.5 ps
Clock slew at TT                42.3 ps                     26.7 ps
Power, workload at TT           50.15 mW                    408.6 mW (7.44 mW own)
IR drop, VDD / VSS              0.690 % / 0.675 %           0.694 % / 0.809 %
Own IR drop, vectorless         0.852 % / 0.833 %           0.897 % / 1.092 %
Clock-path slew, worst pin SS   68.7 ps                     48.6 ps
Cell area                       1,314.8 um2                 2,191.6 um2
Mutants caught                  96.7 % and 95 %             93.3 % and 85 %
DRC windows                     36 of 72                    138 of 686
==============================  ==========================  ==========================

Flat timing: ``func`` setup +33.7 ps at SS, hold +6.1 ps at FF in both
modes (``u_slice1/out_data[850]``), the wraps +134.6 and +120.3 ps. The
scan input that top-route-7 left at +3.5 ps in ``shift`` no longer sets the
worst.

Ingest paths (``scripts/ingest_hold.tcl`` on this build's top, FF): 1,030
repair cells of 73.41 um2 (117 ``HB1xp67``, 899 ``HB2xp67``, 8 ``HB3xp67``,
6 hold buffers), 103.27 um2 with the port buffers' excess over BUFx2,
against 333.66 um2 in release 1.0. Worst ingest hold +11.3 ps, worst capture
to I2 hold +10.5 ps. The top's cell area fell by 233.1 um2 against
release-3, more than the 230.4 um2 that the ingest repair gave up. The fill
stage gave 100 registers the RVT cell of their kind.

Unchecked: the quarter of release 1.0's ingest repair that was aimed at is
not reached and stands in ``tb/pending``.
