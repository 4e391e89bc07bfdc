Runs
====

Figures at SS in ``func`` unless marked. Times in ps, areas in um2 of
standard cells (banks and slices aside).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cell area
     - Record
   * - slice-place-1
     - ``6829eda``
     - slice
     - placement repair
     - +30.6 (ideal clocks)
     - 0
     - -17 (inputs, ideal clocks)
     - 0 (estimate)
     - not routed
     - 1,244
     - ``slice-place-1.rst``
   * - top-place-1
     - ``da9e41f``
     - top
     - placement repair
     - +78.8 (ideal clocks)
     - 0
     - not timed
     - 0 (estimate)
     - not routed
     - 987 (synthesis)
     - ``top-place-1.rst``
   * - slice-route-1
     - ``97eeb2d``
     - slice
     - GDS, after the ECO stage
     - +8.8 (signoff, SS)
     - 0
     - +6.2 (signoff, FF)
     - 0
     - 0 (router)
     - 1,322
     - ``slice-route-1.rst``
   * - slice-signoff-1
     - ``23124d1``
     - slice
     - whole ``signoff`` run: PASS
     - +8.8
     - 0
     - +6.2
     - 0
     - 0
     - 1,322
     - ``slice-route-1.rst``
   * - top-route-1
     - ``d5466a7``
     - top
     - GDS
     - +8.3 (extracted)
     - 0
     - +3.6 (extracted)
     - 0
     - 0 (router)
     - 56,717 with the slices
     - ``top-route-1.rst``
   * - flat-1
     - ``d5466a7``
     - both, flat
     - flat timing
     - +7.6
     - 0
     - +4.0
     - not reached
     - not reached
     - not reached
     - ``flat-1.rst``
   * - slice-route-2
     - ``bee50d4``
     - slice
     - GDS, rebudgeted, after four attempts
     - +14.6
     - 0
     - +7.5
     - 0
     - 0 (router)
     - 1,333
     - ``slice-route-2.rst``
   * - slice-signoff-2
     - ``bee50d4``
     - slice
     - whole ``signoff`` run: PASS
     - +15.3
     - 0
     - +7.5
     - 0
     - 0
     - 1,333
     - ``slice-route-2.rst``
   * - top-route-2
     - ``3813060``
     - top
     - GDS, whole ``signoff`` run: clock slew failed
     - +9.5 (signoff)
     - 0
     - +3.8 (signoff)
     - 0
     - 0
     - 2,472 own
     - ``top-route-2.rst``
   * - flat-2
     - ``3813060``
     - both, flat
     - flat timing: failed
     - -32.2
     - -123.8
     - -1.0
     - not reached
     - not reached
     - not reached
     - ``top-route-2.rst``
   * - top-route-3
     - ``20344ac``
     - top
     - GDS, whole ``signoff`` run: PASS
     - +8.9 (signoff)
     - 0
     - +0.7 (signoff)
     - 0
     - 0
     - 2,466 own
     - ``top-route-3.rst``
   * - flat-3
     - ``20344ac``
     - both, flat
     - flat timing after the rebudget: failed
     - -6.0
     - -6.0
     - -14.1
     - not reached
     - not reached
     - not reached
     - ``top-route-3.rst``
   * - top-balance-1
     - ``c98d5ac``
     - top
     - global route repair, stopped after 70 minutes
     - -88.5 (global route, before repair)
     - -2,776.6
     - -54.6 (before repair)
     - 0
     - not routed
     - not reached
     - ``top-balance-1.rst``
   * - top-route-4
     - ``750cef9``
     - top
     - GDS, whole ``signoff`` run: FAIL (slack, clocks)
     - +8.9 (signoff)
     - 0
     - -7.1 (signoff)
     - 0
     - 0
     - 2,604.5 own
     - ``top-route-4.rst``
   * - flat-4
     - ``750cef9``
     - both, flat
     - flat timing: failed
     - +24.3
     - 0
     - -7.1
     - not reached
     - not reached
     - not reached
     - ``top-route-4.rst``
   * - top-route-4 ECO
     - ``75b7f08``
     - top
     - GDS after the ECO stage, whole ``signoff`` run: PASS
     - +6.3 (signoff)
     - 0
     - +6.7 (signoff)
     - 0
     - 0
     - 2,633 own
     - ``top-route-4.rst``
   * - flat-5
     - ``75b7f08``
     - both, flat
     - flat timing: met
     - +22.9
     - 0
     - +6.7
     - not reached
     - not reached
     - not reached
     - ``top-route-4.rst``
   * - slice-signoff-3
     - ``75b7f08``
     - slice
     - whole ``signoff`` run from a clean checkout: PASS
     - +15.3
     - 0
     - +7.5
     - 0
     - 0
     - 1,333.1
     - ``top-route-4.rst``
   * - slice-route-3
     - ``74c9838``
     - slice
     - whole ``signoff`` run from a clean checkout: OPEN (power and ir refused by the tool)
     - +7.8
     - 0
     - +5.5
     - 0
     - 0
     - 1,357.8
     - ``clock-1.rst``
   * - top-route-5
     - ``74c9838``
     - top
     - GDS after the ECO stage, whole ``signoff`` run: OPEN (levels, the slice's open items)
     - +31.8 (signoff)
     - 0
     - +9.5 (signoff)
     - 0
     - 0
     - 2,430.3 own
     - ``clock-1.rst``
   * - flat-6
     - ``74c9838``
     - both, flat
     - flat timing: met
     - +25.8
     - 0
     - +5.5
     - not reached
     - not reached
     - not reached
     - ``clock-1.rst``
   * - release-1
     - ``c47d9d2``
     - both
     - ``signoff run --release``: FAIL (slice power, ir and one fault; top levels)
     - +7.8 slice, +31.8 top
     - 0
     - +5.5 slice, +9.5 top
     - 0
     - 0
     - not reached
     - ``release-1.rst``
   * - slice-route-4
     - ``1350c16``
     - slice
     - whole ``signoff`` run from a clean checkout: OPEN (power and ir refused by the tool); own IR-drop check met
     - +12.4
     - 0
     - +6.1
     - 0
     - 0
     - 1,314.8
     - ``slice-route-4.rst``
   * - top-route-6
     - ``1350c16``
     - top
     - GDS after the ECO stage, whole ``signoff`` run: OPEN (levels, the slice's open items)
     - +35.1 (signoff)
     - 0
     - +9.6 (signoff)
     - 0
     - 0
     - 2,424.7 own
     - ``slice-route-4.rst``
   * - flat-7
     - ``1350c16``
     - both, flat
     - flat timing: met
     - +31.0
     - 0
     - +6.1
     - not reached
     - not reached
     - not reached
     - ``slice-route-4.rst``
   * - release-2
     - ``5868b76``
     - both
     - ``signoff run --release``: FAIL (slice power and ir refused by the tool; top levels)
     - +12.4 slice, +35.1 top
     - 0
     - +6.1 slice, +9.6 top
     - 0
     - 0
     - not reached
     - ``release-2.rst``
   * - rebuild-1
     - ``a089523``
     - both
     - ``make signoff`` from a clean checkout, comparing with the record: OPEN at both levels (the tool's refusal); final DEFs equal to slice-route-4's and top-route-6's
     - +12.4 slice, +35.1 top
     - 0
     - +6.1 slice, +9.6 top
     - 0
     - 0
     - not reached
     - ``slice-route-4.rst``
   * - power-1
     - ``2f1b936``
     - both
     - ``signoff run --record`` under the mended slice limits: PASS at both levels; slice 50.15 mW, IR 0.690 %; top 410.2 mW, IR 0.809 %
     - +12.4 slice, +35.1 top
     - 0
     - +6.1 slice, +9.6 top
     - 0
     - 0
     - not reached
     - ``power-1.rst``
   * - release-3
     - ``12ce881``
     - both
     - ``make signoff`` with the release bars from a clean clone: SIGNOFF PASS at both levels, record compared, 11 of 11 faults caught, 15 of 15 own checks pass; release 1.0
     - +12.4 slice, +35.1 top
     - 0
     - +6.1 slice, +9.6 top
     - 0
     - 0
     - not reached
     - ``release-3.rst``
   * - ingest-hold-1
     - ``12ce881``
     - top
     - release 1.0's routed top read at FF and SS: 4,577 BUFx2 of 333.66 um2 on the ingest paths
     - +116.0 (ingest ports)
     - not reached
     - +9.9 (ingest ports)
     - not reached
     - not reached
     - 2,424.7 own
     - ``ingest-hold-1.rst``
   * - top-route-7
     - ``3848365`` without its scan-input margin
     - top
     - delay cells on the ingest paths, GDS, whole ``signoff --record`` run: PASS; ingest repair 103.18 um2
     - +39.4 (signoff)
     - 0
     - +10.1 (signoff)
     - 0
     - 0
     - 2,191.0 own
     - ``ingest-hold-2.rst``
   * - release-4
     - ``c63d2c9``
     - both
     - ``make signoff`` with the release bars from a clean clone beside the locked files: SIGNOFF PASS at both levels, lock applied, record compared, 11 of 11 faults caught, 15 of 15 own checks pass; release 1.1
     - +12.4 slice, +38.5 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - 0
     - 1,314.8 slice, 2,191.6 top
     - ``release-4.rst``
   * - eco-1
     - ``61b03f5`` to ``78bada4``
     - both
     - release 1.2's ECO stages developed on release 1.1's routed layouts: slice spare flops left 214 to 235 router violations in every try, slice groups without flops routed clean; top patched (32 registers, 161 cells in, 66 out) and routed clean
     - +13.3 slice, +17.3 top (flow)
     - 0
     - +6.1 slice, +10.1 top (flow)
     - 0
     - 0 (slice with flops: 214 to 235)
     - 1,342.4 slice, 2,243.6 top
     - ``eco-1.rst``
   * - eco-record
     - ``78bada4``
     - both
     - ``signoff --record`` on release 1.2 at both levels in the working build: SIGNOFF PASS (29 and 31 checks), record renewed; 15 of 15 own checks pass
     - +12.4 slice, +38.0 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - 0
     - 1,342.4 slice, 2,243.6 top
     - ``release-5.rst``
   * - release-5
     - ``78bada4``
     - both
     - ``make signoff`` with the release bars from a clean clone beside the locked files: the slice 30 checks pass and faults fail (``slvt_everywhere``'s build refused by the spares' dont_touch), the top 32 pass and levels fails on the slice's verdict; starts equal release-4 by DEF digest; release 1.2 not yet signed off
     - +12.4 slice, +38.0 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - 0
     - 1,342.4 slice, 2,243.6 top
     - ``release-5.rst``
   * - release-6
     - ``784fdcb``
     - both
     - ``make signoff`` with the release bars from a clean clone; ended with the working session at the top's detailed routing, so it decided nothing
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - none
   * - release-7
     - ``214f51f``
     - both
     - ``make signoff`` with the release bars from a clean clone; stopped by hand at the top's detailed routing once the slice's spare flops routed clean, because its layouts would not be release 1.2's
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - none
   * - eco-2
     - ``55ff5b3``
     - both
     - spare flops moved off routed M2 wiring at both levels: the slice's groups hold their flops and route clean; the top's hold floor raised to release 1.1's figure; ``signoff --record`` SIGNOFF PASS at both levels (29 and 31 checks), record renewed
     - +12.6 slice, +38.5 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - 0
     - 1,345.8 slice, 2,246.3 top
     - ``eco-2.rst``
   * - release-8
     - ``d6fdcdf``
     - both
     - ``make signoff`` with the release bars from a clean clone beside the locked files: SIGNOFF PASS at both levels (31 and 33 checks), lock applied, record compared, 11 of 11 faults caught, 18 of 18 own checks pass; starts equal release-4 and ECOs equal the record run by DEF digest; release 1.2
     - +12.6 slice, +38.5 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - 0
     - 1,345.8 slice, 2,246.3 top
     - ``release-8.rst``
   * - metal-1
     - ``6f04e1b``, uncommitted
     - top
     - release 1.2.1's first mapping (flop ``D`` moved, read enable tapped) applied to release 1.2's routed top; incremental routing of 20 nets left 49 violations
     - not reached
     - not reached
     - not reached
     - not reached
     - 49
     - not reached
     - ``metal-1.rst``
   * - metal-2
     - ``6f04e1b``, uncommitted
     - top
     - mapping at ``_6355_/A2``, no enable; incremental routing of 19 nets left 30 violations
     - not reached
     - not reached
     - not reached
     - not reached
     - 30
     - not reached
     - ``metal-1.rst``
   * - metal-3
     - ``6f04e1b``, uncommitted
     - top
     - nets that gain pins keep their wires; 27 violations
     - not reached
     - not reached
     - not reached
     - not reached
     - 27
     - not reached
     - ``metal-1.rst``
   * - metal-4
     - ``6f04e1b``, uncommitted
     - top
     - fill taken out while routing; 27 violations
     - not reached
     - not reached
     - not reached
     - not reached
     - 27
     - not reached
     - ``metal-1.rst``
   * - metal-5
     - ``6f04e1b``, uncommitted
     - top
     - untouched nets named in the violations routed again, three rounds; 27 violations each
     - not reached
     - not reached
     - not reached
     - not reached
     - 27
     - not reached
     - ``metal-1.rst``
   * - metal-6
     - ``6f04e1b``, uncommitted
     - top
     - every other net held as special wiring, its own wiring detached and attached again; 19 nets routed with 0 violations, every other net's wiring the start's; frozen, equiv, rtl and gatesim pass
     - +20.3 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 2,246.3
     - ``metal-1.rst``
   * - metal-7
     - ``6f04e1b``, uncommitted
     - top
     - ``make signoff`` (record) on metal-6's layout: top SIGNOFF FAIL on routing (8 corner-to-corner spacings) and DRC (M2.S.6, M3.S.6); slice SIGNOFF PASS
     - +38.5
     - 0
     - +10.1
     - 0
     - 8 routing, 7 DRC (sampled)
     - 2,246.3
     - ``metal-1.rst``
   * - metal-8
     - ``6f04e1b``, uncommitted
     - top
     - router's own check in the routing session: no marker
     - +20.3 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 seen
     - 2,246.3
     - ``metal-1.rst``
   * - metal-9
     - ``6f04e1b``, uncommitted
     - top
     - routing blockages at the markers, four rounds: the same 8
     - not reached
     - not reached
     - not reached
     - not reached
     - 8
     - not reached
     - ``metal-1.rst``
   * - metal-10
     - ``6f04e1b``, uncommitted
     - top
     - the markers' other nets routed again, a clock leaf among them: 0 markers, hold lost
     - not reached
     - not reached
     - +6.6 (flow)
     - not reached
     - 0
     - not reached
     - ``metal-1.rst``
   * - metal-11
     - ``6f04e1b``, uncommitted
     - top
     - as metal-10 with clock nets held: 1 marker against a clock leaf, DRT-0218 in a third routing
     - not reached
     - not reached
     - not reached
     - not reached
     - 1
     - not reached
     - ``metal-1.rst``
   * - metal-12
     - ``6f04e1b``, uncommitted
     - top
     - ``spare_3_nor2_1`` for the address decode: markers of ``_0650_`` alone
     - not reached
     - not reached
     - not reached
     - not reached
     - 8
     - not reached
     - ``metal-1.rst``
   * - metal-13
     - ``6f04e1b``, uncommitted
     - top
     - blockage at the marker against the clock leaf: unchanged
     - not reached
     - not reached
     - not reached
     - not reached
     - 1
     - not reached
     - ``metal-1.rst``
   * - metal-14
     - ``6f04e1b``, uncommitted
     - top
     - ``net1445`` for address bit 1: 0 markers, hold at FF +9.9 ps (later found open, metal-18)
     - not reached
     - not reached
     - +9.9 (flow)
     - not reached
     - 0
     - not reached
     - ``metal-1.rst``
   * - metal-15
     - ``6f04e1b``, uncommitted
     - top
     - and a spare buffer on the scan path: 1 marker against a clock leaf
     - not reached
     - not reached
     - not reached
     - not reached
     - 1
     - not reached
     - ``metal-1.rst``
   * - metal-16
     - ``6f04e1b``, uncommitted
     - top
     - that clock leaf routed again: hold at FF +7.7 ps
     - not reached
     - not reached
     - +7.7 (flow)
     - not reached
     - 0
     - not reached
     - ``metal-1.rst``
   * - metal-17
     - ``6f04e1b``, uncommitted
     - top
     - that clock leaf held 20 nm wider: the same marker
     - not reached
     - not reached
     - not reached
     - not reached
     - 1
     - not reached
     - ``metal-1.rst``
   * - metal-18
     - ``6f04e1b``, uncommitted
     - top
     - metal-14 to the end: sign-off's routing check finds 8 nets open
     - not reached
     - not reached
     - +9.9 (flow)
     - not reached
     - 8 open
     - not reached
     - ``metal-1.rst``
   * - metal-19
     - ``6f04e1b``, uncommitted
     - top
     - those nets routed anew in the same session: DRT-0218
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``metal-1.rst``
   * - metal-20
     - ``6f04e1b``, uncommitted
     - top
     - and the global router's guides cleared: DRT-0218
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``metal-1.rst``
   * - metal-21
     - ``6f04e1b``, uncommitted
     - top
     - a second session with those nets: 3 new markers
     - not reached
     - not reached
     - not reached
     - not reached
     - 3
     - not reached
     - ``metal-1.rst``
   * - metal-22
     - ``6f04e1b``, uncommitted
     - top
     - the stage as committed: listed nets routed once with every other net held, markers reported (8 on the nets routed again)
     - +20.3 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 router, 8 markers
     - 2,246.3
     - ``metal-1.rst``
   * - metal-23
     - ``6f04e1b``, uncommitted
     - both
     - ``make signoff`` (record) on metal-22: slice SIGNOFF PASS; top SIGNOFF OPEN (routing and DRC, 8 corners, in ``tb/pending``); 17 of 17 own checks pass
     - +12.6 slice, +38.5 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - top: 8 routing, 7 DRC (sampled), in ``tb/pending``
     - 1,345.8 slice, 2,246.3 top
     - ``metal-1.rst``
   * - metal-24
     - ``eebe6de``, uncommitted
     - top
     - the metal stage in a scratch copy, with the held shapes in the change's area (89,152) copied as routing obstructions while the listed nets route
     - not read
     - not read
     - not read
     - 0
     - 0 router, 0 markers on the nets routed again
     - 2,246.3
     - ``metal-1.rst``
   * - metal-25
     - ``eebe6de``, uncommitted (the stage of ``48336c5``)
     - top
     - ``make metal-top``: 89,452 held shapes copied as obstructions, the area's rule check passing
     - +20.2 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 router, 0 markers on the nets routed again
     - 2,246.3
     - ``metal-1.rst``
   * - metal-26
     - ``48336c5``
     - both
     - ``make signoff`` (record): slice and top SIGNOFF PASS, record written; cut off in the own checks by the machine's shutdown
     - +12.6 slice, +38.5 top
     - 0
     - +6.1 slice, +10.1 top
     - 0
     - 0
     - 1,345.8 slice, 2,246.3 top
     - ``metal-1.rst``
   * - metal-27
     - ``dfc5dc6``, documents uncommitted
     - both
     - ``make signoff`` (record) from an empty build folder on a new machine: SIGNOFF PASS at both levels, 17 of 17 own checks pass, record unchanged
     - +12.6 slice, +38.5 top, +33.1 flat
     - 0
     - +6.1 slice, +10.1 top, +6.1 flat
     - 0
     - 0
     - 1,345.8 slice, 2,246.3 top
     - ``metal-1.rst``
   * - release-9
     - ``dfc5dc6``
     - both
     - ``make signoff`` with the release bars from a clean clone beside the locked files, empty build folder and HOME: SIGNOFF PASS at both levels, 12 of 12 planted faults caught, 17 of 17 own checks pass; release 1.2.1
     - +12.6 slice, +38.5 top, +33.1 flat
     - 0
     - +6.1 slice, +10.1 top, +6.1 flat
     - 0
     - 0
     - 1,345.8 slice, 2,246.3 top
     - ``release-9.rst``
   * - grade-place-1
     - ``1c32e2b``, scan enable at 100 ps uncommitted
     - both, grade
     - after each level's tree, placement parasitics: every class read, slice ``east_out`` -3.2, top ingest to I1 +12.4
     - -3.2 slice (flow)
     - not read
     - not read
     - 0 (slice, global route)
     - not routed
     - not read (the slice's synthesis equals release 1.1's)
     - ``grade-place-1.rst``
   * - grade-flat-1
     - ``1c32e2b``, scan enable timed for hold alone from the top's global route, uncommitted
     - both, grade
     - routed, sign-off at both levels, flat timing: met in both modes; the one rebudget taken from it
     - +7.4 slice, +18.5 top, +0.2 flat
     - 0
     - +6.8 slice, +9.3 top, +6.8 flat
     - 0
     - 0
     - 1,334.3 slice, 2,230.6 top
     - ``grade-flat-1.rst``
   * - grade-route-2
     - ``3bd07f3``
     - slice, grade
     - routed after the rebudget, budgets rounded to the nearest 5 ps: SIGNOFF PASS with hold +1.5 ps; grade-route-3, its hold rounds, stopped
     - +6.8 slice
     - 0
     - +1.5 slice
     - 0
     - 0
     - not read
     - ``grade-route-2.rst``
   * - grade-route-4
     - ``d210fe8``
     - both, grade
     - budgets rounded toward the slice: SIGNOFF PASS at both levels (recorded); flat setup -14.0 ps on 13 scan-input paths
     - +3.6 slice, +13.0 top, -14.0 flat
     - -63.8 flat
     - +4.9 slice, +11.9 top, +9.0 flat
     - 0
     - 0
     - 1,333.4 slice, 2,308.2 top
     - ``grade-route-4.rst``
   * - grade-route-5
     - ``74bf48e``
     - top, grade
     - scan inputs at release 1.2.1's hold target: SIGNOFF PASS (recorded); flat setup -14.7 ps on the same 13 scan-input paths; clock-tree and identification checks fail
     - +10.8 top, -14.7 flat
     - -59.9 flat
     - +12.5 top, +9.0 flat
     - 0
     - 0
     - 2,308.6 top
     - ``grade-route-5.rst``
   * - grade-hold-3
     - ``d54c8ca``
     - slice, grade
     - session on run grade-route-4's routed slice: slower cells on the west inputs' hold paths, not applied; +7.2 ps with HB1xp67 port buffers, but west_in[18] feeds the wrap
     - +3.4 slice
     - 0
     - +4.8 slice
     - 0
     - 0
     - 1,333.4 slice
     - ``grade-hold-3.rst``
   * - grade-route-6
     - ``21f029f``
     - top, grade
     - no dummy loads, revision pairs kept, every spare flop clocked, scan inputs slowed by one cell where short: SIGNOFF PASS (recorded); flat met
     - +14.9 top, +3.3 flat
     - 0
     - +11.6 top, +9.0 flat
     - 0
     - 0
     - 2,304.4 top
     - ``grade-route-6.rst``
   * - grade-hold-4
     - ``3c9ba50``, with a trial ECO round
     - slice, grade
     - nine cells on the exchange inputs' hold paths slowed in the slice's ECO: routed clean on the second try, hold +5.0 ps, not committed
     - +2.0 slice
     - 0
     - +5.0 slice
     - 0
     - 0
     - not read
     - ``grade-hold-4.rst``
   * - release-10
     - ``21f029f``
     - both, releases 1.2.1 and 1.3
     - ``make signoff`` with the release bars from a clean clone: SIGNOFF PASS at all four levels, 39 of 39 steps; release 1.2.1's five DEF digests equal to release-9's
     - +12.6 / +38.5 (1.2.1), +3.6 / +14.9 / +3.3 flat (1.3)
     - 0
     - +6.1 / +10.1 (1.2.1), +4.9 / +11.6 / +9.0 flat (1.3)
     - 0
     - 0
     - 1,345.8 / 2,246.3 (1.2.1), 1,333.4 / 2,304.4 (1.3)
     - ``release-10.rst``
   * - h128-place-1
     - ``f9e6888``
     - both, derivative H128
     - placement and trees on the derivative's floorplans: slice 58.212 x 102.600 um at 48.0 %, top 487.764 x 116.910 um, every pin at release 1.2.1's place
     - +26.6 slice, -2.9 top (before the tree stage's repair)
     - 0
     - not read
     - 0
     - not routed
     - 882.6 slice, 985.6 top (synthesis)
     - ``h128-place-1.rst``
   * - h128-route-1
     - ``f9e6888`` and ``ead09e8``
     - slice, derivative H128
     - global route after repair stopped twice (GRT-0116, GRT-0228), then full routes; one few-load net over the slew limit through the ECO; SIGNOFF FAIL on IR drop, 1.30 % against 1.2 %
     - +16.2 slice
     - 0
     - +9.1 slice
     - 0
     - 0
     - 1,336.0 slice
     - ``h128-route-1.rst``
   * - h128-flat-1
     - ``ead09e8``
     - both, derivative H128
     - first full pass and flat timing under release 1.2.1's budgets: met everywhere, wraps +88.7 and +88.1 ps; the one rebudget; top's routing check one M3 spacing violation
     - +39.1 top, +35.0 flat
     - 0
     - +10.1 top, +9.1 flat
     - 0
     - 1
     - 2,240.3 top
     - ``h128-flat-1.rst``
   * - h128-route-2
     - ``fdcab89`` (slice), ``57a32ec`` (top)
     - both, derivative H128
     - after the rebudget, denser bank straps, the top's own chain at its budget in the ECO: SIGNOFF PASS at both levels (recorded), flat met in all eight instances and both modes
     - +19.4 / +20.5, +18.2 flat
     - 0
     - +8.7 / +10.1, +9.0 flat
     - 0
     - 0
     - 1,332.7 / 2,243.2
     - ``h128-route-2.rst``
   * - h128-rebuild-1
     - ``ae50e50``
     - both, derivative H128
     - ``make h128-layouts`` from a clean clone into an empty build folder, 47 minutes: both final DEFs equal run h128-route-2's
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - ``h128-rebuild-1.rst``
   * - repair-1
     - ``d8524eb``
     - top, three releases
     - routed, sign-off timing only
     - +21.0 / +11.4 / +41.4
     - 0
     - +9.9 / +10.4 / +10.05
     - not read
     - not read
     - not read
     - ``repair-1.rst``
   * - repair-2
     - ``a26bed5``, ``3aaeae3``
     - all six levels, three releases
     - release bars, in the development build folder
     - +17.3 / +19.2 / +44.8 (tops); flat +11.8 / +6.9 / +43.4
     - 0
     - +10.8 / +10.7 / +10.5 (tops)
     - not read
     - pass (sign-off)
     - 2,307.3 / 2,312.3 / 2,301.4
     - ``repair-2.rst``
