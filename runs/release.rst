Release 1.0
===========

Sign-off run 5
--------------

``signoff run signoff/dpd.toml -D layout=7_eco -j 3`` at commit
``e6905f1``, on the working build of ECO round 3, while the release run
below rebuilt the flow. It took 39 minutes on 3 jobs beside that run. Every
check passed but ``record``, whose committed figures were those of run 3
(setup +0.029 ns, 12,374 excepted endpoints):

::

    PASS  goals        6 of 6 items passed
    PASS  faults       7 of 7 items passed
    FAIL  record       21 of 25 items passed
    SIGNOFF FAIL dpd (not signed off): 31 passed; failed: record; not applicable: frozen, levels

``make own-checks THREADS=3`` on the same build then passed every own
check: floorplan, four-state simulation, clock tree, Liberty against flat
timing, abutment timing on the committed views, seam DRC, scan shift and
the abstract against GDS and database.

Release run
-----------

RELEASE_RUN
