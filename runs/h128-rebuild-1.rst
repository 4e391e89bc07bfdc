h128-rebuild-1
==============

The derivative rebuilt from a clean clone of commit ``ae50e50`` into an
empty build folder, with an empty environment but for the tools' paths
(``make h128-layouts``, 8 threads on 8 cores), to show that the committed
files alone give the layouts of run h128-route-2, whose copy of the
checkout had been brought up to date by hand between stages.

The run took 47 minutes, the slice's stages first and then the top's. Both
final DEFs equal run h128-route-2's by SHA-256:

=========================  ================  ================
Final DEF                  h128-route-2      h128-rebuild-1
=========================  ================  ================
``smu_slice/final.def``    ``77453098...``   ``77453098...``
``erodium_smu/final.def``  ``888ae811...``   ``888ae811...``
=========================  ================  ================

So the sign-off and own-check results of run h128-route-2 stand for the
layouts that the committed files build. Sign-off and the own checks were
not run again on this build: the top's frozen check and the pin check read
release 1.2.1's layouts, which a clean build of the derivative alone does
not have. That, with releases 1.2.1 and 1.3 built beside it, is the clean
release run still to come.
