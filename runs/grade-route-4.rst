grade-route-4
=============

Both grade levels routed with the rebudget rounded toward the slice
(``make -C build/grade_1200/source slice-views top-views``, 8 threads,
commit ``d210fe8``), each signed off with ``--record``, and flat timing of
both levels (``make grade-handoff``, which stopped at flat timing).

==========================  ===============  ===============
Figure                      Slice            Top
==========================  ===============  ===============
sign-off                    SIGNOFF PASS,    SIGNOFF PASS,
                            29 checks        31 checks
setup at SS                 +3.6 ps          +13.0 ps
hold at FF                  +4.9 ps          +11.9 ps
power at the workload       56.27 mW         460.72 mW
cell area                   1,333.4 um2      2,308.2 um2
==========================  ===============  ===============

Run grade-route-3 (stopped) had shown that rounds of hold repair in the
slice's ECO do not move its worst hold: here the three rounds ended at
4.9, 4.8 and 4.8 ps in the flow, and sign-off read +4.9 ps on the west
exchange inputs into lane 0's x-1 register:

::

    0.0049 west_in[26] out_data[58]$_DFF_P_
    0.0050 west_in[5]  out_data[37]$_DFF_P_

Flat timing failed on setup in ``func``, -14.0 ps (TNS -63.8 ps) at
``u_slice3/s1_data[75]``'s scan input, from the top's ``scan_in[7]``, which
``func`` budgets like the ingest pins (515 ps outside). Hold read +9.0 ps,
on scan paths inside the slices, the wraps +9.6 and +5.2 ps, and every
slice port group was positive in all eight instances. The failing path
carries three hold cells at the top and two in the slice:

::

                      515.0  945.9 v input external delay
     1    0.5   14.7    1.1  947.0 v scan_in[7] (in)
     1    0.9   20.5   35.0  982.0 v hold11212/Y (HB1xp67_ASAP7_75t_R)
     1    0.7   11.1   32.3 1014.3 v input2476/Y (BUFx2_ASAP7_75t_R)
     1    1.6   31.3   39.6 1053.8 v hold11213/Y (HB1xp67_ASAP7_75t_R)
     1    0.5   10.8   36.0 1089.9 v u_slice3/hold3165/Y (BUFx2_ASAP7_75t_R)
     1    1.4   14.8   30.9 1120.8 v u_slice3/input1856/Y (BUFx2_ASAP7_75t_R)
     1    1.5   15.2   33.1 1153.9 v u_slice3/hold3166/Y (BUFx2_ASAP7_75t_R)
                            1140.3   data required time
                             -14.0   slack (VIOLATED)

In grade-flat-1 the same path had two cells at the top. The grade's top
repairs hold to 13 ps, and its scan inputs as if their data could change
15 ps before the reference clock, release 1.2.1's setting, so they were
repaired to 28 ps where release 1.2.1 repairs to 25. The next run takes the
scan inputs at -12 ps, which is release 1.2.1's target with the grade's
margin. The worst flat hold paths are inside the slices, so the scan
inputs have room to lose the third cell.

Own checks on the slice of this run: ``targets`` met (SLVT 7.7 %,
utilization 56.0 %), ``check-spares`` PASS (23 groups, 2.18 % of the cell
area, every spare flop on a clock leaf), ``ir-drop`` met (0.960 % VDD,
0.938 % VSS against 1.2 %), ``clock-tree`` met (insertion 230.3 ps mean at
SS, 90.8 ps of skew with the banks, 71.6 ps of slew against 90 ps),
``scan-shift`` PASS (2 chains), and ``four-state`` PASS on the grade's RTL.
