Integration notes
=================

Erodium-SMU is delivered as one hard block per compute cluster. The chip
holds four. This page lists what chip integration needs beyond the interface
manual (*Erodium-SMU interface*). Figures marked as estimates rest on the
placed databases or on the typical-only bank model, and are replaced by the
sign-off figures when they exist.

Block
-----

===========================  =================================================
Item                         Value
===========================  =================================================
Outline                      487.8 x 130.7 um
Slices                       eight ``smu_slice`` abreast in ``R0``, 60.3 um
                             pitch, 2.1 um channels
Ingest pins                  south edge, slice ``s``'s 128 bits under slice
                             ``s``, facing the tile loader
Slice scan chain pins        south edge, chains ``2s`` and ``2s+1`` among slice
                             ``s``'s ingest pins, under its own scan pins
Output pins                  north edge, slice ``s``'s 897 pins above slice
                             ``s``, facing the FMA array
Register port, clocks,       south edge, center
resets, chains 16 and 17
Routing                      signals on M1 to M7; M8 and M9 carry power only
Power                        VDD and VSS on M9 straps 4 um wide, 30 um apart
                             on each rail; bumps every 30 um along them, the
                             ground bumps half a pitch off in both directions
Supply current               842 mA at 0.63 V with each slice at its sign-off
                             power (banks at 7.9 mW each, an estimate)
===========================  =================================================

Clocks and resets
-----------------

``clk`` (1.0625 GHz) and ``reg_clk`` (100 MHz) are asynchronous, and each
enters at the center of the south edge. The block's tree reaches the eight
slices' clock pins from there. Port budgets count from the mean clock arrival
at the port registers, so the chip's clock must reach the block's pins with
the latency that the top-level budget assumed.

``rst_n`` and ``reg_rst_n`` are asynchronous and act at the first edge of
their clock. Each must stay low for at least 40 ns (4 ``reg_clk`` cycles).
``scan_en`` must be 0 in functional use.

Budgets at the ports
--------------------

==================================  ======================================
Ports                               Budget outside the block (func, SS)
==================================  ======================================
``ingest_valid``, ``ingest_data``   input delay 515 ps on ``clk``
``out_valid``, ``out_data``         output delay 330 ps on ``clk``
register port                       4.5 ns on ``reg_clk``
every port in ``shift``             4.0 ns
==================================  ======================================

Every port assumes a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Views
-----

``make handoff`` writes the hand-off views of both levels into
``build/handoff``:

=====================  ==========================================  ==========================================
View                   ``smu_slice``                               ``erodium_smu``
=====================  ==========================================  ==========================================
GDS                    ``smu_slice.gds`` (banks as empty cells)    ``erodium_smu.gds`` (slices merged)
Abstract               ``smu_slice.lef``                           ``erodium_smu.lef``
Liberty                ``smu_slice_ss.lib``, ``_tt``, ``_ff``      ``erodium_smu_ss.lib``, ``_tt``, ``_ff``
Netlist                ``smu_slice.v``                             ``erodium_smu.v``
Parasitics             ``smu_slice.spef``                          ``erodium_smu.spef``
Constraints            ``constraints/smu_slice*.sdc``              ``constraints/erodium_smu*.sdc``
=====================  ==========================================  ==========================================

Liberty views are written one corner per session from an SDC without a
driving cell on the clock port, because the timing model would otherwise
count that cell into every arc. The bank has a typical view only, so every
Liberty view of either level is an estimate in the banks' arcs. The slice's
view stage also writes the mean clock arrival of its registers behind its
``clk`` pin (273.9 ps at SS), which the top's tree is balanced against.
The constraint files source ``/opt/signoff/sdc.tcl`` for the port budgets'
reference register, which the integrating flow must provide or replace with
its own mean clock arrival.
