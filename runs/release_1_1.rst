Release 1.1
===========

Release 1.1 is the filled database ``8_fill``. Release 1.0 (record
``release.rst``) was the ECO round's ``7_eco`` with fill on TopMetal1 only,
signed off without the kit's density rules; it stays buildable from its
commits, ``e6905f1`` and ``aaf42bb``.

What changed from 1.0
---------------------

- ECO round (``flow/scripts/eco.tcl``, commit ``bc847df``): after routing,
  hold is repaired a second time on the round's own extraction, with the
  clock wires final, and only the nets the new buffers touch are routed
  again: six hold buffers, twelve nets (record ``eco_hold.rst``).
- Fill stage (``make fill``, commits ``dc1f013`` and ``9934763``): decap
  cells in the long runs of fill cells, Metal1 to Metal5 fill in the
  database, Activ and GatPoly fill in the GDS (record ``fill.rst``).
  Sign-off and the hand-off read ``8_fill``.
- Sign-off configuration: ``[decks] density = true``; ``signoff/pending``
  holds TM2.c, since TopMetal2 belongs to the chip; the fault
  ``seam_fill_gap`` and the own check ``make check-abutment-density``
  judge density across the seam of two copies.
- Views (commit ``995cff3``): the abstract and the pin order are unchanged
  but for their first line. The Liberty views' area attribute moved from
  2,412,485 to 2,414,110.75, and ``core_clk``'s earliest falling
  clock-tree arc by -0.19 ps at slow, -0.12 ps at typical and -0.08 ps at
  fast; every other value is equal. The database's cell areas by class are
  equal in ``7_eco`` and ``8_fill``, so the area attribute counts the decap
  cells otherwise than the fill cells they replaced; that was not traced
  further. The arc moved with the second hold repair's routing, which
  routes neighbouring wires again too; that was not traced further either.
  Fill is in no view: the abstract already blocks Metal1 to Metal5, and
  neither extraction counts fill.
- Formal proofs (``make formal``): mutant 23 in shift mode and mutant 29
  on the whole block (record ``mutant_survivors.rst``).

The RTL, the netlist's function, the pins, the outline and the locked
limits are those of 1.0. The netlist adds six hold buffers to 1.0's (the
command's ``equiv`` check passes), and ``8_fill.v`` equals the round's
``7_eco.v`` line for line.

Release run
-----------

A fresh clone of commit ``ef22874`` with an empty build folder, on 8
threads, on a machine whose build folder was empty:

::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It synthesized, ran every flow stage, the command's extraction of the
routed database, the ECO round with its second hold repair, the fill
stage, the command's extraction of ``8_fill`` and the views, then the whole
sign-off with density and the own checks, in 265 minutes. Commit
``ef22874`` differs from ``6d9719b``, where an earlier clean run of the same
command was made, only in documents and records. Both runs built
``8_fill.odb`` with the same SHA-256 (``975c672408cf315d``), and in this
run ``7_eco.odb`` is ``eb8134b0e9b26592`` and ``8_fill_cells.odb``
``1825119e8066da2a``. The whole sign-off:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  lvs          11 of 11 items passed, 1285 s
    PASS  routing      6 of 6 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1456 s
    OPEN  drc          3 of 4 items passed, 3801 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: TopMetal2 belongs to the chip ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 2306 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dpd (not signed off): 29 passed; open: drc; not applicable: lock, frozen, levels, record

``drc`` ran the kit's rules with density; its only failing item is TM2.c,
on the pending list, so the verdict is SIGNOFF OPEN and not PASS. Every
density rule of the block on Activ, GatPoly, Metal1 to Metal5 and TopMetal1
passed. The fault ``seam_fill_gap`` failed its check (``the command exited
with 1 and printed 'straddles the seam'``). ``lock`` is not applicable in a
clone outside the project's folder. The record moved four figures in
``runs/signoff.csv``: cell area 916,689 to 916,787 um2, hold 0.038038 to
0.042061 ns, power 19.4307 to 19.4804 mW, wire length 2.66518e+06 to
2.66524e+06 um. The earlier run of ``6d9719b`` wrote the same file.

The own checks that ``make signoff`` runs after the whole sign-off (their
last half hour beside the release run below):

::

    FLOORPLAN CHECK PASS
    FOUR-STATE PASS
    CLOCK TREE PASS          core_clk slow: 5124 pins, 8 memories, insertion 1.833 to 2.160 ns, skew 0.328 ns
    LIBERTY PASS             worst difference 1.0 ps at slow, typical and fast (drv_q[14])
    ABUTMENT PASS            tbus setup +4.913 ns (slow), ring data hold +0.785 ns (fast)
    ABUTMENT DRC PASS        within 10 um of the seam: 0 markers that only the pair has
    ABUTMENT DENSITY PASS    density deck: 8 rules in its report, 0 markers failing, 1 on TopMetal2 left out
    SCAN SHIFT PASS          8 of 8 chains
    LEF PASS

Their figures equal those of the same checks on the working build (record
``fill.rst``). The seam DRC's count of markers further than 10 um from the
seam, which it does not judge, rose from 775 at release 1.0 to 1,667:
1,587 of them lie within 1 um of the clipped window's edges, where the fill
squares are now cut too, and 80 are the ``metal1_pin_Offgrid`` notes inside
the kit's SRAMs, as before.

The run took 265 minutes against 146 for the earlier run of
``6d9719b``, on a machine that had been replaced since. The whole
sign-off's ``drc`` took 3,801 s against 2,169 s and ``faults`` 2,306 s
against 1,416 s, and ``make formal`` ran beside the flow's first twelve
minutes. The flow stages were not compared one by one, and the cause of the
slower ``drc`` was not traced.

``make formal`` in the working copy, beside this run (commit ``ef22874``,
4 threads): exit 0, each of the sixteen tasks with its expected result, in
688 s.

Then, in the same checkout and on the same database, the release bars
(72 minutes, its last half hour beside the own checks above):

::

    signoff run signoff/dpd.toml --release -j 8 --out build/release

    PASS  slack        36 of 36 items passed, 182 s
    PASS  lvs          11 of 11 items passed, 1381 s
    PASS  routing      6 of 6 items passed, 1669 s
    FAIL  drc          3 of 4 items passed, 1885 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: TopMetal2 belongs to the chip ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 2426 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 30 passed; failed: drc; not applicable: lock, frozen, levels

Under the release bars nothing may be open, so the pending TM2.c item
fails ``drc`` and the verdict is SIGNOFF FAIL. Release 1.1 is therefore not
signed off by the command: every other check passed, and the record's 25
figures equal the whole run's. ``drc`` left out the kit's extra rules, as
the command does at a release of over 10,000 cells (its note). The one
failing item is the layer that the block leaves to the chip; filling
TopMetal2 inside the block would take the chip's layer, which the
requirements give to the chip.

``make handoff`` then gathered the hand-off set from ``8_fill`` in the same
checkout, with its ``SHA256SUMS`` (under a minute, the views and SPEF being
built already). ``dpd.lef`` (``2ce632bfb2ee1d6f``), the three Liberty views
(slow ``c8932e7233dee5a1``) and the pin order equal the committed copies in
``views/`` byte for byte, and equal those of the earlier run of
``6d9719b``. ``dpd.gds`` (``98b90401c0c0fcbe``) differs from that run's
(``b178f36eb367b1b0``). The GDS records the date of writing in its library
and cell headers, and the two ``8_fill.gds`` files of that run and the
working build differed only there; the earlier run's files are gone, so
these two were not compared byte by byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, slow
     - +0.502 ns
     - +0.502 ns
   * - hold, func, fast
     - +0.038 ns
     - +0.042 ns
   * - setup, shift, slow / hold, shift, fast
     - +1.026 / +0.038 ns
     - +1.026 / +0.042 ns
   * - clock-pin slew, typical
     - 84.6 ps
     - 84.6 ps
   * - port skew, core_clk, slow
     - 0.137 ns
     - 0.137 ns
   * - clock skew over every sink, core_clk, slow (own check)
     - 0.327 ns
     - 0.328 ns
   * - IR drop, worst rail
     - 0.028%
     - 0.027%
   * - power on the workload, typical
     - 19.43 mW
     - 19.48 mW
   * - cell area (the command's count)
     - 916,689 um2
     - 916,787 um2
   * - timed / excepted endpoints
     - 26,497 / 6,654
     - 26,497 / 6,654
   * - mutants all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - density, block alone (kit's deck)
     - not run in sign-off; Activ 34.19%, Metal1 to Metal5 13.83% to 27.13%
     - every rule passes but TM2.c; Activ 38.63%, Metal1 to Metal5 37.26% to
       48.82% (fill stage report)
   * - density across the seam of two copies (own check)
     - not run
     - passes; Activ 38.62% to 40.21%, Metal1 to Metal5 38.00% to 53.97%

Not run: any check of four instances in a row, which the integration
notes leave to the chip.

