Release 1.0
===========

Sign-off run 5
--------------

``signoff run signoff/dpd.toml -D layout=7_eco -j 3`` at commit
``e6905f1``, on the working build of ECO round 3, while the release run
below rebuilt the flow. It took 40 minutes on 3 jobs beside that run. Every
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

A fresh clone of commit ``e6905f1`` with no build folder, on 8 threads:

::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It synthesized, ran every flow stage, the command's extraction of the
routed database, the ECO round, the command's extraction of its result and
the views, then the whole sign-off and the own checks, in 85 minutes. The
rebuilt ``7_eco.odb`` has the same SHA-256 as the working build's
(``62649ec2fced3ed7``), and the run's figures equal those of sign-off run
5 line for line.

::

    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, levels, record
    FLOORPLAN CHECK PASS
    FOUR-STATE PASS
    CLOCK TREE PASS
    LIBERTY PASS
    ABUTMENT PASS
    ABUTMENT DRC PASS
    SCAN SHIFT PASS
    LEF PASS

``record`` is not applicable in a run that writes the record. Its file
went into ``runs/signoff.csv`` at ``aaf42bb``. ``lock`` is not applicable
in a clone outside the project's own folder, which has no locked limits
beside it; in the project's folder it passed in run 5.

The bench was then merged (``ee72fdf``), which changed the commit that the
views name in their first line. The same checkout was brought to
``aaf42bb``, its views were written again from the same database, and
``make handoff`` gathered the hand-off set with its checksums. Then:

::

    signoff run signoff/dpd.toml --release -j 10

    PASS  rebuilt      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS dpd: 31 passed; not applicable: lock, frozen, levels

It took 13 minutes. A release leaves out the kit's extra DRC rules for a
design of over 10,000 cells (the command's note), which the whole run of
``make signoff`` above ran and passed. Neither run checked metal density
(``note: density was not checked`` in both).

A density run followed on the same database, with the project's
configuration and ``[decks] density = true`` added in a scratch file
(``signoff run build/density.toml --only drc -j 8``, 25 minutes). It failed:

::

    FAIL  drc          3 of 14 items passed
          fail rule/AFil.g: Min. global Activ density [%]: 35.00
          fail rule/M1.j: Min. global Metal1 density [%]: 35.00
          fail rule/M2.j ... M5.j, M2Fil.h ... M5Fil.h (12 windows of 800 x 800 um each)

.. list-table:: Global density of the block, the kit's density deck
   :header-rows: 1

   * - layer
     - density
     - kit's range
   * - Activ
     - 34.19%
     - 35 to 55%
   * - Metal1
     - 27.13%
     - 35 to 60%
   * - Metal2
     - 14.00%
     - 35 to 60%
   * - Metal3
     - 17.71%
     - 35 to 60%
   * - Metal4
     - 13.83%
     - 35 to 60%
   * - Metal5
     - 15.97%
     - 35 to 60%
   * - TopMetal1
     - 56.92%
     - 25 to 70%

The block carries fill only on TopMetal1, so Activ and Metal1 to Metal5 are
under the kit's minimum, and TopMetal2, which belongs to the chip, is
empty. The configured sign-off does not run density, so the release
verdict stands, but the macro as handed off needs Activ and Metal1 to
Metal5 fill, either in the block or at the chip level over its outline.
This is open. Its mutant
scores, with the bench of ``ee72fdf``, are 28 of 30 and 19 of 20; the
three survivors are proved equal outside the command (record
``mutant_survivors.rst``).

CI (``.ci/run`` on a fresh clone of ``aaf42bb`` with an empty ``HOME``)
passed in 7 minutes 40 seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (``5412263``)
     - release
   * - setup, func, slow
     - +0.029 ns
     - +0.502 ns
   * - hold, func, fast
     - +0.043 ns
     - +0.038 ns
   * - setup, shift, slow / hold, shift, fast
     - +0.781 / +0.049 ns
     - +1.026 / +0.038 ns
   * - clock-pin slew, typical
     - 84.3 ps
     - 84.6 ps
   * - port skew, core_clk, slow
     - 0.111 ns
     - 0.137 ns
   * - IR drop, worst rail
     - 0.033%
     - 0.028%
   * - power on the workload, typical
     - 19.31 mW
     - 19.43 mW
   * - cell area (the command's count)
     - 914,517 um2
     - 916,689 um2
   * - timed / excepted endpoints
     - 28,332 / 12,374
     - 26,497 / 6,654
   * - mutants all / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 19 of 20

Not run: any check of four instances in a row, which the integration
notes leave to the chip.
