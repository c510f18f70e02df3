Sign-off of dpd32
=================

The whole sign-off of the 32-bin level on its filled database (``8_fill``),
built from the frozen RTL of ``0cfa19d`` with the flow of the commits named
below, on 8 threads. This is a working build, not the release run: the
release asks for a clean checkout with an empty build folder, which was not
run at these commits.

Fill
----

``make fill LEVEL=dpd32`` on the ECO round's database
(``reports/8_fill_density.txt`` of the build of ``183fdbe``):

::

    die 2228.64 x 1485.76 um
    Metal1: 38.18% before fill, 39.86% after, short of the 45% aim: no free area left
    Metal2: 14.14% before fill, 36.53% after, short of the 45% aim: no free area left
    Metal3: 18.52% before fill, 37.33% after, short of the 45% aim: no free area left
    Metal4: 14.67% before fill, 46.80% after
    Metal5: 17.80% before fill, 39.95% after, short of the 45% aim: no free area left
    Activ: 38.64% before fill, 38.99% after
    GatPoly: 23.90% before fill, 23.92% after

(excerpt: the counts of fill squares and the step times are left out). As
at 8 bins, Activ and Metal1, Metal2, Metal3 and Metal5 stay short of the
45% aim, and the kit's density rules pass at these figures.

First whole run (database of ``c1f6c3e``)
-----------------------------------------

``make signoff LEVEL=dpd32 THREADS=7`` at ``a1475fb`` (configuration with
the views and faults of ``dpd32``), 84 minutes:

::

    FAIL  electrical   13 of 19 items passed, 178 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_cap0.pin_clk/X 16 (at most 8)
            (the same item at typical and fast, and in shift mode)
    FAIL  clocks       14 of 16 items passed, 284 s
            fail slew/func/typ_1p20V_25C: 151.72 ps (at most 150), u_core.u_lut_odd.u_sram.read_enable$_DFF_P_/CLK; 2 of 8845 pins over
            fail slew/shift/typ_1p20V_25C: (the same)
    FAIL  drc          3 of 4 items passed, 3077 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1114.32, 742.88) in dpd32
    PASS  faults       9 of 9 items passed, 1943 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpd32: run once with --record, and commit it
    SIGNOFF FAIL dpd32 (not signed off): 28 passed; failed: drc, clocks, electrical, record; not applicable: frozen, levels

(excerpt: the 28 passing checks include rebuilt, bench, slack, power, ir,
lvs, routing, gatesim, rtl and mutants). Its figures: setup slack
+0.15605 ns, hold slack +0.0408 ns, power 36.3 mW in the pulse train, IR
drop 0.039% on VDD and 0.030% on VSS. ``record`` fails on every run
without ``--record`` until the release run writes the level's row.

Causes, read from the database and a probe of the command's typical and
slow SPEF (one corner a session):

- ``clkbuf_0_u_core.u_cap0.pin_clk`` is the root of the tree builder's
  H-tree for the first capture bank's gated clock. Its 73 sinks lie in a
  strip 24 by 1.8 wire units wide, so the tree's second and fourth levels
  were one unit long and got no buffers: the root drove all 16 branch
  buffers (``5_cts.log``, CTS-0027 to CTS-0035 for that net).
- ``clkbuf_4_15__f_core_clk_regs`` and ``clkbuf_4_2__f_core_clk_regs``
  (``sg13g2_buf_16``) drive leaf nets of the few free registers, 196 fF and
  224 fF at typical for five and four pins spread far apart. The far pins
  read 151.7 and 151.5 ps at typical (190.3 and 190.1 ps at slow) and
  140.1 ps (182.4 ps at slow) on the other net. The next pins read 112 ps
  at typical.

The ECO round (``183fdbe``) now gives each clock net over the fanout limit
of 8 (antenna diodes not counted, as the command counts them) or with a
sink over 0.17 ns of slew at slow a twin of its buffer, splitting the
loads at their median along the longer side of their spread, and reads the
extraction again. On ``dpd32`` it twinned three buffers
(``logs/7_eco.log``):

::

    clkbuf_0_u_core.u_cap0.pin_clk (fanout 16): 8 loads kept, 8 to clock_twin_1
    clkbuf_4_2__f_core_clk_regs (slew 0.184 ns at u_core.u_droop.g_wide.sum_load$_DFF_PN0_/CLK): 2 loads kept, 2 to clock_twin_2
    clkbuf_4_15__f_core_clk_regs (slew 0.189 ns at u_core.u_lut_odd.u_sram.output_load$_DFF_P_/CLK): 3 loads kept, 2 to clock_twin_3
    3 clock buffers twinned

On ``dpd`` it twinned none, and its round's ``7_eco.def`` equals release
1.2's byte for byte (``make eco LEVEL=dpd THREADS=6`` on a copy of the
rebuilt ``6_final``). The round's database of ``dpd32``, by the flow's
extraction: setup +0.153 ns, slow hold +0.144 ns, fast hold +0.041 ns
(below the round's 0.05 ns margin, as before), 82,194 cells, 58.45%
utilization; core_clk at slow 7,924 sinks, insertion 2.668 ns, skew
0.382 ns (2.617 and 0.331 ns before the twins).

Database with the twins (``183fdbe``)
-------------------------------------

``make views LEVEL=dpd32 THREADS=2`` at ``a0fceb3`` ran the command's
extraction on this database and wrote its views, and ``make
check-clock-tree LEVEL=dpd32`` read that extraction one corner a session:

::

    clock     corner     pins  mem     min    mean     max    skew
    core_clk  slow       7924    8   2.287   2.453   2.668   0.382
    ring_clk  slow        929    0   1.275   1.384   1.428   0.153
    CLOCK TREE PASS

so core_clk's insertion at slow is 2.668 ns on the command's extraction
too, 32 ps inside the 2.7 ns limit. The two failing checks of the first
run, alone (``signoff run signoff/dpd32.toml -D layout=8_fill -j 1 --only
electrical,clocks --out build/dpd32-ec``):

::

    PASS  electrical   19 of 19 items passed, 576 s
    PASS  clocks       16 of 16 items passed, 797 s
    SIGNOFF PARTIAL dpd32 (not signed off): 2 passed; ...

Its worst clock-pin slew is 111.6 ps (151.7 ps before the twins) and its
clock skew 0.379 ns. The views of this database are committed in
``5daa0ee``; they differ from those of ``a1475fb`` in the timing views and
the source commit line, and not in the abstract or the pin order beyond
that line.

Clean build
-----------

A clean clone of ``c1f6c3e`` with an empty build folder (``make views
build/dpd32/layout.png LEVEL=dpd32 THREADS=8``) reached ``6_final`` in
about 100 minutes and was stopped in its ECO round, since the round's
script changed. Its stages up to placement equal the working build's
reports; its clock tree stage did not: the same tree, then arrivals 1 to
2 ps apart at the trial global routes of the group balance step
(``5_cts.log``: ``u_core.u_adapt_gate.u_gate`` leads by 0.178 ns against
0.176 ns, and ``u_cap0``'s gate at 0.060 ns falls on the other side of the
step's 0.06 ns threshold), so one more or one fewer balance buffer, and
global route slack of -0.141 ns against -0.170 ns. Both runs had the same
stage inputs by their stamps and the same thread count. The cause was not
traced.

The release build (a clean clone of ``a0fceb3``, ``make views
build/dpd32/layout.png LEVEL=dpd32 THREADS=10``, record
``release_1_3.rst``) did repeat the working build: its ``5_cts.odb``,
``6_final.def``, ``7_eco.def``, ``8_fill.def``, ``8_fill.odb``, layout
picture and five views equal the working build's byte for byte. Why the
build of ``c1f6c3e`` differed at the clock tree stage is still not known,
so a rebuild is compared with the committed views by every whole run
(``rebuilt``).
