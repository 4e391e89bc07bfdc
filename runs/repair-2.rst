repair-2
========

The repaired layouts of releases 1.2.1, 1.3 and 1.4 taken to the release
bars. ``make signoff SIGNOFF_FLAGS=--release`` ran in the development
build folder of run repair-1 at commit ``a26bed5``, reusing every layout
whose inputs were unchanged, on 15 cores (the three builds side by side,
then releases 1.2.1 and 1.3 on 8 cores beside the derivative on 7). Release
1.2.1's and the derivative's top sign-offs failed on their reset crossing
entries and were run again with ``signoff run --release`` at commit
``3aaeae3``. This is not the clean release run from a fresh clone, which
would compare a rebuild's final DEF digests (``tb/pending``).

Before the run
--------------

Run repair-1 left release 1.2.1's top at +9.9 ps of hold at FF and the
derivative's at +10.05 ps, on scan paths between ingest registers, read at
the shared top ECO's 10 ps repair margin. The margin is now 12 ps, and both
tops were routed again from their global routes (commit ``101db51``):

==========================  ================  ================
Top, sign-off timing        repair-1          repair-2
==========================  ================  ================
Release 1.2.1 setup, hold   +21.0, +9.9 ps    +17.3, +10.8 ps
Release 1.4 setup, hold     +41.4, +10.05 ps  +44.8, +10.5 ps
==========================  ================  ================

The records of the three tops were renewed by ``signoff run --record
--only size,placement,routing,power,timing``. Without the slices' whole
runs in the build folder, that power check counts the top's own cells
alone (7.52 mW), so the recorded power figures were kept at those of the
whole runs, which the release run then compared.

Release 1.3's flat timing
-------------------------

The first attempt stopped in the build of release 1.3, whose flat timing
missed::

    func   SS setup worst      -0.5  tns        -0.5  at g_strip[4].u_ingest.capture_data[6]$_DFF_P_/D
    flat_timing: FAIL: 1 negative slacks

Sign-off read the same path at +11.4 ps at the top and the flow at
+11.8 ps, with +31.2 ps of hold at FF. Flat timing read the grade's ingest
paths about 12 ps thinner than the top did in run grade-route-6 too (+3.3
against +14.9 ps). The grade's top ECO now gives each ingest path under
20 ps of flow setup one LVT cell, the swap that reaches 20 ps with most
hold left, keeping hold at 13.5 ps or more. It swapped 27 cells::

    eco: ingest_data[518] hold13040 to HB1xp67_ASAP7_75t_L, setup 11.8 to 21.6 ps, hold 28.7 ps
    eco: 27 cells made faster on the ingest paths

Routed again, release 1.3's flat setup is +6.9 ps and its top's sign-off
setup +19.2 ps, hold +10.7 ps (commit ``a26bed5``).

The same failure showed a fault of ``make signoff``: ``tail -15`` refuses
several files, and under the shell's ``-e`` that ended the target before
the derivative's build was reported. It reads ``tail -n 15`` now.

Crossings
---------

Both tops failed one check::

    fail reset/rst_n: u_core_reset_sync.stage2_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL erodium_smu (not signed off): 30 passed; failed: crossings; not applicable: frozen, antenna, rebuilt

The reset entries still named both synchronizer flops, which the old
asynchronous clear reached. The raw resets now reach only the first flop,
so the entries of all three tops name that one (commit ``3aaeae3``). The
grade's top sign-off started after the correction and passed in the first
run.

Verdicts
--------

::

   SIGNOFF PASS smu_slice: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS erodium_smu: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS smu_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS erodium_smu_1200: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS smu_slice_h128: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS erodium_smu_h128: 32 passed; not applicable: antenna, rebuilt

Planted faults caught: 6 of 6 in release 1.2.1's slice, 7 of 7 at its top
(``reset_async_assert`` among them), 2 of 2 at the grade's top, 2 of 2 in
the derivative's slice and 4 of 4 at its top. The record checks compared
18 figures at each slice and 21 at each top. Every own check passed: 17
steps for release 1.2.1, 19 for the grade and 21 for the derivative, with
``reset-race`` in each copy::

    reset-race: PASS: 776 cases, rst_n fall 0 to 31000 ps after the request's first clk edge in 40 ps steps, 599 read the value from before the reset and 177 repeated the access; request synchronizer late at 0 edges

Figures
-------

===============================  ================  ================  ================
Figure                           Release 1.2.1     Release 1.3       Release 1.4
===============================  ================  ================  ================
Setup at SS: slice, top, flat    +12.6, +17.3,     +3.6, +19.2,      +19.4, +44.8,
                                 +11.8 ps          +6.9 ps           +43.4 ps
Hold at FF: slice, top, flat     +6.1, +10.8,      +4.9, +10.7,      +8.7, +10.5,
                                 +6.1 ps           +9.0 ps           +9.0 ps
Wraps, flat setup at SS          +149.0, +126.8    +32.0, +13.4      +81.6, +93.2
Top cells at synthesis           6,206             6,201             6,160
Top cell area                    2,307.3 um2       2,312.3 um2       2,301.4 um2
Top power at the workload        408.9 mW          460.8 mW          409.4 mW
Top IR drop, sign-off            0.69, 0.81 %      0.78, 0.91 %      0.78, 0.90 %
Top clock-path slew at SS        41.4 ps           55.7 ps           55.7 ps
Top port skew at SS              13.9 ps           19.8 ps           24.7 ps
===============================  ================  ================  ================

Release 1.2.1's flat setup, +11.8 ps, is on ``ingest_valid`` to strip 7's
I1 clock gate (+33.1 ps on the same kind of path before the repair, and
+16.2 ps in run repair-1 before the hold margin rose). The flat hold
figures are the slices' paths into their output registers (release 1.2.1)
and scan paths into the first slice register (the grade), as before.

Not checked here: the final DEF digests of a clean rebuild, since the run
reused the development build; the hand-off packages were written by the
three builds and read back by ``check-handoff-sdc``, but not compared with
the previous packages.
