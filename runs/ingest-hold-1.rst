ingest-hold-1
=============

Where the hold repair on the ingest paths of release 1.0's top comes from,
read on the routed top of run release-3 (commit ``12ce881``, the layout of
top-route-6) with ``scripts/ingest_hold.tcl``: one OpenROAD session a corner
with the sign-off SPEF, the func constraints and the reference register
that they choose at that corner alone, as sign-off chooses it. 4 threads.

Cause
-----

The ingest ports' minimum input delay of 0 ps counts from the reference
register's clock pin. At FF that register is
``g_strip[1].u_ingest.in_data[105]`` (237.9 ps, the mean of the 2,602
registers of ``clk``). One path, strip 0:

.. code-block:: text

   g_strip[1].u_ingest.in_data[105]/CLK          222.3   reference, early
   ingest_data[5] (in)                             0.7
   hold12472 hold10349 hold12473 (BUFx2)          34.5
   input2027 (BUFx2, port buffer)                 11.3
   hold12474 hold10350 (BUFx2)                    23.4
   capture_data[5]/D                             292.3   data arrival

   g_strip[0].u_ingest.capture_data[5]/CLK       258.1   capture, late
   clock uncertainty                              10.0
   clock reconvergence pessimism                   0.0
   library hold time                               4.9
                                                 272.9   data required
                                                  19.3   slack (MET)

The two clock paths share the port, the trunk's root, its repeater and two
trunk buffers (94.1 ps early, 107.0 ps late), yet the timer gives no
reconvergence credit: against a reference pin it counts the 5 % derate on
the whole of both paths. Sign-off's slack for the same paths is the same
(worst ``ingest_data[306]``, +9.9 ps, in both). The part of the clock that
the two registers do not share therefore plays no role, and a structure
that shares more of it gains nothing on these paths.

Per strip, at FF. I1-ref is the capture registers' mean arrival (midway
between early and late) against the reference register's, late and early
the capture and reference latencies that the check uses, derate the 5 % on
both, data the path from the port to D without the repair cells. The last
two columns are the worst hold slack from the capture registers to the I2
registers and from the I2 registers into the slice.

=====  ======  =====  =====  ======  ====  ====  =====  =====  ======  =====  =====  =====  ========
Strip  I1-ref  Late   Early  Derate  Hold  Data  Cells  Area   Repair  Worst  Mean   I1-I2  I2-slice
=====  ======  =====  =====  ======  ====  ====  =====  =====  ======  =====  =====  =====  ========
0      +2.7    256.5  222.3  23.9    4.5   12.4  639    46.58  58.3    12.9   22.0   13.5   64.1
1      +1.3    255.0  222.3  23.8    4.5   12.3  620    45.20  56.5    11.9   21.7   12.1   62.4
2      +2.8    256.5  222.3  23.9    4.5   12.4  607    44.25  55.5    9.9    19.2   12.4   64.5
3      +3.1    257.0  222.3  23.9    4.5   13.3  564    41.12  54.3    10.6   18.4   10.0   68.5
4      +1.6    255.3  222.3  23.9    4.4   13.3  556    40.53  53.0    11.8   19.0   10.5   64.6
5      -0.3    253.3  222.3  23.8    4.4   12.4  545    39.73  49.7    12.0   16.7   12.5   63.1
6      -2.9    250.5  222.3  23.6    4.4   12.4  519    37.84  47.6    13.8   17.4   12.3   63.5
7      -4.3    249.1  222.3  23.6    4.4   12.4  525    38.27  48.0    16.1   19.3   11.3   62.6
=====  ======  =====  =====  ======  ====  ====  =====  =====  ======  =====  =====  =====  ========

``ingest_valid`` takes 2 more cells (0.15 um2). In all, 4,577 repair cells
(``hold*``, every one a BUFx2_ASAP7_75t_R) with 333.66 um2 lie on the 1,033
paths from the ingest ports, 4.5 a bit.

A strip's capture registers need late minus early plus 10 ps of
uncertainty and 4.5 ps of library hold, about 49 ps in strip 0, and to keep
the top's worst hold of +9.6 ps, 58 ps in all. The port buffer's 12.4 ps
leaves 46 ps to repair, which BUFx2 cells supply at 11.3 ps for 0.0729 um2
each. The repaired paths end 6 to 10 ps above their strip's worst on
average, because each stage adds whole BUFx2 steps until a path has 10 ps
of margin on its own parasitics.

The capture registers already arrive within 4.3 ps of the reference, and
the I1 to I2 paths hold only 0.4 to 3.9 ps above the +9.6 ps that release
1.0 keeps. The I2 registers into the slices hold 62 ps or more. At SS the
worst setup slack from the ingest ports is +116.0 ps.

The same script on release 1.0's tree-stage database, with placement
estimates, reads 4,560 cells and 332.42 um2, and a worst slack of +10.3 ps.

Unchecked
---------

The figures come from OpenROAD's timer on the sign-off SPEF, not from the
sign-off command's own session, though the worst slacks agree. The derate
is taken as 5 % of each latency as reported, not traced cell by cell.
