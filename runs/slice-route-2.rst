slice-route-2
=============

The slice routed again under the one rebudget (commit ``301645e``), with
``make final slice-views`` from its placement on 8 threads, then the whole
``signoff`` run with ``--record`` at commit ``bee50d4``. It took four
attempts, three of which failed in the flow or at sign-off.

=========================  =============  =========  ==========================================
Stage (last attempt)       SS setup WNS   FF hold    Other
=========================  =============  =========  ==========================================
cts, after repair          +29.2          +9.6       utilization 55.8 %
grt                        +3.1           +10.0      no overflow
drt                        +3.8           +7.1       0 router violations, 84 slew misses
eco                        +16.5          +7.5       0 router violations, no slew miss
final                      +14.6          +7.5
signoff                    +15.3          +7.5       SIGNOFF PASS, 27 checks
=========================  =============  =========  ==========================================

Figures in ps, from the flow's two-corner sessions except the last row.

The attempts
------------

* The ECO's incremental detailed route stopped with DRT-1231 on a flop's
  SI pin beside a resized cell. The nets of cells within 0.5 um of a changed
  cell are now rerouted as well.
* The routed slice then kept 39 pins over the slew limit (379 ps against
  320 at SS) on one select net of 59 loads, which the ECO's repair_design,
  estimating the net from its placement, had read as two buffers' worth. Nets
  over the limit on their extracted wires are now mended first: a net within
  10 % of the limit behind a buffer gets a BUFx16f, any other gives its
  farther half of loads to a new buffer.
* Sign-off then failed one check::

      fail port_skew/func/SS/clk: 0.050718 ns (at most 0.047059),
        s4_role[109]$_DFF_P_/CLK at 0.3249, mean 0.2742; 84 of 1307 port registers over

  The flow had moved only the leaf buffers to the middle of their
  registers, which left one branch buffer of the gated ``s4_role`` tree in
  the middle of the slice driving eleven leaves 50 um to the north (134 ps
  of slew at their inputs at TT). Every tree buffer now moves to the middle
  of its loads, deepest first. Three trials from the same placement, timed
  at global route, put the latest register this far after the mean:

  ====================================  ========  ==========  ==============
  Trial                                 Mean      Latest      Latest - mean
  ====================================  ========  ==========  ==============
  leaf buffers moved (before)           295.8     324.5       28.7
  no buffer moved                       349.8     375.4       25.6
  every buffer moved                    304.3     316.5       12.2
  ====================================  ========  ==========  ==============

* With the new tree the ECO's incremental route stopped with DRT-1231 on
  ``s4_role[223]``'s SE pin in every variant tried: its neighbours' nets
  rerouted, pin access computed again before the route, the slow net's
  driver upsized instead of the net split. A second detailed route in the
  same session after the failure stayed at 619 violations. The ECO now
  takes every signal wire off and routes the whole slice again from its
  global route, which took about 8 minutes and ended with 0 violations.

The sign-off run
----------------

::

    figures: ... cell_area_um2=1333.1 wire_length_um=1.3182e+05 power_mw=66.313
      setup_slack_ns=0.015256 hold_slack_ns=0.007518 timed_endpoints=10470
    SIGNOFF PASS smu_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

====================================  ==============  ==============
Figure                                slice-route-1   slice-route-2
====================================  ==============  ==============
Setup, SS                             +8.8            +15.3
Hold, FF                              +6.2            +7.5
Worst setup path                      ``west_in``     ``east_out``
Port skew at SS (limit 47.1)          37              21.9
Clock slew at TT, registers           47              47.4
Mean clock arrival at SS              264             274
Drop VDD / VSS                        0.93 / 0.91 %   0.93 / 0.91 %
Power                                 66.3 mW         66.3 mW
====================================  ==============  ==============

``make clock-tree`` on the same layout reads insertion delays of 157 to
291 ps at SS (mean 273), the banks at 157 to 166 ps on purpose, and the
worst slew of the tree at the bank clock buffers' outputs: 122 ps at SS,
84 ps at TT. No clock-path slew limit is set in the constraints, so these
are reported only. The DRC deck ran on 36 of 72 windows.
