release-3
=========

``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a clean clone of
commit ``12ce881`` into an empty build folder, with an empty HOME (79
minutes on 8 threads, 21:37 to 22:56 UTC). It built both levels from their
RTL, wrote the hand-off, ran ``signoff run --release`` on both levels, and
then the project's own checks. This is the release 1.0 run.

.. code-block:: text

   handoff: 28 files, each in build/handoff/MANIFEST.tsv
   handoff-constraints: PASS constraints/smu_slice_func.sdc (smu_slice, func): 1209 ports, 1207 budgeted against a reference pin, 2 clock or held ports
   handoff-constraints: PASS constraints/smu_slice_shift.sdc (smu_slice, shift): 1209 ports, 1207 budgeted against a reference pin, 2 clock or held ports
   handoff-constraints: PASS constraints/erodium_smu_func.sdc (erodium_smu, func): 8317 ports, 8314 budgeted against a reference pin, 3 clock or held ports
   handoff-constraints: PASS constraints/erodium_smu_shift.sdc (erodium_smu, shift): 8317 ports, 8314 budgeted against a reference pin, 3 clock or held ports
   PASS slice_signoff (232 s)
   PASS top_signoff (1067 s)
   PASS handoff_constraints (20 s)
   PASS bump_list (1 s)
   PASS top_floorplan (5 s)
   PASS slice_scan_shift (14 s)
   PASS top_scan_shift (314 s)
   PASS four_state (1 s)
   PASS slice_ir_drop (23 s)
   PASS top_ir_drop (64 s)
   PASS flat_timing (0 s)
   PASS slice_targets (1 s)
   PASS top_targets (1 s)
   PASS slice_clock_tree (31 s)
   PASS top_clock_tree (35 s)
   15 passed, 0 failed

The final DEFs of both levels are byte for byte those of rebuild-1 and so of
slice-route-4 and top-route-6. ``flat_timing`` reads the tables that
``make flat-results`` wrote for the hand-off before it (174 s).

Sign-off
--------

.. code-block:: text

   PASS  power        3 of 3 items passed, 84 s
   PASS  ir           2 of 2 items passed, 114 s
   PASS  faults       6 of 6 items passed, 61 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  power        4 of 4 items passed, 145 s
   PASS  ir           2 of 2 items passed, 214 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 357 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS erodium_smu: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Both levels pass the release bars. The record check compared every recorded
figure with ``runs/signoff.csv`` (18 at the slice, power among them, and 21
at the top) and found them equal. All eleven planted faults made their
checks fail with their messages, among them ``handoff_reference_renamed``
at the top. ``lock`` does not apply in a clean clone, which has no copy of
the locked limits beside it; ``make test`` compares them.

=====================  =============  =============  =============
Figure                 release-1      release-2      release-3
=====================  =============  =============  =============
Commit                 ``c47d9d2``    ``5868b76``    ``12ce881``
Slice verdict          FAIL           FAIL           PASS
Slice failed           power, ir,     power, ir      none
                       faults
Top verdict            FAIL           FAIL           PASS
Top failed             levels         levels         none
Planted faults caught  9 of 10        10 of 10       11 of 11
Figures compared       17 and 21      17 and 21      18 and 21
=====================  =============  =============  =============

Figures
-------

==============================  ==========================  ==========================
Figure                          ``smu_slice``               ``erodium_smu``
==============================  ==========================  ==========================
Setup, SS                       +12.4 ps                    +35.1 ps
Hold, FF                        +6.1 ps                     +9.6 ps
Port skew, SS                   21.6 ps                     8.0 ps
Clock slew at TT                42.3 ps                     28.6 ps
Power, workload at TT           50.15 mW                    410.2 mW
IR drop, VDD / VSS              0.690 % / 0.675 %           0.694 % / 0.809 %
Own IR drop, vectorless         0.852 % / 0.833 %           0.897 % / 1.094 %
Clock-path slew, worst pin SS   68.7 ps                     40.8 ps
Mutants caught                  96.7 % and 95 %             93.3 % and 85 %
DRC windows                     36 of 72                    138 of 686
==============================  ==========================  ==========================

Flat timing: ``func`` setup +31.0 ps at SS and hold +6.1 ps at FF
(``u_slice6/out_data[850]``), the wraps +127.7 and +120.9 ps.
