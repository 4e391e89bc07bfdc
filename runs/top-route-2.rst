top-route-2
===========

The top from synthesis to GDS on the views of slice-route-2, with the grid
sized for the slices' sign-off power and the first leaf-cluster limit
(commit ``3813060`` for the flow, ``bee50d4`` for the slice), ``make
top-final`` on 8 threads in about 30 minutes, then the whole ``signoff``
run with ``--record`` and ``make flat-timing``.

==================  =========  =======  =========  =======  =============================
Stage               SS setup   SS hold  FF setup   FF hold  Other
==================  =========  =======  =========  =======  =============================
cts, tree only      -114.7     -45.8    +128.7     -38.3    1,076 hold endpoints
cts, after repair   +1.6       +22.7    +156.5     +9.7     5,969 hold buffers
grt                 +3.4       +21.0    +162.2     +9.8     no overflow
drt, extracted      +4.7       +24.1    +162.2     +3.8     0 router violations
==================  =========  =======  =========  =======  =============================

The grid
--------

Sign-off's drop analysis passes with each bump still fed at a single point,
as the configuration then gave it::

    drop/VDD pass 1.0697 % (at most 2), 7.49 mV at u_slice6 (394.722, 64.233)
    drop/VSS pass 1.2456 % (at most 2), 8.72 mV at u_slice0 (32.706, 66.549)

against 2.78 % and 2.23 % in top-route-1 at the same 538.7 mW. The DRC deck
finds no marker outside the rules that stock blocks break, on 138 of 686
windows (940 s on 8 cores), so the wider M8 and M9 straps and the denser M7
over the slices add no rule class. Gate simulation, LVS, crossings, levels
(the slice's run says PASS) and the three locked goals pass. Since then
the configuration feeds each bump along the 12 um of strap under its pad,
as the grid stage writes the points.

What failed
-----------

Clock slew got worse, not better::

    fail slew/func/TT: 72.736 ps (at most 60), u_registers.shadow_boundary[12]$_SDFFE_PN0P_/CLK; 6 of 2683 pins over

The leaf cluster limit of 40 um did not bind: one leaf buffer drove
seventeen register-file flops spread over 124 um of the south strip. The
tree stage now splits every leaf into groups no wider than 40 um, each with
its own copy of the leaf buffer.

Flat timing failed by 32.2 ps at SS, at the ingest clock gates' enables::

    func   SS setup worst     -32.2  tns      -123.8  at g_strip[0].u_ingest.u_capture_gate.u_icg/ENA
    func   FF hold  worst      -1.0  tns        -1.6  at u_slice5/s1_emit$_DFF_P_/D

The top had balanced its registers against the slices' view, taking the
mean of its earliest and latest clock tree paths (128 and 267 ps at SS).
The earliest is a bank, clocked about 80 ps ahead on purpose, so the
slices' registers really arrived 76 ps after the top's (273.9 ps inside
the slice against 197.6 assumed). Flat, the ingest ports' budget then
counts from a slice register near the mean of all 17,179 registers, and
the top's I2 flops launch into the slices 19 ps before the slices' mean.
The slice's view stage now writes the registers' mean arrival as its own
session measures it, with the constraints' driving cell on ``clk`` (273.9
ps, equal to sign-off's), and the top balances against that.
