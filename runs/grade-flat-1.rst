grade-flat-1
============

The grade's first full pass: both levels routed at 0.833 ns under the
slice's first budgets (``make -C build/grade_1200/source final`` and
``top-final``, 8 threads, commit ``1c32e2b`` with the grade's scan enable
timed for hold alone from the top's global route on), sign-off at both
levels, and flat timing of both levels with extracted parasitics in all
eight slice contexts (``make -C build/grade_1200/source LAYOUTS=build
flat-timing``).

=============================  ============  ============
Figure                         Slice         Top
=============================  ============  ============
setup at SS, sign-off          +7.4 ps       +31.7 ps
hold at FF, sign-off           +6.8 ps       +9.3 ps
power at the workload          56.24 mW      (sign-off)
=============================  ============  ============

Flat timing met in both modes: ``func`` setup +0.2 ps at SS and hold
+6.8 ps at FF, ``shift`` setup +267.1 ps and hold +6.8 ps. The wraps read
+37.4 ps (``u_slice7`` east to ``u_slice0`` west) and +17.2 ps (west to
east). Every slice port group is positive in all eight instances.

The worst flat path is ``scan_in[14]`` to ``u_slice7``'s first scan flop in
``func``, budgeted like the ingest pins (515 ps outside):

::

                      515.0  936.8 v input external delay
     1    0.6   15.8   32.1  970.0 v hold11594/Y (HB1xp67_ASAP7_75t_R)
     1    1.8   16.8   34.0 1004.0 v input2444/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.6   31.0 1035.0 v u_slice7/hold3847/Y (BUFx2_ASAP7_75t_R)
     1    0.5   10.5   28.0 1063.0 v u_slice7/hold3049/Y (BUFx2_ASAP7_75t_R)
     1    1.6   16.0   31.6 1094.6 v u_slice7/input1843/Y (BUFx2_ASAP7_75t_R)
     1    2.0   17.9   35.2 1129.8 v u_slice7/hold3050/Y (BUFx2_ASAP7_75t_R)
                            1130.5   data required time
                               0.2   slack (MET)

Both levels pad the same wire for hold: the top ahead of its port buffer,
and the slice three times behind its own, against a minimum budget of
-10 ps at the slice's ``scan_in``. Flat, the outside's earliest arrival at
the slot and scan inputs is 25 ps, so the rebudget below raises that
minimum to +5 ps and the slice pads less.

The top's hold at FF (+9.3 ps, ``ingest_valid`` to the sequencer's valid
flop; +10.0 ps on the ingest data) is under release 1.2.1's +10.1 ps. Each
stage repaired to 10 ps; the grade's stages now repair to 13 ps, and the
ingest delay cells to 2 ps more than release 1.2.1's targets.

Rebudget
--------

The rule of release 1.2.1's rebudget (specification, section Rebudget):
for each group the outside that flat timing used, and the budget at which
the slice alone would have no slack, with the new budget halfway between,
rounded to 5 ps toward the slice. The budgets were first rounded to the
nearest 5 ps (410, 310, 255, 455, 660, 665, 630, 620 and minima 5, 5, 5,
-10, 15, 15, -25, -25), with which the slice alone read +1.5 ps of hold at
FF in sign-off on the exchange inputs (run grade-route-2), whose paths had
no setup room for a delay cell.

============  ==========  ============  ==========  =========  ===========  ==========  =========
Ports         Max before  Outside used  Alone (SS)  Max after  Outside min  Alone (FF)  Min after
============  ==========  ============  ==========  =========  ===========  ==========  =========
``in_*``      333         265.1         218.0       405        25.2         9.0         5
``cfg_*``     333         257.2         27.3        305        27.5         6.6         10
``rst_n``     333         96.3          80.4        250        41.1         7.9         10
``out_*``     375         381.9         150.6       450        22.4         27.6        -10
``west_in``   625         643.5         50.5        655        16.6         14.3        15
``east_in``   625         663.1         44.6        665        19.6         13.3        20
``west_out``  625         631.6         9.2         630        6.0          27.5        -20
``east_out``  625         605.1         7.1         615        7.3          23.6        -20
============  ==========  ============  ==========  =========  ===========  ==========  =========

All figures in ps, from ``summary.txt`` of the run. The minimum budgets
before were release 1.2.1's (-10, -10, -20, -15, 25, 25, -25, -30). The
scan ports follow ``in_*`` and ``out_*``, and in ``shift`` every port keeps
its 4.0 ns maximum and takes the functional minimum. The exchange inputs
and ``out_*`` used more outside than their first budget, the slot,
configuration and reset inputs far less.
