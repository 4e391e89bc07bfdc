release-2
=========

``signoff run --release`` on both levels from a clean checkout at commit
``5868b76``, on the layouts that ``make signoff`` built in that checkout's
build folder from commit ``1350c16`` (runs slice-route-4, top-route-6 and
flat-7). The commit between changes documents, records and the pending list
only, so ``make handoff``, run first, found every stage up to date and wrote
30 files into its manifest. The slice took 4 minutes and the top 17 on 8
threads. Neither level passes the release bars.

Slice
-----

.. code-block:: text

   ERROR power        0 of 1 items passed, 117 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of
           the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 117 s
   PASS  faults       6 of 6 items passed, 60 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL smu_slice (not signed off): 27 passed; failed: power, ir

At a release the pending list holds nothing open, so the tool's refusal of
the locked bank power is an error there. Every other check passed. The six
planted faults each made their check fail with its message, among them
``slice_straps_cut`` (``ir-drop: FAIL: VDD``), which release-1 could not
judge because the own IR-drop check then failed on the clean copy too. The
record check compared all 17 figures with ``runs/signoff.csv`` and passed.

Top
---

.. code-block:: text

   PASS  ir           2 of 2 items passed, 204 s
   PASS  drc          3 of 3 items passed, 687 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail smu_slice: .../signoff/smu_slice/report.json says FAIL
   PASS  faults       4 of 4 items passed, 349 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL erodium_smu (not signed off): 29 passed; failed: levels

Every check of the top passed but ``levels``, which fails because the
slice's release run failed. The four planted faults each made their check
fail, and the record check compared all 21 figures and passed. The top's
``ir`` passes on 9.0 mW, since its power counts the slices at nothing while
the slice's power check is refused.

=====================  =============  =============
Figure                 release-1      release-2
=====================  =============  =============
Slice checks passed    26             27
Slice failed           power, ir,     power, ir
                       faults
Top checks passed      29             29
Top failed             levels         levels
Planted faults caught  9 of 10        10 of 10
Figures compared       17 and 21      17 and 21
=====================  =============  =============

Unchecked
---------

The release ran ``signoff`` only. The project's own checks are those of the
``make signoff`` run at ``1350c16``, in which every one passed.
