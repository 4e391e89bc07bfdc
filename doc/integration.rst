Erodium-SMU integration
=======================

Erodium-SMU is delivered as one hard block, ``erodium_smu``, for each of the
chip's four compute clusters, with eight instances of the hardened slice
``smu_slice`` inside. Ports and registers are given in *Erodium-SMU
interface*. A figure that comes from a layout or sign-off run is marked with
the run's name, and is replaced when that run is repeated. Release 1.2.1
is commit ``dfc5dc6``, signed off by run release-9. It adds ``STATUS[3]``
(``ERROR_ANY``) and metal revision 1 to release 1.2's top in the metal
layers alone (section Changes in metal alone, below). Release 1.2 was
commit ``d6fdcdf``, signed off by run release-8. It adds the
identification register ``ID`` and spare cells at both levels, made as an
ECO on release 1.1's routed layouts that keeps their ports, pins, outlines
and placement (*Erodium-SMU specification*, section Release 1.2 ECO).
Release 1.1 was commit ``c63d2c9``, signed off by run release-4, whose slice
is the layout of run slice-route-4 byte for byte. Release 1.0 was commit
``12ce881`` (run release-3). The two differ in the top's hold repair on the
ingest paths and in the ``shift`` constraint files. Speed grade 1200,
released as release 1.3, runs release 1.2.1's function at 1.2 GHz on new
masks (section Speed grade 1200, below). The derivative H128, release 1.4,
is release 1.2.1's function for tiles of up to 128 rows on a shorter
outline of the same width (section Derivative H128, below).

Block
-----

===============  =======================  ===========================  ===============
Level            Outline (abstract view)  Routing                      Run
===============  =======================  ===========================  ===============
``erodium_smu``  487.8 x 130.7 um         M1 to M7, M8 and M9 power    release-8
``smu_slice``    58.2 x 116.4 um          M1 to M6                     release-8
===============  =======================  ===========================  ===============

Each abstract obstructs every layer that its level uses. The slices stand
abreast in ``R0``, ``u_slice0`` in the west, with the top's own logic in a
south strip and the output buffers and wrap repeaters in a north strip.

=====  =========================================  ==========================================
Edge   ``erodium_smu`` pins                       ``smu_slice`` pins
=====  =========================================  ==========================================
north  ``out_valid[s]`` and slice ``s``'s 896     ``out_valid``, ``out_data`` in lane order,
       ``out_data`` bits above it, M5 and M3      M5 and M3
south  slice ``s``'s ``ingest_data`` and scan     ``in_*``, ``cfg_*``, ``rst_n``, scan and
       chains ``2s`` and ``2s+1`` under it, and   ``clk`` (middle), M5
       at the center the clocks, resets,
       register port, ``ingest_valid``,
       ``scan_en`` and chains 16 and 17, M5
west   none                                       ``west_in`` M4, ``west_out`` M6, north end
east   none                                       ``east_out`` M4, ``east_in`` M6, north end
=====  =========================================  ==========================================

Clocks
------

``clk`` (1.0625 GHz, 100 MHz in ``shift``) and ``reg_clk`` (100 MHz) are
asynchronous and enter at the center of the south edge. A balanced trunk in
the south strip carries ``clk`` to a tap under each slice's pin. Each tap
drives its slice's pin and, through a copy of the slice's own tree, the
registers of its strip, so that both take the clock together. The structure
is described in *Erodium-SMU specification*, section Clock distribution.
Every pin of both trees is held to a transition of 90 ps.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The project's constraints take that
reference from ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, the sign-off
command's helper, which gives ``-clock clk`` before the tree is built and
adds a ``-reference_pin`` once it is. The hand-off constraints name that
register outright (Views, below). The chip's tree must therefore treat each
clock pin as a sink with the insertion delay below, the mean arrival over
the top's own registers on extracted parasitics (``make clock-tree``).

======  ==============================  ==========================  ==================================  =========
Corner  ``clk`` registers               ``clk`` at slice pins       ``reg_clk`` registers               Run
======  ==============================  ==========================  ==================================  =========
SS      383.8 ps                        189.6 to 199.8 ps           68.1 ps                             release-8
TT      292.6 ps                        146.9 to 156.7 ps           50.9 ps                             release-8
FF      240.5 ps                        122.4 to 131.6 ps           41.5 ps                             release-8
======  ==============================  ==========================  ==================================  =========

A slice clocks its registers 216.4 ps behind its pin
at SS, 162.4 ps at TT and
132.7 ps at FF (run release-8). Release 1.2's spare
flops hang on leaves of each level's ``clk`` tree, two on a leaf at most,
or have their clock pins tied where no register lies within 20 um (48 of
the top's 72, in the north strip and at its edges, and 2 of the slice's
50). In release 1.1 (run release-4) the top's registers took ``clk`` 383.4,
292.3 and 240.3 ps after the port at SS, TT and FF, and the slice's
registers 216.3, 162.3 and 132.6 ps after the slice's pin.

Port budgets
------------

The top's budgets are the specification's. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF, in both modes. Every
minimum delay is 0.

===============================================  =====  ===========  ===============
Ports                                            Mode   Clock        Max outside
===============================================  =====  ===========  ===============
``ingest_valid``, ``ingest_data``                func   ``clk``      515 ps (input)
``out_valid``, ``out_data``                      func   ``clk``      330 ps (output)
``scan_in``, ``scan_out``, chains 0 to 16        func   ``clk``      515 ps, 330 ps
register port (``reg_*``) and chain 17           func   ``reg_clk``  4.5 ns
every port                                       shift  its clock    4.0 ns
===============================================  =====  ===========  ===============

Each ``ingest_data`` pin drives one ``HB4xp67_ASAP7_75t_R`` (0.72 fF at
TT), a delay cell that serves the ports' 0 ps hold budget (specification,
section Ingest hold). ``scan_en`` must be 0 in functional use. A reset pin
reaches only the D input of its synchronizer's first flop. That path has a
maximum delay of one ``clk`` period (941 ps) and no hold check, because the
pin is asynchronous to the clock. From the synchronizer's second flop on, the
reset is an ordinary timed net to every synchronously reset flop of its
domain.

The slice has one constraint set, which holds in all eight instances. Its
budget table before and after the one rebudget from flat timing, and the rule
that set it, are in *Erodium-SMU specification*, section Rebudget. ``make
flat-timing`` generates a table of each slice port group's flat slack in
every instance (``instance_slack.rst``), which the specification includes.

Resets
------

Both resets are active low, and their pins may change at any time. Each pin
is sampled by a two-flop synchronizer in its own clock domain, so that clock
must run while the pin is low, and the reset is asserted and released at
edges of that clock. The domain's logic is reset at the third edge after the
pin falls (the fourth at most, as the synchronizer settles) and leaves reset
on the second or third edge after the pin rises. ``out_valid`` is low from
the fourth ``clk`` edge after ``rst_n`` falls (the fifth at most), because
the slices take the core reset one edge after the top. ``reg_ack`` is low
and ``reg_rdata`` 0 from the third ``reg_clk`` edge after ``reg_rst_n``
falls (the fourth at most).

=============  ===========  =========================================================  ===========
Reset          Clock        Clears                                                     Minimum low
=============  ===========  =========================================================  ===========
``rst_n``      ``clk``      pipeline, sequencer, configuration, status and the core    40 ns
                            side of the register port
``reg_rst_n``  ``reg_clk``  registered request, handshake state machine, ``reg_ack``   40 ns (1)
                            and the read-data holding register
=============  ===========  =========================================================  ===========

Each minimum is 4 ``reg_clk`` cycles. (1) Below 250 MHz of ``clk``,
``reg_rst_n`` must stay low for 2 ``reg_clk`` cycles plus 5 ``clk`` cycles,
so that the core has dropped an old acknowledge before the port samples it
again. The two may be asserted in any order
and may overlap. Rows presented from the fall of ``rst_n`` until the cycle
that ends at the second ``clk`` edge after it rises are ignored, and a row in
the cycle that ends at the third edge is ignored or dropped with
``DROP_DISABLED``. The outcome of each reset in mid-transfer is given in
*Erodium-SMU interface*, section Resets.

Power
-----

The block draws 408.8 mW at the workload, 649 mA
at 0.63 V, with 50.17 mW in each slice and
7.46 mW in the top's own cells, each bank at the 5.9 mW that
its typical Liberty view charges (sign-off, run release-8). The project's
own IR-drop check, at a vectorless activity of 0.5 transitions a cycle on
every input, charges 458.7 mW
(728 mA, run release-8), and the supply should be
sized for that. Release 1.1 drew 408.6 mW at the workload and 457.3 mW in
the own check (run release-4). The specification's Power section derives
these figures.

======  ===========================================  ==========================================
Layer   ``smu_slice`` grid                           ``erodium_smu`` grid
======  ===========================================  ==========================================
M1, M2  rails on every row                           rails on every row of the strips
M5, M6  straps every 5.4 um on each rail, 0.12 and   the slices' M6 pins, reached from M7
        0.288 um wide, the M6 straps as supply pins
M7      none                                         0.544 um straps every 5.4 um on each rail
                                                     over the strips, every 2.7 um over slices
M8      none                                         2 um straps every 5.4 um on each rail
M9      none                                         4 um straps every 30 um on each rail, the
                                                     supply pins
======  ===========================================  ==========================================

The top takes 64 bumps on each rail on the M9 straps, every 30 um in four
rows, the ground bumps half a pitch off the power bumps in both directions.
Its drop figure holds for bumps fed at points 1 um apart along the 12 um of
strap under each pad, as its sign-off configuration lists them.

The IR-drop limit of 3 % a rail is shared as 1.0 % inside the slice and 2.0 %
in the top, because the drops of the two levels add.

===============  =====  ==========================  ==========================  =======================================================
Level            Limit  VDD                         VSS                         Run
===============  =====  ==========================  ==========================  =======================================================
``smu_slice``    1.0 %  0.690 %                     0.675 %                     ``signoff``, workload, 50.17 mW, release-8
``erodium_smu``  2.0 %  0.695 %                     0.809 %                     ``signoff``, workload, 408.8 mW, release-8
``smu_slice``    1.0 %  0.852 %                     0.833 %                     ``make ir-drop``, vectorless, release-8
``erodium_smu``  2.0 %  0.900 %                     1.095 %                     ``make ir-drop``, vectorless, release-8
===============  =====  ==========================  ==========================  =======================================================

Release 1.1's drops on VDD and VSS (run release-4) were 0.69 % and 0.67 %
in the slice and 0.69 % and 0.81 % at the top at sign-off's power, and
0.85 % and 0.83 % in the slice and 0.90 % and 1.09 % at the top in the own
check.

Views
-----

``make handoff`` brings release 1.2's layouts of both levels up to date
with the checkout, which runs the ECO stages on release 1.1's layouts, and
writes their views into ``build/eco/handoff``. It also copies the flat
timing reports into its folder ``flat`` (worst paths and wraps in ``func``
and ``shift`` at SS and FF, and ``instance_slack``), and writes
``MANIFEST.tsv`` with each file's level, corner, mode, commit and SHA-256.

==============  ======================================  ========================================  ============
View            ``smu_slice/``                          ``erodium_smu/``                          Corner
==============  ======================================  ========================================  ============
GDS             ``smu_slice.gds`` (banks empty)         ``erodium_smu.gds`` (slices merged)       none
Abstract        ``smu_slice.lef``                       ``erodium_smu.lef``                       SS session
Liberty         ``smu_slice_ss.lib``, ``_tt``, ``_ff``  ``erodium_smu_ss.lib``, ``_tt``, ``_ff``  one each
Netlist         ``smu_slice.v``                         ``erodium_smu.v``                         none
Parasitics      ``smu_slice.spef``                      ``erodium_smu.spef``                      every corner
Spare map       ``smu_slice_spares.tsv``                ``erodium_smu_spares.tsv``                none
Identification  none                                    ``identification.tsv``                    none
==============  ======================================  ========================================  ============

The spare maps and the identification file are written by their checks on
the final layouts (``make check-spares`` and ``make
check-identification``), which must pass for the hand-off to be written. A
spare map lists one spare cell a line, with its instance, cell, place (the
cell's origin in um), orientation, use, the input pins on its group's tie
net and, as ``pin=net``, the net on every other connected pin. A spare is
``used`` when its output is connected and ``free`` otherwise. A group's
``TIELOx1`` is listed as ``tie`` while its net stays within the group. ``identification.tsv`` gives each field of ``ID`` and the register's
value, with the revision read from the ties in the top's final layout and
the other fields from the RTL package.

Views are written from the routed layout and its parasitics, one corner a
session, because with several corners loaded ``write_timing_model`` gives
every view the slow corner's clock-to-output. The constraints are read
without the clock port's driving cell, which the model would otherwise count
into every arc. Release 1.2's views are written by ``flow/eco_views.tcl`` as
release 1.1's were (``flow/smu_slice/views.tcl`` and
``flow/erodium_smu/handoff.tcl``). The slice's time the scan enable as an
input. The top's read the release 1.2 slice's views of the same corner and
hold ``scan_en`` at 0, so ``shift`` is timed on the netlists.

An integrator loads one constraint file a level and mode, each a single
file in ``constraints/`` of the package:

===============  ====================================  =====================================
Level            ``func``                              ``shift``
===============  ====================================  =====================================
``erodium_smu``  ``constraints/erodium_smu_func.sdc``  ``constraints/erodium_smu_shift.sdc``
``smu_slice``    ``constraints/smu_slice_func.sdc``    ``constraints/smu_slice_shift.sdc``
===============  ====================================  =====================================

Each is written by ``flow/handoff_sdc.tcl`` from the project's file of the
same name, on the final layout with SS, TT and FF loaded. The level's shared
file (port groups, drive, load and derates) is inlined, the source line of
the sign-off command's helper is dropped, and each ``at_mean_arrival`` is
replaced by ``-clock`` and the ``-reference_pin`` of the register nearest
the mean clock arrival at all three corners, by the helper's own measure.
Spare cells are passed over, because a change in metal can give a spare
flop another clock or none. The budget values stand as in the project's
file, so each counts from the named register. Every other line, the reasons
of the exceptions among them, stands as in the project's file. The file's
head names each reference register and its arrival against the mean at each
corner, and where the helper chose a spare flop, that flop's arrival against
the named register. In release 1.2 all lie within 0.4 ps of the mean (run
release-8), and in release 1.1 within 1.1 ps.

At the top, load the package's netlist ``erodium_smu/erodium_smu.v`` with
the slice's Liberty view at the corner; for the slice alone, its netlist
``smu_slice/smu_slice.v``. The bank's view is the kit's
``fakeregfile_128x64.lib``. ``make handoff`` reads each of the four files
in a plain OpenSTA session with just these and the kit's Liberty at SS
(``scripts/check_handoff_sdc.tcl``), and fails on a line that does not read,
on any message while reading, such as an object that matches nothing, on a
data port without a ``-min`` and a ``-max`` delay, rise and fall, against a
reference pin, on a reference pin of a spare cell (one that the package's
spare map lists or that is named ``spare_*``), on a register clock pin that
no clock edge reaches, and on an unconstrained endpoint. Clock ports and ``scan_en`` in ``func``, which
holds it by case analysis, take no delay.

In ``shift`` the files hold ``scan_en`` at 1 where its fanout ends, on the
SE pin of every scan flop and, at the top, on the slices' ``scan_en`` pins,
because OpenSTA passes no clock edge through a clock gate whose SE is held
at 1. The clock gates' SE pins are timed from ``scan_en`` and its input
delays, so an OpenSTA session times 6 endpoints more than the sign-off
command in the slice and 16 more at the top. The project's own ``shift``
constraints, which sign-off reads, hold the port. The reference registers
of the ``shift`` files are chosen with the hold at the fanout's ends, so
that every register enters the mean as it does in sign-off (1,813 in the
slice and 2,602 at the top in release 1.1).

Changes in metal alone
----------------------

A fault found after the masks can be mended in the metal and via layers
alone, with the base layers of both levels unchanged. Two kinds of cell
stand ready for it, the spare groups of both levels and the revision ties of
the top's ``ID`` register (*Erodium-SMU specification*, sections Spare cells
and Identification). Such a change rewires nets between cells that are
already placed. It touches only the layers on which the router draws those
nets, within M1 to M6 in the slice and M1 to M7 at the top.

===============  ======  ======================  ============================  =======================  ==============================  =========
Level            Radius  Groups                  Spare area                    Share                    Largest distance                Run
===============  ======  ======================  ============================  =======================  ==============================  =========
``smu_slice``    20 um   25                      30.98 um2                     2.36 %                   16.4 um                         release-8
``erodium_smu``  40 um   36                      44.61 um2                     2.03 %                   22.6 um                         release-8
===============  ======  ======================  ============================  =======================  ==============================  =========

A group is 12 cells of 1.24 um2 in all (two each of ``INVx1``,
``NAND2xp5``, ``NOR2xp33`` and ``DFFHQNx1``, one each of ``AOI22xp5``,
``XOR2xp5`` and ``BUFx2``, and the ``TIELOx1`` that ties their inputs),
at both levels (specification, section Spare cells). A group's flops can
stand up to 8 um from its other cells, where the routed wiring left room
for their M2 obstruction. The
share is of the level's standard-cell area without the spares, and the
distance runs from each logic cell to the nearest group. Every slice
instance carries the slice's groups, and the top's groups serve its own
logic. The spare maps of the hand-off give every spare's name, cell and
place.

A spare is used as follows:

#. Clear dont_touch on the spare and on its group's tie net
   (``spare_<group>_tie``). OpenDB refuses to connect or disconnect a pin of
   a dont_touch cell or net (ODB-0372).
#. Take the inputs that the fix uses off the tie net and connect them, and
   the output, to the fix's nets. Inputs left on the tie net stay tied.
#. Route the changed nets again with every cell in its place, and keep the
   rest of the wiring. Routed incrementally, with every other wire left to
   the router, the top's changed nets kept violations against untouched
   wires in its crowded register strip (runs metal-1 to metal-5). Held as
   special wiring for the router, every other net keeps its wiring exactly
   and the changed nets route with no violation that the router sees
   (``flow/erodium_smu/metal.tcl``). The router keeps no corner-to-corner
   spacing against special wiring, though, and left 8 such corners (run
   metal-23), so also copy each held signal shape near the change as a
   routing obstruction of its own size while it routes, remove the copies
   after, and check the change's area with the router's rule check in a
   fresh session, as the stage does (run metal-25).

No cell is added, moved or resized. A spare flop is already clocked from
the leaf of a nearby register, with its ``D`` tied and its output open.
After the change, ``make check-spares`` requires each used spare to keep
dont_touch, to have a driver on every input and a load on its output, and
fails on a spare with an input off the tie and its output open. ``make
check-masks`` compares the new top GDS with release 1.2's layer by layer
and fails when any layer below M1 differs.

The revision field of ``ID`` is set the same way. Each bit ``i`` is driven
by one of the two abutted ties of ``u_reg_host.g_revision[i].u_tie``, and
its net is the one on the output pin of ``g_low.u_drive`` in the hand-off
netlist. In release 1.2 every bit is 0, so each ``u_drive`` is a
``TIELOx1_ASAP7_75t_R`` and each ``u_other`` a ``TIEHIx1_ASAP7_75t_R``. A
bit is set to 1 by clearing dont_touch on both ties of its pair and moving
its net from ``L`` of ``u_drive`` to ``H`` of ``u_other``. Only that net's
wiring between the pair and its first via is drawn again, on the layers that
the router chose for that net, M1 to M3 with V1 and V2 in practice. Each
change in metal sets a new revision, and ``ID_REVISION`` in the RTL package
is set with it. ``make check-identification`` compares the two.

Release 1.2.1 is the worked case (*Erodium-SMU specification*, section
Release 1.2.1 in metal). It adds ``STATUS[3]`` and sets metal revision 1,
and it changes only the top:

- The connections are the 27 lines of ``eco/error_summary_connections.txt``.
  Eight spares are used, six in group 1 beside ``core_read_data[3]`` and two
  in group 3 near the command address flops: three ``NOR2xp33``, two
  ``NAND2xp5``, two ``INVx1`` and an ``AOI22xp5``. Their inputs leave the
  tie nets ``spare_1_tie`` and ``spare_3_tie``. The pin ``A2`` of ``_6355_``
  moves to the ``AOI22``'s output, and the ``NAND2`` ``eco__6201_`` that
  reads revision bit 0 moves to ``H`` of that bit's ``TIEHI``.
- 19 nets are routed again: the 16 that the list names, the two tie nets,
  and the net of the ``TIELO`` that bit 0 left, which keeps its place with
  no load. Every other net's wiring is the start's.
- 13 layers change: M1 to M7 and V1 to V6. M8, M9 and every layer below M1
  are unchanged, and the masks needed are those 13. On M1 the router drew
  only 14 small shapes (0.0022 um2 in all), the M1 enclosures of the new V1
  vias on the cells' pins (``make check-masks``, ``erodium_smu/masks.tsv``
  in the hand-off).
- The new bit's worst paths run through ``spare_1_nand2_0``,
  ``spare_1_nor2_0``, ``spare_1_nor2_1`` and ``spare_1_aoi22_0`` into the
  read select and ``core_read_data[3]``: from ``ERROR[1]`` with 565.1 ps of
  setup slack at SS, and from ``ERROR[0]`` with 88.7 ps of hold slack at FF,
  in the flow (runs metal-25 and metal-27, ``reports/error_summary_path.rpt``
  of the metal stage). ``core_read_data`` crosses to ``reg_clk`` as before. The top's worst setup
  and hold are unchanged.
- The router's rule check finds no marker on a net routed again. In the
  box round the change (x = 220 to 275 um, y = 0 to 12 um) it finds the
  same 25 markers, all between untouched nets, in release 1.2's routed top
  and in release 1.2.1's, and sign-off's routing and DRC checks pass (runs
  metal-25 and metal-27).

Sign-off coverage
-----------------

Release 1.2 was signed off by run release-8, ``make signoff`` with the
release bars from a clean checkout of ``d6fdcdf`` with the locked limits
beside it, at both levels and with the project's own checks on the ECO's
layouts. Release 1.2.1 was signed off in the same way by run release-9,
from a clean checkout of ``dfc5dc6``, and the hand-off package of ``make
handoff`` is release 1.2.1's. Release 1.1 was signed off by run
release-4. The checks left out or estimated the
following.

===================  =========================================================================
Item                 Extent
===================  =========================================================================
DRC                  The deck ran on a sample of 10 um windows, 36 of
                     the slice's 72 and 138 of the top's 686 (run
                     release-8). The banks are checked as their LEF pins, and rules that
                     stock blocks also break are not judged.
Antenna              Not checked, because the kit has no antenna rules.
Banks                The bank has a typical Liberty view only, read at every corner, so its
                     arcs and power are estimates. The constraints derate its arcs by 10 %,
                     twice the cell derate.
Bank model           ``fakeregfile_128x64`` is simulated with a model that the project
                     writes, because the kit's model has the wrong ports. It returns X for a
                     read and a write of one address at one edge, and stops the simulation
                     with a failed assertion. The design never makes such an access.
Power and IR         Power comes from the bench's workload at TT, without cell delays, so
                     glitch power is left out; the banks' power is their typical view's.
                     The static drop is taken at that power. ``make ir-drop`` checks both
                     levels again at a vectorless activity (drops under Power).
Clock slew           Sign-off limits slew at register clock pins at TT only. The
                     project's own check holds every pin of both trees to 90 ps at every
                     corner. The worst is 68.7 ps in the slice
                     and 48.4 ps at the top, at SS (run release-8).
ECO                  The frozen check keeps the ports, pins, pin order, outline and the
                     place of every start cell at both levels, and the slice's logic. It
                     does not keep the base layers, because the ECO adds cells. Its
                     exceptions are the cells that the ECO removed at the top and the
                     slice's spare flops, which the logic check counts as registers.
Spares               ``make check-spares`` judges the spares' count, share, reach, ties,
                     dont_touch and clocking, not whether a given fix can be built from
                     the spares within reach.
===================  =========================================================================

Speed grade 1200
----------------

Speed grade 1200 is release 1.2.1's function closed at 1.2 GHz (``clk``
period 0.833333 ns) at SS, 0.63 V and 100 C, laid out anew at both levels
and released as release 1.3 (*Erodium-SMU specification*, section Speed
grade 1200). It drops into release 1.2.1's place with nothing changed for
the compute array, the tile loader, the cluster's floorplan or software.
Release 1.2.1 stays available, and is still built and signed off.

=============================  ===============================================
Item                           Speed grade 1200 against release 1.2.1
=============================  ===============================================
top outline                    the same, 487.8 x 130.7 um
top pins                       the same places and order (section Block)
bumps                          the same list
slice outline and places       the same, 58.2 x 116.4 um, abreast in ``R0``
latency                        the same, 7 cycles from an ingest row to its
                               output
register map                   the same
port budgets                   the same (section Port budgets), with a reset
                               timed to its synchronizer's first stage within
                               833.333 ps
``clk``                        1.2 GHz at most, 100 MHz in ``shift``
timing views, power, IR drop   the grade's own, in its hand-off package
``ID``                         0x3D57_1300
=============================  ===============================================

The grade's timing views, its power and its IR-drop figures come with its
hand-off package, in the folder ``build/grade_1200/handoff``, and replace
the figures of this manual for the grade. Software tells the grade from
release 1.2.1 (0x3D57_1201) by the minor release field of ``ID``
(*Erodium-SMU interface*, section Identification).

Derivative H128
---------------

The derivative H128 is release 1.2.1's function for tiles of 1 to 128 rows,
built with the kit's 64-entry bank ``fakeregfile_64x64`` and laid out anew
at both levels as release 1.4 (*Erodium-SMU specification*, section
Derivative H128). It runs at release 1.2.1's clock and takes release
1.2.1's width in the cluster's floorplan, with a shorter outline. Releases
1.2.1 and 1.3 stay available.

=============================  ===============================================
Item                           Derivative H128 against release 1.2.1
=============================  ===============================================
top outline                    the same width, 487.8 um, and about 117 um high
                               against 130.7 um
slice outline and places       58.2 x 102.6 um against 58.2 x 116.4 um,
                               abreast in ``R0`` at the same pitch and channels
top pins                       the same x places and order on every edge
                               (section Block), the north-edge pins on the
                               lower north edge
bumps                          rows placed again for the new height, with equal
                               counts on both rails, in the same columns
latency, port budgets          the same, 7 cycles from an ingest row to its
                               output
register map                   the same, with ``SHAPE``'s height field in bits
                               [6:0] and bit 7 reserved
``clk``                        1.0625 GHz at most, 100 MHz in ``shift``
bank view                      the kit's ``fakeregfile_64x64.lib`` in place of
                               ``fakeregfile_128x64.lib``
IR-drop shares                 1.2 % in the slice and 1.8 % at the top
``ID``                         0x3D58_1400
=============================  ===============================================

The block code of ``ID`` names the range of tile heights, 0x3D57 for up to
256 rows and 0x3D58 for up to 128. A driver written for 256 rows that
writes a height above 128 to the derivative gets the height field modulo
128, because bit 7 is dropped, so software must tell the block by its
``ID`` (*Erodium-SMU interface*, section Derivative H128).

An integrator takes the derivative's views from its hand-off package
(``make h128-handoff``, in ``build/h128/handoff``, listed in its
``MANIFEST.tsv``), which holds the same kinds of file as release 1.2.1's.
The figures below were read on the layouts of run h128-route-2, before the
derivative's clean release run.

=======================  ===============================================  ==========================
Item                     Source                                           Derivative H128
=======================  ===============================================  ==========================
outline, pins            the abstracts ``smu_slice.lef`` and              top 487.764 x 116.910 um,
                         ``erodium_smu.lef``                              slice 58.212 x 102.600 um
bumps                    the bump list in ``signoff/erodium_smu_h128      64 VDD and 64 VSS, four
                         .toml``, which ``make check-bumps`` compares     rows a rail, 832 feed
                         with the top's grid                              points each
timing                   the Liberty views at SS, TT and FF, the          setup +20.5 ps, hold
                         stand-alone constraints of both levels and the   +10.1 ps at the top; flat
                         slice's budget table                             +18.2 and +9.0 ps
clock insertion          ``make clock-tree`` on the layouts               top mean 392.5 ps at SS
power                    sign-off at the testbench workload               409.3 mW, 50.21 mW a slice
IR drop                  sign-off and ``make ir-drop``                    top 0.784 and 0.901 %,
                                                                          slice 0.381 and 0.397 %
                                                                          (sign-off)
``ID``                   ``make check-identification``, which reads the   0x3D58_1400
                         revision from the top's tie pairs
=======================  ===============================================  ==========================

The project's own checks are run on the derivative in its copy of the
checkout (``build/h128/source``), as on the grade.
