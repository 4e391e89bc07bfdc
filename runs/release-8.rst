release-8
=========

Release 1.2's release run: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
from a clean clone of commit ``d6fdcdf`` beside the locked files, so that
the lock check applies, in an empty build folder and with an empty HOME, on
8 threads (102 minutes). The run rebuilt release 1.1 at both levels
from its RTL and scripts, then release 1.2's ECO on those layouts, the views
and the hand-off, and ran the sign-off command and the project's own
checks. The record that it compares was renewed before it by
``signoff --record`` on the same layouts in the working build (run eco-2)
and committed.

Runs release-6 (commit ``784fdcb``) and release-7 (``214f51f``) did not
finish. The first ended with the working session at the top's detailed
routing. The second was stopped at the same stage once the slice's spare
flops routed clean (run eco-2), because its layouts would not have been
release 1.2's.

Start equal to release 1.1
--------------------------

The rebuilt start of each level is release 1.1's, by the final DEF's
SHA-256, and the ECO's result equals the one of the record run:

===============  ==============================  ==========================
Level            release 1.1 (release-4 and -8)  release 1.2 (record and -8)
===============  ==============================  ==========================
``smu_slice``    ``247d0f7177e1``                ``139088538c2e``
``erodium_smu``  ``a16eed71620c``                ``5d9b8bff16a2``
===============  ==============================  ==========================

The top's removed cells as the ECO stage wrote them equal the committed
list, which the ``rebuilt`` check compares.

Verdicts
--------

::

   SIGNOFF PASS smu_slice: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 62 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS erodium_smu: 33 passed; not applicable: antenna
   PASS  faults       5 of 5 items passed, 611 s
   PASS  record       21 of 21 items passed, 0 s
   18 passed, 0 failed

Every check passed at both levels, the lock, frozen, equiv, rtl, gatesim,
rebuilt (top) and levels (top) checks among them. The slice's frozen check
allowed the 50 spare flops that its configuration excepts, and the top's
the 66 removed cells. ``slvt_everywhere``, whose build failed in run
release-5, now builds and makes ``targets`` fail with ``SLVT share 100.0%
over 25%``. The project's own checks all passed, 18 of 18: the hand-off
constraints, scan shift and IR drop at both levels, the four-state run,
flat timing, targets, clock trees and spares at both levels, the
identification, the bump list and the top's floorplan.

Figures
-------

===========================  ================  =================
Figure                       ``smu_slice``     ``erodium_smu``
===========================  ================  =================
Setup at SS, hold at FF      +12.6, +6.1 ps    +38.5, +10.1 ps
Cells added, removed         300, 0            632, 66
Cells resized, moved         0, 0              0, 0
Nets routed again            88 of 10,122      835 of 25,821
Cell area                    1,345.8 um2       2,246.3 um2
Power at the workload        50.17 mW          408.8 mW
IR drop, VDD and VSS         0.690, 0.675 %    0.695, 0.809 %
Spare groups, share          25, 2.36 %        36, 2.03 %
Largest spare distance       16.4 um           22.6 um
===========================  ================  =================

Flat timing of both levels in ``func``: setup +34.7 ps at SS, hold +6.1 ps
at FF, and the wraps +133.0 and +122.6 ps at SS. The per-instance table of
the specification (section Rebudget) is this run's.

Hold at FF is no thinner than release 1.1's at either level: 0.006109
against 0.006095 ns in the slice and 0.010104 against 0.010073 ns at the
top. In flat timing it is +6.1 ps in both releases. The top's nets routed
again, 3.2 %, are over the 2 % aimed at (run eco-2).
