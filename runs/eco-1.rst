eco-1
=====

The development runs of the release 1.2 ECO stages (``make eco-slice-views``
and ``make eco-top-views`` on 8 threads) on release 1.1's routed layouts as
``make`` rebuilds them, each stage judged on its log and on ``signoff`` at
its level and changed where a run showed a fault. Setup at SS and hold at FF
are the flow's own figures on extracted parasitics unless marked as
sign-off's.

Functional patch
----------------

Synthesis of the patched top by the unchanged script restructured logic far
from the change: 284 register inputs differ in structure between the two
netlists. z3 finds 32 of them different in function, the data inputs of
``u_reg_host.reg_rdata[31:0]``, and leaves none undecided.

::

   eco_patch: 284 register inputs differ in structure, 32 in function (0 undecided, patched as changed)
   eco_patch: 32 registers patched, 145 logic cells in their cones, 8 named ties with their pairs
   eco: 32 register inputs patched, 161 cells added, 66 removed

The 161 cells are the 145 of the new cones and the eight revision tie
pairs. The 66 removed are the old select's cells that nothing read once
the register inputs had moved. A first sign-off of the top found the 16
revision ties on no supply net, because ``global_connect`` skips a
dont_touch cell (ODB-0383)::

   FAIL  grid         6 of 7 items passed
           fail pins: 32 supply pins are on no net of their kind ...: u_reg_host.g_revision[7].u_tie.g_low.u_other/VDD, ...

The ties are now connected before they are made dont_touch.

Spare flops on far clock leaves
-------------------------------

The first top run clocked each group's flops from the leaf of the nearest
register. The north strip holds no register, so its groups' flops hung on
south strip leaves about 120 um away, and the routed top read two nets over
the slew limit and hold at -1.9 ps at FF (two endpoints). Each group now
takes the leaf of the nearest register within 20 um whose leaf has no
spares yet, and a group with none ties its flops' clock pins to its tie
cell. With that rule the routed top read no slew violation and hold at
+9.2 ps before its repair.

Spare flops in the slice
------------------------

In the slice the detailed router stopped on pins that the ECO had not
touched::

   [ERROR DRT-1231] Pin s1_data\[82\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin s1_data\[88\]$_DFF_P_/SI does not have access point

The stage takes the failing cell's nets off and runs the router again,
which then ended each time with over 200 violations, most of them against a
spare flop's M2 obstruction, and held the count to its last iteration.
Each row below is a full run of the slice's stage:

====================================================  ==========  =========
Try                                                   Nets again  Left
====================================================  ==========  =========
groups at the logic nearest each square's centroid    50          235
as above, flops only on a leaf within 20 um           49          219
groups in the free row space nearest the centroid     49          214
as above, the nets that the router's report names     +75         214
  routed again (guides cleared, one pin reconnected)
as above, every net whose guides come within 2 um,    +4,015,     214
  then 4 um, of a violation                           +6,085
as above, the whole slice routed again, globally      10,120      214
  and in detail
groups at the logic nearest the centroid, no flops    42          0
====================================================  ==========  =========

The report's breakdown for the 214::

   141 Short, 38 Lef58EolKeepOut, 21 Metal Spacing, 8 Lef58SpacingEndOfLine,
   4 Lef58CutSpacingTable, 1 Cut Short, 1 Recheck; 128 name a spare_*_dff_* cell

The same places came back whatever was routed again. The slice's groups now
hold no flops, which is listed open, and the groups stand at the logic
nearest each square's centroid. The top's groups keep their flops: its
incremental routing ended with no violation.

Repair
------

Hold is repaired only where it falls below the start's worst, so that
paths that the ECO did not touch keep their cells, and setup is held to
5 ps. A first version held setup to the start's worst too, and swapped Vt
on the slice for a path 0.7 ps under it.

======================  ==============  ==============
Figure                  ``smu_slice``   ``erodium_smu``
======================  ==============  ==============
Start: setup, hold      +13.3, +6.1     +22.1, +10.1
Routed: setup, hold     +13.3, +6.1     +16.6, +9.2
Hold repair             none            two rounds, 69 and 12 nets
Final: setup, hold      +13.3, +6.1     +17.3, +10.1
Spare groups            42              36
======================  ==============  ==============

The top's figures are those of its run before the last change to the
slice's groups. The runs of the record and of the release come after it.
