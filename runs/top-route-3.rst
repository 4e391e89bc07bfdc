top-route-3
===========

The top from its scan stage to GDS with the tree balanced against the
slices' mean register arrival and its leaves split to 40 um (commit
``20344ac``), ``make top-final`` on 8 threads in about 25 minutes, then the
whole ``signoff`` run with ``--record``, ``make flat-timing`` (run flat-3),
``make clock-tree``, ``make scan-shift`` and ``make targets``.

==================  =========  =======  =========  =======  =============================
Stage               SS setup   SS hold  FF setup   FF hold  Other
==================  =========  =======  =========  =======  =============================
cts, tree only      -199.4     -68.5    +101.7     -57.6    24 leaf copies, 10 delay buffers
cts, after repair   -38.5      +24.0    +162.6     +9.8     3,411 hold buffers
grt                 -43.0      +27.6    +163.4     +9.3     no overflow
drt, extracted      -34.8      +17.5    +168.7     -6.2     0 router violations
signoff             +8.9       +29.1    +168.7     +0.7     SIGNOFF PASS, 29 checks
==================  =========  =======  =========  =======  =============================

The flow's own negative figures are all on ``scan_en``, which the flow
leaves free so that shift paths get hold repair, and which sign-off holds
constant in both modes. The tree now puts the top's registers at 476 ps at
SS against the slices' 473 ps, and the hold buffers fell from 5,969 to
3,411.

Sign-off
--------

::

    figures: ... cell_area_um2=2466.1 wire_length_um=1.5634e+05 power_mw=538.87
      setup_slack_ns=0.008906 hold_slack_ns=0.000744 timed_endpoints=29082
    SIGNOFF PASS erodium_smu: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

============================  =============  =============  =============
Figure                        top-route-1    top-route-2    top-route-3
============================  =============  =============  =============
Setup, SS                     +19.4          +9.5           +8.9
Hold, FF                      +4.0           +3.8           +0.7
Clock slew at TT              60.5 (failed)  72.7 (failed)  29.5
Port skew at SS (limit 47.1)  14.1           pass           39.5
Drop VDD / VSS                2.78 / 2.23 %  1.07 / 1.25 %  0.92 / 1.07 %
DRC                           not run        pass           pass
Gate simulation               not run        pass           pass
============================  =============  =============  =============

The worst setup path runs from ``scan_in[0]`` into ``u_slice0``'s scan
input, under the functional budget that the scan ports take, and the worst
hold path from ``ingest_valid`` into ``u_sequencer.valid`` at FF. The
drop is fed at 832 points a rail, 13 along each bump's pad. DRC ran on 138
of 686 windows.

Flat timing (flat-3)
--------------------

::

    func   SS setup worst      -6.0  tns        -6.0  at u_slice0/s1_data[34]$_DFF_P_/SI
    func   FF hold  worst     -14.1  tns      -158.9  at u_sequencer.valid$_SDFF_PN0_/D
    shift  SS setup worst     388.9  tns         0.0
    shift  FF hold  worst       1.1  tns         0.0
    func   SS setup      86.5  u_slice7/east_out -> u_slice0/west_in
    func   SS setup     158.5  u_slice0/west_out -> u_slice7/east_in

Both misses are on the paths that are also the top's worst alone (+8.9 ps
and +0.7 ps there). In flat timing the budgets of the top's ports count
from the register nearest the mean of all 17,179 registers, most of them
inside the slices. At SS the two levels are balanced and that register lies
in the ingest strip, so the 14.9 ps that the scan input loses lie between
the slice's timing view and its own netlist and parasitics. At FF the
slices' trees scale differently from the top's chain of delay buffers, and
the reference moves to a register at 257.7 ps, while the top's gated
``clk_regs`` branch reaches ``u_sequencer.valid`` at 327.7 ps. Its input
path from ``ingest_valid`` then lacks 14.1 ps of hold. The remedies are a
tree for ``clk_regs`` that lands with the other registers at FF, and hold
margin on the ingest inputs into the sequencer. Neither is made yet.

Every slice port group keeps positive flat slack in all eight instances:

=========================  =======  ===========  ===========
Ports                      Budget   Setup (SS)   Hold (FF)
=========================  =======  ===========  ===========
``in_*``                   475      +330.2       +23.9
``cfg_*``                  350      +131.5       +45.7
``rst_n``                  320      +304.5       +60.1
``out_*``                  510      +253.8       +40.2
``west_in``                695      +86.5        +13.6
``east_in``                710      +158.5       +41.0
``west_out``               715      +158.5       +41.0
``east_out``               700      +86.5        +13.6
=========================  =======  ===========  ===========

Against flat-1 under the first budget, the exchange gained 65 ps of setup
at the wrap (+21.5 to +86.5), the configuration inputs lost 79 ps
(+210.6 to +131.5) and kept 131, and the slot inputs lost 85 ps. Every
instance's figure is in the run's ``slice_ports.tsv``.

Own checks on this layout
-------------------------

* ``make clock-tree``: insertion delay at SS from 170 ps (the slices' pins)
  to 526 ps, worst slew over the tree 173 ps at SS at a leaf copy's input;
  no limit is set, so this is reported only.
* ``make scan-shift``: all 18 chains shift through both netlists.
* ``make targets``: utilization 90.6 % of the core with the slices,
  SLVT 1.2 %, channels 2.124 um.
