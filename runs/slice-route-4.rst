slice-route-4
=============

The slice rebuilt from its clock tree stage to meet its own IR-drop check,
which read 1.006 % on VDD against the slice's 1.0 % share on slice-route-3.
The fix moved eight cells, and the rebuild that followed found two more
misses in the ECO stage and the tree, fixed in the same run. Development
runs at commits ``7cf1c29`` and ``1350c16``; the figures of the last column
are those of ``make signoff`` from a clean checkout at ``1350c16``.

Cause
-----

.. code-block:: text

   bank_clock_buffer_0,VDD,M1,15.4440,53.7300,0.623658
   _6389_,VDD,M1,15.2820,53.7300,0.623698
   VDD: worst drop 6.34 mV, 1.006 % of 0.63 V (limit 1.0 %)

The worst node was the clock buffer of bank 0. The tree of slice-route-3
places each bank's ``BUFx12`` at the mid-point of its bank's clock pins, in
the 6 um channel between the pair's banks. The channel's rows end at the
banks' halos, so its M1 and M2 rails (14.904 to 18.846 um in the lower row
of pair 0) reach the grid only through the one VDD strap on M5 that crosses
the channel, at 17.23 um. The buffer stood 1.8 um from it, and its current
and that of the cells beside it ran along 18 nm rails. Elsewhere the worst
nodes are the banks themselves, at 0.852 %.

Fix
---

The clock script now stands each bank buffer on the VDD strap that crosses
its channel, found by query among the M5 straps whose x lies within the
channel's rows, and puts the two buffers of a channel in neighbouring rows.
A first version took the strap nearest to the bank's pins: for bank 0 that
was the strap over the bank itself, and the legaliser left the buffer at the
row's west end, farther out than before. Moving the eight buffers on the
routed database of slice-route-3 and running ``make ir-drop`` on it gave
0.852 % before the rebuild.

ECO stage
---------

The rebuilt slice's ECO stage repaired hold to 5 ps and then routed every
net again, which left hold at FF at +2.1 ps. A locked second round now
repairs hold once more and routes only the nets on the pins of new and
changed cells. Its first version took hold to +3.2 ps, but the reroute put a
54-load select net over the limit at the fast corner only, which signoff's
electrical check reported:

.. code-block:: text

   slew/func/FF   fail  10 pins over; worst _5085_/A2 0.3296 ns (at most 0.32)

The net read 315 ps at SS, so the mending of slow nets, which read SS only,
left it. It now reads both corners, and rounds go on while a net is over the
limit, up to three. The next run split that net in its second round.

Clock tree
----------

With the buffers moved, ``make clock-tree`` failed:

.. code-block:: text

   func   SS     clk   1829   160.4   216.5   241.4   81.0  ...  101.8  clkbuf_leaf_28_s5_clk/A   90.0, 9 pins over

The output registers' 31 leaves hung on one ``BUFx24`` across the slice's
width, which read 87.4 ps on slice-route-3 and went over once the routes
changed. A distribution run of more than 16 leaves is now split by x into
equal parts, one buffer each, so the output registers take two. The tree has
12 distribution buffers in place of 10, and every leaf stays five cells from
the pin.

Figures
-------

===================================  =============  ============  ============
Figure                               slice-route-3  ``7cf1c29``   slice-route-4
===================================  =============  ============  ============
Own IR drop, VDD                     1.006 %        0.852 %       0.852 %
Own IR drop, VSS                     0.906 %        0.833 %       0.833 %
Power, vectorless                    56.2 mW        56.0 mW       56.0 mW
Setup at SS (signoff)                +7.8 ps        +6.9 ps       +12.4 ps
Hold at FF (signoff)                 +5.5 ps        +3.5 ps       +6.1 ps
Clock-path slew, worst pin at SS     87.4 ps        101.8 ps      68.7 ps
Register clock skew at SS            77.4 ps        81.0 ps       75.4 ps
Mean register arrival at SS          217.9 ps       216.5 ps      216.3 ps
Standard cell area (signoff)         1,357.8 um2    not run       1,314.8 um2
===================================  =============  ============  ============

``make signoff`` from a clean checkout at ``1350c16`` (62 minutes on 8
threads) gave the last column, equal to the development run's to the
figures shown. Its slice run passed 25 checks and left power and ir open,
which the tool refuses on the locked bank power. A copy of the
configuration with 0.001 mW a bank in place of 0.0 ran both checks on this
layout: 50.15 mW at the workload, and a drop of 0.691 % on VDD and 0.675 %
on VSS, both at the banks.

Top and flat timing
-------------------

The top was built again on the new slice views, with its scripts
unchanged (run top-route-6). The slice's mean register arrival from its pin
fell from 192.5 to 190.4 ps in the views, and the top's tree again needed 16
delay buffers in the strips. Its tree stage inserted 4,706 hold buffers
(4,696 in top-route-5).

============================  ============  ============
Figure                        top-route-5   top-route-6
============================  ============  ============
Setup at SS (signoff)         +31.8 ps      +35.1 ps
Hold at FF (signoff)          +9.5 ps       +9.6 ps
Port skew at SS               8.9 ps        8.0 ps
Top registers, mean at SS     387.2 ps      380.9 ps
Slice pins, mean at SS        195.6 ps      189.2 ps
Clock-path slew, worst at SS  43.3 ps       40.8 ps
Own IR drop, VDD and VSS      0.900, 1.098  0.897, 1.094 %
============================  ============  ============

Flat timing (flat-7) is met in all eight instances in both modes: func setup
+31.0 ps at SS and hold +6.1 ps at FF (``u_slice6/out_data[850]``, a path
inside the slice), the wraps +127.7 and +120.9 ps (+59.0 and +92.2 in
flat-6). On the worst wrap path the slice's hold repair no longer put
buffers at ``u_slice7``'s exchange output and ``u_slice0``'s exchange input
(35.6 and 52.4 ps in flat-6), and the launch register takes the clock
15 ps earlier.

Rebuild
-------

The clock scripts' shared procedures then moved into
``flow/clock_tree.tcl``. ``make signoff`` from a clean checkout at
``a089523`` with ``SIGNOFF_FLAGS=`` empty, so that ``signoff`` compares its
figures with ``runs/signoff.csv`` instead of writing them (run rebuild-1,
74 minutes), built both levels again to final DEFs identical byte for byte
to those of this run, passed the record check at both levels (17 and 21
figures) and every own check, and left both levels OPEN on the same refusal.

Unchecked
---------

The own drop figures rest on a vectorless activity and the banks' typical
view. The column ``7cf1c29`` was taken through signoff's timing and
electrical checks only.
