grade-route-5
=============

The grade's top routed again with its scan inputs repaired to release
1.2.1's hold target (``make -C build/grade_1200/source top-views``, 8
threads, commit ``74bf48e``, on run grade-route-4's slice), signed off with
``--record``, flat timing of both levels, and the own checks in the
grade's copy.

Sign-off of the top: SIGNOFF PASS, 31 checks (the lock, frozen, equiv,
rtl, gatesim, drc, levels and 2 of 2 planted faults among them), setup
+10.8 ps at SS, hold +12.5 ps at FF, power 460.7 mW at the workload, IR
drop 0.78 % on VDD and 0.91 % on VSS against 1.8 %, cell area 2,308.6 um2.

The scan inputs kept their second delay cell at the top: taking them at
-12 ps in place of -15 ps did not change the repair. A likely cause, not
yet checked in a report, is the slice's view, which after the rebudget
raised the ``scan_in`` minimum budget from -10 to +5 ps asks the top for
a later arrival there. Flat setup in ``func``
again missed on the same 13 paths, by up to 14.7 ps (TNS -59.9 ps), with
hold at +9.0 ps on scan paths inside the slices:

::

                      515.0  946.3 v input external delay
     1    0.5   14.8    1.1  947.5 v scan_in[7] (in)
     1    0.9   20.4   35.0  982.4 v hold11236/Y (HB1xp67_ASAP7_75t_R)
     1    0.7   11.3   32.4 1014.8 v input2476/Y (BUFx2_ASAP7_75t_R)
     1    1.6   31.9   39.9 1054.8 v hold11237/Y (HB1xp67_ASAP7_75t_R)
     1    0.5   10.8   36.3 1091.1 v u_slice3/hold3165/Y (BUFx2_ASAP7_75t_R)
     1    1.4   14.8   31.0 1122.1 v u_slice3/input1856/Y (BUFx2_ASAP7_75t_R)
     1    1.5   15.2   33.1 1155.1 v u_slice3/hold3166/Y (BUFx2_ASAP7_75t_R)
    u_slice3/s1_data[75]$_DFF_P_/SI  1140.70  1155.44  -14.73 (VIOLATED)

Every slice port group is positive in all eight instances (specification,
section Grade rebudget), and the wraps read +4.1 and +6.8 ps. Both levels
pad these wires for hold, each against its own budget, so the fix lies in
one level: an ECO on the routed top that takes out a delay cell where the
flat hold of its path allows, or the slice's scan inputs given the slot
inputs' hold budget in its next implementation.

Own checks on the top: ``targets`` met (SLVT 1.1 %, utilization 90.4 %,
channels 2.124 um), ``ir-drop`` met (0.997 % VDD, 1.214 % VSS against
1.8 %), ``check-bumps`` and ``check-top-floorplan`` clean, ``scan-shift``
PASS (18 chains through both levels), ``check-spares`` PASS (48 groups,
2.64 %, 64 of 96 flops with the clock tied). Three fail and stand in
``tb/pending``:

- ``clock-tree``: 118.5 ps of slew at SS at the inputs of ``clkload0`` and
  ``clkload2``, the tree builder's dummy loads, against 90 ps; no other pin
  is over.
- ``check-identification``: each revision bit has its ``u_other`` cell and
  no ``u_drive``. The top's floorplan stage runs ``repair_tie_fanout``,
  which replaces every tie cell with one beside each tied pin, so the
  revision bits are driven by new ties away from their pairs. Release
  1.2's pairs were added by its ECO after that stage.
- ``flat-timing``: the 13 scan-input paths above.

Not run: the grade's hand-off package (``make grade-handoff`` stops at flat
timing), ``check-handoff-sdc`` on it, and sign-off at the release bars.
