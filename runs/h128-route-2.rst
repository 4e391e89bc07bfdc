h128-route-2
============

The derivative's second full pass, after the one rebudget: the slice with
its denser bank straps and the new budgets, then the top against its views,
each routed and taken through its ECO, fill, GDS and views (``make
-C build/h128/source slice-views`` at commit ``fdcab89``, then ``make
h128-top``, 8 threads, and the top's ECO and later stages again with the
ECO of commit ``57a32ec``), signed off at both levels with ``--record`` and
again with the release bars, and flat timing with every own check run in
the derivative's copy. The copy of the checkout was brought up to date by
hand twice while other runs read it, each time by putting one new file of
the derivative's in place as ``make h128-source`` does (the slice's grid
stage before this pass, the top's ECO stage below); a later ``make
h128-source`` rebuilt the copy with the same files, and every stage stayed
up to date.

The top's first ECO
-------------------

The top routed with no violation, but after its ECO sign-off read one
setup miss:

::

    fail setup/func/SS: -0.038733 ns (at least 0), scan_in[16] to g_strip[0].u_ingest.capture_data[0]$_DFF_P_/SI

Chain 16 is the top's own chain on ``clk``, stitched west to east, so its
pin at the top's centre feeds strip 0's first I1 register 247 um west. The
flow repairs the core scan inputs as if their data could change 15 ps
before the reference clock, because flat timing read the slices' scan
inputs thinner than the top did through the slice's view. On this path the
routed hold repair then put two ``HB1xp67`` cells on the long wire
(110.1 and 96.6 ps, 190 ps of slew), where the detailed route had left
+4.7 ps of setup and -3.4 ps of hold against the deeper budget. Chain 16
ends in the top's own registers, which flat timing reads as the top does,
so the derivative's top ECO (``h128/flow/erodium_smu/eco.tcl``) times
``scan_in[16]`` at its budget, and only the ECO and later stages ran
again. The routed top then had +4.7 ps of setup and +5.2 ps of hold at FF
in the flow's own timing, with the deeper budget on the slices' chains.

Results
-------

==============================  ===============  ===============
Figure                          Slice            Top
==============================  ===============  ===============
sign-off                        SIGNOFF PASS     SIGNOFF PASS
setup at SS                     +19.4 ps         +20.5 ps
hold at FF                      +8.7 ps          +10.1 ps
power at the workload           50.21 mW         409.3 mW
IR drop, sign-off               0.381, 0.397 %   0.784, 0.901 %
IR drop, own check              0.521, 0.533 %   0.976, 1.213 %
clock insertion and skew, SS    213.2, 77.4 ps   392.5, 207.8 ps
clock-path slew at SS           70.5 ps          56.5 ps
SLVT share                      15.0 %           1.3 %
utilization routed              57.0 %           89.6 %
spares                          21 groups,       39 groups,
                                1.99 %           2.20 %
==============================  ===============  ===============

With the release bars (``SIGNOFF_FLAGS=--release bash h128/signoff.sh``,
which also runs every own check of the derivative), the slice passed 30
checks with its two planted faults caught, the moved pin and the 1:2
width, and the top 32 checks with its four caught: the dropped bench run,
the changed bench line, the edited release script and the moved top pin.
The top's frozen check kept release 1.2.1's ports and pin order, and its
goals read 487.764 um of width, 57,024 um2 and a latency of 7 cycles both
ways. A first top run with the release bars had stopped in its faults
check on the moved-pin fault's own script, which called a pin object as a
command; the script was mended before the run above.

Flat timing, both modes, SS and FF, all eight instances:

::

    whole design (ps)
      func   SS setup worst      18.2  tns         0.0  at g_strip[0].u_ingest.u_capture_gate.u_icg/ENA
      func   FF hold  worst       9.0  tns         0.0  at u_slice1/s4_role[366]$_DFF_P_/SI
      shift  SS setup worst     288.4  tns         0.0  at u_registers.shadow_boundary[27]$_SDFFE_PN0P_/D
      shift  FF hold  worst       7.3  tns         0.0  at g_strip[1].u_ingest.capture_data[64]$_DFF_P_/D
    wrap paths (ps)
      func   SS setup     116.8  u_slice7/east_out -> u_slice0/west_in
      func   SS setup      68.8  u_slice0/west_out -> u_slice7/east_in

Every slice port group is positive in every instance
(``doc/h128_flat_slack.rst``). ``u_slice0``'s ``cfg_west_boundary`` used
291.9 ps of the outside against its new 260 ps budget, because it comes
from a register at the top's centre and the top was placed anew; flat
timing has +264.1 ps on it.

The own checks in the copy (``clock-tree``, ``targets``, ``ir-drop``,
``check-spares``, ``check-identification``, ``scan-shift``,
``four-state``, ``check-bumps``, ``check-floorplan``,
``check-top-floorplan``, ``check-handoff-sdc``) and ``check-h128-pins``
and ``check-h128-bench`` passed. The identification check read
0x3D58_1400 from the layout's revision pairs.

What failed
-----------

- The top's ECO as release 1.2.1 has it, above.
- ``make h128-handoff`` first ran its constraint check in the checkout,
  whose flow names the 128-entry bank, and failed on
  ``Warning 354: smu_slice_func.sdc line 53, cell 'fakeregfile_64x64' not
  found``. It now runs in the derivative's copy, where all four files pass.
- The clean release run of all three releases has not been run.
