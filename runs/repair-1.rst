repair-1
========

The repair of the configuration load and of the reset synchronizers,
laid out in releases 1.2.1, 1.3 and 1.4 from an empty build folder on a new
machine: the slices first (`make eco-slice`, `make grade-slice`, `make
h128-slice`, side by side on 5 cores each at 8 threads), then the three
tops from the repaired RTL (`make metal-top`, `make grade-top`, `make
h128-top`).

The slices' RTL, flow and constraints are unchanged, and their final DEFs
equal the earlier runs' by SHA-256:

=============================  ================  =====================
Final DEF                      repair-1          before
=============================  ================  =====================
``smu_slice``, release 1.1     ``247d0f7177e1``  ``247d0f7177e1`` (release-10)
``smu_slice``, release 1.2     ``139088538c2e``  ``139088538c2e`` (release-10)
``smu_slice``, release 1.3     ``2f12a831ccbe``  ``2f12a831ccbe`` (release-10)
``smu_slice``, release 1.4     ``77453098b78b``  ``77453098b78b`` (h128-route-2)
=============================  ================  =====================

The synthesis script lost its exemption for the asynchronous-clear flop,
which only the old synchronizers used; the slice's netlist came out the same
and no later slice stage ran again.

Release 1.2.1's top is a new base in ``build/metal`` (the flow with the
grade's revision pairs and spare groups and the derivative's top ECO). In
the first pass sign-off's timing check read 15 ``SE`` pins of strip 3's
``cfg_boundary`` flops at 0.3229 ns against 0.32 ns::

    fail slew/func/SS: 15 pins over; worst g_strip[3].u_ingest.cfg_boundary[30]$_DFF_P_/SE 0.3229 ns (at most 0.32)

and the derivative's top read +9.5 ps of hold at FF on ``ingest_data[546]``.
The shared top ECO now repairs slew and capacitance with a 10 % margin
before its hold repair and sizes the ingest delay cells to 13.5 ps in place
of 11.5 ps. Both tops were routed again from their global routes.

===========================  ================  ================  ================
Sign-off timing (``--only    Release 1.2.1     Release 1.3       Release 1.4
timing``)
===========================  ================  ================  ================
Setup at SS                  +21.3, then       +11.4             +44.3, then
                             +21.0 ps                            +41.4 ps
Hold at FF                   +10.3, then       +10.4             +9.5, then
                             +9.9 ps                             +10.05 ps
Electrical                   15 slews over,    pass              pass
                             then pass
===========================  ================  ================  ================

Release 1.2.1's flat timing (``make flat-results``) is met::

    func   SS setup worst      16.2  tns         0.0  at g_strip[7].u_ingest.u_capture_gate.u_icg/ENA
    func   FF hold  worst       6.1  tns         0.0  at u_slice0/out_data[850]$_DFF_P_/D
    func   SS setup     153.1  u_slice7/east_out -> u_slice0/west_in
    func   SS setup     121.7  u_slice0/west_out -> u_slice7/east_in

Every slice port group is positive in all eight instances. Setup is 16.9 ps
thinner than the old top's +33.1 ps on the same kind of path, ``ingest_valid``
to a far I1 clock gate.

Not run on these layouts: the rest of sign-off (function, equivalence,
layout, IR drop, DRC, LVS, faults, record), flat timing of releases 1.3 and
1.4, the own checks and the hand-off packages. Both new hold figures are under the +10.1 ps of
release 1.2.1's old top.
