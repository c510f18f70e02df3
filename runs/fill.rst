Fill, timing with fill, and density in sign-off
===============================================

Release 1.0 carried fill on TopMetal1 only, and the kit's density rules,
run on it apart from sign-off, failed: Activ 34.19%, Metal1 to Metal5
13.83% to 27.13% against the kit's 35% minimum. This record covers the fill
stage that release 1.1 adds, what fill does to timing, and density in
sign-off and across the seam of two abutted copies.

The kit's figures (its density deck and the rule values beside it, and its
layout rules, sections 5.6, 5.9 and 5.18): Activ 35% to 55% over the block
and 25% to 65% in any 800 x 800 um window; GatPoly at least 15%; Metal1 to
Metal5 35% to 60% over the block and 25% to 75% in any window; TopMetal1
25% to 70%. Fill shapes: Activ:filler 1.0 to 5.0 um wide, 0.42 um from
Activ, 1.1 um from GatPoly and Cont, 1.0 um from NWell; GatPoly:filler
0.7 to 5.0 um wide, 0.8 um apart, 1.1 um from Activ, GatPoly, Cont and the
implants; Metal(n):filler 1.0 to 5.0 um wide, 0.42 um apart and 0.42 um
from drawn metal.

The fill stage
--------------

``make fill`` builds ``8_fill`` from the ECO round's ``7_eco`` in four
steps, each redone only when its inputs' content changes:

1. ``flow/scripts/fill_cells.tcl``: the rows hold cells from end to end, so
   Activ and GatPoly can only come from cells there. A fill cell is 37%
   Activ, the kit's eight-site decap cell 50%. Every run of fill cells six
   sites or longer gets decap cells inside it, one fill cell kept at each
   end so that no decap cell abuts a logic cell (beside some of them its
   Metal1 breaks the kit's M1.b). The router keeps signals off Metal1, so
   no wire lies under a new cell. It also writes the clock nets' wires.
2. The database is streamed to GDS, and ``flow/scripts/fill_shapes.py``
   draws the fill on it with KLayout. Metal1 to Metal5: 0.42 um from the
   layer's metal, 1.0 um from clock wires (so the clock's load moves
   little), 0.42 um between fill squares, nothing inside the SRAMs or their
   10 um halo, nothing in a pin window of the abstract (the pin grown by its
   layer's spacing) or within 0.42 um of one, nothing within 0.5 um of the
   die edge (at least half of the 0.42 um fill spacing, so that two abutted
   copies keep that spacing across the seam). Squares of 3.0 um go first,
   then 3.0 x 1.0 um bars along the layer's routing direction, then 1.0 um
   squares, each round letting every free polygon take its own origin. Each
   layer aims at 45%, near the middle of its range; a layer that passes the
   aim at the densest spacing is tried at sparser ones and keeps the last
   that still passes it. Activ (3.4 um squares at 1.6 um, the kit's own
   pattern) and GatPoly (1.4 um squares at 0.8 um) fill go where no cell
   stands, since fill on a device layer may not lie over a cell: the band
   between the core and the die edge, and any gap outside the halo.
3. ``flow/scripts/fill.tcl`` puts the Metal1 to Metal5 fill in the database
   as fill, so that the sign-off routing trace checks it for shorts with
   every wire, pin and obstruction, and streams the GDS from it. The
   netlist leaves out fill and decap cells.
4. ``flow/scripts/merge_fill.py`` adds the Activ and GatPoly fill to the
   streamed GDS's top cell. The database has no Activ or GatPoly layer, so
   that fill exists in the GDS alone.

TopMetal1 keeps the routed stage's own fill between the straps, and
nothing is drawn on TopMetal2, which belongs to the chip.

Run: ``make fill THREADS=8`` at commit ``9934763``, on the ``7_eco`` of
``bc847df``, 15 minutes; the release 1.1 run rebuilt it from an empty build
folder (record ``release_1_1.rst``). The stage's report
(``build/dpd/reports/8_fill_density.txt``), densities over the block as the
kit's deck counts them (drawn, mask and filler datatypes):

::

    57712 sg13g2_decap_8 cells placed
    10217 sg13g2_decap_4 cells placed
    Metal1: 38.00% before fill, 39.71% after, 25854 fill squares at 0.42 um spacing, 0 too close taken out, short of the 45% aim: no free area left
    Metal2: 14.00% before fill, 37.26% after, 162216 fill squares at 0.42 um spacing, 220 too close taken out, short of the 45% aim: no free area left
    Metal3: 17.71% before fill, 38.72% after, 130740 fill squares at 0.42 um spacing, 200 too close taken out, short of the 45% aim: no free area left
    Metal4: 13.83% before fill, 48.82% after, 175249 fill squares at 0.42 um spacing, 70 too close taken out
    Metal5: 15.97% before fill, 41.52% after, 129827 fill squares at 0.42 um spacing, 6 too close taken out, short of the 45% aim: no free area left
    Activ: 38.25% before fill, 38.63% after, 819 fill squares, 0 too close taken out
    GatPoly: 23.93% before fill, 23.98% after, 617 fill squares, 0 too close taken out

The "before" figures count the decap cells: without them Activ was 34.19%
and Metal1 27.12% (``7_eco``). The netlist of ``8_fill`` equals that of
``7_eco`` line for line.

Where the aim was missed, and why:

- Metal2, Metal3 and Metal5 end between 37.3% and 41.5%, above the 35%
  minimum but short of the 45% aim. What is left between the signal wires
  after 0.42 um of clearance is too narrow for a 1.0 um square: on Metal2,
  two vertical wires must stand five tracks (2.4 um) apart for a square to
  fit between them. Keeping 0.6 um from metal in place of 0.42 left 5 to 7
  points less free area on each of these layers in a trial on the release
  1.0 database, so the rule's value is used.
- Metal1 gains only 1.7 points: the rows are the cells' Metal1 and the
  follow-pin rails.
- Activ ends at 38.63%, three points above the minimum. The decap cells
  give 4.1 points; fill on Activ may not lie over a cell, and outside the
  rows only the band around the core and a few gaps are free of the SRAMs'
  halo. A higher Activ density would need fill cells with Activ in the
  rows, which the kit does not have.

The first whole run with density on this fill (sign-off, working build,
stopped after its ``drc`` check) passed every density rule but TopMetal2's,
and failed the fill-to-fill spacing in 282 places:

::

    FAIL  drc          3 of 8 items passed, 2135 s
            fail rule/M2Fil.b: 122 of 'Min. Metal2:filler space = 0.42' at (1639.54, 645.96) in dpd, ...
            fail rule/M3Fil.b: 118 of 'Min. Metal3:filler space = 0.42' ...
            fail rule/M4Fil.b: 39 of 'Min. Metal4:filler space = 0.42' ...
            fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42' ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]

At (1639.54, 645.96) two 1.0 x 3.0 um Metal2 bars stood 0.36 um apart: each
came from its own origin, in neighbouring free polygons. The script now
takes out every square closer than its spacing to another one, and stops
if any remain (commit ``9934763``): 220, 200, 70 and 6 squares on Metal2
to Metal5, the counts in the report above.

A trial of the script showed that KLayout gives wrong areas for a region
filled by ``insert()`` from a recursive iterator and then merged: Metal1 read
46.79% where the same shapes, taken through a boolean with the die, gave
38.00%. The script now builds regions from the iterator and takes every
density through a boolean with the die; the keep-outs, which are booleans,
were equal either way.

Timing with fill
----------------

Does the extraction count the fill? Two runs on the same nets, with and
without fill:

- The flow's extraction (``extract_parasitics`` with the platform's rules):
  the ``7_eco`` database with its 9,408 TopMetal1 fill squares and again
  with them destroyed gave SPEF files that differ only in their date line.
  On ``8_fill``, with 623,000 Metal1 to Metal5 fill rectangles, the stage's
  report gives the same slack as ``7_eco`` to the picosecond.
- The command's extraction (``signoff run ... --only parasitics``) of
  ``7_eco`` and of ``8_fill``: all 59,789 nets carry the same total
  capacitance at the slow corner. Net ``net19788`` (a signal net on Metal2
  and Metal3, the net whose capacitance grows most when fill is tied, see
  below) carries 0.118695 pF (before the corner factor) in both.

Neither extraction counts fill: it is neither floating nor tied there, it
is left out. Sign-off timing is therefore the timing of the layout without
its fill. ``make fill-timing`` (``flow/scripts/fill_timing.tcl``) bounds
what the fill can add: it extracts ``8_fill`` as built, then turns every
fill rectangle into a wire of a ground net, which the extractor does count,
and extracts again, each at slow and fast with the command's factors. Tied
fill is the upper bound; floating fill couples through the fill in series
and adds less. Run with the script of commit ``d2e90b7`` (the first try stopped at a
wrong call), 7 minutes on 4 threads:

::

    8_fill_floating (fill as built, not counted)   slow setup +0.502 ns, slow hold +0.215 ns, fast hold +0.052 ns
    8_fill_tied     (every fill rectangle grounded) slow setup +0.206 ns, slow hold +0.204 ns, fast hold +0.051 ns

    net capacitance at slow, 59,791 nets: 911.7 pF floating, 973.4 pF tied; median rise 2.7%, mean 4.2%
    net19788  floating 138.61 fF  tied 210.11 fF
    net20297  floating 357.26 fF  tied 426.19 fF

Worst paths, floating against tied:

- Setup, ``core_clk``: ``u_core.u_droop.g_bin[3].filter_q[22]`` at
  +0.50 ns floating; ``u_core.u_lut_odd.u_sram.write_word[31]`` at
  +0.21 ns tied (the same endpoint leads the path-delay group, +0.42 ns).
- Hold, ``core_clk``: ``u_core.u_droop.g_bin[6].sum_i[3]`` and
  ``sum_i[7]`` scan inputs at +0.05 ns floating;
  ``u_core.u_droop.average_i[15]`` at +0.05 ns tied (fast +0.051 ns).

In the flow's timing, setup and hold stay above the round's margins
(0.1 ns setup, 0.05 ns hold) with every fill rectangle tied to ground, and
fill moves the worst fast hold by 1 ps. Since that upper bound passes, the
ECO round was not run again on a filled layout and no fill was cleared
around changed nets. Two limits stand. The study ran in the flow's
sessions, which time port paths at fast 19 ps easier than sign-off does
(record ``eco_hold.rst``), so sign-off's +0.042 ns fast hold on ``fb_q``
port paths was not timed with tied fill. And sign-off cannot see the real,
floating share of the 0.296 ns of setup that tied fill takes: it lies
between none and all of it. Both are listed as open.

Density in sign-off and at the seam
-----------------------------------

The sign-off configuration now sets ``[decks] density = true``, so every
whole run judges the block against the kit's density deck. TopMetal2 is the
chip's (requirements, Layers): the block draws nothing on it and fails
TM2.c (0% against 25%), which stands in ``signoff/pending`` with that
reason.

On the fill of ``9934763``, ``signoff run signoff/dpd.toml -D
layout=8_fill -j 4 --only drc,routing,lvs`` (working build, 37 minutes):

::

    PASS  lvs          11 of 11 items passed, 1201 s
    PASS  routing      6 of 6 items passed, 1478 s
    OPEN  drc          3 of 4 items passed, 2202 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: TopMetal2 belongs to the chip ...]

Every density rule of the block passes but TopMetal2's, the kit's main and
extra rules find nothing, the routing trace finds no short between the
fill in the database and any wire, pin or obstruction, and LVS passes with
the decap cells and the Activ and GatPoly fill. The whole run of release
1.1 is in its record.

The new own check ``make check-abutment-density``
(``scripts/abutment_density.py``) places two copies side by side, runs the
kit's density deck on the pair, fails on any of its markers and says
which windows straddle the seam; TopMetal2 rules are printed and left out.
It also measures each layer in the deck's windows that straddle the seam.
On the unfilled ``7_eco`` GDS it failed, as it must, with 115 markers
(global Activ and Metal1 to Metal5, and windows of M1Fil.h to M5Fil.h,
those across the seam among them; Metal2 down to 9.37% in a window across
the seam). The fault ``seam_fill_gap`` removes every fill shape within
250 um of both side edges, so that the strip along the seam has none, and
must fail it.

On ``8_fill`` of commit ``9934763`` (working build, 3 threads, 13
minutes) the check passed:

::

    note: TM2.c window (0.00, 0.00) to (3893.76, 1297.92) um at 0.00%, over the whole pair: TopMetal2 belongs to the chip, left out
    density deck: 8 rules with markers, 0 failing, 1 on TopMetal2 left out
    Activ: windows across the seam 38.62% to 40.21%
    GatPoly: windows across the seam 23.98% to 26.71%
    Metal1: windows across the seam 39.97% to 41.71%
    Metal2: windows across the seam 38.00% to 41.96%
    Metal3: windows across the seam 39.60% to 43.32%
    Metal4: windows across the seam 47.56% to 53.97%
    Metal5: windows across the seam 43.16% to 50.70%
    TopMetal1: windows across the seam 55.94% to 57.16%
    ABUTMENT DENSITY PASS

Its summary line counted the deck's report categories as "rules with
markers"; commit ``5a0913f`` words it as rules in the report and failing
markers. Every window across the seam lies inside the kit's window range
on every layer.

The fault was tried on a copy of that GDS before the release run. Its
first version cleared only the top cell, where the Activ and GatPoly fill
lies; the database's fill streams into a cell of its own
(``dpd_DEF_FILL``), so the metal fill stayed and the check still passed.
Commit ``6d9719b`` clears both cells. On the planted copy the check then
failed with 17 markers, 14 of them windows across the seam:

::

    FAIL M2.j window (0.00, 0.00) to (3893.76, 1297.92) um at 29.41%, over the whole pair
    FAIL M2Fil.h window (1600.00, 400.00) to (2400.00, 1200.00) um at 18.55%, straddles the seam
    FAIL M3Fil.h window (1600.00, 400.00) to (2400.00, 1200.00) um at 20.09%, straddles the seam
    FAIL M4Fil.h window (1600.00, 400.00) to (2400.00, 1200.00) um at 23.47%, straddles the seam
    FAIL M5Fil.h window (1600.00, 0.00) to (2400.00, 800.00) um at 22.61%, straddles the seam
    density deck: 15 rules in its report, 17 markers failing, 1 on TopMetal2 left out
    ABUTMENT DENSITY FAIL
