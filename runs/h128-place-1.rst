h128-place-1
============

The first trial of the derivative H128 at placement: both levels
synthesised from the derivative's RTL and placed on its floorplans, with
scan, clock gates, the clock trees, 5 % OCV and the 30 ps setup uncertainty
in, timed at SS (``make h128-slice-place`` and ``make h128-top-place``,
then ``top-cts`` in the derivative's copy, 8 threads, at commit
``f9e6888``). The top is placed against the slice's views from its
repaired placement. The figures below are read after each level's tree, on
placement parasitics, by a session that loads the stage's database and the
flow's constraints and reports the worst path of each class.

Synthesis and floorplan
-----------------------

=========================  ====================  ==========================
Figure                     Release 1.2.1         Derivative H128
=========================  ====================  ==========================
slice cells                6,033                 6,013
top's own cells            6,212                 6,192
slice die                  58.212 x 116.370 um   58.212 x 102.600 um
slice utilization, start   48.0 %                48.0 %
slice utilization, placed  not recorded          53.9 %
top die                    487.764 x 130.680 um  487.764 x 116.910 um
top strips, placed         not recorded          south 35.3 %, north 30.2 %
bumps                      64 VDD, 64 VSS        64 VDD, 64 VSS
=========================  ====================  ==========================

The top's floorplan stage placed the slices at 60.336 um pitch with 2.124
um channels, as in release 1.2.1, and the pin check read all 8,317 top
signal pins and 1,208 slice signal pins at release 1.2.1's places, with
the slice's eighth ``in_row`` slot empty (``make check-h128-pins
PIN_STAGE=repair``).

Global routing of the placed slice used 33.9 % of its resources with no
overflow, and of the placed top 16.2 % with no overflow (M2 28.4 %, M3
23.7 %, M4 19.2 %, M5 13.6 %, M6 6.1 %, M7 0.0 %).

Slice, after the tree
---------------------

=============================  ==========  ==============================================
Class                          Slack (ps)  Worst path
=============================  ==========  ==============================================
register to register           +301.4      ``s3_first_plane`` to ``s4_role[306]``
slot inputs ``in_*``           +193.1      ``in_valid`` to the S1 clock-gate enable
configuration ``cfg_*``        +91.3       ``cfg_boundary[13]`` to ``out_data[877]``
reset ``rst_n``                +263.2      to ``s2_read_enable[0]``
``west_in``                    +90.4       ``west_in[20]`` to ``out_data[52]``
``east_in``                    +73.8       ``east_in[10]`` to ``out_data[746]``
stencil outputs ``out_*``      +166.1      ``out_data[674]`` to its port
``west_out``                   +26.6       ``s4_role[9]`` to its port
``east_out``                   +33.8       ``s4_role[127]`` to ``east_out[31]``
scan inputs                    +225.5      ``scan_in[0]`` to ``s1_data[21]``
scan outputs                   +245.5      ``s1_data[83]`` to ``scan_out[1]``
=============================  ==========  ==============================================

The slice has release 1.2.1's budgets, and its tightest classes are again
the exchange outputs, which keep about 205 ps inside for a flop, an
inverter and the port buffer.

Top, after the tree, through the slice's placed views
-----------------------------------------------------

==============================  ==========  ===========================================
Class                           Slack (ps)  Worst path
==============================  ==========  ===========================================
``ingest_valid`` to I1 gates    -2.9        to strip 0's I1 clock-gate enable
ingest to I1                    +102.2      ``ingest_data[451]`` to strip 3's I1
I2 to slice ``in_*``            +409.2      strip 4's ``in_row[3]`` to ``u_slice4``
to slice ``cfg_*``              +227.4      strip 3's ``cfg_boundary[13]``
to slice ``rst_n``              +302.0      strip 4's ``slice_rst_n``
slice ``out_*`` to ports        +477.1      ``u_slice1/out_data[722]``
exchange, abutted               +624.2      ``u_slice3`` to ``u_slice4``
wrap, east to west              +213.9      ``u_slice7/east_out[31]`` to ``u_slice0``
wrap, west to east              +210.0      ``u_slice0/west_out[5]`` to ``u_slice7``
register port, ``reg_clk`` to   +309.3      ``command_address[1]`` to
``clk`` (max delay 941.2 ps)                ``shadow_boundary[21]``
register port, ``clk`` to       +677.6      ``core_read_data[12]`` to ``reg_rdata[12]``
``reg_clk``
register port pins              +5,286.1    ``reg_rdata[31]``
scan inputs                     +87.8       ``scan_in[14]`` to ``u_slice7``
scan outputs                    +296.6      strip 7's ``in_data[64]``
==============================  ==========  ===========================================

``ingest_valid`` reaches the far I1 clock gates with -2.9 ps before the
tree stage's repair, within 2 % of the period. It is the path that release
1.2.1 meets at +33.1 ps flat and that speed grade 1200 removed at 0.833 ns
(design review, G1). The wraps have 210 ps to spare on their 380 ps of
repeated wire.

The tree stage's summary also reads -184.5 ps at the slices' ``scan_en``
pins. That is the flow's own timing of the scan enable, which sign-off
holds constant in ``func``, against the placed slice's views, where the
enable still drives every scan flop unbuffered.

Power
-----

The flow's own static analysis at the top's placement, on its vectorless
estimate at SS (532 mW), read 1.19 % on VDD and 1.47 % on VSS. The
project's own IR-drop check reads a routed layout with its parasitics, and
was not run on the placed layouts; its figures come with the first routed
run.

What failed
-----------

- Nothing at placement. At the next stage, the slice's global route after
  its first repair round failed (run h128-route-1).
