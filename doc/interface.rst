Erodium-SMU interface
=====================

This manual gives what is seen at the ports and registers of ``erodium_smu``
and ``smu_slice``, fully enough to verify the block from. Cycles are ``clk``
cycles unless a ``reg_clk`` cycle is named. All ports are active high except
the resets.

Top ports
---------

=====================  ===  ======  ===========  ==========================================
Port                   Dir  Width   Clock        Function
=====================  ===  ======  ===========  ==========================================
``clk``                in   1                    core clock, 1.0625 GHz (1.2 GHz in
                                                 release 1.3)
``rst_n``              in   1       async        core reset, synchronized inside
``reg_clk``            in   1                    register port clock, 100 MHz
``reg_rst_n``          in   1       async        register port reset, synchronized inside
``ingest_valid``       in   1       ``clk``      a row is on ``ingest_data``
``ingest_data``        in   1024    ``clk``      point ``x`` at bits ``32*x +: 32``
``out_valid``          out  8       ``clk``      bit ``s``: slice ``s`` has stencils
``out_data``           out  7168    ``clk``      slice ``s`` at ``896*s +: 896``
``reg_req``            in   1       ``reg_clk``  request level
``reg_write``          in   1       ``reg_clk``  1 for a write
``reg_addr``           in   8       ``reg_clk``  register address
``reg_wdata``          in   32      ``reg_clk``  write data
``reg_ack``            out  1       ``reg_clk``  acknowledge level
``reg_rdata``          out  32      ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``            in   1                    scan shift enable, 0 in functional use
``scan_in``            in   18                   chains 0 to 15 through the slices (two
                                                 each, slice ``s`` on ``2s`` and ``2s+1``),
                                                 16 in ``clk``, 17 in ``reg_clk``
``scan_out``           out  18                   as ``scan_in``
=====================  ===  ======  ===========  ==========================================

Within slice ``s``'s 896 output bits, lane ``l`` (point ``x = 4s + l``) is at
``224*l +: 224``, holding seven 32-bit values from the lowest bits up: center,
x-1, x+1, y-1, y+1, z-1, z+1. In functional use ``scan_out`` shows the last
flop of each chain and carries no information. The RTL ties it low, because
the chains are stitched after placement.

``clk`` may run at any frequency from 100 MHz to its rated one. ``clk`` may
stop while no row or flush row is in flight, and a transfer requested
meanwhile completes once ``clk`` runs again. ``reg_clk`` may stop between
transfers.

Ingest and output
-----------------

A row is one plane row of 32 points, presented for one cycle with
``ingest_valid`` high. There is no backpressure. Rows of a stream come in
order: row 0 to ``H-1`` of plane 0, then of plane 1, and so on, across tile
boundaries, with any number of idle cycles between rows.

If the row presented in cycle ``n`` is row ``y`` of stream plane ``g`` with
``g >= 1``, then in cycle ``n + 7`` every ``out_valid`` bit is high and
``out_data`` holds the 32 stencils of row ``y`` of plane ``g - 1``. The
latency is exactly 7 cycles for every accepted row. Plane 0 of a stream gives
no output. ``out_valid`` is high in no other cycle, except for flush rows.
``out_data`` holds its value while ``out_valid`` is low, outside core reset.

For point ``x`` of row ``y`` in plane ``c = g - 1``, with ``P`` the stream's
planes, ``B`` the active boundary value and ``zt = c mod D``:

=======  ==================================================================
Value    Content
=======  ==================================================================
center   ``P[c][y][x]``
x-1      ``P[c][y][x-1]``; at ``x = 0``: ``P[c][y][31]`` if ``PERIODIC``, else ``B``
x+1      ``P[c][y][x+1]``; at ``x = 31``: ``P[c][y][0]`` if ``PERIODIC``, else ``B``
y-1      ``P[c][y-1][x]``; ``B`` at ``y = 0``
y+1      ``P[c][y+1][x]``; ``B`` at ``y = H-1``
z-1      ``P[c-1][y][x]``; ``B`` at ``zt = 0``
z+1      ``P[c+1][y][x]``; ``B`` at ``zt = D-1`` and in flush rows
=======  ==================================================================

A row is accepted when, one cycle after it is presented, the core is out of
reset, ``ENABLE`` is 1 and no flush is in progress. Otherwise it is dropped. A
dropped row changes nothing but the error bits:

=============================================  ================================
Row presented while                            Outcome
=============================================  ================================
``rst_n`` is low, from the cycle in which it   ignored, no error bit
falls, and just after it rises (below)
``ENABLE`` is 0                                dropped, ``DROP_DISABLED`` set
a flush is in progress                         dropped, ``DROP_FLUSH`` set
=============================================  ================================

A row in the cycle that ends at the first or second ``clk`` edge after
``rst_n`` rises is ignored. In the cycle that ends at the third edge, the row
is ignored or dropped with ``DROP_DISABLED``, as the synchronizer settles.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable; the
block raises ``reg_ack``, with ``reg_rdata`` valid on a read; the host drops
``reg_req``; the block drops ``reg_ack``. The host holds its inputs until it
sees ``reg_ack`` and raises ``reg_req`` again only after ``reg_ack`` has
fallen. ``reg_ack`` rises at most 10 ``reg_clk`` cycles plus 8 ``clk``
cycles after ``reg_req`` rises (8 ``reg_clk`` cycles at the rated ``clk``),
and falls at the second ``reg_clk`` edge after ``reg_req`` falls.
``reg_rdata`` changes only during a read, once, before its ``reg_ack``
rises, and then holds until the next read. A register-port reset clears it
(section Resets).

A write acts in the core at one ``clk`` edge, before ``reg_ack`` rises, so a
read that follows it returns the new value.

Registers
---------

Addresses are register numbers. An address not listed (0x08 to 0xFF) reads 0
and ignores writes, and is acknowledged like the others. Every register but
``ID`` is cleared by ``rst_n``.

========  ===================  ======  ===========  ===========================================
Address   Name                 Access  Reset        Fields
========  ===================  ======  ===========  ===========================================
0x00      ``CTRL``             RW      0            [0] ``ENABLE``; [1] ``FLUSH``, write 1 to
                                                    flush, reads 0
0x01      ``SHAPE``            RW      0            shadow: [7:0] ``HEIGHT`` (``H-1``),
                                                    [15:8] ``DEPTH`` (``D-1``), [16] ``PERIODIC``
0x02      ``BOUNDARY``         RW      0            shadow: [31:0] boundary value
0x03      ``STATUS``           RO      0            [0] ``STREAM_ACTIVE``, [1] ``FLUSH_BUSY``,
                                                    [2] ``PIPE_BUSY``, [3] ``ERROR_ANY``
0x04      ``ERROR``            RW1C    0            [0] ``DROP_DISABLED``, [1] ``DROP_FLUSH``,
                                                    [2] ``FLUSH_PARTIAL``; sticky, a write of 1
                                                    clears a bit
0x05      ``ACTIVE_SHAPE``     RO      0            the active copy of ``SHAPE``
0x06      ``ACTIVE_BOUNDARY``  RO      0            the active copy of ``BOUNDARY``
0x07      ``ID``               RO      0x3D57_1201  [31:16] block code, [15:12] major release,
                                                    [11:8] minor release, [7:0] metal revision
========  ===================  ======  ===========  ===========================================

Unused bits read 0. In release 1.4 ``HEIGHT`` is [6:0] and bit 7 is
reserved (section Derivative H128). ``STREAM_ACTIVE`` is 1 from the first
accepted row of a stream until the stream ends. During a complete flush
``STREAM_ACTIVE`` stays 1 until the last flush row is issued. ``PIPE_BUSY``
is 1 in the 6 cycles after a row is accepted or a flush row is issued, the
last of them the cycle in which the row is in the output register. A write
to ``ERROR`` in the same cycle as a new error leaves that error set.

``ERROR_ANY`` is 1 while any bit of ``ERROR`` is set and 0 otherwise. It is
the OR of the ``ERROR`` bits, read with the other ``STATUS`` bits in the same
access, so the write that clears the last set bit clears it too, unless a new
error arrives in the same cycle. Writes to ``STATUS`` change nothing.
``ERROR_ANY`` is new in release 1.2.1, and earlier releases read 0 in
``STATUS`` bit 3.

Identification
--------------

``ID`` tells software which block, release and metal revision it talks to.
Its value is fixed in the layout, so it is the same after reset and at any
time after.

========  ==============  =============  ===========  ===========  ==========================================
Bits      Field           Release 1.2.1  Release 1.3  Release 1.4  Content
========  ==============  =============  ===========  ===========  ==========================================
[31:16]   block code      0x3D57         0x3D57       0x3D58       the block and its range of tile heights
[15:12]   major release   1              1            1
[11:8]    minor release   2              3            4
[7:0]     metal revision  0x01           0x00         0x00         0 for a new base, set anew by each
                                                                   revision in the metal layers alone
========  ==============  =============  ===========  ===========  ==========================================

Release 1.2.1 is metal revision 1 of release 1.2, so its ``ID`` reads
0x3D57_1201 where release 1.2 reads 0x3D57_1200.

Release 1.3 is speed grade 1200, release 1.2.1's function at 1.2 GHz on a
new base, with the same ports, registers and latency. Its ``ID`` reads
0x3D57_1300, and a later revision of it in metal would read 0x3D57_1301.
Software tells the grade from release 1.2.1 by the minor release field,
3 against 2.

Release 1.4 is the derivative H128, release 1.2.1's function for tiles of 1
to 128 rows on a new base (section Derivative H128). Its ``ID`` reads
0x3D58_1400, and a later revision of it in metal would read 0x3D58_1401.

The block code names the block and the tile heights that it takes, 0x3D57
for 1 to 256 rows and 0x3D58 for 1 to 128. Both blocks have the same
register map, and a driver written for 256 rows runs on the derivative
without an error but with a wrong height for tiles above 128 rows. Software
must therefore read the block code before it writes ``SHAPE``, and tells
releases of one block apart by the minor release field.

A write to ``ID`` is acknowledged and changes nothing, in ``ID`` or in any
other register. Releases 1.0 and 1.1 have no ``ID``, and their address 0x07
reads 0 like every unlisted address, so a read of 0 there identifies either
of them.

``ID`` is read through the same handshake as every register. The value is
taken on the ``reg_clk`` side, but ``reg_ack`` still waits for the core's
acknowledge, so a read of ``ID`` requested while ``rst_n`` is low is
acknowledged only after the core has left reset.

Configuration
-------------

``SHAPE`` and ``BOUNDARY`` are shadows, and the block works with an active
copy of them. A write of ``SHAPE`` or ``BOUNDARY`` takes effect at the start
of the next stream, the first whose first row is presented after the cycle
in which the write acts, unless that stream's first row is accepted while a
row of the stream before it is still in the pipeline (possible only after
``FLUSH_PARTIAL``), in which case that stream keeps the previous copy. A row
in flight never changes shape or boundary. ``ACTIVE_SHAPE`` and
``ACTIVE_BOUNDARY`` show the copy in use.
After reset both copies are 0: height 1, depth 1, not periodic, boundary 0.

``ENABLE`` acts at once. Clearing it aborts the stream: accepted rows drain
and give their outputs, the unfinished plane is discarded, flush rows not yet
issued are not issued, and the next accepted row starts a new stream (with no
output for its first plane).

Flush
-----

A write of ``CTRL`` with ``FLUSH`` set and ``ENABLE`` set has these outcomes:

==============================================  ==============================================
State when the write acts                       Outcome
==============================================  ==============================================
no stream active                                nothing happens
stream active, its last plane complete          ``FLUSH_BUSY`` rises; ``H`` flush rows are
                                                issued, one a cycle, giving the last plane's
                                                stencils with z+1 = ``B``; the stream ends
stream active, a plane incomplete               ``FLUSH_PARTIAL`` set; the stream ends with no
                                                flush rows; the incomplete plane is discarded
flush already in progress                       the ``FLUSH`` bit is ignored
==============================================  ==============================================

With ``ENABLE`` cleared by the same write, the write only disables. Flush row
``k`` is issued ``k + 1`` cycles after the write acts and gives ``out_valid``
6 cycles after it is issued, so the flush plane comes out in order, back to
back. ``FLUSH_BUSY`` stays 1, and rows are dropped, until the last flush row
has left the output register. A flush of a stream that has received one
complete plane gives that plane's stencils.

A row decided in the cycle in which a ``CTRL`` write acts (presented in the
cycle before) is taken first: it sees the ``ENABLE`` from before the write,
and a flush judges the stream with that row in it. If ``ENABLE`` is cleared
during a flush, ``FLUSH_BUSY`` stays 1 until the flush rows already issued
have left the output register, and a row dropped meanwhile sets
``DROP_DISABLED`` alone.

Resets
------

Each reset pin is sampled by two flops in the clock domain that it resets,
so the reset is asserted and released at edges of that clock, and the clock
must run while the pin is low. The logic of the domain is reset at the third
edge after the pin falls (the fourth at most, as the synchronizer settles)
and leaves reset on the second or third edge after the pin rises. The slices
follow the top's logic one ``clk`` edge later. ``rst_n`` must stay low for
at least 4 ``reg_clk`` cycles (40 ns). ``reg_rst_n`` must stay low for at
least 4 ``reg_clk`` cycles and for at least 2 ``reg_clk`` cycles plus 5
``clk`` cycles, which is the longer when ``clk`` runs below 250 MHz. The two
may be asserted in any order and overlap.

=====================================  ===================================================
Event                                  Outcome
=====================================  ===================================================
``rst_n`` low                          ``out_valid`` is low from the fourth ``clk`` edge
                                       after ``rst_n`` falls (the fifth at most, as the
                                       synchronizer settles). A row on ``out_valid``
                                       before then is complete and correct. The other
                                       rows in flight are lost, ``out_data`` is undefined
                                       until the next ``out_valid``, registers return to
                                       reset values and the stream ends. ``reg_clk``
                                       logic is unchanged.
``rst_n`` low during a transfer whose  the transfer completes after the core leaves reset;
core access has not taken place        it acts on the reset state
``rst_n`` low during a transfer whose  the transfer completes; a read returns the data from
core access has taken place            before the reset; a write's effect was cleared by
                                       the reset, unless the access is repeated after the
                                       reset, which the order of the two clocks decides
                                       (the order is free)
``reg_rst_n`` low                      ``reg_ack`` is low and ``reg_rdata`` 0 from the
                                       third ``reg_clk`` edge after ``reg_rst_n`` falls
                                       (the fourth at most). At the edges before, a
                                       transfer in progress may still complete. The core
                                       is unchanged.
``reg_rst_n`` low during a transfer    the transfer is aborted unless it completes at
                                       those first edges, and its core access takes place
                                       once or not at all (the order is free). A request
                                       that the host holds through ``reg_rst_n`` is taken
                                       as a new transfer after the reset.
first transfer after either reset      completes normally; a read after ``rst_n`` returns
                                       reset values
first row after ``rst_n``              dropped with ``DROP_DISABLED``, since ``ENABLE`` is 0
=====================================  ===================================================

No port accepts a transfer while the logic behind it is in reset: no row is
accepted while the core logic is in reset, and no ``reg_ack`` rises while the
port logic is in reset, from the third ``reg_clk`` edge after ``reg_rst_n``
falls (the fourth at most) until it leaves reset.

Slice ports
-----------

``smu_slice`` is seen only through the top, but its ports carry the top's
internal pipeline and are budgeted on their own.

=========================  ======  =====  ================================================
Port                       Dir     Width  Function
=========================  ======  =====  ================================================
``clk``                    in      1      core clock
``rst_n``                  in      1      synchronous reset, from a top register
``in_valid``               in      1      a row slot (arriving row or flush row)
``in_data``                in      128    the arriving row's four lanes
``in_row``                 in      8      ``y``
``in_plane``               in      1      the arriving row's parity
``in_first_row``           in      1      ``y = 0``
``in_last_row``            in      1      ``y = H-1``
``in_first_plane``         in      1      the center plane is its tile's first
``in_last_plane``          in      1      the center plane is its tile's last, or a flush row
``in_emit``                in      1      the slot gives output
``cfg_boundary``           in      32     active boundary value
``cfg_west_boundary``      in      1      lane 0's x-1 is the boundary value
``cfg_east_boundary``      in      1      lane 3's x+1 is the boundary value
``west_in``, ``east_in``   in      32     neighbors' edge centers
``west_out``               out     32     lane 0's center, one cycle before ``out_valid``
``east_out``               out     32     lane 3's center, one cycle before ``out_valid``
``out_valid``              out     1      stencils on ``out_data``
``out_data``               out     896    four lanes of seven values
``scan_en``                in      1      scan shift enable
``scan_in``, ``scan_out``  in/out  2      scan chains
=========================  ======  =====  ================================================

A slot with ``in_valid`` high in cycle ``m`` is written to the banks at the
end of ``m + 3``, gives ``west_out`` and ``east_out`` in ``m + 4`` and, when
``in_emit`` is set, ``out_valid`` in ``m + 5``. ``west_in`` and ``east_in``
are sampled at the end of ``m + 4``. ``cfg_*`` must be stable from ``m + 3``
to ``m + 4``, which the top's configuration rule gives.

Derivative H128
---------------

The derivative H128 (release 1.4) has release 1.2.1's ports, registers,
addresses, latency and timing, for tiles of 1 to 128 rows. Its height field
and the slice's row port are one bit narrower.

====================  ==================================  ==================================
Item                  Release 1.2.1                       Derivative H128
====================  ==================================  ==================================
``SHAPE.HEIGHT``      [7:0], ``H-1``, heights 1 to 256    [6:0], ``H-1``, heights 1 to 128
``SHAPE`` bit 7       ``HEIGHT[7]``                       reserved, reads 0, ignored on a
                                                          write
``ACTIVE_SHAPE``      the active copy of ``SHAPE``        the same, bit 7 reading 0
slice ``in_row``      8 bits                              7 bits
``ID``                0x3D57_1201                         0x3D58_1400
====================  ==================================  ==================================

Rows ``y`` run from 0 to ``H-1`` with ``H`` at most 128. ``DEPTH`` and
``PERIODIC`` keep their bits, and every other rule of this manual holds
unchanged.

A write of ``SHAPE`` keeps bits [6:0] of the height field and drops bit 7,
so the field is taken modulo 128. A driver written for 256 rows that sets a
height ``H`` above 128 gets tiles of ``H - 128`` rows (a height of 200 runs
as 72 rows, and 256 as 128), and no error bit is set. A read of ``SHAPE``
returns the field as the block took it. Software tells the two blocks apart
by the block code of ``ID`` (section Identification).
