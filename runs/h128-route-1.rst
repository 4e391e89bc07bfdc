h128-route-1
============

The derivative's slice taken from its placement through the tree, global
and detailed routing, the ECO, fill and views (``make h128-slice``, 8
threads, at commit ``f9e6888`` and the changes below), then signed off
alone (``signoff run signoff/smu_slice_h128.toml``) and checked by the
project's own IR-drop check (``make ir-drop LAYOUTS=build`` in the
derivative's copy). Three attempts stopped in the flow before the slice
was routed, each at a cause that release 1.2.1's flow had not met.

Global routing after the first repair round
-------------------------------------------

Release 1.2.1's global-route stage repairs on the routed parasitics inside
an incremental global route. On the derivative's slice the first round put
204 hold buffers (on scan inputs) and 30 setup buffers into the shorter
bands, and the incremental route then stopped:

::

    [INFO RSZ-0032] Inserted 204 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion.

A full global route of the same repaired placement, in a session of its
own, had no overflow at 37.8 % usage (M3 54.8 %, M5 39.0 %). With the
adjustment at 0.20, as speed grade 1200's slice uses, the same stage
stopped earlier, inside repair_timing:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (65, 148) usage=65529 limit=3300

The usage of 65529 is an edge count below zero. The derivative's stage
(``h128/flow/smu_slice/grt.tcl``) keeps the adjustment at 0.25 and follows
each repair round with a full global route. The stage then ended at +1.7 ps
of setup at SS and +4.5 ps of hold at FF on its estimate, with no overflow,
and detailed routing ended with 0 violations.

A net that the ECO could not mend
---------------------------------

Once every net was routed again, the ECO stage found one net over the slow
corner's slew limit in each of its three rounds, and stopped:

::

    eco: 1 nets over the slew limit, 0 drivers upsized, 0 split
    Error: eco.tcl, 234 nets still over the slew limit after three rounds

The net is driven by an ``INVx1`` in the band between the bank rows at
(28.2, 52.5) um, with two loads beside it and one 36 um north, whose pin
read 349 ps against 320. Release 1.2.1's rules upsize a buffer or split a
net of four loads or more, and this net is neither. The derivative's ECO
(``h128/flow/smu_slice/eco.tcl``) gives a net of fewer than four loads
behind a logic cell a buffer beside the driver for its farthest load. It
also continues with rounds of hold repair to a margin of 9 ps, three at
most, as speed grade 1200's slice does, since release 1.2.1's slice read
+6.1 ps at FF and the derivative may read no less. The flow's hold at FF
went from 6.2 ps to 6.5 and 9.1 ps in two rounds.

Sign-off and IR drop
--------------------

==============================  =============================  ======================
Figure                          Release 1.2.1's slice          h128-route-1
==============================  =============================  ======================
setup at SS                     +12.6 ps                       +16.2 ps
hold at FF                      +6.1 ps                        +9.1 ps
power at the workload           50.17 mW                       50.20 mW
IR drop, sign-off               0.690 % VDD, 0.675 % VSS       1.302 % VDD, 1.192 % VSS
IR drop, own check              0.852 % VDD, 0.833 % VSS       1.603 % VDD, 1.473 % VSS
DRC                             0                              0
==============================  =============================  ======================

Sign-off gave SIGNOFF FAIL with 27 checks passing: ``ir`` failed on VDD,
and ``record`` had no row for the new level yet.

::

    drop/VDD  1.3016 % (at most 1.2), 9.11 mV at g_bank[7].u_bank.u_macro (48.568, 67.92)
    drop/VSS  1.1919 % (at most 1.2), 8.34 mV at g_bank[2].u_bank.u_macro (34.204, 33.36)

The worst drop lies at the banks, as the plan expected of the 64-entry
bank's 19 VDD and 20 VSS pins against 45 and 45. The slice's M5 straps
stand 5.4 um apart, so one or two of each rail cross a bank's 8.36 um
width and its M4 supply pins. The next run places M5 straps three times
as dense (1.8 um) over the banks in their macro grid, joined to the M4
pins below and to the M6 straps above, which replace the core's M5 straps
there. The M6 supply pins stay as they are.
