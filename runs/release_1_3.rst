Release 1.3
===========

Release 1.3 adds the 32-bin level ``dpd32``: the same RTL with
``TIME_BINS`` 32 set in its top, two-port 512x32 table banks
(``RM_IHPSG13_2P_512x32_c2_bm_bist``), its own outline, pins and sign-off
configuration, built by the same flow scripts into ``build/dpd32``. Its
release is the filled database ``8_fill`` built from commit ``a0fceb3``
(sources of ``183fdbe``) in a clean checkout with an empty build folder,
and judged at ``5daa0ee``, which adds the views of that database.
``dpd`` stays as released in 1.2 (record ``release_1_2.rst``): its netlist is proved equal to 1.2's, its
rebuild gives 1.2's database, and its whole run at this release ends as
1.2's did (below).

What changed from 1.2
---------------------

- One RTL, two levels (``1ea047d`` to ``0cfa19d``): ``TIME_BINS`` is set in
  each level's top (``dpd`` 8, ``dpd32`` 32), the units take it as a
  parameter, and what only more than 16 bins need (the bin sums loaded from
  a registered running sum, the filter in four groups of eight bins, the
  droop state selected a cycle ahead and the filter abort gated by clock)
  sits in generate blocks that 8 bins do not elaborate. ``make
  check-released-netlist`` proves ``dpd``'s synthesized netlist equal to
  release 1.2's (record ``dpd_two_levels.rst``). The RTL of ``dpd32`` and
  its outline were frozen at ``0cfa19d`` (records ``dpd32_synthesis.rst``,
  ``dpd32_place.rst``).
- Bench (``0aca115`` to ``a005441``): one bench serves both tops, with the
  design under test ``dut`` chosen by a define and a pin-recording model of
  the 512x32 two-port macro; the scan shift and four-state scripts take
  ``--top``; ``model/gen_cases.py --time-bins 32`` writes the 32-bin cases
  into ``tests/cases/dpd32`` with their bin shifts chosen from the count,
  and still writes every 8-bin case byte for byte.
- Flow (``39b96bf`` and later): ``LEVEL`` selects the level's top, design
  file, pin file, outline and sign-off configuration; the scripts are the
  same for both. The ECO round times the nets it changes from placement
  trees on ``dpd32`` (``4ce2c53``) and twins each clock buffer over the
  fanout limit of 8 or with a sink slew over 0.17 ns at slow
  (``183fdbe``); on ``dpd`` it twins none and writes 1.2's ``7_eco.def``
  byte for byte.
- Proofs (``a66f3e9`` to ``1dcac1c``): ``make formal`` proves the 32-bin
  mutant survivors and runs the whole-block flush proof on ``dpd32`` too.
- Views: ``views/`` holds ``dpd32``'s abstract, three Liberty views and pin
  order beside ``dpd``'s, and every whole run compares them with the
  rebuild. ``dpd``'s views now name the sources' commit ``183fdbe`` and
  differ from 1.2's in that line only.

Release run of ``dpd32``
------------------------

A fresh clone of ``a0fceb3`` (sources of ``183fdbe``) with an empty build
folder. The flow and the views first, on 10 threads (134 minutes):

::

    make views build/dpd32/layout.png LEVEL=dpd32 THREADS=10

Its ECO round twinned the same three clock buffers as the working build
(``logs/7_eco.log``: ``clkbuf_0_u_core.u_cap0.pin_clk`` for its fanout of
16, ``clkbuf_4_2__f_core_clk_regs`` and ``clkbuf_4_15__f_core_clk_regs``
for sink slews of 0.184 and 0.189 ns at slow). It wrote ``7_eco.odb``
(SHA-256 ``7692b6756f2aff11``), ``8_fill_cells.odb`` (``fd794e4bc18056f2``),
``8_fill.odb`` (``75073954da0ca6b2``) and ``8_fill.gds``
(``e5c8698a6d9d7ab6``). ``5_cts.odb``, ``6_final.def``, ``7_eco.def``,
``8_fill.def``, ``8_fill.odb``, the layout picture and the five views equal
the working build's of ``183fdbe`` byte for byte, so the views committed in
``5daa0ee`` are this build's. The fill stage's report:

::

    Metal1: 38.18% before fill, 39.86% after, short of the 45% aim: no free area left
    Metal2: 14.14% before fill, 36.53% after, short of the 45% aim: no free area left
    Metal3: 18.52% before fill, 37.33% after, short of the 45% aim: no free area left
    Metal4: 14.67% before fill, 46.80% after
    Metal5: 17.80% before fill, 39.95% after, short of the 45% aim: no free area left
    Activ: 38.64% before fill, 38.99% after
    GatPoly: 23.90% before fill, 23.92% after

(excerpt: the counts of fill squares and the step times are left out).
Then, after ``git pull`` of ``5daa0ee`` (views only), in the same checkout
(125 minutes on 14 threads: 101 for the sign-off run, then the own
checks, power cases and strap currents; every flow stage was up to date):

::

    make signoff LEVEL=dpd32 SIGNOFF_FLAGS=--record THREADS=14

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 427 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  routing      6 of 6 items passed, 1011 s
    PASS  lvs          11 of 11 items passed, 1098 s
    OPEN  drc          3 of 4 items passed, 3601 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1114.32, 742.88) in dpd32 [open: tool: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 2023 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dpd32 (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

(excerpt: the other passing checks are lock, design, size, structure,
antenna, placement, crossings, equiv, macros, parasitics, corners, grid,
constrained, sdc and exceptions). The only failing item is TM2.c, the
pending 'tool:' row of ``dpd32``; the TM2.c row was tried again on
``signoff`` 1.6d at this run and still reads 0% for the block alone. The
two checks that failed the first run pass: no clock buffer drives more
than 8 loads, and the worst clock-pin slew at typical is 111.6 ps. The
record wrote ``dpd32``'s first 23 rows of ``runs/signoff.csv``.

The own checks that ``make signoff`` runs after the whole sign-off:

::

    FLOORPLAN CHECK PASS     52.99% at the floorplan; 124 pins, 17 west and east pairs at equal offsets; 8 chains, 8845 scan flops
    FOUR-STATE PASS          3182 core and 277 ring samples to 14177 ns, 1024 drive samples, no unknown output
    CLOCK TREE PASS          core_clk slow: 7924 pins (8 memory), insertion 2.287 to 2.668 ns, skew 0.382 ns
    LIBERTY PASS             worst difference 0.8 ps at slow and typical, 0.7 ps at fast
    ABUTMENT PASS            tbus setup +4.834 ns (slow); hold tbus +0.914, ring data +0.904, ring frame +0.816 ns (fast)
    ABUTMENT DRC PASS        within 10 um of the seam: 0 markers that only the pair has
    ABUTMENT DENSITY PASS    seam windows Activ 37.92% to 40.40%, Metal1 to Metal5 35.08% to 52.01%
    SCAN SHIFT PASS          8 of 8 chains (7 of 1,130 to 1,131 flops on core_clk, 929 on ring_clk)
    LEF PASS                 die, 126 pins, 111 TopMetal1 straps; chip layer: nothing on TopMetal2 (134/*) in LEF or GDS

The eight ``metal1_pin_Offgrid`` notes of the seam DRC lie inside the kit's
single-port SRAMs of the east copy, as at 8 bins (record
``seam_markers.rst``).

Then ``make power-cases`` and ``power_parts.py`` on the three runs:

::

    pulse train  power 36.347 mW: clock 9.959, sequential 10.508, combinational 6.430, macro 9.449, leakage 0.083 mW
    idle         power 4.921 mW: clock 3.828, sequential 0.736, combinational 0.355, macro 0.001, leakage 0.083 mW
    workload     power 6.242 mW: clock 4.222, sequential 1.283, combinational 0.691, macro 0.046, leakage 0.083 mW
    registers behind a clock gate: 8613 of 8857 (97.2%)

and ``make strap-currents``:

::

    VDD: 56 straps, 11378 TopVia1 cuts, 0.227 mA (x = 14.32 um) to 1.021 mA (x = 1854.32 um), total 30.235 mA
    VSS: 55 straps, 11123 TopVia1 cuts, 0.247 mA (x = 1274.32 um) to 1.001 mA (x = 1674.32 um), total 30.236 mA
    power 36.347 mW at 1.2 V: 30.289 mA a rail
    STRAP CURRENTS PASS

Release bars
------------

In the same checkout and on the same database, started while the whole
run was in its DRC and ending after its record was written (59 minutes):

::

    signoff run signoff/dpd32.toml --release -D layout=8_fill -j 10 --out build/release

    PASS  lvs          11 of 11 items passed, 1090 s
    PASS  rtl          7 of 7 items passed, 1214 s
    FAIL  drc          3 of 4 items passed, 1559 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1114.32, 742.88) in dpd32 [open: tool: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1968 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dpd32 (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

(excerpt: the other 26 checks passed as in the whole run). Under the
release bars nothing may be open, so the pending TM2.c item fails ``drc``
and the verdict is SIGNOFF FAIL, as for ``dpd`` at releases 1.1 and 1.2.
Release 1.3 is therefore not signed off by the command: every other check
passed, and the record's 25 figures lie within 2% of the whole run's.
``drc`` left out the kit's extra rules, as the command does at a release of
over 10,000 cells (its note), and the fault copies lack 38 built files of
over 1 MB, since the project is over 3 GB (its note); all nine faults still
failed their checks.

Notes of both runs that limit what was judged: ``rtl`` compares the RTL
with the netlist only with ``scan_en`` and ``scan_mode`` at 0 and leaves
out ``scan_out``, and 18 of its 27,948 compare points
(``u_bridge.u_mem_queue.storage``) rest on 20,000 random cycles rather than
a proof (17 of 19,586 on ``dpd`` at ``5daa0ee``); LVS takes the kit's
SRAMs as black boxes; power counts no glitches, since the activity comes
from a simulation without cell delays.

``make handoff LEVEL=dpd32`` then gathered the hand-off set from ``8_fill``
in the same checkout, with its ``SHA256SUMS``: ``dpd32.gds``
(``e5c8698a6d9d7ab6``), ``dpd32.lef`` (``23276327d4ed18a1``), the three
Liberty views (slow ``6580fa50d98f1845``), netlist, the command's SPEF at
three corners, the SDC of ``func`` and ``shift`` at each corner and the pin
order; the abstract, the Liberty views and the pin order equal the
committed copies in ``views/``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``dpd`` (release 1.2)
     - ``dpd32`` (release 1.3)
   * - logic cells / flops (the command's count)
     - at most 110,000 cells for ``dpd32``
     - 46,832 / 6,058
     - 62,846 / 8,845
   * - die
     - goal of each level
     - 1,946.88 x 1,297.92 um
     - 2,228.64 x 1,485.76 um (3,311,224 um2)
   * - utilization at the floorplan / final
     - 53% at the floorplan
     - 53.02% / 57.2%
     - 52.99% / 58.48%
   * - setup, func, slow
     - slack at least 0
     - +0.636 ns
     - +0.153 ns
   * - hold, func, fast
     - slack at least 0
     - +0.052 ns
     - +0.041 ns
   * - setup, shift, slow / hold, shift, fast
     - slack at least 0
     - +1.175 / +0.052 ns
     - +0.805 / +0.050 ns
   * - clock-pin slew, typical
     - at most 150 ps
     - 88.2 ps
     - 111.6 ps
   * - port skew, core_clk, slow
     - at most 0.5 ns
     - 0.101 ns
     - 0.109 ns
   * - clock insertion over every sink, core_clk, slow (own check)
     - at most 2.7 ns
     - 2.049 to 2.317 ns
     - 2.287 to 2.668 ns
   * - clock skew over every sink, core_clk, slow (own check)
     - at most 0.6 ns
     - 0.268 ns
     - 0.382 ns
   * - static IR drop, VDD / VSS, at the pulse train's power
     - at most 3%
     - 0.034% / 0.017%
     - 0.039% / 0.030%
   * - power, typical: pulse train / idle / older workload
     - 
     - 36.785 / 3.871 / 6.075 mW
     - 36.347 / 4.921 / 6.242 mW
   * - registers behind a clock gate
     - 
     - 96.1%
     - 97.2%
   * - update after the last capture sample, all bins
     - N + 32 x TIME_BINS + 128
     - 1,211 of 1,408 cycles
     - 1,619 of 2,176 cycles
   * - throughput / drive latency
     - 1 cycle per sample / at most 15, fixed
     - 1.0 / 14, spread 0
     - 1.0 / 14, spread 0
   * - coverage lines / branches
     - at least 90%
     - 99.7% / 98.9%
     - 99.73% / 98.94%
   * - mutants all / control
     - at least 85% / 70%
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - faults planted
     - each fails its check
     - 9 of 9
     - 9 of 9
   * - density across the seam of two copies (own check)
     - 25-65% Activ, 25-75% metal
     - Activ 38.53% to 40.19%, Metal1 to Metal5 38.61% to 53.73%
     - Activ 37.92% to 40.40%, Metal1 to Metal5 35.08% to 52.01%

The ``dpd`` column is release 1.2's record, which its whole run at
``5daa0ee`` repeats. Listed misses of ``dpd32``: fast hold is +0.041 ns in
``func``, below the ECO round's 0.05 ns margin, so that margin is not
carried to sign-off at this level (+0.050 ns in ``shift``); fill leaves
Activ and Metal1, Metal2, Metal3 and Metal5 short of the 45% aim, as at 8
bins; core_clk's insertion at slow is 32 ps inside its limit, short of the
plan's 2.4 ns aim. Not run: any check of four instances in a row, which the
integration notes leave to the chip, and ``make fill-timing`` on ``dpd32``.

``dpd`` at this release
-----------------------

``dpd``'s database was built again on the two-level flow (record
``dpd_two_levels.rst``). The ECO round of ``183fdbe`` twins no clock buffer
on it: run on a copy of the rebuilt ``6_final``, it wrote a ``7_eco.odb``
equal byte for byte to the working build's, whose ``7_eco.def`` equals
release 1.2's, so the stage stamp of ``build/dpd/7_eco.odb`` was written for
the new script rather than running the round a second time. ``make views
LEVEL=dpd THREADS=3`` then ran the command's extraction on ``8_fill`` and
wrote the five views, which differ from the committed ones in the source
commit line alone (now ``183fdbe``); they are committed in ``5daa0ee``.

``make signoff LEVEL=dpd THREADS=4`` at ``5daa0ee`` (93 minutes, beside the
release build of ``dpd32``):

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  power        4 of 4 items passed, 1819 s
    PASS  ir           2 of 2 items passed, 2487 s
    PASS  lvs          11 of 11 items passed, 2692 s
    OPEN  drc          3 of 4 items passed, 2822 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2883 s
    PASS  faults       9 of 9 items passed, 1481 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN dpd (not signed off): 31 passed; open: drc; not applicable: frozen, levels

(excerpt: the other 22 checks passed). The record's 25 figures lie within
2% of release 1.2's row; the figures read from the run's ``report.json``
equal release 1.2's: setup +0.635637 ns, fast hold +0.05186 ns, 36.785 mW
in the pulse train, IR drop 0.034%. The own checks, ``make power-cases``
and the strap currents that follow in the same target passed with release
1.2's figures: clock insertion 2.049 to 2.317 ns and skew 0.268 ns at slow,
Liberty against flat timing within 0.8 ps, 8 of 8 chains shifted, idle
3.871 mW and older workload 6.075 mW, 30.612 mA over each rail's straps.

Rebuild of ``dpd`` on a replaced machine
----------------------------------------

The build folder of a new machine was empty. ``make fill LEVEL=dpd
THREADS=12`` at ``26aec97`` built every stage to ``8_fill`` in 50 minutes,
and ``make views LEVEL=dpd THREADS=6`` then ran the command's extraction and
wrote the views. The layout picture and the five views equal the committed
ones byte for byte (``cmp``, ``diff``), so the rebuild repeats release 1.2's
layout on this machine.

TopMetal2 density was tried again on that ``8_fill`` with ``signoff`` 1.6d,
the installed version:

::

    signoff run signoff/dpd.toml -D layout=8_fill -j 8 --only drc --out build/tm2_retry

    OPEN  drc          3 of 4 items passed, 1806 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: tool: ...]
    SIGNOFF PARTIAL dpd (not signed off): 0 passed; open: drc; not run: lock, design, ...

The density run still takes TM2.c for the block alone, so the pending row
stands. ``dpd32`` was not rebuilt, and no whole run was made on this
machine.
