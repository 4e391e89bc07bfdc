power-1
=======

``signoff run --record`` on both levels at commit ``2f1b936``, whose slice
limits no longer add a power of 0.0 mW to the bank, a figure that signoff
1.6d refused. The layouts are those of slice-route-4 and top-route-6, as
run rebuild-1 rebuilt them at ``a089523`` (final DEFs equal byte for byte).
Nothing else in either configuration changed. 8 threads; the slice took 3
minutes and the top 13.

Verdicts
--------

.. code-block:: text

   PASS  power        3 of 3 items passed, 151 s
   PASS  ir           2 of 2 items passed, 180 s
   SIGNOFF PASS smu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  power        4 of 4 items passed, 154 s
           note: each smu_slice counts with the 50.15 mW of its own run
   PASS  ir           2 of 2 items passed, 268 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS erodium_smu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass every check that applies. The slice's record gains
``power_mw`` (50.1461) and the top's ``power_mw`` moves from 9.00302 to
410.172; the other recorded figures were written again unchanged.

Slice
-----

The slice's power is charged by the banks' typical Liberty view alone,
46.85 of its 50.15 mW (5.86 mW a bank at the workload). The sign-off figures
equal those of the scratch run with 0.001 mW a bank on the same layout.

=====================  ================  ================  ==================
Figure                 Scratch copy,     Sign-off,         ``make ir-drop``,
                       0.001 mW a bank   power-1           slice-route-4
=====================  ================  ================  ==================
Power                  50.15 mW          50.15 mW          56.0 mW,
                                                           vectorless
IR drop, VDD           0.691 %           0.690 %           0.852 %
IR drop, VSS           0.675 %           0.675 %           0.833 %
Worst node, VDD        bank 3            bank 3            bank
Limit                  1.0 %             1.0 %             1.0 %
=====================  ================  ================  ==================

The own check reads more, since its vectorless activity charges 56.0 mW.

Top
---

=====================  ======================  ======================  ==================
Figure                 Before (top-route-6,    After (power-1)         ``make ir-drop``,
                       make signoff at                                 top-route-6
                       ``1350c16``)
=====================  ======================  ======================  ==================
Power                  9.0 mW, the slices      410.2 mW, each slice    458.9 mW,
                       counted at nothing      at 50.15 mW             vectorless
IR drop, VDD           0.368 % at a clock      0.694 % at u_slice6     0.897 %
                       strip buffer
IR drop, VSS           0.343 % at a clock      0.809 % at u_slice0     1.094 %
                       trunk buffer
Limit                  2.0 %                   2.0 %                   2.0 %
=====================  ======================  ======================  ==================

The top's drop now peaks at the slices' supply pins, where their current
enters. A slice's own drop from its pins (0.690 % and 0.675 %) comes on top:
added, not analysed together, the two give 1.38 % on VDD and 1.48 % on VSS,
under the top's 2.0 %.
