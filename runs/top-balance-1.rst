top-balance-1
=============

Attempts to balance the top's own clock branches after flat-3, on the top
from its pins stage (commits ``c98d5ac`` and two uncommitted variants), run
on 6 threads in a development folder and, for ``c98d5ac``, by ``make`` from
a clean checkout on 8 threads. None reached detailed routing. The figures
were read with a session of the project's flat-timing inputs and with the
flow's own stage reports.

Cause
-----

In top-route-3 the top's registers took the clock between 272 and 353 ps at
FF (extracted, flat). The sixteen ingest clock gates were on four leaves of
the tree builder's macro tree, each spread over up to 233 um
(``Macro sinks will be clustered in groups of up to 4 and with maximum
cluster diameter of 232.7 um``), and the leaf split that followed fed the far
copies over 150 um of wire: the gate of strip 0 took the clock 48 ps after
that of strip 3. The flat run's reference register arrived at 257.7 ps
(early) and ``u_sequencer.valid`` at 327.7 ps (late), which left the
ingest_valid path 14.1 ps short of hold.

Attempts
--------

==========================================  ==============================  ==========================================
Change                                      Figure                          Outcome
==========================================  ==============================  ==========================================
macro clustering held to 40 um              still four clusters; gates      dropped
                                            from 279 to 382 ps at FF
                                            (placement estimate)
delay buffers ahead of early gates and      branches from 434.6-499.3 to    the global-route stage found 1,379 hold
leaves on global-route parasitics, in a     487.9-508.8 ps at SS; 133       endpoints, inserted about 2,100 more hold
stage of its own (``c98d5ac``)              buffers                         buffers, legalization moved 7,878 cells
                                                                            (HPWL +14 %), and the incremental route
                                                                            had not ended after 70 minutes: stopped
the same padding at the tree stage on M5    21 ps of spread on M5, 73 ps    dropped
estimates                                   (472.4-545.3 ps) on the global
                                            route
the same on the platform's clock wire       34 ps of spread; hold repair    dropped
estimate                                    stopped at 6,583 buffers
                                            (``RSZ-0060``)
==========================================  ==============================  ==========================================

The same stage in one session with repair stopped on ``EST-0104``
(inconsistent parasitics), which is why it had a stage of its own. The
global route reads the clock nets as signals (``Found 0 clock nets``),
because the constraints are read after it, so their wires are not the M5
that the tree stage estimates. Reading the constraints first gave 390 clock
nets, but the branch figures did not change and the variant was not
pursued.

Decision
--------

The top keeps the tree builder's tree. Its delay chain now compares the
midpoint arrivals of both levels, as the port budgets do (``a4016b5``); the
late arrival at the slice pins had put the top's registers 23 ps after the
slices'. The flow repairs the core inputs to 20 ps past their hold budget
to cover the flat reference register, and each slice's chain ports move
under the slice. The top's branch spread stays open as a weakness.
