release-10
==========

The release run of releases 1.2.1 and 1.3: ``make signoff`` with
``SIGNOFF_FLAGS=--release`` from a clean clone of commit ``21f029f`` beside
the locked files, so that the lock check applies, in an empty build folder
and with an empty HOME, on 8 threads pinned to 7 cores (3 hours 58 minutes). The
run rebuilt release 1.1 at both levels from its RTL and scripts, then
release 1.2's ECO, release 1.2.1's change in metal, the views and release
1.2.1's hand-off; then speed grade 1200 at both levels from its RTL in the
grade's copy, with its views and hand-off; and ran the sign-off command and
the project's own checks on both. The records that it compares were renewed
by ``signoff --record`` (runs grade-route-4 and grade-route-6) and
committed before it.

Release 1.2.1's layouts
-----------------------

Each rebuilt level of release 1.2.1 equals run release-9's by the final
DEF's SHA-256:

=================================  ================  ================
Layout                             Run release-10    Run release-9
=================================  ================  ================
``smu_slice``, release 1.1         ``247d0f7177e1``  ``247d0f7177e1``
``erodium_smu``, release 1.1       ``a16eed71620c``  ``a16eed71620c``
``smu_slice``, release 1.2         ``139088538c2e``  ``139088538c2e``
``erodium_smu``, release 1.2       ``5d9b8bff16a2``  ``5d9b8bff16a2``
``erodium_smu``, release 1.2.1     ``fba4012bc49d``  ``fba4012bc49d``
=================================  ================  ================

The grade's two final DEFs equal those of the development runs whose
figures were recorded: ``2f12a831ccbe`` for the slice (run grade-route-4)
and ``8a593fb46385`` for the top (run grade-route-6).

Verdicts
--------

::

   SIGNOFF PASS smu_slice: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS erodium_smu: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS smu_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS erodium_smu_1200: 32 passed; not applicable: antenna, rebuilt

At each of the four levels the lock, frozen, equiv, rtl, gatesim and record
checks passed, and at both tops the levels check. Release 1.2.1's planted
faults were caught, 6 of 6 at each level, and the grade's top's 2 of 2
(``release_input_edited`` and ``grade_bench_changed``). The grade's slice
has no planted fault, so its faults check has nothing to judge. The
records compared were 18 and 21 figures for release 1.2.1 and 18 and 21
for the grade.

Figures
-------

============================  ================  ================  ================  ================
Figure                        1.2.1 slice       1.2.1 top         1.3 slice         1.3 top
============================  ================  ================  ================  ================
``clk`` period                0.941 ns          0.941 ns          0.833 ns          0.833 ns
setup at SS                   +12.6 ps          +38.5 ps          +3.6 ps           +14.9 ps
hold at FF                    +6.1 ps           +10.1 ps          +4.9 ps           +11.6 ps
power at the workload         50.17 mW          408.8 mW          56.27 mW          460.7 mW
cell area                     1,345.8 um2       2,246.3 um2       1,333.4 um2       2,304.4 um2
============================  ================  ================  ================  ================

The grade's slice hold, +4.9 ps against release 1.2.1's +6.1 ps, is the
one figure of the grade under its target, listed in ``tb/pending`` after
four attempts (runs grade-route-2 to grade-hold-4).

Own checks
----------

Every own check passed, 39 of 39 steps of ``scripts/signoff.sh`` with the
four sign-offs: for release 1.2.1 the 17 of run release-9 (hand-off
constraints, scan shift and IR drop at both levels, the four-state run, flat
timing, targets, clock trees and spares at both levels, the
identification, the masks, the bump list and the top's floorplan), and for
the grade release 1.2.1's input list, the bench comparison, the hand-off
constraints on the grade's package, scan shift, IR drop, targets, clock
trees and spares at both levels, the four-state run, flat timing, the
identification (0x3D57_1300 from the layout's revision pairs), the bump
list and the top's floorplan. The grade's flat timing read +3.3 ps of setup
at SS and +9.0 ps of hold at FF in both modes, with the wraps at +21.6 and
+11.7 ps; its per-instance table in the specification (section Grade
rebudget) is this run's.
