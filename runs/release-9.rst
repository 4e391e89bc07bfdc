release-9
=========

Release 1.2.1's release run: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
from a clean clone of commit ``dfc5dc6`` beside the locked files, so that
the lock check applies, in an empty build folder and with an empty HOME, on
8 threads pinned to 7 cores (145 minutes, beside run metal-27 on the other
8). The run rebuilt release 1.1 at both levels from its RTL and scripts,
then release 1.2's ECO on those layouts, release 1.2.1's change in metal on
release 1.2's routed top, the views and the hand-off, and ran the sign-off
command and the project's own checks. The record that it compares was
renewed before it by ``signoff --record`` (run metal-26) and committed, and
run metal-27 wrote it again unchanged.

Starts equal to the earlier releases
------------------------------------

Each rebuilt level equals its release by the final DEF's SHA-256, and the
change in metal equals the one of run metal-27:

=================================  ================  ================
Layout                             Run release-9     Earlier run
=================================  ================  ================
``smu_slice``, release 1.1         ``247d0f7177e1``  release-8
``erodium_smu``, release 1.1       ``a16eed71620c``  release-8
``smu_slice``, release 1.2         ``139088538c2e``  release-8
``erodium_smu``, release 1.2       ``5d9b8bff16a2``  release-8
``erodium_smu``, release 1.2.1     ``fba4012bc49d``  metal-27
=================================  ================  ================

Verdicts
--------

::

   SIGNOFF PASS smu_slice: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 92 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS erodium_smu: 32 passed; not applicable: antenna, rebuilt
   PASS  frozen       9 of 9 items passed, 95 s
   PASS  routing      6 of 6 items passed, 240 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  faults       6 of 6 items passed, 512 s
   PASS  record       21 of 21 items passed, 0 s
   19 passed, 0 failed

Every check passed at both levels, the lock, frozen, equiv, rtl, gatesim
and levels (top) checks among them. The top has no ``[[rebuilt]]`` list in
release 1.2.1, since the change removes no cell. Every planted fault made
its check fail with its message, the top's ``handoff_reference_spare``
(``a pin of the spare cell``) among them. The project's own checks all
passed, 17 of 17: the hand-off constraints, scan shift and IR drop at both
levels, the four-state run, flat timing, targets, clock trees and spares at
both levels, the identification, the masks, the bump list and the top's
floorplan.

Figures
-------

=========================  =============================  ====================
Figure                     ``smu_slice`` (release 1.2)    ``erodium_smu``
=========================  =============================  ====================
Setup at SS, hold at FF    +12.6, +6.1 ps                 +38.5, +10.1 ps
Cells added, removed       300, 0 (against 1.1)           1, 0 (against 1.2)
Cells resized, moved       0, 0                           0, 0
Nets routed again          88 of 10,122                   19
Layers changed                                            M1 to M7, V1 to V6
Cell area                  1,345.8 um2                    2,246.3 um2
Power at the workload      50.17 mW                       408.8 mW
IR drop, VDD and VSS       0.690, 0.675 %                 0.695, 0.809 %
Spares used                0 of 300                       8 of 432
``ID``                                                    0x3D57_1201
=========================  =============================  ====================

Flat timing of both levels in ``func``: setup +33.1 ps at SS, hold +6.1 ps
at FF, and the wraps +133.0 and +122.6 ps at SS. The per-instance table of
the specification (section Rebudget) is this run's. Setup at SS is 1.6 ps
thinner than release 1.2's (+34.7 ps, from ``make flat-results
LAYOUTS=build/eco`` on the same build) on the same path, because the
register that sets the ingest ports' reference is another. The register
port's crossing into ``clk`` (a maximum delay of one core period) reads
+358.1 ps against release 1.2's +388.3 ps, since address bit 1's register
now also drives ``spare_3_nor2_0``.

Hold at FF is no thinner than release 1.2's: 0.006109 ns in the slice and
0.010104 ns at the top, the same as in run release-8, and +6.1 ps in flat
timing in both releases. The frozen check counts one added cell at the top,
the revision ``TIEHI`` that release 1.2 holds unconnected (verification
manual, section Release 1.2.1 in metal), where 0 was aimed at.
