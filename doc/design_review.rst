Design review
=============

The architecture plan was reviewed against the requirements before the RTL
was written, by working concrete cases through it. A second set of cases
(S1 to S4) was worked through later, again before the RTL. Every finding up
to S4 held for the plan. S5 and S6 were found after release 1.1 and are met
by release 1.2, the first change to the RTL after its freeze. S7 is met by
release 1.2.1, in the top's metal layers alone, and
H6 was found in the hand-off of release 1.2. G1 to G6 were found in the
review of the plan of speed grade 1200 and are met by the grade, release
1.3. D1 to D5, in the second table, were found in the review of the plan of
the derivative H128, release 1.4. S8 and S9 are design faults found after
release in the RTL that releases 1.2.1, 1.3 and 1.4 share, and their repairs
apply to all three. The fix stands in the specification, and the last
column names the bench run or layout run that covers it, or for G1 to G6,
S8, S9 and D1 to D5 the kind of run or check. A run named as "open" has run
and still fails, and a check named as "still to come" has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Height 2: the y+1 read of row 0 meets the write of row 1 at one
       address and one edge. Height 1 fails the same way on the center read.
     - serious
     - S2 compares the center and y+1 rows with the last valid slot and
       takes a match from the S4 bypass register; that bank read is not
       issued. Heights 1 to 256 are allowed.
     - bench runs ``heights`` (1, 2, 3, back to back and with bubbles),
       with the bank model's collision assertion
   * - R2
     - Height 256: the y-1 read of row 0 wraps to row 255 and meets its
       write on every plane change.
     - minor
     - Roles that the boundary value replaces (y-1 in row 0, y+1 in the
       last row, z-1 in a tile's first plane) are not read.
     - bench run ``tall`` with the collision assertion
   * - R3
     - Configuration applied while the last flush rows are still in S4 and
       S5 changes their boundary and periodic setting.
     - serious
     - The active copy loads only with the sequencer in its start state and
       nothing in the pipeline ahead of S5, whose row has already taken its
       configuration (S8). ``ENABLE`` acts at once.
     - bench run ``streams``
   * - R4
     - Register reset alone: a request taken straight from the pin is
       performed after the reset. Core reset during a read clears the data
       while the acknowledge is high.
     - serious
     - Port inputs registered in ``reg_clk``, request cleared by the
       register reset, command flops loaded once per request. Read data
       copied into a ``reg_clk`` holding register. Outcomes of each reset
       in flight are stated in the interface manual.
     - bench runs ``core_reset``, ``reg_reset``, ``both_resets``
   * - R5
     - Exchange budget of 60 % outside on both ends leaves 219 ps for a
       wrap that needs about 355 ps.
     - serious
     - Exchange ports budgeted at 75 % outside (706 ps).
     - flat timing of both levels, run flat-1: wrap +21.5 ps and +45.2 ps
       at SS, hold +70 ps or more at FF
   * - R6
     - ``LANES`` below 4 left port widths fixed, so unused bits would fail
       the structure check.
     - minor
     - Widths follow ``LANES``. The bank word layout is derived for 4 only.
     - first synthesis counts, README
   * - R7
     - Latency goals read from one run only, and throughput over a window
       that includes the flush plane.
     - minor
     - Every streaming run prints the latency pair; throughput excludes
       flush rows.
     - bench runs, figures in the sign-off report
   * - R8
     - The locked cell ceilings are twice the estimates.
     - serious, not adopted
     - The ceiling guards against gross growth. Closeness to the planned
       size is reported against the corrected plan.
     - first synthesis counts, README
   * - S1
     - Disabling mid-stream: the plan treated "disabled" as "pipeline
       empty", so a shadow configuration loaded while up to seven accepted
       rows were still in flight and they left with the new boundary.
     - serious
     - The active copy loads only once the pipeline has drained up to S5,
       whether the stream ends by a flush or by clearing ``ENABLE``.
     - bench run ``streams`` (``ENABLE`` cleared at several cycles relative
       to the last accepted row, with a different shadow configuration)
   * - S2
     - Core reset during a register read: the core's read data is cleared
       by the reset while its acknowledge is still passing the
       synchronizer, and the holding register copies zero.
     - serious
     - The core's read-data register has no reset and loads only on a read.
       The core reset lasts at least 4 ``reg_clk`` cycles, so a read
       repeated after the reset cannot change the data while it is copied.
       The synchronized copy of the core's reset state that the plan named
       is not needed and is not built.
     - bench run ``core_reset`` (reset in each ``reg_clk`` cycle of a read)
   * - S3
     - The plan left open whether clearing ``ENABLE`` ends a stream or
       pauses it. With a new height written meanwhile, the paused reading
       gives output from stale planes.
     - serious
     - Clearing ``ENABLE`` aborts the stream. Accepted rows drain, the
       unfinished plane is discarded, and the next row starts a new stream.
     - bench run ``streams``, reference model
   * - S4
     - The top's IR-drop analysis had no load for the slices, whose banks
       are hidden in their abstract, so the 2.0 % check could pass with the
       top's own cells alone.
     - serious
     - Each slice instance is taken at its own run's power, banks
       included, and the top's grid is sized for it. Sign-off counts each
       slice at its run's 50.15 mW, and the project's own IR-drop check
       takes each slice at the power of the slice's own check (56.0 mW).
     - top IR-drop check: 2.78 % in run top-route-1, 0.92 % VDD and 1.07 %
       VSS in run top-route-3; sign-off at 410.2 mW: 0.694 % VDD and
       0.809 % VSS in run release-3; ``make ir-drop LEVEL=erodium_smu`` in
       the release run (README)
   * - S5
     - The block has no identification register. Software cannot tell
       release 1.0 from 1.1, nor a metal revision from its base.
     - minor
     - ``ID`` at 0x07, read-only, reads 0x3D57_1200 in release 1.2, with
       block code, major and minor release, and a metal revision whose bits
       each come from a tie cell beside one of the opposite value, so that
       a change in metal alone can set it. The value is selected in ``reg_clk`` and
       the read waits for the core's acknowledge like any other.
     - bench runs ``registers``, ``core_reset``, ``reg_reset`` and
       ``both_resets``, and ``make check-identification``, in run release-8
   * - S6
     - The block has no spare cells. After the masks, every fix would need
       a new base.
     - serious
     - Groups of 12 spare cells (two flops among them) over each level's
       logic, within 20 um of every logic cell in the slice and 40 um at
       the top, 2 % of the standard-cell area, their inputs tied and their
       flops on a clock leaf within 20 um (clock tied where none is), added
       as an ECO to release 1.1's layouts.
     - ``make check-spares`` at both levels and the frozen check of each
       level against release 1.1's layout, in run release-8
   * - S7
     - Software that polls ``STATUS`` cannot tell that a row was dropped
       without reading ``ERROR`` as well.
     - minor
     - ``STATUS[3]`` (``ERROR_ANY``), the OR of the ``ERROR`` bits, in
       release 1.2.1 (``ID`` 0x3D57_1201, metal revision 1). Made from
       eight of the top's spare cells and one revision tie in the metal
       layers alone, with every cell of release 1.2 in its place.
     - bench runs ``drops``, ``registers``, ``random``, ``core_reset`` and
       ``reg_reset``, the top's frozen, equiv, rtl and gatesim checks,
       ``make check-masks`` and ``make check-identification``, with the
       top's routing and DRC checks, in run release-9 (``make signoff``
       with the release bars, SIGNOFF PASS at both levels)
   * - H6
     - The slice's hand-off constraints count their port budgets from a
       spare flop's clock pin (``spare_24_dff_0``). A spare is no register
       of the design, and a change in metal may give it another clock.
     - minor
     - The hand-off stage takes the functional register nearest the mean
       clock arrival, spare cells passed over (``s2_data[88]`` in both
       modes of the slice), and ``make check-handoff-sdc`` fails on a
       reference pin of a spare cell. It failed on release 1.2's package.
     - ``make check-handoff-sdc``, failing on release 1.2's package and
       passing on release 1.2.1's, and the top's planted fault
       ``handoff_reference_spare`` caught, in run release-9
   * - G1
     - At 0.833 ns, ``ingest_valid`` reaches the enables of the far strips'
       I1 clock gates about 75 ps late. At 0.941 ns the path to strip 0's
       gate (``g_strip[0].u_ingest.u_capture_gate``) had +33.1 ps (run
       release-9).
     - serious
     - The I1 data register loads on every cycle without a clock gate, and
       I2 still loads only for an accepted row. ``ingest_valid`` reaches
       only the sequencer's I1 valid register.
     - the grade's trial path report at placement (run grade-place-1:
       +56.9 ps), and flat timing at 0.833 ns in all eight instances
       (runs grade-flat-1 and grade-route-6: the ingest paths positive,
       flat timing met in both modes)
   * - G2
     - Set in release 1.2.1's flow files, the grade's settings would change
       release 1.1's netlist. Release 1.2.1's connection list names cells
       that synthesis made, so release 1.2.1 would no longer build.
     - serious
     - The grade's settings stand in files of its own, which take the place
       of release 1.2.1's only in the grade's copy of the checkout.
     - ``make check-release-inputs`` in continuous integration (seen
       failing on an edited and an added file, and planted as
       ``release_input_edited``), and the five final DEF digests of run
       release-10, equal to run release-9's
   * - G3
     - A new base that reads 0x3D57_1201 cannot be told from release 1.2.1.
     - serious
     - ``ID`` reads 0x3D57_1300. The bench's identification constants are
       changed by the grade's bench patch alone.
     - the bench with the grade's ``ID`` and ``make check-grade-bench``
       (both passing, the second planted as ``grade_bench_changed``), and
       ``make check-identification`` on the layout's tie pairs (run
       grade-route-6: 0x3D571300)
   * - G4
     - A ceiling on die area passes an outline of another shape, moved
       pins or a latency of 8.
     - serious
     - A ``[frozen]`` table at each level keeps release 1.2.1's ports,
       pins, pin order and outline, and the latency is locked at 7.
     - sign-off's frozen check and latency goals at both levels of the
       grade (runs grade-route-4 and grade-route-6: passing)
   * - G5
     - The banks' power rises with the clock, and the slice's own IR-drop
       check had 0.15 % of margin at 1.0625 GHz.
     - serious
     - The 3 % is shared as 1.2 % in the slice and 1.8 % at the top. The
       slice's M5 straps may change, while its M6 supply pins and the top's
       grid and bumps stay.
     - sign-off's IR-drop check and ``make ir-drop`` at the grade's power,
       at both levels (runs grade-route-4 and grade-route-6: slice 0.78 %
       and 0.960 %, top 0.91 % and 1.216 %, all within their shares)
   * - G6
     - Release 1.2's top has 48 of its 72 spare flops with their clock pins
       tied.
     - minor
     - In the grade, whose layout is new, spare flops are placed within
       reach of a clock leaf. The north strip has no clock tree, so the
       flops of its groups are placed beside a register of the south strip
       whose leaf has no spare flops yet, and take its clock.
     - ``make check-spares`` on the grade: every spare flop clocked at
       both levels (runs grade-route-4 and grade-route-6)
   * - S8
     - After a complete flush, a stream whose first row is presented in the
       cycle of the last flush row's output keeps the old shape and
       boundary, and every stencil of it is wrong.
     - serious
     - The active copy also loads in the cycle in which the last row or
       flush row is in the output register (S5), since that row has already
       taken its configuration. Only a stream whose first row is accepted
       while a row of the stream before it is still in the pipeline, up to
       and including S5, keeps the previous copy, which only
       ``FLUSH_PARTIAL`` allows in practice.
     - the bench's flush-then-stream test in run ``streams``, six streams
       each started in the cycle of the last flush row's output, which
       fails on the old load condition and passes on the new one (run
       repair-1), and sign-off of all six levels (run repair-2)
   * - S9
     - Core reset during a read, after the core's access. The reset,
       asserted asynchronously, reaches ``core_ack`` one edge before the
       request synchronizer, so the core makes a second access inside the
       reset and the ``reg_clk`` side copies reset values.
     - serious
     - Each reset synchronizer is two plain flops with no asynchronous
       clear, in both domains. The reset is asserted and released at clock
       edges and reaches every synchronously reset flop of its domain from
       the second flop as a timed net, so all of them take it at one edge
       and the core makes no access in reset. The logic is reset at the
       third edge after the pin falls (the fourth at most). ``reg_rst_n``
       must also stay low for 2 ``reg_clk`` cycles plus 5 ``clk`` cycles,
       which binds below 250 MHz of ``clk``.
     - ``make reset-race``, which fails on the old synchronizer (375 of 776
       reset times) and passes on the new one, with the planted fault
       ``reset_async_assert`` restoring the asynchronous clear (run
       repair-1); the bench's reset runs at the new counts; sign-off's
       crossings check with the resets reaching only the first flops (run
       repair-2)

Review of the derivative H128 plan (release 1.4)
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The draft top limits held the latency only at 9 cycles or less, with
       no bound on its spread, so a derivative with one stage more would
       pass.
     - serious
     - Locked latency goals at ``erodium_smu_h128``, minimum 7 and maximum
       7.
     - the bench's latency figures in sign-off's goals at the derivative's
       top, 7 and 7 cycles with no spread (run h128-route-2)
   * - D2
     - Narrowing ``in_row`` to 7 bits takes a slot from the slice's south
       edge, whose pins are spread evenly. ``scan_in[0]`` would move from
       slot 81 to 80. The top places each slice's scan pins among its 128
       ingest pins by their offset, so it would move
       ``ingest_data[128s+56]`` across them in seven slices, and
       ``pin_order`` against release 1.2.1's top would fail.
     - serious
     - The slice's pins keep release 1.2.1's slots, with the eighth
       ``in_row`` slot left empty. The derivative's top floorplan check
       compares the x place of every top pin with release 1.2.1's.
     - sign-off's frozen ``ports`` and ``pin_order`` at the derivative's
       top, and ``make check-h128-pins``, which read every top pin's x and
       every slice pin at release 1.2.1's place (run h128-route-2) and
       failed on a moved pin at each level (planted faults
       ``h128_top_pin_moved`` and ``slice_pin_moved``)
   * - D3
     - Nothing locked held the width. The unchanged floorplan scripts size
       the core at 1:2, which gives a 54.6 x 109.4 um slice and a top
       459.0 um wide, both within their area ceilings, with slice 7's pins
       25 um further west and one bump column fewer. The project's own
       floorplan check would also fail the planned slice, whose outline is
       not 1:2.
     - serious
     - Locked ``die_width_um`` goals, 58.21 to 58.22 um in the slice and
       487.76 to 487.77 um at the top, and the derivative's floorplan check
       holding the width and 48 % utilization at the start.
     - sign-off's goals at both levels, 58.212 and 487.764 um (run
       h128-route-2), and the derivative's floorplan check, which failed on
       the 1:2 width (planted fault ``slice_width``)
   * - D4
     - The 64-entry bank carries its power on 19 VDD and 20 VSS supply
       shapes against 45 and 45, and at release 1.2.1's bump placement the
       last VSS row does not fit on the shorter top (48 VSS bumps against
       64 VDD). Release 1.2.1's own check read 0.852 % of 1.0 % in the
       slice and 1.095 % on the top's VSS.
     - serious
     - The 3 % is shared as 1.2 % in the slice and 1.8 % at the top. The
       slice's M5 straps may be made denser, and its M6 supply pins stay.
       The top's bump rows are placed again with equal counts on both
       rails.
     - sign-off's IR-drop check and ``make ir-drop`` at both levels, which
       read 1.30 % and 1.60 % on the slice's VDD before its bank straps were
       made denser (run h128-route-1) and 0.381 % and 0.521 % after, and
       0.901 % and 1.213 % on the top's VSS (run h128-route-2); ``make
       check-bumps`` on the committed list of 64 bumps a rail
   * - D5
     - The list of inputs guarding release 1.2.1 covered its RTL, bench,
       flow and constraints, but not the Makefile, the scripts, the tests
       or release 1.3's inputs, while the bank's name and the 1:2 outline
       are fixed in scripts outside it.
     - serious
     - One list of every file that the make targets of releases 1.2.1 and
       1.3 read, compared in continuous integration. The derivative's files
       stand in a folder of their own. The seven final DEF digests of
       releases 1.2.1 and 1.3 equal run release-10's (247d0f71, a16eed71,
       13908853, 5d9b8bff, fba4012b, 2f12a831, 8a593fb4).
     - the lists' comparison in continuous integration, which failed on an
       edited script (planted fault ``h128_release_script_edited``); the
       release run's DEF digests are still to come

The same review raised lesser points, which the specification meets in its
section Derivative H128 without a row of their own:

- the block-code rule, stated in the interface manual and the integration
  notes as well
- ``SHAPE`` bit 7 reserved, and the bench's shape mask narrowed with it
- the reference model's largest height, parity shift and entry count
- the project's own model of the 64-entry bank
- a check that bounds the derivative's bench patch
- the slice's clock-tree script finding the banks by their macro name
- pin access at the 64-entry bank's denser read-data pins
- the hold of the exchange paths on which the grade's slice missed release
  1.2.1's
