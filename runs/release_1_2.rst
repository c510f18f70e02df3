Release 1.2
===========

Release 1.2 is the filled database ``8_fill`` built from commit
``db01e63``. Its RTL is that of ``bc628ee`` and its flow, constraints and
view scripts those of ``4c5d800``; the commits after ``4c5d800`` up to
``db01e63`` changed records, the committed views and the README only.
Release 1.1 (record ``release_1_1.rst``) was built from ``ef22874``, and
release 1.0 (record ``release.rst``) from ``e6905f1`` and judged at
``aaf42bb``; both stay buildable from their commits.

What changed from 1.1
---------------------

- Operating cases (``95d15e3``): ``model/gen_cases.py`` writes
  ``pulse_train`` (four 1,024-sample pulses with adaptation and droop, each
  started 2,447 cycles after the previous one, the shortest interval the
  specification allows) and ``idle`` (60 us with no pulse and no ring
  frame), and still writes every older case byte for byte. The bench's
  twelve runs start with these two; the older workload runs as an extra
  bench of the same top. The whole run measures power over the pulse
  train's four intervals; ``make power-cases`` measures idle and the older
  workload with ``--only power`` (``signoff/dpd_idle.toml``,
  ``signoff/dpd_workload.toml``). ``scripts/power_parts.py`` splits each
  run's clock power by gate, unit and kind (record ``power.rst``).
- TopMetal2 (``49cbc2e``): the pending TM2.c row's reason starts with
  'tool:', and ``make check-lef`` judges every datatype of layer 134, with
  the planted fault ``chip_layer_shape``.
- RTL (``bc628ee``): a clock gate (``sg13g2_slgcp_1``, held open in scan
  shift) on the sequencer, the droop update, each table bank's pipeline,
  each memory wrapper, the memory access port and the crossing's core
  stage, and a wider capture gate; the memories' read and write enables are
  low between accesses. 96.1% of the registers sit behind a gate (72.3% in
  1.1). Pins, function and outline are unchanged; ``make formal`` needed
  two tasks to use multiclock for the gated access port.
- Clock tree (``dba579a``): ``sg13g2_buf_8`` leaves in place of the tree
  builder's ``sg13g2_buf_16`` (record ``clock_tree_power.rst``).
- ECO round (``4c5d800``): its second hold repair learns sign-off's port
  reference register from a session of the fast corner alone and raises its
  hold margin by the difference (record ``eco_hold.rst``).
- Views (``8039ffa``): the abstract and the pin order differ from 1.1's only
  in their first line; the Liberty views' clock-tree arcs are about 0.2 ns
  longer at slow, the port arcs follow the new tree, and the area attribute
  moved from 2,414,110.75 to 2,414,004.75 (record ``power.rst``, Views).
- Strap currents (``81d57cc``, after the build): ``make strap-currents``
  sums each strap's current from the whole run's IR solution.

Release run
-----------

A fresh clone of ``db01e63`` with an empty build folder, on a machine whose
build folder was empty. The flow and the views first, on 8 threads
(74 minutes):

::

    make views build/dpd/layout.png THREADS=8

then, in the same checkout, the sign-off target with the record, whose
sign-off run and own checks took 12 jobs (91 minutes); the thread count of
the flow's stages does not enter here, since every stage was up to date:

::

    make signoff SIGNOFF_FLAGS=--record THREADS=12

The flow built ``7_eco.odb`` (SHA-256 ``9727c3c5a6a551a8``),
``8_fill_cells.odb`` (``15cfd5cff911b29b``) and ``8_fill.odb``
(``b3140f1744664bcc``). The five views it wrote equal the committed copies in
``views/`` byte for byte (``cmp``), and the layout picture equals the
committed ``layout.png`` byte for byte: the clean build repeats the working
build of ``4c5d800``. The whole sign-off:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 290 s
    PASS  power        4 of 4 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 387 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  lvs          11 of 11 items passed, 734 s
    OPEN  drc          3 of 4 items passed, 2266 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: tool: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1388 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dpd (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

(excerpt: the other passing checks are lock, design, size, structure,
antenna, placement, crossings, parasitics, electrical, corners, grid,
constrained, clocks, macros, sdc, exceptions and rtl; ``frozen`` is not
applicable, since the configuration freezes nothing).

``drc`` ran the kit's rules with density on ``signoff`` 1.6d, which the
TM2.c row was tried on again: TopMetal2 density still reads 0% against 25%
for the block alone, with ``routing.top_layer`` Metal5 and
``routing.top_supply_layer`` TopMetal1, so the row stays as a 'tool:' row.
Every other density rule passed. The record moved eight figures in
``runs/signoff.csv`` from release 1.1's: cell area 916,787 to 905,279 um2,
excepted endpoints 6,654 to 6,602, hold 0.042061 to 0.05186 ns, power
19.4804 mW (the older workload) to 36.7847 mW (the pulse train), setup
0.502212 to 0.635637 ns, synthesized cells 97,137 to 97,693, timed
endpoints 26,497 to 26,539, wire length 2.66524e+06 to 2.68043e+06 um.

The own checks that ``make signoff`` runs after the whole sign-off:

::

    FLOORPLAN CHECK PASS     53.02% at the floorplan; 8 chains, 6058 scan flops
    FOUR-STATE PASS          3182 core and 277 ring samples to 14177 ns, no unknown output
    CLOCK TREE PASS          core_clk slow: 5137 pins (8 memory), insertion 2.049 to 2.317 ns, skew 0.268 ns
    LIBERTY PASS             worst difference 0.8 ps at slow and typical, 0.7 ps at fast
    ABUTMENT PASS            tbus setup +4.864 ns (slow); hold tbus +0.617, ring data +0.728, ring frame +0.751 ns (fast)
    ABUTMENT DRC PASS        within 10 um of the seam: 0 markers that only the pair has
    ABUTMENT DENSITY PASS    seam windows Activ 38.53% to 40.19%, Metal1 to Metal5 38.61% to 53.73%
    SCAN SHIFT PASS          8 of 8 chains
    LEF PASS                 chip layer: nothing on TopMetal2 (134/*) in LEF or GDS

Then ``make power-cases`` and ``power_parts.py`` on the three runs:

::

    pulse train  power 36.785 mW: clock 8.828, sequential 10.748, combinational 7.589, macro 9.619, leakage 0.063 mW
    idle         power 3.871 mW: clock 2.894, sequential 0.717, combinational 0.259, macro 0.001, leakage 0.063 mW
    workload     power 6.075 mW: clock 3.467, sequential 1.616, combinational 0.892, macro 0.100, leakage 0.063 mW
    registers behind a clock gate: 5822 of 6061 (96.1%)

These equal the working build's figures in ``power.rst`` to the last
digit. ``make strap-currents`` was not in ``db01e63``'s Makefile;
``scripts/strap_currents.py`` of ``81d57cc`` on the whole run's folder:

::

    VDD: 49 straps, 8530 TopVia1 cuts, 0.183 mA (x = 13.44 um) to 1.078 mA (x = 1333.44 um), total 30.612 mA
    VSS: 48 straps, 8268 TopVia1 cuts, 0.219 mA (x = 33.44 um) to 1.077 mA (x = 1393.44 um), total 30.612 mA
    power 36.785 mW at 1.2 V: 30.654 mA a rail
    STRAP CURRENTS PASS

On a copy of the run's IR folder with the TopVia1 cuts of the VDD strap at
x = 1,333.44 um taken out, it printed ``FAIL VDD: the straps carry 29.534
mA, the run's 36.785 mW at 1.2 V is 30.654 mA (3.65% apart, at most 1%)``
and exited 1.

``make fill-timing THREADS=4`` on the same ``8_fill`` (record
``fill.rst`` for the method):

::

    8_fill_floating (fill as built, not counted)   slow setup +0.636 ns, slow hold +0.189 ns, fast hold +0.053 ns
    8_fill_tied     (every fill rectangle grounded) slow setup +0.229 ns, slow hold +0.208 ns, fast hold +0.059 ns

With every fill rectangle tied to ground, the upper bound, the worst setup
endpoint is ``u_regfile.recip_live[462]`` at +0.23 ns.

``make formal`` in the working copy at ``db01e63`` (2 jobs): exit 0, each of
the sixteen tasks with its expected result, in about 6 minutes.

Release bars
------------

Then, in the same checkout and on the same database, the release bars
(about 43 minutes, beside the own checks and power cases above):

::

    signoff run signoff/dpd.toml --release -j 8 --out build/release

    PASS  slack        36 of 36 items passed, 117 s
    PASS  power        4 of 4 items passed, 382 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  routing      6 of 6 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  lvs          11 of 11 items passed, 852 s
    PASS  rtl          7 of 7 items passed, 877 s
    FAIL  drc          3 of 4 items passed, 1039 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (973.44, 648.96) in dpd [open: tool: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1422 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

(excerpt: the other 24 checks passed as in the whole run). Under the
release bars nothing may be open, so the pending TM2.c item fails ``drc``
and the verdict is SIGNOFF FAIL, as at release 1.1. Release 1.2 is
therefore not signed off by the command: every other check passed, and
the record's 25 figures equal the whole run's. ``drc`` left out the kit's
extra rules, as the command does at a release of over 10,000 cells (its
note), and the fault copies lack 61 built files of over 1 MB, since the
project is over 3 GB (its note); all nine faults still failed their
checks.

``make handoff`` then gathered the hand-off set from ``8_fill`` in the same
checkout, with its ``SHA256SUMS`` (under a minute): ``dpd.lef``
(``a97a4833021aae77``), the three Liberty views (slow
``24f0f4f4f64af9b5``) and the pin order equal the committed copies in
``views/``; ``dpd.gds`` is ``7beac22ea3e741de``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, slow
     - +0.502 ns
     - +0.636 ns
   * - hold, func, fast
     - +0.042 ns
     - +0.052 ns
   * - setup, shift, slow / hold, shift, fast
     - +1.026 / +0.042 ns
     - +1.175 / +0.052 ns
   * - clock-pin slew, typical
     - 84.6 ps
     - 88.2 ps
   * - port skew, core_clk, slow
     - 0.137 ns
     - 0.101 ns
   * - clock insertion over every sink, core_clk, slow (own check)
     - 1.833 to 2.160 ns
     - 2.049 to 2.317 ns
   * - clock skew over every sink, core_clk, slow (own check)
     - 0.328 ns
     - 0.268 ns
   * - IR drop, worst rail, at the sign-off workload's power
     - 0.027% (older workload)
     - 0.034% (pulse train)
   * - power, pulse train, typical
     - 50.455 mW
     - 36.785 mW (-27.1%)
   * - power, idle, typical
     - 17.663 mW
     - 3.871 mW (-78.1%)
   * - power, older workload, typical
     - 19.480 mW
     - 6.075 mW (-68.8%)
   * - cell area (the command's count)
     - 916,787 um2
     - 905,279 um2
   * - timed / excepted endpoints
     - 26,497 / 6,654
     - 26,539 / 6,602
   * - coverage lines / branches
     - 99.7% / 99.2%
     - 99.7% / 98.9%
   * - mutants all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - faults planted
     - 8 of 8 fail their check
     - 9 of 9 fail their check
   * - density, block alone (fill stage report)
     - Activ 38.63%, Metal1 to Metal5 37.26% to 48.82%
     - Activ 38.54%, Metal1 to Metal5 37.30% to 48.57%
   * - density across the seam of two copies (own check)
     - Activ 38.62% to 40.21%, Metal1 to Metal5 38.00% to 53.97%
     - Activ 38.53% to 40.19%, Metal1 to Metal5 38.61% to 53.73%

The release 1.1 power figures are the release 1.1 database measured with
this release's cases (record ``power.rst``, Baseline). Not run: any check
of four instances in a row, which the integration notes leave to the chip.
