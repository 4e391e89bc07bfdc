grade-hold-3
============

The third attempt at the grade's slice hold: slower cells on the hold
paths from the west exchange inputs, tried in an OpenROAD session on the
routed slice of run grade-route-4 (``final.odb`` with its extracted
parasitics at SS and FF, the ``func`` constraints, propagated clocks),
where ``replace_cell`` swapped each cell and the slacks were read at the
path's endpoint. Nothing was written back.

The session read the slice's worst hold at +4.8 ps and its worst setup at
+3.4 ps, as sign-off did (+4.9 and +3.6 ps). Nine endpoints were under
7 ps of hold. Each is an x-1 output register of lane 0, fed from one west
input through its port buffer (BUFx2) and an AO21x1. With an HB1xp67 for
each port buffer:

=====================  ==========  =============  ==========  =============
Endpoint               Hold (FF)   Setup (SS)     Hold with   Setup with
                                                  HB1xp67     HB1xp67
=====================  ==========  =============  ==========  =============
``out_data[58]``       4.8         28.5           7.7         17.6
``out_data[37]``       4.9         28.4           7.2         19.9
``out_data[50]``       5.1         26.5           9.7         9.9
``out_data[57]``       5.3         28.2           8.1         18.1
``out_data[38]``       5.9         27.8           7.6         21.2
``out_data[36]``       6.7         25.1           9.8         13.6
``out_data[55]``       6.6         24.5           9.8         12.1
``out_data[63]``       6.9         25.7           11.2        10.3
``out_data[35]``       6.8         24.1           10.3        11.2
=====================  ==========  =============  ==========  =============

The slice alone would then read +7.2 ps of hold with its worst setup
unchanged. ``out_data[50]`` is fed from ``west_in[18]``, which in
``u_slice0`` is the end of the wrap from ``u_slice7``: flat timing read
that bit at +4.1 ps of setup in run grade-route-5, so the 16.6 ps that the
swap costs would fail the wrap. For that path alone:

======================  ==========  ==========
Swap                    Hold (FF)   Setup (SS)
======================  ==========  ==========
none                    5.07        26.50
AO21x1 to AO21x2        6.91        21.43
BUFx2 to BUFx3          3.70        30.28
BUFx2 to BUFx4          9.17        16.65
BUFx2 to HB1xp67        9.66        9.87
BUFx2 to HB2xp67        19.15       -10.74
======================  ==========  ==========

The AO21x2 reaches +6.1 ps for 5.1 ps of setup, which the wrap of run
grade-route-5 did not have. The top of run grade-route-6 read that wrap at
+21.6 ps, so the swaps would fit its layout, but a change in the slice
changes its timing views, and the top is then laid out anew, with a wrap
that has varied by 17 ps between the top's runs. The attempt was not
carried into the slice's ECO, and the slice's hold stays at +4.9 ps in
``tb/pending``. A fourth attempt would swap the five cells in the slice's
ECO and lay the top out again on its new views.
