grade-route-2
=============

The grade's slice routed again after the rebudget, with the budgets
rounded to the nearest 5 ps (``make -C build/grade_1200/source
slice-views``, 8 threads, commit ``3bd07f3``), and signed off with
``--record`` (``signoff run signoff/smu_slice_1200.toml --record``).

Sign-off gave SIGNOFF PASS with 29 checks, but hold at FF read +1.5 ps,
under release 1.2.1's +6.1 ps (setup +6.8 ps at SS). The flow's own figure
after its ECO was 0.0 ps:

::

    eco: hold at FF -13.7 ps once routed again
    eco: round 1 routes 9 nets again
    eco: ff hold: worst slack -0.0 ps, tns -0.0 ps

The worst paths are the exchange inputs into lane 3's x+1 word, with no
cell between the input buffer and the multiplexer in front of the output
register:

::

                       15.0  138.4 v input external delay
     1    0.6    6.5    0.5  139.0 v east_in[29] (in)
     1    0.5    4.7   11.8  150.8 v input1676/Y (BUFx2_ASAP7_75t_R)
     1    0.7    6.6   12.8  163.6 v _4282_/Y (AO21x1_ASAP7_75t_R)
                 6.6    0.1  163.6 v out_data[765]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             162.4   data required time

The rebudget took ``east_in``'s minimum from 25 to 15 ps and its maximum
from 625 to 665 ps. Alone, the slice then keeps about 3 ps of hold and
5 ps of setup on these paths, by the rule's halfway split, so hold repair
finds no setup room for a delay cell.

Run grade-route-3 added rounds of hold repair to the slice's ECO, to a
margin of 9 ps: the second round ended again at 0.0 ps on the same
endpoints, and the run was stopped. The rebudget's rounding now goes toward
the slice (``east_in`` minimum 20 ps, the others as in the specification,
section Grade rebudget), which leaves the exchange inputs' outside 0.4 ps
short at the worst combination of bit and instance that the rule takes;
flat timing judges the actual paths.
