grade-hold-4
============

A fourth attempt at the grade's slice hold, in a trial copy of commit
``3c9ba50`` with the grade's layouts of runs grade-route-4 and
grade-route-6 as its starting stages (``make grade-top``, 8 threads). The
slice's ECO stage took one more round after its hold rounds, in which each
endpoint under 7 ps of hold at FF whose path starts at an exchange input
had one cell slowed, as run grade-hold-3 had tried in a session: the port
buffer (BUFx2) to an HB1xp67, or the gate (AO21x1) to an AO21x2, whichever
reached 7 ps with most setup left, and only where 15 ps of setup
remained. The change was not committed.

Before routing, the round's session read:

::

    eco: out_data[50]$_DFF_P_/D _4375_ to AO21x2_ASAP7_75t_R, hold 5.1 to 6.9 ps, setup 22.4 ps
    eco: out_data[37]$_DFF_P_/D input1884 to HB1xp67_ASAP7_75t_R, hold 4.9 to 7.2 ps, setup 20.9 ps
    eco: out_data[58]$_DFF_P_/D input1875 to HB1xp67_ASAP7_75t_R, hold 4.8 to 7.7 ps, setup 18.6 ps
    eco: 9 cells slowed on the exchange inputs

The first try left the swapped cells locked where they stood, as the
round locks every placed cell, and the larger cells overlapped their
neighbours: the router still had 10 violations on M1 (7 spacing, 3 shorts)
after 51 iterations and was stopped. The second try freed them for the
legaliser, which moved them by up to 8.2 um; the router then cleared 223
violations to none. In a session on the routed slice with the ``func``
constraints, the slice read:

=======================  ===============  ===============
Figure                   grade-route-4    grade-hold-4
=======================  ===============  ===============
hold at FF, worst        +4.8 ps,         +5.0 ps,
                         ``out_data[58]``  ``out_data[37]``
hold at FF, second       +4.9 ps          +6.0 ps,
                                          ``out_data[52]``
setup at SS, worst       +3.4 ps          +2.0 ps,
                                          ``west_out[15]``
=======================  ===============  ===============

Routed, the swapped paths lost most of what the session before routing had
shown (``out_data[37]``: +7.2 ps then, +5.0 ps routed), the legaliser's
moves lengthened other paths, and the slice's setup fell by 1.4 ps. The
attempt misses the target, and the trial's top was stopped before its
routing. The slice's hold stays at +4.9 ps in ``tb/pending``.
