h128-flat-1
===========

The derivative's first full pass: the slice of run h128-route-1 before its
denser bank straps (routed, ECO, views), the top placed, routed and taken
through its ECO against that slice's views (``make h128-top``, 8 threads,
at commit ``ead09e8``), then flat timing of both levels with extracted
parasitics in all eight slice contexts, both modes, at SS and FF (``make
flat-timing LAYOUTS=build`` in the derivative's copy, output folder
``build/h128/flat_first``), and sign-off of that top (run in a folder of
its own, against that slice's views).

Flat timing
-----------

::

    flat_timing func SS: setup worst 35.0 ps, tns 0.0 ps
    flat_timing func FF: hold worst 9.1 ps, tns 0.0 ps
    flat_timing shift SS: setup worst 335.8 ps, tns 0.0 ps
    flat_timing shift FF: hold worst 6.3 ps, tns 0.0 ps
      func   SS setup      88.7  u_slice7/east_out -> u_slice0/west_in
      func   SS setup      88.1  u_slice0/west_out -> u_slice7/east_in
    flat_timing: met

Flat timing was met under release 1.2.1's budgets in every context. The
worst setup path is ``ingest_valid`` to strip 5's I1 clock-gate enable, and
the worst hold in ``shift`` is strip 4's ``ingest_data`` input into I1, the
ingest hold repair's paths (specification, section Ingest hold). The
wraps, which the shorter top brings 14 um closer to the slices' outputs,
keep 88 ps in both directions, against 133.0 and 122.6 ps in release
1.2.1, whose top is routed on the same 7 layers.

Rebudget
--------

The slice is rebudgeted once from these figures by the rule of the
specification's section Rebudget. For each group, the outside that the
flat design uses is the budget plus the slack of the slice alone less the
flat slack, the worst over the group's bits and the eight instances, and
the new budget lies halfway between it and the budget at which the slice
alone would have no slack left. Minimum budgets follow the same rule from
the fast corner, where the outside is the flat hold slack less the slack of
the slice alone, added to the minimum budget before. All budgets are
rounded to 5 ps.

============  ======  =======  =====  =====  ======  =======  =====  =====
Ports         Max     Outside  Alone  Max    Min     Outside  Alone  Min
              before  used     (SS)   after  before  min      (FF)   after
============  ======  =======  =====  =====  ======  =======  =====  =====
``in_*``      475     211.2    199.7  445    -10     18.7     10.9   0
``cfg_*``     350     122.4    46.3   260    -10     17.5     30.1   -10
``rst_n``     320     112.2    251.1  340    -20     35.1     20.2   -5
``out_*``     510     375.8    133.5  510    -15     9.0      27.4   -15
``west_in``   695     676.7    56.1   715    25      43.6     18.4   25
``east_in``   710     689.3    58.2   730    25      44.1     14.9   25
``west_out``  715     661.4    16.0   695    -25     -16.1    25.1   -35
``east_out``  700     647.6    23.6   685    -30     -17.0    23.5   -35
============  ======  =======  =====  =====  ======  =======  =====  =====

All figures are in ps. The budgets before are release 1.2.1's after its own
rebudget. The exchange inputs' outside grew, since the wrap now reaches
them 20 to 30 ps later than the first budget assumed, and the exchange
outputs' and the configuration inputs' shrank. The scan ports follow
``in_*`` and ``out_*``. In ``shift`` every port keeps its 4.0 ns maximum and
takes the functional minimum. The new budgets are in
``h128/constraints/smu_slice_func.sdc``, ``smu_slice_shift.sdc``,
``smu_slice_budgets.tsv`` and the slice's sign-off configuration. Each
instance's flat slack under the new budgets is recorded by the run after the
rebudget.

Sign-off of the top
-------------------

The top of this pass passed every sign-off check but one that had run
when it was read: ``routing`` found one M3 spacing violation that the
detailed router had left in all of its 64 iterations.

::

    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and scan_enable_44 at 267.129 1.104 um

The top is routed again against the rebudgeted slice, and this spot is
read again there.
