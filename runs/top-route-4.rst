top-route-4
===========

The top from its pins stage to GDS after flat-3, built by ``make signoff``
from a clean checkout on 8 threads: commit ``a4016b5`` with the scan
enable's relief at the global route (``750cef9``), and then the ECO stage
(``57e7a28``, mended in ``cb8a77e``, ``4002657`` and ``75b7f08``). The
slice was built in the same checkout from synthesis and is unchanged since
``bee50d4``. Flat timing ran on each
routed layout (flat-4 before the ECO, flat-5 after it).

Changes against top-route-3:

* each slice's chain ports sit on the south edge among its ingest pins,
  under the slice's own scan pins, in place of the center window;
* the delay chain ahead of the top's tree compares midpoint arrivals on
  both levels, which took it from 10 buffers to 8;
* the flow repairs the core inputs to 20 ps past their hold budget;
* the scan enable gets 50 ps more of its flow budget at the global route,
  where its setup repair had stopped the router with ``GRT-0228``;
* an ECO stage on the routed top.

==================  =========  =======  =========  =======  ==================================
Stage               SS setup   SS hold  FF setup   FF hold  Other
==================  =========  =======  =========  =======  ==================================
cts, after repair   -24.6      +16.2    +157.6     +9.4     8 delay buffers, 4,955 hold buffers
grt                 +4.2       +29.3    +155.9     +9.9     no overflow
drt, extracted      -25.7      +23.0    +162.8     -9.3     0 router violations
signoff, no ECO     +8.9       n/a      n/a        -7.1     FAIL: slack, clocks
==================  =========  =======  =========  =======  ==================================

The flow's negative setup after routing is on ``scan_en`` alone, and its
hold includes the 20 ps of input margin. Sign-off before the ECO failed
two checks::

    fail hold/func/FF: -0.007075 ns (at least 0), u_registers.active_boundary[21]$_SDFFE_PN0P_/QN
      to u_reg_core.core_read_data[21]$_SDFFCE_PN0P_/D; 7 of 7310 endpoints miss, by 0.02909 ns in all
    fail port_skew/func/SS/clk: 0.060754 ns (at most 0.047059), u_sequencer.valid$_SDFF_PN0_/CLK
      at 0.5199, mean 0.4591; 1 of 1026 port registers over

The hold misses are on register-file paths into ``u_reg_core`` whose
capture clock comes through a leaf copy fed over a long wire (84.2 ps at FF
once routed), so the tree stage's repair did not see them. The port skew is
the same ``u_sequencer.valid`` that flat-3 named: it is the one port
register on the ungated tree, which lands after the ingest strips' gated
trees. Every other check passed, among them drc, lvs, ir and gatesim.

Flat timing before the ECO (flat-4)
-----------------------------------

::

    func   SS setup worst      24.3  tns         0.0  at g_strip[7].u_ingest.u_capture_gate.u_icg/ENA
    func   FF hold  worst      -7.1  tns       -29.1  at u_reg_core.core_read_data[21]$_SDFFCE_PN0P_/D
    func   SS setup     118.5  u_slice7/east_out -> u_slice0/west_in
    func   SS setup     113.4  u_slice0/west_out -> u_slice7/east_in

Both of flat-3's misses are gone: the scan input into ``u_slice0`` no
longer crosses the die, and the ingest hold holds with the input margin.
The one hold miss is the top's own, the same as sign-off's.

ECO
---

The ECO stage (``make top-eco``, between ``top-drt`` and ``top-fill``) works
on the routed database with its extracted parasitics. It moved
``u_sequencer.valid`` onto ``clock_leaf_copy_12``, the ungated leaf within
40 um whose registers lie nearest the ingest capture registers' mean
(16.3 ps from it at SS), repaired hold with a 10 ps margin (403 endpoints
under the margin at first) and found no setup miss for the Vt swap, then
routed the top again on its guides::

    eco: u_sequencer.valid on clock_leaf_copy_12, 16.3 ps from the port registers' mean at SS
    eco: 26088 nets routed again
    eco: 0 violations
    eco: ff hold: worst slack 6.7 ps, tns 0.0 ps

The stage took 20 minutes. A first version took the wires off before the
incremental global route, which then routed every net again on one thread
and had not ended after 17 minutes; it was stopped.

==================  =========  =======  =========  =======  ==================================
Stage               SS setup   SS hold  FF setup   FF hold  Other
==================  =========  =======  =========  =======  ==================================
eco, extracted      -37.9      +30.0    +159.6     +6.7     0 router violations
signoff             +6.3       n/a      n/a        +6.7     SIGNOFF PASS, 28 checks
==================  =========  =======  =========  =======  ==================================

The flow's setup figure is again the scan enable's alone.

Flat timing after the ECO (flat-5)
----------------------------------

::

    func   SS setup worst      22.9  tns         0.0  at g_strip[7].u_ingest.u_capture_gate.u_icg/ENA
    func   FF hold  worst       6.7  tns         0.0  at u_registers.active_boundary[18]$_SDFFE_PN0P_/SI
    shift  SS setup worst     380.6  tns         0.0
    shift  FF hold  worst       6.7  tns         0.0
    func   SS setup     109.5  u_slice7/east_out -> u_slice0/west_in
    func   SS setup     118.0  u_slice0/west_out -> u_slice7/east_in
    flat_timing: met

Flat timing passes in both modes at SS and FF, the wraps included, under
the one rebudget. Every slice port group keeps positive slack in all eight
instances:

=========================  =======  ===========  ===========
Ports                      Budget   Setup (SS)   Hold (FF)
=========================  =======  ===========  ===========
``in_*``                   475      +317.0       +25.2
``cfg_*``                  350      +201.8       +45.5
``rst_n``                  320      +330.8       +62.0
``out_*``                  510      +262.8       +51.8
``west_in``                695      +109.5       +34.2
``east_in``                710      +118.0       +35.8
``west_out``               715      +118.0       +35.8
``east_out``               700      +109.5       +34.2
=========================  =======  ===========  ===========

Against flat-3, one wrap gained 23.0 ps of setup (+86.5 to +109.5) and the
other lost 40.5 ps (+158.5 to +118.0), and the configuration inputs gained
70.3 ps (+131.5 to +201.8). The hold figures moved by less than 21 ps.

Sign-off after the ECO
----------------------

::

    figures: ... cell_area_um2=2633 wire_length_um=1.6621e+05 power_mw=539.78
      setup_slack_ns=0.006304 hold_slack_ns=0.006748 timed_endpoints=29082
    SIGNOFF PASS erodium_smu: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, faults, record

Port skew is 30.6 ps (limit 47.1), clock slew 32.6 ps, and the drop 0.92 %
on VDD and 1.07 % on VSS at 539.8 mW. DRC ran on 138 of the die's 686
windows. The lock check was not applicable because the clean checkout has
no copy of the locked limits beside it; ``make test`` compares them.

Own checks in the same run
--------------------------

``make signoff`` went on with the project's own checks on these layouts:
the placed top's floorplan, scan shift through both levels' chains, the
four-state run, flat timing, targets and the clock trees (see the README
for their figures).
