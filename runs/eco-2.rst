eco-2
=====

Spare flops in the slice's groups: ``make eco-layouts`` on 8 threads in the
working build, on release 1.1's routed layouts as ``make`` rebuilds them,
then ``signoff --record`` at both levels. Setup at SS and hold at FF are the
flow's own figures on extracted parasitics unless marked as sign-off's.

Cause
-----

Run eco-1 left the slice's groups without flops, because the router held
214 to 235 violations against their M2 obstruction wherever the groups
stood and however much of the slice was routed again. The report of the
last try named routed M2 wires of nets that the ECO had not touched::

   violation type: Short
           srcs: net:g_stencil\[0\].y_next\[2\] inst:spare_12_dff_1
           bbox = (8.8510, 104.9040) - (8.9870, 104.9220) on Layer M2
   violation type: Short
           srcs: net:_0765_ inst:spare_8_dff_0
           bbox = (47.3170, 111.5820) - (47.6510, 111.6000) on Layer M2

``DFFHQNx1`` obstructs two M2 tracks across most of its width (0.67 and
0.14 um on one, 0.35 um on the other), and every flop of the kit does the
same. The legaliser places a spare in free row space, but in the slice the
M2 over that space carries the wiring of the cells around it, which an
incremental route keeps. Each spare gate has only M1 inside it, so the
gates routed clean where the flops did not.

Fix
---

``clear_spare_flops`` (``flow/spares.tcl``) runs after the legaliser at both
levels. It reads every routed wire and via on M1 and M2 from the database
and moves each spare flop to the nearest free site within 8 um, with a site
free on each side, where its M2 and V1 obstructions, widened by 36 nm along
the track and 9 nm across it, meet no wire of a net other than its clock.
Where no site within reach is clear, the flop takes the site crossed by the
fewest nets, and those nets are routed again with the ECO's own.

::

   smu_slice:   spares: 30 flops moved off routed wiring, 1 nets still crossing one within 8 um
                eco: 50 nets routed again
                eco: 0 routing violations
   erodium_smu: spares: 28 flops moved off routed wiring, 1 nets still crossing one within 8 um
                eco: 303 nets routed again
                eco: 0 routing violations

The search took four tries on the slice before the router ran clean. With
the whole footprint held clear of M2, 29 flops had no clear site within
5 um. With the obstructions alone at a 54 nm margin, 20 had none, and at
36 nm within 12 um, 3, so the least crossed site is now taken where none
is clear. The row segments that the banks split, read as one row, left one
flop without a free site at all. With other spares' free sites left out of
the occupancy, the router ended clean but ``check_placement`` failed on
the padding of four cells.

With flops in the slice's groups at the same 2 % share, the slice holds 25
groups of 12 cells in place of 42 of 10. The sign-off configuration of the
slice keeps the logic frozen with the spare flops as its only exception,
since the check counts them as added registers.

Figures
-------

========================  ====================  ====================  ======================  ======================
Figure                    ``smu_slice``, eco-1  ``smu_slice``, eco-2  ``erodium_smu``, eco-1  ``erodium_smu``, eco-2
========================  ====================  ====================  ======================  ======================
Spare groups, flops       42, none              25, 50                36, 72                  36, 72
Router violations         0 (214 with flops)    0                     0                       0
Nets given to the router  42                    50                    302, 48, 10             303, 153, 83
Hold repair               none                  none                  two rounds              two rounds, 47 buffers
Cells added (frozen)      420                   300                   596                     632
Nets rerouted (frozen)    69 of 10,139          88 of 10,122          625 of 25,785           835 of 25,821
Setup at SS, sign-off     +12.4 ps              +12.6 ps              +38.0 ps                +38.5 ps
Hold at FF, sign-off      +6.1 ps               +6.1 ps               +10.1 ps                +10.1 ps
========================  ====================  ====================  ======================  ======================

Hold at the top
---------------

The top's start reads the slice's release 1.2 views, whose clock leaves now
carry spare flops, and its hold at FF in the flow's own timing fell from
10.1 to 9.3 ps there. Held only to that start, the ECO repaired one round
(5 hold buffers) and signed off at +9.7 ps, on a scan path inside strip 7::

   hold/func/FF  0.009661 ns (at least 0), g_strip[7].u_ingest.in_data[94]$_DFF_P_/QN to g_strip[7].u_ingest.in_data[93]$_DFF_P_/SI

That is thinner than release 1.1's +10.1 ps (0.010073 ns in its record).
The top's hold floor is now the larger of the start's worst and 10.5 ps,
release 1.1's figure with 0.4 ps for the flow against sign-off. The repair
took both of its rounds, 31 and then 16 hold buffers with 153 and 83 nets
routed again, and ended at 10.1 ps in the flow, short of its floor, and at
+10.1 ps at sign-off (0.010104 ns), on another scan path of the same
kind. The slice's figure, +6.1 ps (0.006109 ns), is no thinner than release
1.1's 0.006095 ns.

The top's nets routed again rose from 625 to 835 of 25,821 (3.2 %), over
the 2 % aimed at. The hold repair gave the router 236 of them, and the
rest are neighbours that it moved to make room.

Record
------

``signoff --record`` on these layouts in the working build gave SIGNOFF PASS
at both levels (29 and 31 checks) and renewed ``runs/signoff.csv``. The
project's own checks passed on the same layouts: hand-off constraints,
spares, identification, targets, clock trees, scan shift, four-state, IR
drop and flat timing (func setup +34.7 ps at SS and hold +6.1 ps at FF).
The bump list and the top's floorplan checks were not run there, since the
ECO changes neither.
