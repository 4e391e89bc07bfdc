release-5
=========

Release 1.2's release run: ``make signoff`` with ``SIGNOFF_FLAGS=--release``
from a clean clone of commit ``78bada4`` beside the locked files, so that
the lock check applies, in an empty build folder and with an empty HOME, on
8 threads (122 minutes). The run rebuilt release 1.1 at both levels
from its RTL and scripts, then release 1.2's ECO on those layouts, the views
and the hand-off, and ran the sign-off command and the project's own
checks. The record that it compares was renewed before it by
``signoff --record`` on the same layouts in the working build (SIGNOFF PASS
at both levels, 29 and 31 checks) and committed.

Start equal to release 1.1
--------------------------

The rebuilt start of each level is release 1.1's, by the final DEF's
SHA-256, and the ECO's result equals the one of the record run:

===============  ==============================  ==========================
Level            release 1.1 (release-4 and -5)  release 1.2 (record and -5)
===============  ==============================  ==========================
``smu_slice``    ``247d0f7177e1``                ``1ac6d87eefe6``
``erodium_smu``  ``a16eed71620c``                ``7c7d6979207a``
===============  ==============================  ==========================

The top's removed cells as the ECO stage wrote them equal the committed
list, which the ``rebuilt`` check compares.

Verdicts
--------

::

   SIGNOFF FAIL smu_slice (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
   ERROR faults       5 of 6 items passed, 84 s
           error slvt_everywhere: the fault's build failed, which is no catch ...: [ERROR ODB-0368] Attempt to change master of d...
   SIGNOFF FAIL erodium_smu (not signed off): 32 passed; failed: levels; not applicable: antenna
   FAIL  levels       0 of 1 items passed, 0 s
           fail smu_slice: build/signoff/smu_slice/report.json says FAIL

Every other check passed at both levels: lock, frozen, equiv, rtl, gatesim,
bench, coverage, mutants, timing, clocks, power, IR drop, DRC, LVS and the
record (18 of 18 figures at the slice, 21 of 21 at the top). The top caught
all 5 of its planted faults and the slice 5 of its 6.

The project's own checks all passed, 16 of 16: the hand-off constraints,
scan shift and IR drop at both levels, the four-state run, flat timing,
targets, clock trees and spares at both levels, the identification, the
bump list and the top's floorplan.

Cause and fix
-------------

The fault ``slvt_everywhere`` swaps every cell of the routed slice to its
SLVT twin, so that ``make targets`` must fail on the SLVT share. Release
1.2's spares are dont_touch, and odb refuses a new master for a dont_touch
cell, so the fault's build stopped and the faults check could not judge
it. The top's levels check reads the slice's verdict and failed with it.
Commit ``784fdcb`` lifts dont_touch before each swap; on a copy of release
1.2's slice its build then ran and ``make targets`` printed
``FAIL: SLVT share 100.0% over 25%``, the message that the fault expects.
No other file changed, and the release run of ``784fdcb`` had not ended
when this record was written.

Figures
-------

===========================  ================  =================
Figure                       ``smu_slice``     ``erodium_smu``
===========================  ================  =================
Setup at SS, hold at FF      +12.4, +6.1 ps    +38.0, +10.1 ps
Cells added, removed         420, 0            596, 66
Cells resized, moved         0, 0              0, 0
Nets routed again            69 of 10,139      625 of 25,785
Cell area                    1,342.4 um2       2,243.6 um2
Power at the workload        50.15 mW          408.6 mW
IR drop, VDD and VSS         0.690, 0.675 %    0.694, 0.809 %
===========================  ================  =================

Flat timing of both levels: func setup +32.5 ps at SS, hold +6.1 ps at FF
in both modes, the wraps +131.2 and +120.3 ps.

Not checked
-----------

The DRC deck ran on sampled windows (36 of the slice's 72, 138 of the top's
686). The banks have a typical view only. The slice's spare groups hold no
flops (``tb/pending``).
