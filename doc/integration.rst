Integration notes for the predistorter macro
============================================

The ``dpd`` macro is placed four times in an abutted row on the exciter
chip, one instance for each transmit channel. Every instance is the same
GDS. The chip team takes the GDS, the abstract LEF, the Liberty views at
slow, typical and fast, the final netlist and the pin order, with the SPEF
and SDC beside them, all from ``make handoff`` on the signed-off database.
These notes give what the chip needs to place the row, balance its clock
tree on it, power it and run its scan. The ports and their behaviour are
in the interface specification, and the floorplan and budgets are derived
in the specification.

Figures here come from sign-off run 3 at commit ``5412263``, on the
database that the flow of ``77b908c`` builds, unless a table names another
source. A later whole run replaces them, table cell by table cell. The
sources are named as follows:

- run 3: the sign-off command's report and outputs of that run (record in
  ``runs/``, Third whole sign-off run);
- run 3 database: a query of the database and GDS that run 3 judged;
- run 3 views: the LEF and Liberty views written from that database with
  run 3's own extraction;
- own checks: the project's checks on that database at commit ``2357491``
  (record in ``runs/``, Own checks on the signed-off database).

The row
-------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - item
     - value
     - source
   * - die (instance outline)
     - 1,946.88 x 1,297.92 um
     - run 3
   * - instance pitch along the row
     - 1,946.88 um, equal to the die width, no gap
     - run 3
   * - instance origins, west to east
     - x = 0, 1,946.88, 3,893.76 and 5,840.64 um, same y
     - from the die width
   * - row size
     - 7,787.52 x 1,297.92 um
     - from the die width
   * - orientation
     - R0 for all four
     - own checks
   * - abutted pin pairs
     - 17 (``tbus`` 8, ``ring_*_data`` 8, ``ring_*_frame`` 1), Metal3
     - run 3 database

All four instances use the same GDS in the same orientation, R0, which is
the orientation of the seam DRC below. Each east pin lies at the same
offset and on the same layer as its west partner, so ``tbus_out`` of one
instance meets ``tbus_in`` of its eastern neighbour, and ``ring_out_*``
meets ``ring_in_*``. Each of these pins is a Metal3 shape 0.72 um deep from
the die edge and 0.2 um wide, so the two shapes of a pair touch at the seam
and the connection needs no chip wire. A mirrored instance would put its
west and east pins out of line with its neighbours', so the row must not
mix orientations.

The timing bus enters the row at ``tbus_in`` of the westernmost instance,
driven by the chip's timing generator within the budget below. Every
instance passes the bus through one ``core_clk`` register with no reset, in
reset or not, so the instance at position ``p`` (0 at the west end) sees
the bus ``p`` cycles after the first. Its first drive sample therefore
leaves 14 + ``p`` cycles after the strobe reaches the west end of the row,
on every pulse. ``tbus_out`` of the easternmost instance carries the bus
one cycle after its own input and may be left open.

The register ring enters at ``ring_in_*`` of the westernmost instance from
the ring host and leaves at ``ring_out_*`` of the easternmost, which goes
back to the host. Each instance passes every byte on one ``ring_clk`` cycle
later, in reset too.

``inst_id[1:0]`` is strapped with tie cells at the chip level, a different
value from 0 to 3 on each instance. It selects the instance's channel
enable bit ``tbus[1 + inst_id]``, the frames it takes and its field of the
status byte (interface specification, sections Timing bus and Register
ring). The IDs need not follow the positions along the row, but each is
used once. The strap must not change while either clock runs.

The block checks a pair of instances, not the row of four:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - check of two abutted instances
     - result
     - source
   * - timing bus across the edge, setup, slow
     - +4.950 ns
     - own checks
   * - timing bus across the edge, hold, fast
     - +0.766 ns
     - own checks
   * - ring data across the edge, hold, fast
     - +0.762 ns
     - own checks
   * - ring frame across the edge, hold, fast
     - +0.897 ns
     - own checks
   * - seam DRC of two GDS copies (kit deck)
     - no marker that one copy alone lacks
     - own checks

The abutment timing is taken from the Liberty views with equal latency at
both instances' clock pins and 5% derates. A chip skew between neighbouring
clock pins, the eastern one later, comes off these hold figures.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 36

   * - pin
     - place
     - func
     - shift
     - input load slow / typical / fast (run 3 views)
   * - ``core_clk``
     - south, Metal4, x = 1,013.28 um
     - 8.68 ns
     - 40 ns
     - 117.8 / 110.9 / 104.5 fF
   * - ``ring_clk``
     - south, Metal4, x = 1,016.16 um
     - 50 ns
     - 40 ns
     - 97.3 / 92.6 / 88.3 fF

The input load is the pin's wire and the input of the clock buffer behind
it (an antenna diode and ``sg13g2_buf_16``). The block's constraints drive
each clock pin from ``sg13g2_buf_4``, and run 3 met the clock-pin slew limit
of 150 ps at typical inside the block with 84.3 ps.

``core_clk`` and ``ring_clk`` are asynchronous in functional operation.
Every path between them is a synchronized crossing bounded inside the
block, so the chip needs no phase relation between them, and each is
balanced on its own. Within each clock, the four instances' pins
should see equal latency, as the abutment check assumes. In shift both
clocks run at 25 MHz and no chain crosses between them, so they may come
from one test clock or from two. The scan shift simulation ran
``ring_clk`` 13 ns behind ``core_clk``.

The insertion delay inside the block, from the clock pin to the register
and memory clock pins at the rising edge, is what the chip tree must count
when it balances the instances against the upconverter. The specification's
limits are 2.7 ns of insertion and 0.6 ns of skew at slow.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 46

   * - clock
     - corner
     - min (run 3 views)
     - max (run 3 views)
     - min and max over every register and memory clock pin
   * - ``core_clk``
     - slow
     - 1.612 ns
     - 1.942 ns
     - to come from ``make check-clock-tree`` (insertion min, insertion
       max, slow, extracted); on placement estimates 1.852 and 2.226 ns,
       skew 0.374 ns (own checks)
   * - ``core_clk``
     - typical
     - 1.045 ns
     - 1.257 ns
     - to come from ``make check-clock-tree`` (insertion min, insertion
       max, typical)
   * - ``core_clk``
     - fast
     - 0.741 ns
     - 0.894 ns
     - to come from ``make check-clock-tree`` (insertion min, insertion
       max, fast)
   * - ``ring_clk``
     - slow
     - 1.021 ns
     - 1.060 ns
     - to come from ``make check-clock-tree`` (insertion min, insertion
       max, slow, extracted); on placement estimates 1.238 and 1.286 ns,
       skew 0.048 ns (own checks)
   * - ``ring_clk``
     - typical
     - 0.661 ns
     - 0.703 ns
     - to come from ``make check-clock-tree`` (insertion min, insertion
       max, typical)
   * - ``ring_clk``
     - fast
     - 0.458 ns
     - 0.513 ns
     - to come from ``make check-clock-tree`` (insertion min, insertion
       max, fast)

The view figures are the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs that ``write_timing_model`` gives each clock pin, on the extracted
parasitics, without derates and with an ideal edge at the pin. The sign-off
command, with the constraints' driver at the pin and 5% derates, put the
mean clock arrival at the port registers at 2.019, 1.291 and 0.888 ns for
``core_clk`` and 1.232, 0.790 and 0.535 ns for ``ring_clk`` at slow,
typical and fast (run 3). The port budgets below count from that mean.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - pin
     - place
     - minimum width
     - at the pin
   * - ``core_rst_n``
     - south, Metal4, x = 1,014.72 um
     - four ``core_clk`` cycles (34.72 ns)
     - active low, sampled by two-flop synchronizers, bounded to 8.68 ns
       with no hold check
   * - ``ring_rst_n``
     - south, Metal4, x = 1,017.60 um
     - four ``ring_clk`` cycles (200 ns)
     - active low, sampled by a two-flop synchronizer, bounded to 8.68 ns
       with no hold check

Both clocks must run whenever either reset is asserted. What a reset of
each domain alone does, and when the ring answers RESET, is given in the
interface specification, section Resets. For the chip the main points are
that the timing bus and the ring pass through an instance in reset, so one
instance can be reset alone without breaking the row, and that a core
reset clears ``CONTROL.ENABLE``, so the host must set it again before the
instance takes pulses.

In ``scan_mode`` the reset pins drive the flops' resets directly. Both must
be held high during shift.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - chains
     - ports
     - clock
     - flops in each (own checks)
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 731
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 730
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 929

The eight chains hold all 6,045 registers of the block, and each stays in
one clock domain. Shift runs at 25 MHz on both clocks with ``scan_en`` and
``scan_mode`` at 1 and both resets high. ``scan_en`` selects the scan input
of every flop and enables every clock gate, so all gated clocks run during
shift. ``scan_mode`` hands the flops' resets to the reset pins and holds the
memory enables off. In functional operation both are 0. The longest chain
needs 929 shift cycles, 37.16 us at 25 MHz.

In shift every scan port has a budget of 16 ns in and out against its
chain's clock. Run 3 timed shift with +0.781 ns setup at slow and
+0.049 ns hold at fast, and the scan shift simulation of the final netlist
passed a pattern through all eight chains (own checks). The chain order
is in the final netlist. The SRAMs are on no chain, their enables are held
off in ``scan_mode``, and their BIST pins are tied inactive inside the
block, so the chip's scan does not test them.

Power
-----

The block has one supply, VDD at 1.2 V, and VSS. The SRAMs' array supply
is joined to VDD inside the block. The supply pins are vertical TopMetal1
straps over the whole height. The block's own grid below them is Metal1
rails and horizontal Metal5 straps.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - TopMetal1 straps
     - value
     - source
   * - VDD
     - 49 straps, centres x = 13.44 + 40k um (k = 0 to 48)
     - run 3 database
   * - VSS
     - 48 straps, centres x = 33.44 + 40k um (k = 0 to 47)
     - run 3 database
   * - width
     - 4.0 um
     - run 3 database
   * - pitch
     - 40 um for each net, VDD and VSS alternating every 20 um
     - run 3 database
   * - extent
     - y = 7.34 to 1,289.20 um at least
     - run 3 database
   * - symmetry
     - mirror image about x = 973.44 um, where a VDD strap is centred
     - run 3 database

The alternation breaks at the seam. The last VDD strap of one instance
(centre 1,933.44 um) and the first of the next (centre 1,960.32 um in row
coordinates) are 26.88 um apart, with no VSS strap between them. The chip's
TopMetal2 grid connects to the straps by TopVia2 anywhere along them.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - current and drop on the workload, typical
     - value
     - source
   * - current per rail, one instance
     - 16.09 mA on VDD and on VSS
     - run 3
   * - current per rail, row of four
     - 64.4 mA
     - 4 x run 3
   * - current per VDD strap
     - 0.10 to 0.61 mA
     - run 3
   * - current per VSS strap
     - 0.12 to 0.61 mA
     - run 3
   * - static drop, VDD
     - 0.287 mV (0.024%)
     - run 3
   * - static drop, VSS
     - 0.39 mV (0.0325%)
     - run 3
   * - block's share of the drop limit
     - 1.5% (18 mV) of the specification's 3% per rail
     - specification

The strap currents are summed over the TopVia1 cuts of each strap in the
command's IR solution. That solution holds each strap at the supply over
its whole length, so the drop along TopMetal1 between the chip's TopVia2
cuts belongs to the chip's half of the limit, with its TopMetal2 grid. The
specification, section Power grid, gives the split.

Routing over the block
----------------------

TopMetal2 belongs to the chip over the whole outline, and the block draws
nothing on TopMetal2 or TopVia2 (run 3 database). TopMetal1 inside the
outline is the block's, and the chip may only land TopVia2 on its straps.
Metal1 to Metal5 are the block's everywhere except at the 124 signal pin
shapes. The abstract of the run 3 views says the same: obstruction on
Metal1 to TopMetal1 over the whole die, the signal pins on Metal3 (west and
east) and Metal4 (south and north), and the straps as the VDD and VSS pins.

South pins sit between x = 1,013.28 and 1,093.92 um at a 1.44 um pitch,
north pins between 1,030.56 and 1,076.64 um, and west and east pins between
y = 635.46 and 662.34 um at a 1.68 um pitch, all pin centres from the die's
lower left corner. The pin order file gives every pin.

Port budgets, drivers and loads
-------------------------------

Budgets count from the mean clock arrival at the block's registers (see
Clocks), and every minimum is 0 ns. They are the specification's, and
the block's constraints hold them for the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 18 32

   * - ports
     - edge
     - clock
     - budget, func
     - driver or load assumed
   * - ``tbus_in[7:0]``
     - west
     - core
     - 3.1 ns in
     - ``sg13g2_buf_4``
   * - ``tbus_out[7:0]``
     - east
     - core
     - 3.1 ns out
     - 15 fF
   * - ``drv_i``, ``drv_q``, ``drv_valid``
     - south
     - core
     - 3.5 ns out
     - 30 fF
   * - ``fb_i``, ``fb_q``, ``fb_valid``
     - north
     - core
     - 4.3 ns in
     - ``sg13g2_buf_4``
   * - ``ring_in_data``, ``ring_in_frame``
     - west
     - ring
     - 20 ns in
     - ``sg13g2_buf_4``
   * - ``ring_out_data``, ``ring_out_frame``
     - east
     - ring
     - 20 ns out
     - 15 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - core
     - 4.34 ns in and out
     - ``sg13g2_buf_4``, 15 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ring
     - 4.34 ns in and out
     - ``sg13g2_buf_4``, 15 fF
   * - ``scan_en``, ``scan_mode``
     - south
     - none
     - constant in each mode
     - ``sg13g2_buf_4``
   * - ``core_rst_n``, ``ring_rst_n``
     - south
     - none
     - 8.68 ns to the synchronizers
     - ``sg13g2_buf_4``
   * - ``inst_id[1:0]``
     - south
     - none
     - static, 8.68 ns
     - ``sg13g2_buf_4``

In shift every port has 16 ns in and out. Every input enters through an
antenna diode and a buffer beside its pin. Every output leaves from an
``sg13g2_buf_1`` (run 3 database), whose load the kit's Liberty limits to
300 fF. Run 3 signed off with these drivers and loads. The chip must
time a slower edge at an input, or a larger load at an output, itself.

Timing views
------------

Each Liberty view is written by ``write_timing_model`` from the final
netlist, with the command's extracted parasitics of its corner and the
functional constraints, leaving out the driving cell at the inputs, which
the tool would count into every arc. A view holds, for every port bit:

- the pin's capacitance, wire included;
- setup and hold from each data input to its clock, as single values;
- clock to output, as a table over the load from 1 fF to 300 fF;
- on each clock pin, the earliest and latest clock arrival inside the block.

Each view has 181 port arcs. Compared with flat timing of the extracted
layout, the worst difference over 478 port figures is 0.8 ps at slow,
1.0 ps at typical and 1.1 ps at fast (own checks).

The views leave out:

- paths inside the block, which run 3 signed off (setup +0.029 ns at slow,
  hold +0.043 ns at fast, functional mode);
- derates, so the chip's own OCV derates apply to the arcs;
- the input edge, since the arcs are taken with an ideal transition at the
  pin;
- hold checks on the reset and ``inst_id`` pins, and any arc on ``scan_en``
  and ``scan_mode``, which are constant in each mode;
- the shift mode, though the scan ports' arcs describe the same paths,
  which the chip times at the 40 ns shift period;
- limits on slew and capacitance at the pins, power and leakage, crosstalk,
  and minimum pulse width at the clock pins (run 3 checked pulse width
  inside the block with 50% duty cycle clocks).

For a flat check at the chip level, the final netlist, the SPEF at each
corner and the block's SDC for ``func`` and ``shift`` stand in for the
views.

Power on the workload
---------------------

The workload is the bench's sustained run: reset, a 1,024-sample waveform
and the gain table loaded over the ring, four back-to-back 1,024-sample
pulses with adaptation and droop, and read-back. Power is taken on the
final netlist with extracted parasitics, in the functional mode at
typical, 1.2 V and 25 C.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure, one instance
     - value
     - source
   * - total
     - 19.31 mW
     - run 3
   * - internal, switching, leakage
     - 15.41, 3.89, 0.013 mW
     - run 3
   * - clock network, registers, logic, SRAMs
     - 9.45, 7.60, 0.85, 1.41 mW
     - run 3
   * - workload length, energy
     - 1,052 us, 20.3 uJ
     - run 3
   * - row of four
     - 77.2 mW
     - 4 x run 3

This is an average over the whole run, most of which is ring traffic. From
the bench figures, the four pulses and their updates take about 9,000 core
cycles (78 us) of the 1,052 us, so the power during a pulse train is higher
than this average and is not measured. Glitch power is left out, since the
activity comes from a simulation without cell delays.

Open items
----------

- Insertion delay minimum and maximum over every register and memory clock
  pin from the extracted layout, at slow, typical and fast: to come from
  ``make check-clock-tree``. Its slow figures above rest on placement
  estimates.
- Setup slack at slow is +0.029 ns at sign-off, against +0.385 ns in the
  flow's own report, which repaired on its own parasitic estimate. A later
  run replaces the timing figures here.
- The constraints take both reset pins as held inactive in shift, with no
  recovery or removal check against the shift clock.
- Capture cycles (``scan_mode`` 1, ``scan_en`` 0) and changes of
  ``scan_en`` and ``scan_mode`` are timed in no mode.
- A short core reset under modelled metastability can leave one ACK in the
  first status byte three ring cycles after the pin falls, where the
  interface specification, section Resets, gives RESET.
- The seam DRC notes eight ``metal1_pin_Offgrid`` markers about 9 um east
  of the seam, near the west edge of the eastern copy, which one copy alone
  has too and the whole-GDS DRC of run 3 does not report.
- At run 3 no view is committed, so the ``rebuilt`` check had nothing to
  compare, and no check of our own compares the abstract with the GDS.
  ``make handoff`` gathers the LEF, the Liberty views, the GDS and the
  netlist with their checksums, and not yet the SPEF, the SDC or the pin
  order.
- Power during a pulse train alone is not measured.
- The four-instance row, the chip's clock tree and an LVS of the abutted
  pins are left to the chip level.
