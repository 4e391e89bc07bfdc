ingest-hold-2
=============

The hold repair on the top's ingest paths rebuilt from the figures of
ingest-hold-1, judged at the tree stage on the placed top of release 1.0
and then routed (top-route-7, ``make top-final`` on 8 threads). The slice
and every stage up to the scan stage are release 1.0's. Figures from
``make ingest-hold`` (``scripts/ingest_hold.tcl``) at FF, on the placement
estimate at the tree stage and on the final SPEF after routing, and from
``signoff`` on the routed top.

Cause and aim
-------------

Against a reference pin the timer gives no reconvergence credit, so the
capture registers need about 58 ps after the port at FF wherever the
clock is built (ingest-hold-1): 24 ps of derate on the two whole clock
paths, 10 ps of uncertainty, the library's hold and the +9.6 ps that
release 1.0 keeps. A structure that shares more of the clock therefore
was not built. The insertion is set by the slices. What remains to choose
is where the delay comes from and how closely each path is repaired.

Structures tried
----------------

At the tree stage, FF, placement estimate. Area is the repair cells on the
1,033 paths from the ingest ports, with the port buffers' area over a
BUFx2 (29.86 um2 for 1,024 HB4xp67) where a delay cell stands in for the
port buffer. The stage's other hold buffers are those of the generic
repair that follows, on every other path.

====  =========================================  ======================  ======  =====  ==========  =====
Try   Ingest paths                               Cells                   Area    Share  Other hold  Worst
====  =========================================  ======================  ======  =====  ==========  =====
--    release 1.0: BUFx2 chains, 10 ps margin    4,560 BUFx2             332.42  100 %  148         10.3
A     HB4xp67 port buffer, one delay cell after  1,026                   107.06  32 %   148         15.0
      it chosen from the cells' table delay
B     HB4xp67 port buffer, the smallest delay    322 HB1, 702 HB2        99.96   30 %   148         10.7
      cell ahead of it, made larger while the
      path is under 11 ps
B'    as B, the cell after the port buffer       332 HB1, 692 HB2        99.67   30 %   148         10.1
C     B', and each strip's capture gate fed      890 HB1                 81.91   25 %   1,696       10.0
      from the strip's root buffer, one level
      (about 14 ps at FF) early
kept  B' to 12.5 ps, HB1 for the generic         137 HB1, 883 HB2,       102.96  31 %   145 HB1     10.1
      repair                                     4 HB3
====  =========================================  ======================  ======  =====  ==========  =====

A chose from the table's delay at a light load and overshot: its paths
averaged 21 ps of slack against the 12 ps aimed at. B and B' take the
smallest cell first and the next larger one for the paths still short, so
each ends within one step of the aim. The xp67 delay cells give about
twice the delay per area of a BUFx2 (HB4xp67: 34 ps at FF for 0.102 um2,
BUFx2: 13 ps for 0.073 um2), and as the port buffer HB4xp67 adds 22 ps
for 0.029 um2 more than the BUFx2 that the port needs anyway.

C clocks the capture registers early. It took the ingest paths to 82 um2,
but the reference register moved with the mean (to
``u_registers.shadow_boundary[21]``), so 14 ps of clock gave 8 ps on the
ports, and the generic repair then needed 1,696 hold buffers instead of
148, on 1,147 endpoints, nearly all of them the capture to I2 paths,
which hold only 0.4 to 3.9 ps above +9.6 ps. That moves about 113 um2 of
BUFx2 onto the next stage, so C was dropped.

The kept structure aims at 12.5 ps at the tree stage, since B' at 11 ps
lost up to 3 ps once routed and the global-route and ECO stages added 51
BUFx2 on the port side of 49 ingest paths (top-route-7 before the changes
below: 103.78 um2 and +9.42 ps at sign-off).

Routing
-------

Two stages changed with it:

* The ECO stage sizes the ingest delay cells again on the routed
  parasitics, to 11.5 ps, before its hold repair: 18 cells were made one
  size larger.
* Routing every net again in the ECO stage moved other paths by up to
  1.5 ps from what the ECO's repair saw, and sign-off read +8.5 ps on a
  scan hop into ``u_sequencer.valid``. The fill stage now reads the ECO's
  parasitics and gives each register that launches a path under 10.5 ps
  at FF the RVT cell of its kind, which has the same layout and a slower
  clock-to-output, unless one of its pins has less than 40 ps of setup
  slack at SS: 111 of 112 registers.

The generic hold repair at the tree, global-route and ECO stages may take
HB1xp67, which it chose for every cell, in four fifths of a BUFx2's area.

Result
------

=============================================  ==============  ==============
Figure                                         Release 1.0     top-route-7
=============================================  ==============  ==============
repair cells on the ingest paths               4,577 BUFx2     1,030
their area, with the port buffers' excess      333.66 um2      103.18 um2
ingest delay cells                             none            123 HB1, 893
                                                               HB2, 8 HB3
worst ingest hold at FF                        +9.9 ps         +10.1 ps
capture to I2, worst hold at FF                +10.0 ps        +10.6 ps
top cell area (standard cells)                 2,424.73 um2    2,190.97 um2
hold buffers elsewhere (area)                  16.7 um2        13.4 um2
=============================================  ==============  ==============

The top's cell area fell by 233.76 um2, more than the 230.48 um2 that the
ingest repair gave up. The ingest repair is 30.9 % of release 1.0's, not
the quarter aimed at.

Sign-off on top-route-7 passed (setup +39.4 ps, hold +10.1 ps, 408.6 mW),
and its record was written. Flat timing on it read +3.5 ps in ``shift`` at
FF on ``u_slice1``'s scan input, which the top read at +18.3 ps through the
slice's view, so the flow now repairs the core scan inputs 15 ps deeper
than their budget. Run release-4 rebuilt the top with that margin: 103.27
um2 on the ingest paths, hold +10.1 ps, flat hold +6.1 ps in both modes.

What limits it
--------------

A quarter is 83.4 um2, or 0.081 um2 a port. A port needs about 46 ps
beyond a BUFx2 port buffer at FF, varying by strip. The cheapest delay in
the kit comes first from the HB4xp67 port buffer (22 ps for 0.029 um2),
and the rest from the delay cells at best at 34 ps for 0.102 um2, so a port
costs at least 0.029 + 24/34 x 0.102 = 0.101 um2 even with a continuous
choice of delay, about 30 % of release 1.0's. Below that, the need itself
must shrink. The derate, the uncertainty and the library's hold are fixed
by the specification and the kit, the insertion by the slices, and
clocking the capture registers early (C) moves the need to the next stage
and the reference register with the mean.

Unchecked
---------

The tree-stage figures rest on placement estimates. The structures were
judged by the ingest paths and the stage's hold buffer count, and only the
kept one was routed and signed off.
