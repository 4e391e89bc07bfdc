Erodium-SMU specification
=========================

Erodium-SMU is the stencil memory of a CFD accelerator's compute cluster. The
tile loader streams a tile plane by plane, one 32-point x-row of FP32 values
per cycle. The block returns, for every point of the plane before it, the
seven-point star (center, x-1, x+1, y-1, y+1, z-1, z+1) at the same rate, 32
stencils per cycle. Values are opaque 32-bit words and the block never
computes on them. The chip holds four copies, one per cluster.

The design is built in ASAP7 and signed off at 1.0625 GHz at the slow corner
(SS, 0.63 V, 100 C). Ports, registers and every rule that verification needs
from outside the block are listed in the interface manual (*Erodium-SMU
interface*). This document gives the organisation behind them.

Levels
------

The block has two levels.

========================  ===================================================
Level                     Content
========================  ===================================================
``smu_slice``             hardened partition, four lanes (x-columns), eight
                          ``fakeregfile_128x64`` banks, instantiated eight
                          times as ``u_slice0`` (west) to ``u_slice7`` (east)
``erodium_smu``           the top: ingest registers, row and plane sequencer,
                          register port, configuration, status and
                          identification registers, reset distribution, port
                          buffers, exchange wrap
========================  ===================================================

``LANES`` in ``smu_pkg`` sets the lanes per slice. It is 4. The tile width is
``8 * LANES`` points, the slice ingest width ``32 * LANES`` bits and the slice
output width ``224 * LANES`` bits. The bank word layout below is derived for
four lanes only, so a value other than 4 needs it derived again.

Size
----

The plan estimated 24,000 cells for a slice and 12,000 for the top's own
logic. The first synthesis (SS corner, flops mapped to DFFHQN for the scan
swap) gives far fewer:

==========  =======  ======  ==========  =========================
Level       Cells    Flops   Cell area   Estimate
==========  =======  ======  ==========  =========================
slice       6,033    1,813   838 um2     24,000 cells
top's own   6,187    2,683   987 um2     12,000 cells
==========  =======  ======  ==========  =========================

The slice count leaves out its eight banks (2,247 um2). Synthesis merges the
192 x-1 and x+1 copies of the neighbouring lanes' centers into the center
flops that feed them, so each of those flops drives two output pins. Port
buffers (about 1,200 in a slice and 8,200 at the top), the clock trees and
hold buffers come later and are counted in the layout runs.

``LANES`` is 4, the largest value that the accepted range of 2 to 4 allows,
so it cannot bring the slice nearer the estimate. The planned size is
corrected to these counts. Nothing is added to reach the estimate, and the
locked cell ceilings (48,000 and 24,000) stay far above both levels.

Data organisation
-----------------

Point ``x`` of a row (0 to 31) lies in slice ``x / 4``, lane ``x mod 4``. A
slice row is two 64-bit words: word 0 carries lanes 0 and 1 (lane 0 in bits
31:0) and word 1 carries lanes 2 and 3.

Let ``y`` be the row (0 to ``H-1``) and ``p`` the plane parity. The parity is
one flop of the sequencer that toggles after the last row of every plane,
flush planes included. It runs on across tiles and streams and is cleared
only by the core reset. A row of parity ``p`` is stored as

::

    bank    = (w + 2*y + 4*p) mod 8      w = word, 0 or 1
    address = {p, y[7:2]}                7 bits, 128 entries

Bank ``b`` is held by the bank pair ``k = b / 2`` at word ``w = b mod 2``, so
even banks only ever hold word 0 and odd banks word 1, and a write needs no
data steering. The row is written to pair ``(y + 2p) mod 4``.

When row ``(y, z+1)`` arrives the stencils of row ``(y, z)`` are produced.
Let ``pc`` be the parity of plane ``z`` (the center plane) and
``r = (y + 2*pc) mod 4``. The four stored rows that the stencils need lie in
four different pairs, so the eight words lie in eight different banks:

============  ================  ======================  ==================
Role          Row               Address                 Pair
============  ================  ======================  ==================
center        ``(y, z)``        ``{pc, y[7:2]}``        ``r``
y+1           ``(y+1, z)``      ``{pc, (y+1)[7:2]}``    ``(r + 1) mod 4``
z-1           ``(y, z-1)``      ``{~pc, y[7:2]}``       ``(r + 2) mod 4``
y-1           ``(y-1, z)``      ``{pc, (y-1)[7:2]}``    ``(r + 3) mod 4``
============  ================  ======================  ==================

The read crossbar is therefore two 4:1 rotations, one for each word, of the
four pairs' outputs by ``r``. The x+1 and x-1 neighbors are the centers of the
lanes beside, and the z+1 neighbor is the arriving row itself.

Example (from the reference model): ``y = 5``, ``pc = 1`` gives ``r = 3``.
The center is read from pair 3 (banks 6 and 7) at address 65, y+1 from pair 0
at address 65, z-1 from pair 1 at address 1 and y-1 from pair 2 at address 65.
The arriving row ``(5, z+1)`` has parity 0 and is written to pair 1 at
address 1, where the z-1 row was.

Read-before-write
-----------------

The arriving row overwrites the z-1 row at the same banks and address. The
read address is sampled by the bank at the S3 edge and the write takes place
at the S4 edge, one edge later, so the old row is read first.

A row written at the S4 edge of slot ``t`` is read as a plane ``z`` role by
slot ``t + H - 1`` (its y+1 role), ``t + H`` (center) or ``t + H + 1`` (y-1).
The read comes at the S3 edge of that slot, which lies ``H - 2``, ``H - 1`` or
``H`` edges after the write. With rows back to back this leaves a gap of at
least one edge when ``H`` is 3 or more, and bubbles only widen it. Two cases
remain, and in both the row that is needed is the previous slot's arriving
row:

* ``H = 2``: the y+1 role of row 0 is row 1 of the same plane, written at the
  very edge at which it would be read.
* ``H = 1``: the center role is row 0 of the plane before, likewise.

S2 compares the slot's center and y+1 rows with the row and parity of the last
valid slot, and on a match takes that role from the S4 bypass register, which
holds the last valid slot's arriving row. The bank read for a forwarded role
is not issued. The comparison is exact for every height, with or without
bubbles.

A role whose data the boundary value replaces is not read either: y-1 in the
first row, y+1 in the last row and z-1 in a tile's first plane. Otherwise, at
``H = 256``, the y-1 read of row 0 would meet the write of row 255 at one
address and one edge. With these rules no bank sees a read and a write of one
address at one edge. The bank model returns X for such a read and stops the
simulation with a failed assertion.

Pipeline
--------

A row that is valid at the top's pins in cycle ``n`` gives ``out_valid`` in
cycle ``n + 7`` on every slice. The latency is fixed and the specification
allows 9, so two stages are left for timing fixes.

=====  =======  ========================================================
Cycle  Stage    Content
=====  =======  ========================================================
n      pins     ``ingest_valid``, ``ingest_data``
n+1    I1       top, south strip: data under each slice, valid at the
                sequencer in the center; accept or drop decided
n+2    I2       top, south strip under each slice: data, valid and the
                row's control fields, loaded flop to flop from the
                sequencer
n+3    S1       slice input register
n+4    S2       read enables and addresses at the bank pins; write pipe
n+5    S3       bank read data (address sampled at the S3 edge, the end of
                n+4); write data, address and enable at the bank pins
n+6    S4       rotated read data with y and z-1 boundary substitution and
                forwarding; bypass register (arriving row); exchange outputs
n+7    S5       output register with x-1 and x+1 from the lanes beside or
                from ``west_in`` and ``east_in``; z+1 substitution
=====  =======  ========================================================

The bank writes at the end of n+5 (the S4 edge). Wide registers (I1 and I2
data, S1 to S5) load only on a valid slot, behind clock gates, so
``out_data`` holds its last stencils while ``out_valid`` is low.

The sequencer's state is a set of flops (row, parity, first and last row,
first and last plane, emit). The I2 copies under each slice are loaded from
them flop to flop, and every slice sees its control from a register directly
below it. This is how one slice constraint set holds in all eight places.

Exchange
--------

The S4 register of lane 0's center drives ``west_out`` and that of lane 3's
center drives ``east_out``. The neighbor captures ``west_in`` and ``east_in``
straight into its S5 register, so the exchange takes one cycle. Between middle
slices it crosses one channel. The wrap joins ``u_slice7.east_out`` to
``u_slice0.west_in`` and ``u_slice0.west_out`` to ``u_slice7.east_in`` across
the top, through repeaters in the north strip. Both wraps are always wired.
``cfg_west_boundary`` of ``u_slice0`` and ``cfg_east_boundary`` of
``u_slice7`` are the inverse of the active ``PERIODIC`` bit and make the end
slice use the boundary value in place of the exchange input. The middle
slices' boundary inputs are tied low.

Tiles and streams
-----------------

A tile is 32 points wide and ``H`` rows (1 to 256) high. A stream is a
sequence of tiles of the same height and depth ``D`` (1 to 256 planes), back
to back. Plane ``g`` of a stream (from 0) is plane ``g mod D`` of its tile.
While plane ``g`` streams in, the stencils of plane ``g - 1`` come out, so
plane 0 of a stream produces no output. The boundary value takes the place of

* y-1 in row 0 and y+1 in row ``H-1``,
* z-1 in the first plane of a tile and z+1 in the last plane of a tile,
* x-1 at point 0 and x+1 at point 31, unless ``PERIODIC`` is set, in which
  case they wrap to points 31 and 0.

A flush command ends a stream. The sequencer issues one plane of internal row
slots, one per cycle, which produce the last plane received with z+1 taken
from the boundary value. Flush rows are written to the banks like arriving
rows, with data that no later read uses.

The sequencer holds, for the next row: the row counter, the parity, the
tile-plane counter, whether a complete plane has been received in this stream
(emit), and the first-plane and last-plane flags of the center plane. It is in
its start state after reset, after a flush, and while the block is disabled.

Configuration
-------------

``SHAPE`` (height, depth, periodic) and ``BOUNDARY`` are written into shadow
registers. The active copy, which the sequencer and the slices use, is loaded
from the shadow in every cycle in which the sequencer is in its start state
(no stream active), no flush row is still to be issued, no row is being
accepted, and no accepted row or flush row is in the pipeline ahead of the
output register (S5). A row in S5 has already taken its configuration,
because the slices read ``cfg_boundary``, and the end slices their open-end
flags ``cfg_west_boundary`` and ``cfg_east_boundary``, registered copies one
cycle behind the active copy, at the S4 and S5 edges in the cycles before.
The copy therefore also loads in the cycle of the last flush row's output,
and a stream whose first row follows a complete flush back to back (the row
presented in that same cycle, decided in the next) runs with the new shape
and boundary. A tile never changes shape or boundary in flight, whether the
stream ends by a flush or by clearing ``ENABLE``.

A write of ``SHAPE`` or ``BOUNDARY`` therefore takes effect at the start of
the next stream. The one stream that keeps the previous copy is one whose
first row is accepted while a row of the stream before it is still in the
pipeline, up to and including S5, which only ``FLUSH_PARTIAL`` allows in
practice. A load takes the shadow as it stands before a write in the same
cycle, so the next stream is the first whose first row is presented after
the cycle in which the write acts. ``ENABLE`` is not shadowed and acts at
once.

Clearing ``ENABLE`` aborts the stream. Rows already accepted drain and give
their outputs, the unfinished plane is discarded, the sequencer returns to its
start state and flush rows not yet issued are not issued. The first row
accepted after ``ENABLE`` is set again starts a new stream.

Register port and clock crossing
--------------------------------

The register port is a four-phase handshake on ``reg_clk``. Its inputs are
registered in ``reg_clk`` flops. The request flop is cleared by the register
reset. The command flops (write, address, write data) have no reset and load
only when a request is started, so they are stable for as long as the core can
sample them. A small ``reg_clk`` state machine runs a second four-phase
handshake with the core:

#. Idle. When the registered request is high and the synchronized core
   acknowledge is low, it loads the command flops and raises the internal
   request.
#. It waits for the synchronized acknowledge, then loads the read-data
   holding register and drops the internal request. On a read of 0x07 the
   holding register takes the ``ID`` value, and on any other read the core's
   read-data register.
#. It waits for the synchronized acknowledge to fall, then raises
   ``reg_ack``.
#. It drops ``reg_ack`` once the host has dropped ``reg_req``.

In ``clk`` the internal request passes a two-flop synchronizer. On its rising
level the core performs the access, loads its read-data register on a read and
raises its acknowledge, which passes a two-flop synchronizer into ``reg_clk``.
The core drops its acknowledge when the synchronized request falls. The core's
read-data register has no reset and loads only on a read, so a core reset
cannot change the data that the holding register copies.

The core treats 0x07 as it treats every unlisted address. ``ID`` is selected
in ``smu_reg_host`` by the ``reg_clk`` command address flops, and its value
is constant, so its data path never crosses clocks and is timed on
``reg_clk``. Only the acknowledge crosses, as for every register, and the
synchronizer and qualified-data crossings that sign-off lists cover it
unchanged.

Identification
--------------

``ID`` (address 0x07) reads 0x3D57_1201 in release 1.2.1, which is block
code 0x3D57, release 1.2 and metal revision 1. Release 1.2 reads
0x3D57_1200. The block code and the release are
``ID_BLOCK``, ``ID_MAJOR`` and ``ID_MINOR`` in ``smu_pkg``, constants of the
synthesised logic. Each bit ``i`` of the revision comes from a tie cell of
its own in the wrapper ``smu_tie_pair``, instance
``u_reg_host.g_revision[i].u_tie``. Its cell ``u_drive`` gives the bit's
value (``g_low.u_drive``, a ``TIELOx1_ASAP7_75t_R``, for a 0), and its cell
``u_other``, a tie of the opposite value (``TIEHIx1_ASAP7_75t_R``), stands
unused beside it. Both are dont_touch, and the ECO places each pair abutting
in one row.

A revision is set in metal alone. A bit changes when its net is taken off the
output pin of the tie that drives it and put on the output pin of the other
tie of its pair (for bit ``i`` at 0, off ``L`` of ``u_drive`` and onto ``H``
of ``u_other``). Nothing else changes. Both cells stay, with their M1 pin
shapes, so the base layers are unchanged. Only the net's wiring between the
pair and its first via is drawn again. The metal and via layers that this
wiring uses are the router's choice for that net, in practice M1 to M3 with
V1 and V2, and the hand-off netlist names the net (*Erodium-SMU
integration*, section Changes in metal alone). ``ID_REVISION`` in
``smu_pkg`` is set to the new revision with the change, so that the RTL, the
bench and the layout agree. Release 1.2.1 sets bit 0 in this way: the
``NAND2`` that reads it takes ``H`` of ``g_revision[0].u_tie.g_low.u_other``
on a new net, and ``g_low.u_drive`` keeps its place with no load. ``make check-identification`` reads the revision
from the top's final layout and compares it with ``ID_REVISION``.

Resets
------

Each domain has its own active-low reset. Its synchronizer is two plain
flops in the domain's clock, with no reset of their own: the first samples
the pin and the second follows it. The reset is therefore asserted and
released at clock edges. The pin reaches only the D input of the first flop,
and from the second flop the reset reaches every synchronously reset flop of
its domain as an ordinary timed net, so all of them take it at one edge. No
flop has an asynchronous reset, because no ASAP7 scan flop has one, and the
synchronizer flops stay out of the scan chains. Only control flops are
reset: valid bits, state machines, counters, configuration and status.
Datapath registers are qualified by their valid bits. The top passes the
core reset to every slice through a register in the south strip under that
slice, so the slice port ``rst_n`` is a synchronous input, one cycle behind
the top's.

If a pin falls between edges ``c`` and ``c+1`` of its clock, the first flop
takes it at ``c+1`` (``c+2`` if the fall meets that edge's setup window) and
the domain's logic is reset at ``c+3`` (``c+4``). The slices are reset at
``c+4`` (``c+5``). The logic leaves reset on the second or third edge after
the pin rises.

``rst_n`` clears the whole ``clk`` domain: the pipeline, the sequencer,
configuration, status and the core side of the register port. It must stay
low for at least 4 cycles of ``reg_clk`` (40 ns). The core side of the
handshake must not raise its acknowledge again for a request that it had
already acknowledged before the reset until the ``reg_clk`` side has finished
copying the read data, which takes at most four ``reg_clk`` edges after the
acknowledge rose (a metastable first stage of the acknowledge's synchronizer
adds one). The 40 ns still cover them. The core's acknowledge and its
request synchronizer take the reset at the same edge, so the core makes no
access while it is in reset. An acknowledge raised after the fall, before
that edge, rises at most three ``clk`` cycles after the fall. After the pin
rises, the request passes the reset synchronizer and the request
synchronizer again, so the core acknowledges a second time, and loads its
read-data register, more than 40 ns and four ``clk`` cycles after the fall.
That is after the fourth ``reg_clk`` edge that followed the first
acknowledge. The ``clk`` pipeline needs only 4 cycles, far less.

``reg_rst_n`` clears the ``reg_clk`` side only: the registered request, the
state machine, ``reg_ack`` and the holding register. It must stay low for at
least 4 cycles of ``reg_clk`` (40 ns), and for at least 2 cycles of
``reg_clk`` plus 5 cycles of ``clk``, which is the longer of the two when
``clk`` runs below 250 MHz. The internal request is cleared at the third or
fourth ``reg_clk`` edge after the fall, and the core drops its acknowledge
at most 4 ``clk`` cycles later. The acknowledge synchronizer, which the reset
has cleared, samples the core's acknowledge again at the third ``reg_clk``
edge after the rise at the earliest, so it must find it low there, or a new
transfer would take the old acknowledge. The first bound also covers the
register reset's own synchronizer.

The outcome of each reset at the ports, in mid-transfer, is listed in the
interface manual.

Clocks and modes
----------------

===========  ==============  ===============  ======================================
Clock        Period (func)   Period (shift)   Domain
===========  ==============  ===============  ======================================
``clk``      0.941176 ns     10 ns            datapath, sequencer, configuration
``reg_clk``  10 ns           10 ns            register port handshake
===========  ==============  ===============  ======================================

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold 10 ps. In
``shift`` the scan enable is held at 1 by case analysis and both clocks run at
100 MHz. Every bank's ``rclk`` and ``wclk`` take ``clk``.

Scan chains are stitched by location after placement, one set for each clock
domain. The slice has two chains, the top two of its own (one in ``clk``, one
in ``reg_clk``) and the sixteen of its slices, 18 in all at its ports. No
chain ends on a synchronizer's first stage.

Floorplan
---------

The slice outline is 1:2 (wide to tall). Its core is sized at 48 %
utilization from the first synthesis: 884 um2 of cells (after the scan swap
and the tie cells) and 2,247 um2 of banks give a 6,523 um2 core, 57.1 x
114.2 um, and a die of 58.2 x 116.4 um with the margins. The eight banks (8.36 x 33.6 um each) form two rows
of four in the middle. Each row holds two facing pairs, the west macro
mirrored (``MY``) and the east one in ``R0``, so that each pair's pins, all on
the macro's west edge on M4, face a shared channel. M5 and M6 cross the
macros, whose obstructions stop at M4. The south band holds the input register
and the write pipe, and the north band the crossbar register, the output
register and the exchange.

Slice pins are placed by script: the 897 output pins across the north edge in
lane order on M5 and M3 (at 0.048 and 0.036 um track pitch the edge has room
for several times that), the inputs across the south edge on M5, the exchange
pins at the north end of the west and east edges on M4 and M6 at equal
heights so that neighbors face each other, and ``clk`` at the middle of the
south edge. Power is M1 and M2 rails with M5 and M6 straps, and the block's
power pins are its M6 straps. Signals route on M1 to M6.

The top places the eight slices abreast in ``R0`` with plain channels of at
most 10 um. Its own logic lies in a strip along the south edge, under the
slices, and a narrow north strip holds the output port buffers and the wrap
repeaters. Signals route on M1 to M7, and M8 and M9 carry only power.

Clock distribution
------------------

Every register of either level takes ``clk`` through the same five kinds of
cell below the slice's pin or the top's tap: a root buffer, a branch buffer,
the register's clock gate (a buffer stands in for it where a register has
none), a distribution buffer and a leaf buffer. Root, branch and
distribution buffers are ``BUFx24``, gates ``ICGx4`` and leaves ``BUFx12``
with up to 24 registers within 30 um. The tree builder chooses the leaf
clusters, and the flow's clock scripts replace everything above them.

In the slice the root stands above the ``clk`` pin at mid-height, with a
branch for each half. Each gate stands among its registers with a
distribution buffer for every 25 um of their height and at most 16 leaves
(the output registers' 31 leaves across the slice's width take two). Each
bank has its own ``BUFx12`` on the branch of its half, two cells ahead of
the registers, because the banks' inputs need about 50 ps of hold and their
paths keep over 400 ps of setup slack either way. The bank buffers stand in
the channel that the pair's pins face, on the one VDD strap that crosses
it, because the channel's rails reach the grid only there.

The top carries ``clk`` from its port at the center of the south edge to
eight taps, one under each slice's pin, along a balanced trunk in the south
strip: a binary tree of ``BUFx24`` whose buffers stand midway between the two
that they drive, with a repeater in each of the two 120 um segments from the
center. Each tap drives its slice's pin and a copy of the slice's tree for
the registers of its own strip (a register belongs to the strip of the slice
above it, which puts the sequencer and the configuration registers under
slices 3 and 4). The copy lacks the wires of the slice's climb from its pin
to its root, so delay buffers go in ahead of the strip's root until the
strip's registers lead the slice's by at most 12 ps at SS, the mean arrival
of the slice's registers being taken from its view. Strip and slice
registers then take the clock through the same cells at every corner, and
share it down to the tap.

In release 1.1 (runs slice-route-4 and release-4) the slice's registers
take the clock 216.3 ps after its pin at SS (132.6 ps at FF), the slices'
pins 189.5 to 200.1 ps after the top's, and the top's registers 383.4 ps
(240.3 ps at FF), with 16 delay buffers in the strips. In top-route-5 the
strips' means lay within 8.8 ps of each other at SS. The run record clock-1
gives the figures before and after the distribution was designed. Release
1.2 adds spare flops to some leaves (section Spare cells), and its figures
are given in the integration notes (*Erodium-SMU integration*, section
Clocks).

Every pin of both trees is held to a transition of 90 ps at every corner.
Sign-off holds register clock pins to 60 ps at the typical corner, and the
kit's clock cells are about 1.45 times slower at the slow corner (the
slice's bank clock buffers gave 122.0 ps at SS and 84.1 ps at TT in
slice-signoff-3), so 60 ps at TT corresponds to 87 ps at SS, rounded to
90 ps. Both levels' constraints set it with ``set_max_transition
-clock_path``. OpenSTA applies such a limit to ideal clocks only, so
``make clock-tree`` reads it back and checks every pin of the propagated
trees, at SS, TT and FF in both modes.

Ingest hold
-----------

The ingest ports' minimum input delay of 0 ps counts from the reference
register, the top register nearest the mean clock arrival. The timer gives
no reconvergence credit between a reference pin's clock path and a capture
register's, so the 5 % derate falls on the whole of both paths: at FF the
reference takes the clock 225 ps after the port at its earliest and a
capture register 254 to 263 ps at its latest, 24 ps of it derate. With the
10 ps uncertainty, the register's hold and a margin that keeps the top's
hold at +9.6 ps or more, each capture register needs about 58 ps after the
port. A clock structure that shares more of the two paths gains nothing
here, and the top's insertion is set by the slices' registers.

Clocking the capture registers early is no cure either. They are two
fifths of the top's registers, so the mean and the reference register move
with them, and their paths to the I2 registers hold only 0.4 to 3.9 ps
above +9.6 ps. A capture gate fed one buffer early took 8 ps off the ports
and put 1,548 more hold buffers on the I2 paths (run ingest-hold-2). The
capture registers keep their strip's clock.

The delay comes from the kit's delay cells, which give about twice the
delay of a BUFx2 for their area:

* Each ``ingest_data`` port buffer is ``HB4xp67``, 34 ps at FF against a
  BUFx2's 12 ps, for 0.029 um2 more.
* At the tree stage each path under 12.5 ps at FF gets the smallest delay
  cell (``HB1xp67`` to ``HB4xp67``) between its port buffer and its
  register, made one size larger while the path stays short. The ECO stage
  sizes them again on the routed parasitics, to 11.5 ps.
* The generic hold repair of every stage may take ``HB1xp67``, which gives
  a BUFx2's delay in four fifths of its area.

The flow otherwise keeps the xp cells out for their weak drive, which a
hold or delay cell that drives one pin nearby does not need. In run
release-4 the ingest paths hold 1,030 repair cells of 73.41 um2 (117
``HB1xp67``, 899 ``HB2xp67``, 8 ``HB3xp67`` and 6 hold buffers), 103.27 um2
with the port buffers' excess, against 4,577 BUFx2 of 333.66 um2 in release
1.0 (run ingest-hold-1). That is 31 % of release 1.0's, not the quarter
first aimed at. With 46 ps to add a port beyond a BUFx2 port buffer, and at
best 34 ps for 0.102 um2 from the cells, a port costs at least 0.101 um2.

Routing every net again in the ECO stage moves hold slack by up to 1.5 ps.
The fill stage gives each register that launches a path under 10.5 ps at
FF on the ECO's parasitics the RVT cell of its kind, with the same layout
and a slower clock-to-output, unless one of its pins has less than 40 ps
of setup slack at SS (100 registers in release-4). Release 1.2 keeps these
cells, because its ECO repairs only the paths that it left below release
1.1's worst slack (section Release 1.2 ECO).

Budgets
-------

The top's port budgets are the specification's (input delay 515 ps on
``ingest_*``, output delay 330 ps on ``out_*``, 4.5 ns on the register port,
4.0 ns in ``shift``). The slice has one constraint set for all eight places.
Its first budget gives the outside of each port a share of the 941 ps period:

=======================================  ==========  ==================================
Slice ports                              Outside     Reason
=======================================  ==========  ==================================
``in_*``, ``cfg_*``, ``rst_n``           40 % (376)  flop to flop from the I2 register
                                                     below, through the top's channel
``out_valid``, ``out_data``              45 % (424)  the top's 330 ps plus its port
                                                     buffer
``west_in``, ``east_in``                 75 % (706)  the neighbor's clock-to-output and
                                                     the channel or the wrap
``west_out``, ``east_out``               75 % (706)  the wire to the neighbor and its
                                                     input buffer, mux and setup
=======================================  ==========  ==================================

Inside, an exchange port keeps about 205 ps for its sending flop and port
buffer, or for its input buffer, mux and setup. Flat, the wrap has about
500 ps for some 480 to 630 um of wire (the top's width) with repeaters every
100 um, estimated at 355 ps at SS with derate and the end slices' clock OCV.
After the first flat timing run the slice is rebudgeted once from the flat
figures, and the budgets before and after are recorded with each port's flat
slack in all eight instances.

Rebudget
~~~~~~~~

The one rebudget starts from the first flat timing of both routed levels
(run flat-1) and from the routed slice timed alone under its first budget.
For each port, the outside delay that the flat design actually uses is the
budget plus the slack of the slice alone less the flat slack. The worst of
these over the port group's bits and the eight instances is taken. The new
budget then lies halfway between that outside delay and the budget at which
the slice alone would have no slack left, so the inside and the outside of
the worst place keep equal margins. Minimum delays follow the same rule
from the fast corner, where the outside is the flat hold slack less the
hold slack of the slice alone. The budgets are rounded to 5 ps.

===========================  ==========  ============  ==========  ==========  ============  ==========  ==========
Ports                        Max before  Outside used  Alone (SS)  Max after   Outside min   Alone (FF)  Min after
===========================  ==========  ============  ==========  ==========  ============  ==========  ==========
``in_*``                     376         291.8         278.9       475         -3.1          13.3        -10
``cfg_*``                    376         290.5         37.9        350         -2.1          13.1        -10
``rst_n``                    376         123.6         141.2       320         -2.7          33.9        -20
``out_valid``, ``out_data``  424         381.3         215.7       510         8.4           39.8        -15
``west_in``                  706         677.3         9.3         695         62.1          12.5        25
``east_in``                  706         700.2         10.6        710         56.8          10.4        25
``west_out``                 706         709.5         10.3        715         7.4           60.9        -25
``east_out``                 706         681.3         10.1        700         8.9           65.1        -30
===========================  ==========  ============  ==========  ==========  ============  ==========  ==========

All figures are in ps. Every minimum budget was 0 before. The scan ports
follow ``in_*`` and ``out_*``, and in ``shift`` every port keeps its 4.0 ns
maximum and takes the functional minimum. The slot inputs' outside reached
3 ps below the first budget's minimum of 0, because the top's I2 flops are
clocked up to that much ahead of the slices' mean arrival. The wrap from
``u_slice0.west_out`` to ``u_slice7.east_in`` is the only path whose outside
used more than its first budget (709.5 ps against 706), and the exchange
stays near 75 % of the period in both directions.

The table below is generated by ``make flat-timing`` (``instance_slack.rst``
in its output folder, from ``scripts/flat_timing.tcl``) on the final layouts
of both levels, and is copied here unchanged. Its first line names the
commit of the run, marked dirty because the layout pictures were not yet
committed when it ran (run repair-2). Of flat-1, before the rebudget, only the worst slack of
each port group was kept (run record flat-1): the per-instance tables of
that run were overwritten by later runs in its build folder.

.. include:: flat_slack.rst

Power
-----

The IR-drop limit of 3 % per rail is shared as 1.0 % inside the slice and
2.0 % in the top, because the drops of the two levels add. SLVT cells are at
most 25 % of the cells of each level.

The requirement estimates 2 mW a bank. The bank's typical Liberty view
charges 1.345 pJ for each edge on each of its two clock pins, or about
5.9 mW at 1.0625 GHz with the workload's activity, so the specification's
limits add nothing to it, and every power figure here takes a bank at its
view's 5.9 mW. At 2 mW a bank a slice would draw about 31 mW less.

Sign-off gives the power at the workload, from the bench's activity at TT,
and the static drop at that power. In release 1.1 the slice's power is
50.15 mW, 46.85 mW of it in its eight banks. The top counts each slice
instance at that power, so the block draws 408.6 mW, or 649 mA at 0.63 V,
7.44 mW of it in the top's own cells (9.00 mW in release 1.0, before the
ingest paths' delay cells). The project's own check
(``make ir-drop``) runs beside it at both levels, with power from the timer
at a vectorless activity of 0.5 transitions a cycle on every input, the
banks at their view's power, which charges more:

===============  ==========================  ==========================  ===========
Level            Sign-off: power, VDD, VSS   Own check: power, VDD, VSS  Limit
===============  ==========================  ==========================  ===========
``smu_slice``    50.15 mW, 0.690 %, 0.675 %  56.0 mW, 0.852 %, 0.833 %   1.0 %
``erodium_smu``  408.6 mW, 0.694 %, 0.809 %  457.3 mW, 0.897 %, 1.092 %  2.0 %
===============  ==========================  ==========================  ===========

These are release 1.1's figures, from run release-4, whose slice is
slice-route-4's layout byte for byte. Release 1.2's, with the spare cells,
are given in the integration notes (section Power). The own check takes each
slice at the slice's 56.0 mW, fed at the bumps, and reaches 728 mA. The slice's worst drop lies at the banks. Its bank clock buffers
stand on the one VDD strap that crosses their channel, because a buffer
1.8 um from it put the slice at 1.006 % (run record slice-route-4). The two
levels add to 1.38 % on VDD and 1.48 % on VSS at sign-off's power, and to
1.75 % and 1.93 % at the own check's, within the 3 %.

The top's grid follows the current into the slices:

* M9 straps 4 um wide every 30 um on each rail, under the bumps.
* M8 straps 2 um wide every 5.4 um on each rail.
* M7 straps 0.544 um wide every 5.4 um on each rail over the strips, and
  every 2.7 um over the slices, where they join the slices' M6 supply pins.

Bumps land on the M9 straps every 30 um on each rail, the ground bumps half a
pitch off the power bumps in both directions, so neighbours of opposite rails
are 21 um apart. A bump's 12 um pad joins the strap under it along its
width, and the drop analysis feeds it at points 1 um apart along that
length. With one feed point a bump, 5.4 um M7 straps everywhere and 1.6 um
M8 and M9 straps, the drop was 2.78 % on VDD and 2.23 % on VSS (run
top-route-1). Trials of the grid on the placed top put most of that drop in
the M7 straps and their vias down to the slice pins, and in M9 beside the
feed point, which set the grid above.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after the masks can be
mended in the metal layers alone. They stand in groups of 12 RVT cells of
1.24 um2 at both levels:

==============  =====  =====  ==============================================
Cell            Top    Slice  Connection
==============  =====  =====  ==============================================
``TIELOx1``     1      1      its output ties every input of its group
``INVx1``       2      2      inputs tied, output open
``NAND2xp5``    2      2      inputs tied, output open
``NOR2xp33``    2      2      inputs tied, output open
``AOI22xp5``    1      1      inputs tied, output open
``XOR2xp5``     1      1      inputs tied, output open
``BUFx2``       1      1      input tied, output open
``DFFHQNx1``    2      2      clocked from a leaf of the ``clk`` tree, ``D``
                              tied, output open
==============  =====  =====  ==============================================

A spare is named ``spare_<group>_<kind>_<n>`` (``spare_3_nand2_1``, say) and
its group's tie net ``spare_<group>_tie``. Every spare and every tie net is
dont_touch, so that no later stage sizes, buffers or removes them.

Groups are placed where the logic is, within a radius of every logic cell:
20 um in the slice and 40 um at the top. A grid of squares is laid over the
core, each with a half diagonal of 90 % of the radius, which leaves a tenth
of the radius for the legaliser. Each square that holds logic takes a group
at the logic cell nearest the centroid of its logic, because a centroid can
fall on a bank or a slice, far from any free row. A logic cell still out of
reach takes a group of its own, and the grid is made denser until the
spares reach 2 % of the level's standard-cell area. The distance is taken
from each logic cell's center to the nearest group's center, the mean of
its cells' centers. The standard-cell area counts the tie cells and leaves
out the taps, the filler and the spares. The spares must lie within the
radius and take 1.5 to 3 % of that area.

The spares are legalised into free sites with every cell of the start
locked, and a site is kept free on each side of every new cell.

A flop's M2 obstruction covers two tracks across most of its width, and the
router does not move the wiring of a net that the ECO did not touch. In the
slice, whose M2 is crowded, flops legalised with their groups shorted with
such wires, and the router held 214 to 235 violations however much of the
slice it routed again, the whole slice included (run eco-1). Each spare
flop is therefore moved after the legaliser to the nearest free site within
8 um where its M2 and V1 obstructions, widened by the M2 spacing rules (36
nm along the track, 9 nm across it), meet no wire or via on M1 or M2 of a
net other than its clock, with a site kept free on each side. Where no site
within reach is clear, the flop takes the site crossed by the fewest nets,
and those nets are routed again. In run eco-2 this moved 30 of the slice's
50 flops and 28 of the top's 72, one net was routed again for them at each
level, and both levels routed with no violation.

Each group's two flops take the clock-tree leaf of the nearest register of
``clk``, gated or not, whose leaf has no spares yet and whose register lies
within 20 um of the group, so no leaf drives more than one group's two
flops. A group with no such register ties its flops' clock pins to its tie
cell, and a change that uses one of them must bring it a clock. The top's
north strip holds no register, and its groups' flops hung on south strip
leaves about 120 um away put two leaves over the slew limit and a hold
path at -1.9 ps (run eco-1).

A spare is used by a change in metal alone, which the integration notes give
(*Erodium-SMU integration*, section Changes in metal alone). Release 1.2.1
uses eight of the top's spares, in groups 1 and 3 (section Release 1.2.1 in
metal), and none of the slice's.

RTL freeze
----------

The RTL is frozen. Its files under ``rtl/`` are those of commit ``6829eda``,
and the bank model and testbench those of commit ``23124d1``. No run of the
first full pass called for an RTL change: every fault that the layouts showed
was met in the constraints, the floorplan, the grid or the flow. From here
on, an RTL change needs a reason from a report, a review or a failing test,
and the design review table records it with the run that covers it.
Coverage of lines and branches (90 % at both levels) and the mutants run in
continuous integration with every change.

Release 1.2 is the first change to the RTL after the freeze. The block had
no identification register, so software could not tell release 1.0 from
1.1, nor a metal revision from its base. It had no spare cells either, so
every fix after the masks would have needed a new base. The design review
table records both findings (S5 and S6). Release 1.2 adds the ``ID``
register with its revision ties and the spare groups of both levels, and it
is made as an ECO on release 1.1's routed layouts (section Release 1.2 ECO).
Its RTL and bench changes are the patches ``eco/id_register_rtl.patch`` and
``eco/id_register_bench.patch``, which ``make`` applies to a copy in
``build/eco/source``. The files under ``rtl/`` and ``tb/`` stay release
1.1's, so ``make`` still builds release 1.1 unchanged. The slice's RTL does
not change.

Release 1.2.1 changes the RTL again. Software that polls ``STATUS`` had to
read ``ERROR`` as well to learn that a row was dropped, so ``STATUS[3]``
(``ERROR_ANY``) gives the OR of the ``ERROR`` bits (design review, S7). The
change is small enough to be made from release 1.2's spare cells, in the
top's metal layers alone, and it is the first use of the spares and of the
revision ties. Its patches ``eco/error_summary_rtl.patch`` and
``eco/error_summary_bench.patch`` are applied after release 1.2's, by
``make metal-source``, to a copy in ``build/metal/source``, so ``make``
still builds releases 1.1 and 1.2 unchanged. The newest release's RTL is
read from that copy.

Speed grade 1200 (release 1.3) and the derivative H128 (release 1.4) are
new bases. Each applies patches of its own after release 1.2.1's, in a copy
of the checkout, and leaves release 1.2.1's files as they are (sections
Speed grade 1200 and Derivative H128). The derivative narrows ``SHAPE``'s
height field and the slice's ``in_row`` to 7 bits, because its banks hold
half as many rows.

========  ========================================  ============================================
Release   Commit and run                            Change
========  ========================================  ============================================
1.0       ``12ce881``, release-3                    first release
1.1       ``c63d2c9``, release-4                    the top's hold repair on the ingest paths in
                                                    delay cells, and ``shift`` hand-off
                                                    constraints that clock every register, with
                                                    RTL, bench and slice as in release 1.0
1.2       ``d6fdcdf``, eco-1, eco-2 and release-8   ``ID`` register with revision ties, spare
                                                    groups at both levels, as an ECO on release
                                                    1.1's routed layouts
1.2.1     ``dfc5dc6``, metal-1 to metal-27 and      ``STATUS[3]`` (``ERROR_ANY``) and metal
          release-9; repaired at ``3aaeae3``,       revision 1, in the top's metal layers alone;
          repair-1 and repair-2                     since the repair, a top laid out anew
1.3       ``21f029f``, grade-route-4,               speed grade 1200, release 1.2.1's function
          grade-route-6 and release-10;             at 1.2 GHz on new masks, with I1 loading on
          repaired at ``3aaeae3``, repair-2         every cycle, ``ID`` 0x3D57_1300
1.4       ``57a32ec``, h128-route-2; repaired at    derivative H128 for tiles of 1 to 128 rows,
          ``3aaeae3``, repair-2                     on 64-entry banks, with ``SHAPE.HEIGHT`` and
                                                    the slice's ``in_row`` in 7 bits, shorter
                                                    outlines at release 1.2.1's widths and pin
                                                    places, and bump rows placed again. ``ID``
                                                    reads 0x3D58_1400. Its block code 0x3D58
                                                    names the 128-row range, where 0x3D57 names
                                                    the 256-row one
========  ========================================  ============================================

Release 1.2 ECO
---------------

The ECO stages (``flow/eco.mk``) start from release 1.1's final layouts and
write release 1.2 into ``build/eco``. Runs eco-1 and eco-2 hold the ECO's
development, and run release-8 its sign-off.

Since release 1.2.1's top is laid out anew from its RTL (section Configuration
and section Resets give the two repairs that made it so), ``make`` builds only
the slice's stages of this table, and the copy of the sources is
``build/metal/source``. The top's stages and ``eco-source`` stand outside the
build and run at commit ``1adcda7``.

=====================  ===================================================================
Stage                  Content
=====================  ===================================================================
``eco-source``         copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/source`` and
                       applies the patches in ``eco/``
``eco-synth``          synthesises the patched top with the unchanged synthesis script
``eco-slice-patch``    places and routes the spare groups in release 1.1's routed slice
``eco-slice-final``    filler, final database, netlist, parasitics and GDS
``eco-slice-views``    the slice's abstract, netlist, GDS and Liberty at SS, TT and FF
``eco-top-patch``      the functional patch and the spare groups in release 1.1's routed
                       top, read with release 1.2's slice views
``eco-top-final``      as at the slice, the GDS merged with release 1.2's slice
``eco-top-views``      the top's abstract and Liberty at SS, TT and FF
=====================  ===================================================================

The changed logic is found by comparing the two synthesised netlists of the
top, release 1.1's and the patched one, written to JSON by Yosys with the
kit's cell functions. For every register and macro input and every output
port bit, the logic cone down to registers, ports, macro outputs and named
tie cells is first compared in structure. Synthesis restructures logic far
from a change, so 284 register inputs differ in structure in this change.
Their cones are then compared in function by z3, over the same register
outputs, ports and macro outputs in both netlists. The 32 that differ are
``u_reg_host.reg_rdata[31:0]``, and an input that z3 leaves undecided would
be patched as changed. The patch covers changed next-state logic of
registers that both netlists hold under the same names. It stops where a
register or port is added or removed, or where an output port's logic
changes.

The 32 registers' new cones (145 logic cells, named ``eco_*``) are copied
into release 1.1's routed top and the registers' inputs moved to them. The
eight revision tie pairs are created, and the cells of the old select that
nothing reads any more are removed back to the registers (66 cells). Each
new cell is placed at the mean place of the placed cells that it connects
to, and each tie pair is abutted and locked in the free row space nearest
its driving tie's place, within 10 um.
The spare groups are added as above, the new cells are legalised with
every start cell locked, and the spare flops are moved off routed wiring. The filler is taken out first and put back last.

Only the nets of the new cells, of the moved register inputs and of every
cell whose place, master or connections changed are routed again
(``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``), and the rest of the wiring is kept. Where the router
stops on a pin without an access point (DRT-1231), the nets of that cell
are routed again too. The stage fails on any violation that the router
leaves.

Hold at FF is then compared with the start's worst slack, and setup at SS
with 5 ps, which covers the flow's timing against sign-off's. At the top
the hold floor is at least 10.5 ps, release 1.1's sign-off figure with
0.4 ps for the flow against sign-off, because the slice's release 1.2
views, whose clock leaves carry spare flops, put the top's start at 9.3 ps
(run eco-2). Where the ECO left either below, hold is repaired up to the
floor and setup by Vt swaps alone, with every placed cell locked, and the
repaired nets are routed again, in two rounds at most. Paths above the
floor keep their cells.
The slice's ECO is the same without the functional patch, so its function
does not change.

The ECO keeps the ports, the pins and their order, the outline and the place
of every start cell at both levels, and the slice's logic. The sign-off
configuration of each level holds these as its frozen check against release
1.1's final layout, with the cells removed at the top as the only
exceptions (verification manual, section Release 1.2 ECO).

Release 1.2.1 in metal
----------------------

Release 1.2.1 starts from release 1.2's routed top, which ``make`` rebuilds,
and keeps release 1.2's slice and its views. Every cell of the start stays
where it is, with its master. Only connections change, from the list
``eco/error_summary_connections.txt`` (one pin and the net that it joins a
line), and only the nets that the list names are routed again. The stages
are in ``flow/metal.mk`` and write into ``build/metal``.

=====================  ===================================================================
Stage                  Content
=====================  ===================================================================
``metal-source``       release 1.2's copy of the sources with release 1.2.1's patches
``metal-synth``        the patched top synthesised by the unchanged script, for ``equiv``
``metal-top-route``    the list applied to release 1.2's routed top, its nets routed again
``metal-top-final``    the final database, netlist, parasitics and GDS, the fill kept
``metal-top-views``    the top's abstract and Liberty at SS, TT and FF
=====================  ===================================================================

Bit 3 of the read value is the inverse of the output of ``_6355_``, an
``AO21``. Its input ``A2`` (net ``_3144_``) is low where ``ACTIVE_BOUNDARY``
or ``SHAPE`` gives the bit a one, and its input ``B`` holds the bit clear
outside a read. The change pulls ``A2`` low as well on a read of ``STATUS``
while an ``ERROR`` bit is set, so no read select and no enable changes. The
``ERROR`` and address flops give only ``QN``, so their nets carry the
inverted bits.

===================  ==============================================  ====================================
Spare                Function                                        Inputs
===================  ==============================================  ====================================
``spare_3_nor2_0``   ``address[1:0] == 3``                           ``QN`` of ``address[0]`` and ``[1]``
``spare_3_nand2_0``  not ``STATUS``                                  the above, ``address[7:2] == 0``
``spare_1_nand2_0``  ``ERROR[0] | ERROR[1]``                         ``QN`` of ``ERROR[0]`` and ``[1]``
``spare_1_inv_0``    ``ERROR[2]``                                    ``QN`` of ``ERROR[2]``
``spare_1_nor2_0``   no ``ERROR`` bit set                            the two above
``spare_1_nor2_1``   ``STATUS`` read with an ``ERROR`` bit set       not ``STATUS``, the above
``spare_1_inv_1``    ``_3144_`` inverted                             ``_3144_``
``spare_1_aoi22_0``  new ``_6355_/A2``, the NOR of the two above     each on both pins of a pair
===================  ==============================================  ====================================

Group 1 stands 5 um from ``core_read_data[3]`` and holds the error summary
and the new select. Group 3, the other group within 40 um, holds the
address decode, because a group has two ``NOR2`` cells and the change needs
three. The pin ``A2`` moves to the ``AOI22``, and the revision's bit 0 moves
as in section Identification. No cell is added, removed, moved or resized,
and no cell is left without a load.

The nets that the list names (16) and those that listed pins leave (the two
groups' tie nets and the unloaded ``TIELO``'s net) are routed again in the
routed top. Every other net's wiring is copied as special wiring, and the
net is made special for the router, which keeps special wiring as it
stands. The nets' own wiring is detached while the router runs and attached
again after, so it is the start's exactly. Routed incrementally in the
whole layout, the router free to move every other wire, the listed nets
kept 27 to 49 violations against untouched wires in the crowded register
strip, however many of those were routed again too (runs metal-1 to
metal-5). Held as special wiring, the listed nets route with no violation
in 80 seconds (run metal-6). The stage fails on any violation, on any cell
added, removed, moved or resized, and on a held net that the router wired.

The router keeps no corner-to-corner spacing (20 nm on M2 to M4) against
special wiring: with the held wiring alone, 8 corners of the new wires stood
closer than that to untouched wires, at the vias of the pins' access, and
sign-off's routing and DRC checks failed on them (runs metal-7 and
metal-23). Blockages at the markers, wider held wires and routing the other
nets again gave no clean layout (runs metal-9 to metal-21). The router does
keep that spacing against routing obstructions, so while the listed nets are
routed each held signal shape in the change's area (the cells on the nets
routed again and 5 um round them) is also copied as an obstruction of its
own size on its layer, and the copies are removed after (runs metal-24 and
metal-25). The stage then checks the change's area with the router's rule
check in a session of its own, because a check in the routing session reads
the router's view of the held nets, and fails on a marker of a net routed
again. The markers that remain are release 1.2's own: the same check of the
box from x = 220 to 275 um and y = 0 to 12 um finds the same 25 markers,
every one between untouched nets, in release 1.2's routed top and in
release 1.2.1's (run metal-25).

The top's sign-off configuration keeps, against release 1.2's routed top,
its ports, pins and their order, outline, placement, base layers (the same
cells in the same places, fill too) and clock tree, and holds M8 and M9,
which carry power alone, unchanged (verification manual, section Release
1.2.1 in metal). ``make check-masks`` compares the two top GDS files layer
by layer and fails on a change below M1.

Speed grade 1200
----------------

Speed grade 1200 is release 1.2.1's function closed at 1.2 GHz (``clk``
period 0.833 ns) at the slow corner (SS, 0.63 V, 100 C). Both levels are
implemented again from the RTL, on new masks, and the grade is released as
release 1.3. Release 1.2.1 stays as it is and is still built and signed
off.

The grade takes release 1.2.1's place with nothing changed for the compute
array, the tile loader, the cluster's floorplan or software. What the two
share and what the grade has apart is listed below.

==========================  ================================  ================================
Item                        Release 1.2.1                     Speed grade 1200
==========================  ================================  ================================
function, register map      *Erodium-SMU interface*           the same
latency                     7 cycles from an ingest row to    the same
                            its output
top outline                 487.8 x 130.7 um                  the same
top pins                    places and order as in            the same
                            *Erodium-SMU integration*,
                            section Block
bump list                   64 bumps a rail on the M9 straps  the same
slice                       58.2 x 116.4 um, eight places     the same outline at the same
                            in the top                        places
``clk`` at SS               1.0625 GHz (0.941176 ns)          1.2 GHz (0.833333 ns)
RTL                         release 1.2.1's patched copy      the same with the grade's
                                                              patches (section RTL changes,
                                                              below)
layout                      release 1.2's slice, the top      new at both levels, new masks
                            changed in metal
timing, power, IR drop      run release-9                     the grade's sign-off
``ID``                      0x3D57_1201                       0x3D57_1300
==========================  ================================  ================================

The grade's ``ID`` follows the rule for a new base in section
Identification: block code 0x3D57, release 1.3 and metal revision 0. A
later change in the grade's metal layers would read 0x3D57_1301.

Limits
~~~~~~

The grade is signed off against locked limits of its own at both levels.

==================================  ==================================================
Limit                               Speed grade 1200
==================================  ==================================================
``clk`` period (``func``)           0.833333 ns (1.2 GHz)
``ingest_*`` input delay            515 ps, as in release 1.2.1
``out_*`` output delay              330 ps, as in release 1.2.1
register port                       4.5 ns on its 10 ns ``reg_clk``
``shift``                           scan shift at 100 MHz
clock uncertainty                   30 ps setup, 10 ps hold
routing                             slice M1 to M6, top M1 to M7 with M8 and M9 for
                                    power
throughput                          32 stencils a cycle
latency                             7 cycles, minimum and maximum
slice die area                      at most 6,775 um2
top die area                        at most 63,741 um2
static IR drop                      1.2 % in the slice, 1.8 % at the top
==================================  ==================================================

The IR-drop limit of 3 % a rail is shared anew because the banks' power
rises with the clock and the slice's worst drop lies at a bank. The
project's vectorless check of the slice (``make ir-drop``) read 0.852 % at
1.0625 GHz, and about 0.96 % is expected at 1.2 GHz, close to release
1.2.1's 1.0 %. The slice's M5 straps may change to meet the 1.2 %, while
its M6 supply pins stay, and so do the top's grid and bumps.

Die area alone would pass an outline of another shape, moved pins or a
latency of 8 (design review, G4). The grade's sign-off configurations
therefore also hold the ports, pins, pin order and outline of release
1.2.1's layouts in their frozen check (section Build, below), and the
latency goal is locked at 7 cycles both ways.

Derived figures
~~~~~~~~~~~~~~~

The figures below follow from the limits by the rules that gave release
1.2.1's.

=====================================  ================  ==================================================
Figure                                 Speed grade 1200  Rule
=====================================  ================  ==================================================
clock-path slew, every corner          90 ps             60 ps at TT times 1.45 at SS (section Clock
                                                         distribution), which does not depend on the period
register-port crossings, max delay     833.333 ps        one ``clk`` period
reset pin to its synchronizer's        833.333 ps        one ``clk`` period
first stage, max delay
slice ``in_*``, ``cfg_*``, ``rst_n``   333 ps            40 % of the period outside
slice ``out_valid``, ``out_data``      375 ps            45 % of the period outside
slice exchange ports                   625 ps            75 % of the period outside
slice minimum delays                   release 1.2.1's   set by flat hold analysis, which does not scale
                                                         with the period (section Rebudget)
=====================================  ================  ==================================================

The slice's maximum delays above are its first budgets, with the shares and
reasons of section Budgets. The slice is rebudgeted once from the grade's
flat timing, by the rule of section Rebudget, as release 1.2.1's was.

Sign-off holds the scan enable by case analysis in each mode. The flow
times and buffers it instead, so that repair reaches its tree and the shift
paths get hold repair, and times only its hold. The tree to every scan flop,
with the delay that hold in shift needs, missed the functional clock by
39 ps in the slice and by 121 ps at the top's trunk, where neither mode that
sign-off checks gives it less than 10 ns.

Grade rebudget
~~~~~~~~~~~~~~

The grade's slice was rebudgeted once, from the flat timing of its first
routed pass (run grade-flat-1), by the rule of section Rebudget, with each
budget rounded to 5 ps toward the slice. Rounded to the nearest 5 ps, the
exchange inputs' minimum of 15 ps left the slice alone +1.5 ps of hold at
FF in sign-off (run grade-route-2), under release 1.2.1's +6.1 ps, because
their paths had no setup room for a delay cell.

============  ==========  ============  ==========  =========  ===========  ==========  =========
Ports         Max before  Outside used  Alone (SS)  Max after  Outside min  Alone (FF)  Min after
============  ==========  ============  ==========  =========  ===========  ==========  =========
``in_*``      333         265.1         218.0       405        25.2         9.0         5
``cfg_*``     333         257.2         27.3        305        27.5         6.6         10
``rst_n``     333         96.3          80.4        250        41.1         7.9         10
``out_*``     375         381.9         150.6       450        22.4         27.6        -10
``west_in``   625         643.5         50.5        655        16.6         14.3        15
``east_in``   625         663.1         44.6        665        19.6         13.3        20
``west_out``  625         631.6         9.2         630        6.0          27.5        -20
``east_out``  625         605.1         7.1         615        7.3          23.6        -20
============  ==========  ============  ==========  =========  ===========  ==========  =========

All figures are in ps. The minimum budgets before the rebudget were release
1.2.1's. The scan ports follow ``in_*`` and ``out_*``, and in ``shift``
every port keeps its 4.0 ns maximum and takes the functional minimum.

The table below is generated by ``make flat-timing`` in the grade's copy
(``instance_slack.rst`` in its output folder) on the grade's final layouts,
and is copied here unchanged. Every slice port group is positive in all
eight instances, and the whole design is met in both modes, +6.9 ps of
setup at SS and +9.0 ps of hold at FF (run repair-2). The run's commit is
marked dirty because the grade's top ECO of commit ``a26bed5`` was not yet
committed when it ran.

.. include:: grade_1200_flat_slack.rst

Build
~~~~~

The grade's files are kept in the folder ``grade_1200``: its RTL and bench
patches, its flow configurations and the constraints that differ from
release 1.2.1's. ``make grade-source`` makes a copy of the checkout in
``build/grade_1200/source``. The copy holds release 1.2.1's patched RTL,
bench and model with the grade's patches applied, and links to release
1.2.1's flow and constraints, with the grade's files in place of those that
they replace. The same flow then builds the grade into
``build/grade_1200``. Each of the grade's flow configurations reads release
1.2.1's and changes only the synthesis period (833 ps) and what else the
grade needs.

The grade's top differs from release 1.2.1's flow in four more places:

- The clock tree builder adds no dummy loads. At 0.833 ns it hung two on
  the top's leaves, whose inputs read 118.5 ps of slew at SS against the
  90 ps limit.
- The revision tie pairs come from the grade's synthesis, so the floorplan
  stage's tie repair, which would replace each driving tie by one beside
  its load, leaves them out. The clock tree stage places each pair abutted
  where its driving tie was placed and sets both cells dont_touch.
- The north strip has no clock tree. A spare group there has its two flops
  placed beside the nearest register whose leaf has no spare flops yet, on
  that leaf, so that every spare flop of the top is clocked (design review,
  G6). The group's other cells stay at its site.
- Flat timing reads the core scan inputs into the slices about 11 ps worse
  for hold at FF and 22 to 27 ps worse for setup at SS than the top does
  through the slice's view, because the flat reference register takes in
  the slices' registers and the flat session derates the slice's own clock
  path. The top's flow takes those inputs 30 ps later than ``func`` does
  (545 ps), so that hold repair leaves room for setup, and its ECO stage
  slows one cell of a path whose hold is under 7.5 ps in the flow (about
  19.5 ps in ``shift``): the port buffer (BUFx2) becomes an HB1xp67, or a
  hold cell (HB1xp67) an HB2xp67, whichever keeps the most setup.

The sign-off configurations ``signoff/smu_slice_1200.toml`` and
``signoff/erodium_smu_1200.toml`` include the locked limits
``signoff/smu_slice_1200.limits.toml`` and
``signoff/erodium_smu_1200.limits.toml``. The ``[frozen]`` table of each
starts from release 1.2.1's final layout of its level and keeps the ports,
pins, pin order and outline. The slice's start is
``build/eco/smu_slice/final.odb``, which release 1.2.1 keeps from release
1.2, and the top's is ``build/metal/erodium_smu/final.odb``. Sign-off's
``rtl`` check compares the final netlist with the grade's RTL, and
``equiv`` compares it with the grade's synthesis.

The grade's bench patch changes only the identification constants of the
bench package (``tb/smu_tb_pkg.sv``) and of the reference model, so the
grade is verified by the locked testbench unchanged. ``make
check-grade-bench`` (``scripts/grade_bench.sh``) fails if the grade's bench
or model differs from release 1.2.1's anywhere else.

Release 1.2.1's inputs are left untouched. Every file in ``rtl``, ``tb``,
``model``, ``sim``, ``eco``, ``flow`` and ``constraints``, and release
1.2.1's sign-off configurations, limits and design descriptions, are listed
with their SHA-256 in ``release_1.2.1.sha256``, which
``scripts/release_inputs.sh write`` writes. ``make check-release-inputs``
compares them in continuous integration and fails on a file that was
edited, added or removed. Set in release 1.2.1's flow files, the grade's
settings would change release 1.1's netlist, and release 1.2.1's connection
list names cells that synthesis made, so release 1.2.1 would no longer
build (design review, G2).

RTL changes
~~~~~~~~~~~

The grade changes the logic in one place, kept apart from release 1.2.1's
sources in the grade's RTL patch. The I1 ingest data register
(``capture_data`` in module ``smu_ingest``, one in each slice's strip)
loads on every cycle, idle ones too. In release 1.2.1 it loads through a
clock gate enabled by the pin ``ingest_valid``. I2 (``in_data``) still
loads only for an accepted row, through its clock gate enabled by the
sequencer's ``accept``. The cycle behavior of every port and the latency
are therefore unchanged, and ``out_data`` still holds its last stencils
while ``out_valid`` is low. In the grade, I1 is thus no longer among the
wide registers that load only on a valid slot (section Pipeline). The pin
``ingest_valid`` reaches only the sequencer's I1 valid register at the
center, and the top has 8 clock gates instead of 16.

The reason lies in release 1.2.1's flat timing (run release-9, ``func``,
SS). The path from ``ingest_valid`` to the enable of strip 0's I1 clock gate
(``g_strip[0].u_ingest.u_capture_gate``) has +33.1 ps at 0.941 ns. It
arrives at 1,097.6 ps (515 ps outside, then 169 ps through the port buffer
and about 240 um of buffered wire). The gate takes its clock at 273 ps,
against 414 ps at the reference register, and its setup is 53.6 ps, so at
0.833 ns the path would miss by about 75 ps. Removing the gate removes the
path.

The same patch sets ``ID_MINOR`` to 3 and ``ID_REVISION`` to 0 in
``smu_pkg``.

====================================  ========================================  ========================================
Change                                Reason                                    Proof
====================================  ========================================  ========================================
I1 data loads on every cycle without  ``ingest_valid`` to the far I1 clock      the unchanged locked testbench, and
its clock gate, and ``ingest_valid``  gates' enables, about -75 ps at 0.833 ns  sign-off's ``rtl`` and ``gatesim``
reaches the sequencer alone           (design review, G1)                       checks
``ID_MINOR`` 3, ``ID_REVISION`` 0     a new base, which must not read as        the bench with the grade's ``ID``,
                                      release 1.2.1 (design review, G3)         ``make check-identification`` and
                                                                                ``make check-grade-bench``
====================================  ========================================  ========================================

Derivative H128
---------------

The derivative H128 is release 1.2.1's function for accelerators whose
tiles are at most 128 rows high. Its banks are the kit's 64-entry
``fakeregfile_64x64`` in place of the 128-entry ``fakeregfile_128x64``, so
both levels are shorter. It is to be released as release 1.4, implemented
again from the RTL at both levels on new masks. Releases 1.2.1 and 1.3 are
left as they are and are still built.

The derivative runs at release 1.2.1's clock, 1.0625 GHz at SS (0.63 V,
100 C), with the same corners, modes, clock uncertainty, port budgets and
latency. The modules and instance names are release 1.2.1's, and sign-off
names the two levels ``smu_slice_h128`` and ``erodium_smu_h128``.

==========================  ================================  ================================
Item                        Release 1.2.1                     Derivative H128
==========================  ================================  ================================
tile height                 1 to 256 rows                     1 to 128 rows
function, register map      *Erodium-SMU interface*           the same, with ``SHAPE.HEIGHT``
                                                              in bits [6:0]
latency                     7 cycles from an ingest row to    the same
                            its output
``clk`` at SS               1.0625 GHz (0.941176 ns)          the same
bank                        ``fakeregfile_128x64``, 128       ``fakeregfile_64x64``, 64
                            entries, 8.36 x 33.6 um           entries, 8.36 x 28.0 um
slice ``in_row``            8 bits                            7 bits
slice outline               58.2 x 116.4 um                   58.212 x 102.600 um
slice places, channels      eight abreast in ``R0``           the same pitch and channels
top outline                 487.8 x 130.7 um                  487.8 x about 117 um
top pins                    places and order as in            the same x places and order
                            *Erodium-SMU integration*,
                            section Block
bumps                       64 a rail in four rows            rows placed again for the
                                                              new height, equal counts on
                                                              both rails
IR-drop shares              1.0 % slice, 2.0 % top            1.2 % slice, 1.8 % top
``ID``                      0x3D57_1201                       0x3D58_1400
==========================  ================================  ================================

The 64-entry bank is 1R1W like the 128-entry one, with its pins on its west
edge on M4 and 6 address bits. Its Liberty view is again typical only, and
it charges the same energy for an access.

Function
~~~~~~~~

Rows ``y`` run from 0 to at most 127. A row's bank and pair follow the
rule of section Data organisation unchanged, and its address drops the
row's top bit:

::

    bank    = (w + 2*y + 4*p) mod 8      w = word, 0 or 1
    address = {p, y[6:2]}                6 bits, 64 entries

Each role's address in section Data organisation takes ``[6:2]`` of its row
in place of ``[7:2]``, so the parity moves from address bit 6 to bit 5. In
the example given there (``y = 5``, ``pc = 1``), the center, y+1 and y-1 are
read at address 33 in place of 65. The z-1 row is read, and the arriving
row written, at address 1 as before.

The rules of section Read-before-write hold with 128 in place of 256. At a
height of 128 the y-1 read of row 0 would meet the write of row 127 at one
address and one edge. That read is never issued, because the boundary value
replaces y-1 in row 0 and a role whose data the boundary value replaces is
not read. Forwarding from the bypass register covers heights 1 and 2 as
before.

The kit's model of the 64-entry bank has the wrong ports, so the project
writes its own, with 64 entries (``h128/sim/fakeregfile_64x64.sv``). Like
the 128-entry model, it returns X for a read and a write of one address at
one edge and reports such an access with a failed assertion.

``SHAPE.HEIGHT`` holds ``H-1`` in bits [6:0]. Bit 7 is reserved. It reads
0, and a write ignores it. ``ACTIVE_SHAPE`` is narrowed in the same way. The
sequencer's row counter, the I2 row field under each slice and the slice's
``in_row`` carry 7 bits. Every other field, address and port is release
1.2.1's (*Erodium-SMU interface*, section Derivative H128).

``ID`` reads 0x3D58_1400, which is block code 0x3D58, release 1.4 and metal
revision 0. The block code names the block and its height range, and a
driver written for 256 rows loses bit 7 of the height on the derivative
(*Erodium-SMU interface*, section Identification). A later change in the
derivative's metal layers would read 0x3D58_1401.

Floorplan
~~~~~~~~~

The slice keeps release 1.2.1's width of 58.212 um. The top therefore keeps
its width of 487.764 um, its slice pitch and channels, its bump columns and
the x place and order of every pin. Both widths are locked goals of
sign-off, 58.21 to 58.22 um and 487.76 to 487.77 um.

The slice's height follows from 48 % utilization at the floorplan, with the
cell area of the derivative's first synthesis:

==============================  ===================  ===================
Figure                          Release 1.2.1        Derivative H128
==============================  ===================  ===================
slice cells at synthesis        6,033                6,013
cell area                       884 um2              882.6 um2
bank area                       2,247 um2            1,872.6 um2
core area at 48 %               6,523 um2            5,740.1 um2
core                            57.1 x 114.2 um      57.132 x 100.440 um
die                             58.2 x 116.4 um      58.212 x 102.600 um
die area                        6,774.1 um2          5,972.6 um2
outline, wide to tall           1:2                  about 1:1.76
==============================  ===================  ===================

The core is the die's width less release 1.2.1's side margins of 0.54 um.
Its height is the core area over that width in whole rows of 0.27 um, 372
rows. With release 1.2.1's south and north margins of 1.08 um the die is
102.600 um high, under the locked ceiling of 6,050 um2, and rows, tracks and
pins keep their offsets from the die's corner. Release 1.2.1's floorplan
script sizes the core at 1:2, which would give a slice of 54.6 x 109.4 um,
a top 459.0 um wide and one bump column fewer. The derivative's script
fixes the width and takes as many rows as 48 % needs, and its floorplan
check holds the width and the starting utilization (design review, D3).

The banks keep release 1.2.1's two rows of four, each row two facing pairs,
and each pair is 5.6 um shorter. The south and north bands shrink with the
outline.

The slice's pins keep release 1.2.1's slots. The seven bits of ``in_row``
take the first seven of its eight slots on the south edge, and the eighth
is left empty, so that every other pin keeps its place. Spread evenly over
one slot fewer, the south-edge pins would shift, ``scan_in[0]`` from slot 81
to 80. The top places each slice's scan pins among its 128 ingest pins by
their offset, so ``ingest_data[128s+56]`` would cross them in seven slices
and the top's pin order would no longer be release 1.2.1's (design review,
D2). The north-edge pins keep their x places and order on the new edge.

The top's south and north strips keep their heights, so the top is about
487.8 x 117 um, some 57,000 um2 against the locked ceiling of 57,700 um2.
The top's sign-off ``[frozen]`` table keeps the ports and the pin order of
release 1.2.1's routed top, and the derivative's top floorplan check
compares the x place of every top pin with release 1.2.1's.

Power and bumps
~~~~~~~~~~~~~~~

The 64-entry bank takes the same power as the 128-entry one through fewer
supply shapes, 19 on VDD and 20 on VSS against 45 on each. Release 1.2.1's
own IR-drop check read 0.852 % in the slice against 1.0 %, and 1.095 % on
the top's VSS (run release-9). The 3 % a rail is therefore shared as 1.2 %
in the slice and 1.8 % at the top, as in speed grade 1200. The slice's M5
straps over the banks may be made denser, and its M6 supply pins stay.

The top's bumps land on its M9 straps every 30 um on each rail, in release
1.2.1's columns (section Power). At release 1.2.1's row placement the last
VSS row no longer fits on the shorter top, which would leave 48 VSS bumps
against 64 VDD. The rows are placed again for the new height so that both
rails keep equal counts. The bump list is committed in the top's sign-off
configuration, and ``make check-bumps`` compares it with the list that the
top's grid stage writes.

Limits
~~~~~~

The derivative is signed off against locked limits of its own at both
levels, ``signoff/smu_slice_h128.limits.toml`` and
``signoff/erodium_smu_h128.limits.toml``, which the configurations
``signoff/smu_slice_h128.toml`` and ``signoff/erodium_smu_h128.toml``
include.

==================================  ==================================================
Limit                               Derivative H128
==================================  ==================================================
``clk`` period (``func``)           0.941176 ns (1.0625 GHz), as in release 1.2.1
``ingest_*`` input delay            515 ps
``out_*`` output delay              330 ps
register port                       4.5 ns on its 10 ns ``reg_clk``
``shift``                           scan shift at 100 MHz
clock uncertainty                   30 ps setup, 10 ps hold
routing                             slice M1 to M6, top M1 to M7 with M8 and M9 for
                                    power
throughput                          32 stencils a cycle
latency                             7 cycles, minimum and maximum, with no spread
cells at synthesis                  at most 12,000 in the slice and 12,500 in the
                                    top's own logic
slice die width                     58.21 to 58.22 um
slice die area                      at most 6,050 um2
top die width                       487.76 to 487.77 um
top die area                        at most 57,700 um2
static IR drop                      1.2 % in the slice, 1.8 % at the top
==================================  ==================================================

A latency ceiling of 9 cycles would pass a derivative with one stage more,
so the top's latency goals are locked at 7 cycles both ways (design review,
D1).

The derivative is ready for release when it meets the targets below.

===================================  ====================================================
Target                               Bar
===================================  ====================================================
sign-off                             SIGNOFF PASS at the release bars at both levels,
                                     with planted faults caught at both
flat timing                          met in all eight slice contexts, in both modes, at
                                     SS and FF, after one rebudget from the derivative's
                                     flat figures
hold at FF                           no thinner than release 1.2.1's, +6.1 ps in the
                                     slice, +10.1 ps at the top and +6.1 ps flat
static IR drop                       within 1.2 % in the slice and 1.8 % at the top,
                                     by sign-off and by ``make ir-drop``
SLVT share                           at most 25 % of each level's cells
===================================  ====================================================

The grade's slice missed release 1.2.1's hold on its west exchange inputs,
whose setup at 0.833 ns left no room for a delay cell. The derivative has
release 1.2.1's period and budgets on the same paths, and their hold at FF
is held to the slice's +6.1 ps like every other path.

Derived figures
~~~~~~~~~~~~~~~

The clock is release 1.2.1's, and so are the figures derived from it. Every
pin of both clock trees is held to 90 ps at every corner (section Clock
distribution). The register-port crossings into ``clk`` and each reset pin
to its synchronizer's first stage take a maximum delay of one period,
941.2 ps. The flat timing and the budgets follow sections Budgets and
Rebudget. The slice starts from release 1.2.1's budgets after its
rebudget, and is rebudgeted once from the derivative's first flat timing by
the same rule.

Derivative rebudget
~~~~~~~~~~~~~~~~~~~

The first flat timing of the derivative (run h128-flat-1) met every path
under release 1.2.1's budgets, with 88 ps left on both wraps. The one
rebudget follows the rule of section Rebudget. The minimum budgets were not
0 before, so the outside that the flat design uses at FF is the minimum
budget before plus the flat hold slack less the hold slack of the slice
alone.

============  ======  =======  =====  =====  ======  =======  =====  =====
Ports         Max     Outside  Alone  Max    Min     Outside  Alone  Min
              before  used     (SS)   after  before  min      (FF)   after
============  ======  =======  =====  =====  ======  =======  =====  =====
``in_*``      475     211.2    199.7  445    -10     18.7     10.9   0
``cfg_*``     350     122.4    46.3   260    -10     17.5     30.1   -10
``rst_n``     320     112.2    251.1  340    -20     35.1     20.2   -5
``out_*``     510     375.8    133.5  510    -15     9.0      27.4   -15
``west_in``   695     676.7    56.1   715    25      43.6     18.4   25
``east_in``   710     689.3    58.2   730    25      44.1     14.9   25
``west_out``  715     661.4    16.0   695    -25     -16.1    25.1   -35
``east_out``  700     647.6    23.6   685    -30     -17.0    23.5   -35
============  ======  =======  =====  =====  ======  =======  =====  =====

All figures are in ps. The scan ports follow ``in_*`` and ``out_*``, and in
``shift`` every port keeps its 4.0 ns maximum and takes the functional
minimum. The wrap reaches the exchange inputs 20 to 30 ps later than
release 1.2.1's budget, so their maximum grows, and the exchange outputs and
the configuration inputs give up what their outside did not use.

After the rebudget both levels were routed again (run h128-route-2), and
flat timing was met in all eight instances and both modes, with +18.2 ps
of setup at SS and +9.0 ps of hold at FF in ``func``, +7.3 ps of hold in
``shift``, and +116.8 and +68.8 ps on the wraps. With the top laid out anew
from the repaired RTL, flat timing reads +43.4 ps of setup, +9.0 ps of hold
in ``func`` and +8.0 ps in ``shift``, and +81.6 and +93.2 ps on the wraps
(run repair-2). The table below is that run's,
generated by ``make flat-timing`` in the derivative's copy on the final
layouts of both levels, copied here unchanged. Its budgets before
are release 1.2.1's after its own rebudget, the derivative's first
(``h128/constraints/smu_slice_budgets.tsv``). Release 1.2.1's table is in
section Rebudget. The run's commit is marked dirty because the layout
pictures were not yet committed when it ran (run repair-2).

.. include:: h128_flat_slack.rst

Build
~~~~~

The derivative's files are kept in the folder ``h128``: its RTL and bench
patches, its flow files, its slice constraints and its bank model. ``make
h128-source`` makes a copy of the checkout in ``build/h128/source``. The
copy holds release 1.2.1's patched RTL, bench and model with the
derivative's patches applied after release 1.2.1's, and links to release
1.2.1's flow, constraints, scripts and tests. Release 1.2.1's files that
name the 128-entry bank are copied with the 64-entry bank's name, among
them the slice's bank placement, clock tree and power grid scripts, so the
slice's clock tree finds the banks by the new macro name. Each of the
derivative's own files takes the place of release 1.2.1's, which it finds
beside it as ``release_NAME``. Release 1.2.1's flow then builds the
derivative into ``build/h128``, and ``make h128-layouts`` takes both levels
to GDS with their views.

The slice's flow differs from release 1.2.1's in its floorplan (the fixed
width above), in its pin script, which leaves the eighth ``in_row`` slot
empty, and in its clock tree stage, which adds the spare groups once the
tree is built. The top takes speed grade 1200's changes to its flow
(section Speed grade 1200, Build): no dummy loads on the clock tree, the
revision tie pairs kept whole through the tie repair, and every spare flop
on a leaf of the tree. Spare groups and revision ties follow release 1.2's
rules at both levels (sections Spare cells and Identification).

The 64-entry bank's read-data pins stand 0.096 um apart on M4, against
0.144 um on the 128-entry bank, so the router reaches them on fewer tracks,
and pin access at the banks is checked when the slice is routed. The
routed slice had no pin-access violation at the banks (runs h128-route-1
and h128-route-2).

The derivative's bench patch maps every tile height of 129 to 256 rows in
release 1.2.1's tests into 1 to 128, changes the identification constants
of the bench package and of the reference model, and narrows the bench's
shape mask to 0x0001_FF7F, with bit 7 reserved. It adds three tests, of
tiles of 1, 2, 3, 127 and 128 rows, of the reserved bit and of the ``ID``
(*Verification*, section Derivative H128). In the reference
model it also changes the largest height to 128, the parity's place in the
bank address to bit 5 and the banks' entries to 64. ``make
check-h128-bench`` fails if a run of release 1.2.1's bench is missing from
the derivative's, or if the derivative's bench or model differs from
release 1.2.1's beyond these changes.

Releases 1.2.1 and 1.3 are left untouched. Release 1.2.1's list of inputs
covers its RTL, bench, flow and constraints, but the bank's name and the
1:2 outline are also set in the Makefile and in scripts outside it (design
review, D5). One list of every file that the make targets of releases 1.2.1
and 1.3 read, with its SHA-256, is therefore compared in continuous
integration, and the derivative's files stand in a folder of their own. The
seven final DEFs of the two releases must keep the SHA-256 digests of run
release-10.
