grade-route-6
=============

The grade's top laid out again from its floorplan on run grade-route-4's
slice (``make grade-top``, 8 threads), with four changes against the
three open items of run grade-route-5 and the flat miss on the scan
inputs. Committed as ``21f029f``, signed off with ``--record``, then flat
timing of both levels, the hand-off package and the own checks in the
grade's copy.

Changes
-------

- The tree builder runs with ``-dont_use_dummy_load``. The two dummy loads
  of run grade-route-5 had 118.5 ps of slew at their inputs.
- The floorplan stage's ``repair_tie_fanout`` runs with the revision pairs'
  driving ties taken off their nets, which are joined again after it. The
  clock tree stage places each pair abutted where its driving tie was
  placed, locked, and sets both cells dont_touch once their supplies are
  joined.
- After the spare groups are added, the flops of each group without a
  register within 20 um (the 32 north-strip groups) are placed beside the
  nearest register whose leaf has no spare flops yet and take its clock.
- The flow takes the core scan inputs at 545 ps (``func``: 515 ps), and the
  ECO stage slows one cell of a scan input path into a slice where the
  flow's hold is under 7.5 ps.

A first pass without the ECO step read flat setup +1.5 ps and hold
+5.2 ps in ``shift`` at ``u_slice0/s1_data[14]``'s scan input, under
release 1.2.1's +6.1 ps; hold repair had stopped at the flow's setup
bound on six scan inputs (RSZ-0064). Its sign-off was stopped before the
DRC check. Against the slice's view, flat timing read these paths 11.2 ps
worse for hold in ``shift`` and 21.7 to 22.4 ps worse for setup in
``func``. The ECO step then swapped six cells:

::

    eco: u_slice0/scan_in[1] input2457 to HB1xp67_ASAP7_75t_R, hold 5.8 to 8.1 ps, setup 23.3 ps
    eco: u_slice0/scan_in[0] hold11173 to HB2xp67_ASAP7_75t_R, hold 3.6 to 12.5 ps, setup 5.3 ps
    eco: u_slice1/scan_in[1] hold11198 to HB2xp67_ASAP7_75t_R, hold 4.9 to 13.8 ps, setup 6.4 ps
    eco: u_slice1/scan_in[0] hold11174 to HB2xp67_ASAP7_75t_R, hold 3.6 to 12.6 ps, setup 4.5 ps
    eco: u_slice4/scan_in[0] input2464 to HB1xp67_ASAP7_75t_R, hold 5.9 to 8.1 ps, setup 22.5 ps
    eco: u_slice5/scan_in[0] input2451 to HB1xp67_ASAP7_75t_R, hold 6.7 to 8.7 ps, setup 21.6 ps

Figures
-------

===============================  ====================  ====================
Figure                           grade-route-5         grade-route-6
===============================  ====================  ====================
top sign-off                     SIGNOFF PASS, 31      SIGNOFF PASS, 31
setup at SS, top                 +10.8 ps              +14.9 ps
hold at FF, top                  +12.5 ps              +11.6 ps
flat setup, ``func``             -14.7 ps              +3.3 ps
flat hold, ``func`` and          +9.0 ps               +9.0 ps
``shift``
wraps, flat setup                +4.1, +6.8 ps         +21.6, +11.7 ps
clock-path slew at SS            118.5 ps              40.2 ps
clock insertion mean, skew (SS)  392.6, 213.5 ps       385.1, 213.0 ps
spare flops with the clock tied  64 of 96              0 of 96
revision pairs                   no driving tie        8 pairs, 0x3D571300
power at the workload            460.7 mW              460.7 mW
IR drop, sign-off (VDD, VSS)     0.78, 0.91 %          0.78, 0.91 %
IR drop, own check               0.997, 1.214 %        0.997, 1.216 %
cell area                        2,308.6 um2           2,304.4 um2
===============================  ====================  ====================

Flat timing's worst setup is now on the ingest data into I1, and its worst
hold on scan paths inside the slices:

::

      func   SS setup worst       3.3  tns         0.0  at g_strip[0].u_ingest.capture_data[14]$_DFF_P_/D
      func   FF hold  worst       9.0  tns         0.0  at u_slice0/s1_data[8]$_DFF_P_/SI
      shift  FF hold  worst       9.0  tns         0.0  at u_slice0/s1_data[8]$_DFF_P_/SI

Every slice port group is positive in all eight instances. In the flow's
session the ingest paths read +47.5 ps (``ingest_valid`` to the sequencer)
and +15.2 ps (``ingest_data`` to I1), the outputs +133.2 ps and the scan
inputs +35.0 ps.

Own checks on the top, in the grade's copy: ``clock-tree`` met,
``check-spares`` PASS (48 groups, 2.65 %, no flop with its clock tied),
``check-identification`` PASS (register 0x07 reads 0x3D571300 from the
eight pairs), ``targets`` met (SLVT 0.9 %, utilization 90.4 %),
``ir-drop`` met, ``scan-shift`` PASS, ``check-top-floorplan`` clean,
``check-bumps`` equal, ``flat-timing`` met. ``make grade-handoff`` wrote
the grade's package (32 files), and ``check-handoff-sdc`` passed on it.
The slice was not laid out again; its figures are run grade-route-4's.
