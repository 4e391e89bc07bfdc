Runs metal-1 to metal-27: release 1.2.1 in metal alone
======================================================

Release 1.2.1 adds ``STATUS[3]`` and metal revision 1 to release 1.2's
routed top from its spare cells, with every cell of the start in its place
(specification, section Release 1.2.1 in metal). These runs built the stage
``metal-top-route`` on the working tree over ``6f04e1b``, each from release
1.2's final top, equal to run release-8's, on 8 threads. Release 1.2 was
built again on the way, when the spare procedures moved, and its ECO
database came out the same.

Mapping
-------

Run metal-1 moved ``D`` of ``core_read_data[3]`` to a spare ``INV`` behind
an ``AOI22`` that ORed the new term into the old next value under the read
enable ``net1101``. It took three ``NOR2`` cells, two from group 1 and one
from group 3. The router could not place the enable's new branch:
``net1101`` (34 pins across 60 um of the register strip) carried 20 of the
49 violations left. Run metal-2 moved instead ``A2`` of the read select's
``AO21`` ``_6355_``, whose ``B`` input already holds the bit clear outside a
read, so the enable is not needed and the flop's ``D`` keeps its net. This
is the mapping of ``eco/error_summary_connections.txt``. ``equiv`` proves it
equal to the resynthesised RTL.

Routing
-------

Each run applied the list, then routed with ``global_route
-start_incremental`` and ``-end_incremental`` and ``detailed_route`` in the
whole layout.

==========  =======================================================  ==========
Run         Nets given to the router                                 Violations
==========  =======================================================  ==========
metal-1     20, every net on a listed pin, wires destroyed           49
metal-2     19, as above, with the new mapping                       30
metal-3     13, the nets that gain pins keeping their wires          27
metal-4     13, the fill taken out while routing                     27
metal-5     13, and then the untouched nets named in the             27, 27, 27
            violations, three rounds
==========  =======================================================  ==========

In every run the router first stopped on a pin of an untouched flop with no
access point::

   [ERROR DRT-1231] Pin g_strip\[4\].u_ingest.in_data\[5\]$_DFF_P_/SE does not have access point

and its nets were routed again too. The violations stood from the first
pass to the last iteration, in the register strip between x = 227 and
272 um, as shorts and end-of-line spacing between the listed nets and
untouched wires, the ``VDD`` and ``VSS`` via stacks among them::

   Short  net:_0651_ net:VSS  (250.704, 2.683) - (250.722, 2.717)  M3
   Short  net:VSS net:revision_0  (256.104, 3.763) - (256.122, 3.781)  M3
   Short  net:_3068_ net:eco__3764__Y  (251.301, 3.328) - (251.386, 3.360)  M6

Taking the fill out changed nothing, and the untouched nets that were
routed again in metal-5 came back into the same places. The router keeps
special wiring as it stands, so in run metal-6 every other net's wiring was
copied as special wiring and the net made special while the listed nets
were routed on their own. Four faults were met on the way, each mended in
the stage:

- The router read the held nets' global-route guides and stopped on them
  (DRT-0218). The held nets' guides are dropped.
- The unloaded ``TIELO``'s net has one pin and no guide (DRT-0222). Such a
  net is held too.
- The router deleted the special nets' own wiring: setup at SS read
  +139.8 ps and hold at FF -8.2 ps, with 25,810 nets left unwired. The
  wiring is now detached from each held net while the router runs and
  attached again after.
- The router stopped on release 1.2's stored pin access when it wrote its
  own (DRT-0300). The stored pin access is cleared, and the router computes
  it anew.

Run metal-6
-----------

Run metal-6 routed the 19 nets with no violation in 80 s, and the whole
stage took 98 s. A signature of every net's wiring (opcode count and six
opcodes) equals release 1.2's on every net but those 19. The flow's summary
equals the start's: setup +20.3 ps at SS and hold +10.1 ps at FF, with
extracted parasitics. The frozen check passed its 9 items, and equiv, rtl
and gatesim passed.

Corners against held wiring
---------------------------

Run metal-7 was ``make signoff`` on that layout. The top failed two
checks::

   FAIL  routing  5 of 8 items passed
     fail rules/Corner_Spacing/M2: 3 ... _0513_ and error_summary_error_low at 227.874 5.193 um ...
     fail rules/Corner_Spacing/M3: 4 ...
     fail rules/Corner_Spacing/M4: 1 ...
   FAIL  drc  3 of 5 items passed
     fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
     fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The router keeps no corner-to-corner spacing against special wiring, so
each new wire's corner may stand within 20 nm of a held wire's. The router's
own check, run in the routing session, found none (run metal-8), because it
reads the router's view of the held nets. In a session of its own, on the
saved layout, it finds the 8 corners, and 25 more between untouched nets
that release 1.2 holds too and sign-off passed. The stage now runs that
check and reports the markers on the nets routed again. The attempts to
clear them:

==========  ===================================================  ===============================
Run         Change                                               Result
==========  ===================================================  ===============================
metal-9     a routing blockage over each marker, widened 40 nm   the same 8, four rounds
metal-10    the markers' other nets routed again with the list   0 markers; hold at FF +6.6 ps,
            in a second routing, a clock leaf among them         the clock leaf moved
metal-11    as metal-10, clock nets held                         1 marker, against a clock leaf
metal-12    ``spare_3_nor2_1`` for the address decode            8 markers of ``_0650_`` alone
metal-13    a blockage at the marker against the clock leaf      unchanged
metal-14    ``net1445`` (buffered) for address bit 1             0 markers, hold at FF +9.9 ps
metal-15    and a spare buffer on the scan path that lost hold   1 marker, against a clock leaf
metal-16    that clock leaf routed again too                     hold at FF +7.7 ps
metal-17    that clock leaf held 20 nm wider                     the same marker
metal-18    metal-14 built to the end                            8 nets open (sign-off routing)
metal-19    those nets' wiring removed and routed anew           DRT-0218 on their guides
metal-20    and the global router's guides cleared first         DRT-0218
metal-21    the same in a second session from the start          3 new markers
==========  ===================================================  ===============================

The markers sit at the vias of pin access, where a blockage or a wider
held wire does not move them. Routed again, the other nets meet other held
wires in turn, and a clock leaf routed again changes the clock's arrival
at its sinks. The nets of metal-14 that were left to the router with their
wiring in place came out open, since the global router's new guides no
longer matched that wiring, and the flow's timing did not show it.

Run metal-22 was the stage with the listed nets routed once with every
other net held, ``_0651_`` for address bit 1, and the markers reported (32
in the change's area, 8 on the nets routed again). Its hold at FF equalled
the start's, +10.1 ps. Run metal-23 was ``make signoff`` on it: the top
gave SIGNOFF OPEN, with the 8 corners under its routing and DRC checks in
``tb/pending``.

Held shapes as obstructions
---------------------------

The router does keep corner-to-corner spacing against routing
obstructions. While the listed nets are routed, the stage now also copies
every held signal shape (wires and via boxes, supplies aside) in the
change's area, the cells on the nets routed again and 5 um round them, as
an obstruction of its own size on its layer. The copies are destroyed once
the held wiring is attached again, and the stage fails if the number of
obstructions then differs from the start's. The area's rule check
(``flow/erodium_smu/metal_check.tcl``) now lists every marker and fails on
a marker whose sources include a net routed again, or on one that it cannot
read. On run metal-23's layout it failed with the 8 corners.

==========  ===============================================  ================================
Run         Change                                           Result
==========  ===============================================  ================================
metal-24    held shapes in the area copied as obstructions,  0 router violations, 0 markers
            in a scratch copy of the stage                   on the nets routed again
metal-25    the stage as committed (``make metal-top``)      0 router violations, 0 markers
                                                             on the nets routed again, hold
                                                             at FF the start's, 164 s
metal-26    ``make signoff`` (record)                        both levels SIGNOFF PASS; cut
                                                             off in the own checks when the
                                                             machine was shut down
metal-27    ``make signoff`` (record) from an empty build    SIGNOFF PASS at both levels,
            folder on a new machine                          17 of 17 own checks, record
                                                             unchanged
==========  ===============================================  ================================

The stage's lines in run metal-27, equal to metal-25's::

   metal: 25810 nets held, 19 routed again: _0409_ _0617_ _0618_ ...
   metal: 89452 held shapes in the change's area copied as obstructions
   metal: 0 routing violations
   metal_check: 24 markers in the box, 0 on the given nets
   metal: hold at FF 10.10 ps, the start's 10.10 ps

The 24 markers that remain in the box lie between untouched nets. The same
check of the box from x = 220 to 275 um and y = 0 to 12 um, run alone on
release 1.2's routed top and on release 1.2.1's, finds the same 25 markers
in both (15 end-of-line keep-outs, 4 end-of-line spacings, 4 metal
spacings, 2 corner spacings), and sign-off's routing and DRC checks pass
on both.

Result
------

==============================  ============================  ============================
Figure                          Runs metal-22 and metal-23    Runs metal-25 and metal-27
==============================  ============================  ============================
Router violations               0                             0
Markers on nets routed again    8 corner-to-corner spacings   0
                                (own check, and sign-off's
                                routing check)
Top sign-off                    SIGNOFF OPEN (routing, DRC)   SIGNOFF PASS
Nets routed again               19 (frozen check)             19
Layers changed                  M1 to M7 and V1 to V6         M1 to M7 and V1 to V6
                                (``make check-masks``)
New bit, setup at SS (flow)     +564.2 ps                     +565.1 ps
New bit, hold at FF (flow)      +90.0 ps                      +88.7 ps
Top hold at FF (flow)           +10.1 ps, the start's         +10.1 ps, the start's
Frozen check                    9 of 9 items pass             9 of 9 items pass
equiv, rtl, gatesim             pass                          pass
==============================  ============================  ============================

The frozen check counts one added cell, the revision pair's ``TIEHI``,
which release 1.2's layout holds in the same place with no pin connected
(verification manual, section Release 1.2.1 in metal). The router's
stored pin access and the held nets' global-route guides are not kept in
release 1.2.1's database.
