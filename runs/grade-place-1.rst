grade-place-1
=============

The first trial of speed grade 1200 at placement: both levels synthesised
at 833 ps and placed on release 1.2.1's floorplans, with scan, clock gates,
the clock trees, 5 % OCV and the 30 ps setup uncertainty in, timed at SS
(``make -C build/grade_1200/source final`` for the slice, then
``top-final`` on the slice's final views, 8 threads, at commit ``1c32e2b``
with the slice's scan enable taken 100 ps after the clock). The figures
below are read after each level's tree, on placement parasitics, by a
session that loads the stage's database and the flow's constraints and
reports the worst path of each class.

The grade's synthesis gives the same slice netlist as release 1.1's (6,041
cells; ABC meets 833 ps as it met 941 ps), and the top has 8 clock gates
where release 1.2.1 has 16, because I1 no longer has one.

Slice, after the tree
---------------------

=============================  ==========  ==============================================
Class                          Slack (ps)  Worst path
=============================  ==========  ==============================================
register to register           +248.1      ``s3_first_plane`` to ``s4_role[371]``
slot inputs ``in_*``           +218.2      ``in_valid`` to the S1 clock-gate enable
configuration ``cfg_*``        +10.4       ``cfg_boundary[14]`` to ``out_data[878]``
reset ``rst_n``                +89.1       to ``s2_read_enable[1]``
``west_in``                    +50.9       to ``out_data[45]``
``east_in``                    +45.5       to ``out_data[751]``
stencil outputs ``out_*``      +180.5      ``out_data[734]`` to its port
``west_out``                   +5.2        ``s4_role[11]`` to its port
``east_out``                   -3.2        ``s4_role[99]`` to its port
scan inputs                    +282.6      ``scan_in[1]`` to ``s1_data[75]``
scan outputs                   +269.2      ``s2_data[48]`` to ``scan_out[0]``
=============================  ==========  ==============================================

The slice's logic has 250 ps to spare. What binds is the split of the
period at its ports: the exchange outputs keep 178 ps inside the 625 ps
(75 %) that the first budget gives the outside, and a flop, an inverter and
the port buffer take about 175 ps of it. The configuration and exchange
inputs reach the output register through the boundary multiplexers. These
are the figures that the rebudget sets again from flat timing.

Top, after the tree, through the slice's final views
----------------------------------------------------

==============================  ==========  ===========================================
Class                           Slack (ps)  Worst path
==============================  ==========  ===========================================
``ingest_valid`` to sequencer   +56.9       to ``u_sequencer.valid``
ingest to I1                    +12.4       ``ingest_data[441]`` to strip 3's I1
I2 to slice ``in_*``            +363.0      strip 7's ``in_row[1]`` to ``u_slice7``
to slice ``cfg_*``              +192.4      strip 7's ``cfg_boundary[1]``
to slice ``rst_n``              +337.4      strip 7's ``slice_rst_n``
slice ``out_*`` to ports        +141.6      ``u_slice1/out_data[478]``
exchange, abutted               +486.8      ``u_slice4`` to ``u_slice3``
wrap, east to west              +83.9       ``u_slice7/east_out[26]`` to ``u_slice0``
wrap, west to east              +70.1       ``u_slice0/west_out[29]`` to ``u_slice7``
register port, ``reg_clk`` to   +302.9      ``command_address[1]`` to
``clk`` (max delay 833.3 ps)                ``shadow_depth[1]``
register port, ``clk`` to       +599.0      ``core_read_data[9]`` to ``reg_rdata[9]``
``reg_clk``
register port pins              +5,275.0    ``reg_wdata[31]``
scan inputs                     +12.6       ``scan_in[8]`` to ``u_slice4``
scan outputs                    +189.2      strip 7's ``in_data[64]``
==============================  ==========  ===========================================

``ingest_valid`` now reaches the sequencer alone and has 56.9 ps, where its
path to the far I1 clock gates would have missed by about 75 ps. The
ingest data paths are the tightest: the port buffer (an ``HB4xp67``, 116.9
ps at SS) and one delay cell (``HB3xp67``, 92.7 ps) that the ingest hold
repair puts ahead of each I1 flop take 210 ps of the 288 ps that the 515 ps
outside leaves, and I1's clock arrives 46 ps ahead of the reference
register's. The scan inputs are budgeted like the ingest pins and meet the
slice's 333 ps the same way.

What failed
-----------

- The slice's tree walk stopped on a dummy load that the tree builder hung
  on a leaf net (``invalid command name "NULL"``); the grade's walk takes a
  buffer without an output net for a sink.
- The slice's hold repair at global route left 3 overflowed edges at an
  adjustment of 0.25 and stopped the stage (GRT-0116); the grade uses 0.20.
- The scan enable missed the functional clock in the flow, by 78 ps in the
  slice at 333 ps after the edge, 39 ps at 100 ps, and by 121 ps at the
  top's trunk; its setup repair stopped the incremental router twice
  (GRT-0228). Sign-off holds the enable constant in ``func`` and gives it
  10 ns in ``shift``, so the flow now times only its hold.

Planned
-------

Route both levels as they are, run flat timing in all eight contexts, and
set the slice's budgets once from the flat figures. Watch the ingest hold
repair's delay at SS, which the flat hold figures decide.
