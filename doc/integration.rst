Integration notes for the predistorter macro
============================================

The ``dpd`` macro is placed four times in an abutted row on the exciter
chip, one instance for each transmit channel. Every instance is the same
GDS. The chip team takes the GDS, the abstract LEF, the Liberty views at
slow, typical and fast, the netlist and the pin order, with the SPEF and
SDC beside them. ``make handoff`` gathers them with their checksums from
the filled database (``8_fill``): the ECO round's result with its decap
cells and fill, which is the one signed off and handed off. These notes give what the chip needs to place the row, balance
its clock tree on it, power it and run its scan. The ports and their
behaviour are in the interface specification, and the floorplan and
budgets are derived in the specification.

Figures here come from sign-off run 5 (commit ``e6905f1``), the whole run
of the sign-off command on that database, unless a table names another
source. Its only failing check was ``record``, since the committed record
still held the figures of an earlier run. The release run then rebuilt the
same database from a clean checkout of ``e6905f1`` (equal SHA-256), gave
the same figures in ``make signoff`` and in its own checks, and wrote them
to the record (README, release 1.0). The sources are named as follows:

- run 5: the sign-off command's report and outputs of that run;
- run 5 database: a query of the database and GDS that run 5 judged;
- run 5 views: the LEF, the Liberty views and the pin order written from
  that database with the command's extraction, the same files as those
  committed in ``views/`` (run 5's ``rebuilt`` check found them equal);
- own checks at ``e6905f1``: the project's checks (``make own-checks``) on
  the run 5 database at commit ``e6905f1``.

Release 1.1 (README) changed that database by six hold buffers of the ECO
round's second hold repair, decap cells in the rows and fill on every layer
from Activ to TopMetal1. Its whole run and own checks measured every figure
again on ``8_fill``. Where a figure moved, the table or text below gives
the release 1.1 value and names ``release 1.1`` (the command's report of
that run) or ``own checks of 1.1``; every figure still credited to run 5 or
to ``e6905f1`` was measured equal in release 1.1, apart from the strap
currents, which were not summed again then.

Release 1.2 (README) stops each unit's clock while it is idle, keeps the
memories' enables low between accesses, builds the clock tree with
``sg13g2_buf_8`` leaves and repairs hold in the ECO round against
sign-off's port reference; pins, outline and function are unchanged. Its
whole run, its own checks and ``make power-cases`` measured the database
again. The clock, power, supply, abutment, Liberty and scan figures below
name ``release 1.2`` (the command's report of that run) or ``own checks of
1.2``. Figures still credited to run 5, ``e6905f1`` or release 1.1 are
those of the pins, the straps, the outline, the fill and the seam density,
which the release 1.2 run did not measure again where no table says so.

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
     - run 5
   * - instance pitch along the row
     - 1,946.88 um, equal to the die width, no gap
     - run 5
   * - instance origins, west to east
     - x = 0, 1,946.88, 3,893.76 and 5,840.64 um, same y
     - from the die width
   * - row size
     - 7,787.52 x 1,297.92 um
     - from the die width
   * - orientation
     - R0 for all four
     - own checks at ``e6905f1``
   * - abutted pin pairs
     - 17 (``tbus`` 8, ``ring_*_data`` 8, ``ring_*_frame`` 1), Metal3
     - run 5 database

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
     - +4.864 ns
     - own checks of 1.2
   * - timing bus across the edge, hold, fast
     - +0.617 ns
     - own checks of 1.2
   * - ring data across the edge, hold, fast
     - +0.728 ns
     - own checks of 1.2
   * - ring frame across the edge, hold, fast
     - +0.751 ns
     - own checks of 1.2
   * - seam DRC of two GDS copies (kit deck)
     - no marker that one copy alone lacks
     - own checks of 1.2

The abutment timing is taken from the committed Liberty views (release 1.2)
with equal latency at both instances' clock pins and 5% derates. A
chip skew between neighbouring clock pins, the eastern one later, comes off
these hold figures.

The seam DRC notes eight ``metal1_pin_Offgrid`` markers about 9 um east of
the seam, which one copy alone has too. They are the corners of two Metal1
pin boxes drawn 1 nm off the 5 nm grid inside the kit's single-port SRAM
(``RM_IHPSG13_1P_512x32_c2_bm_bist``), on a layer that makes no mask.
Sign-off takes the SRAMs as black boxes and does not see them. A chip-level
DRC that opens the kit's SRAMs will report such a box for every bit-line
driver, 2,048 markers in each instance (record in ``runs/``, Seam DRC
markers of the kit's SRAM).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 36

   * - pin
     - place
     - func
     - shift
     - input load slow / typical / fast (committed views)
   * - ``core_clk``
     - south, Metal4, x = 1,013.28 um
     - 8.68 ns
     - 40 ns
     - 111.8 / 105.6 / 99.8 fF
   * - ``ring_clk``
     - south, Metal4, x = 1,016.16 um
     - 50 ns
     - 40 ns
     - 137.0 / 128.0 / 119.5 fF

The input load is the pin's wire, an antenna diode and the first
``sg13g2_buf_16`` of the tree (release 1.2; release 1.1 had
116.6 / 109.8 / 103.5 fF on ``core_clk`` and 104.7 / 99.2 / 94.2 fF on
``ring_clk``). The block's constraints drive each clock pin from
``sg13g2_buf_4``, and release 1.2 met the clock-pin slew limit of 150 ps at
typical inside the block with 88.2 ps.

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
   :widths: 14 12 12 12 12 12 12

   * - clock
     - corner
     - arc min
     - arc max
     - sinks min
     - sinks max
     - sinks skew
   * - ``core_clk``
     - slow
     - 1.836 ns
     - 2.104 ns
     - 2.049 ns
     - 2.317 ns
     - 0.268 ns
   * - ``core_clk``
     - typical
     - 1.176 ns
     - 1.347 ns
     - 1.297 ns
     - 1.468 ns
     - 0.171 ns
   * - ``core_clk``
     - fast
     - 0.820 ns
     - 0.943 ns
     - 0.887 ns
     - 1.009 ns
     - 0.122 ns
   * - ``ring_clk``
     - slow
     - 0.976 ns
     - 1.083 ns
     - 1.230 ns
     - 1.327 ns
     - 0.097 ns
   * - ``ring_clk``
     - typical
     - 0.634 ns
     - 0.714 ns
     - 0.776 ns
     - 0.850 ns
     - 0.073 ns
   * - ``ring_clk``
     - fast
     - 0.450 ns
     - 0.500 ns
     - 0.527 ns
     - 0.574 ns
     - 0.047 ns

The arc figures are the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs that ``write_timing_model`` gives each clock pin in the committed
views, on the extracted parasitics, without derates and with an ideal edge
at the pin. The sink figures are the minimum and maximum over every
register and memory clock pin (5,137 on ``core_clk``, 8 of them on SRAMs,
and 929 on ``ring_clk``), from ``make check-clock-tree`` on the command's
SPEF without derates. They take the edge that the constraints'
``sg13g2_buf_4`` gives the pin and count from the pin, so they lie above
the arcs. Both come from release 1.2 (its own checks and views), whose
gated registers sit behind a clock gate and its subtree, so the tree is
about 0.2 ns longer than release 1.1's (1.833 to 2.160 ns at slow).

The mean clock arrival at the registers and memories is 2.188, 1.388 and
0.946 ns for ``core_clk`` and 1.301, 0.831 and 0.561 ns for ``ring_clk`` at
slow, typical and fast (``make check-clock-tree``, same build). The port
budgets below count from the register nearest that mean.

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

Both clocks must run whenever either reset is asserted, and both resets
must be asserted at power-up, since only a ring reset sets up the crossing
between the domains. What a reset of each domain alone does, and when the
ring answers RESET, is given in the interface specification, section
Resets. For the chip the main points are
that the timing bus and the ring pass through an instance in reset, so one
instance can be reset alone without breaking the row, and that a core
reset clears ``CONTROL.ENABLE``, so the host must set it again before the
instance takes pulses.

In ``scan_mode`` the reset pins drive the flops' resets directly. Both must
be held high during shift. The shift constraints hold both at 1 by case
analysis, so no reset edge is timed against the shift clock.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - chains
     - ports
     - clock
     - flops in each (own checks of 1.2)
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 733, but 732 in chain 3
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 732
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 929

The eight chains hold all 6,058 registers of the block, and each stays in
one clock domain. Shift runs at 25 MHz on both clocks with ``scan_en`` and
``scan_mode`` at 1 and both resets high. ``scan_en`` selects the scan input
of every flop and enables every clock gate, so all gated clocks run during
shift. ``scan_mode`` hands the flops' resets to the reset pins and holds the
memory enables off. In functional operation both are 0. The longest chain
needs 929 shift cycles, 37.16 us at 25 MHz.

In shift every scan port has a budget of 16 ns in and out against its
chain's clock. Release 1.2 timed shift with +1.175 ns setup at slow and
+0.052 ns hold at fast, and the scan shift simulation of the netlist
passed a pattern through all eight chains (own checks of 1.2). The
chain order is in the netlist. The SRAMs are on no chain, their enables
are held off in ``scan_mode``, and their BIST pins are tied inactive inside
the block, so the chip's scan does not test them.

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
     - run 5 database
   * - VSS
     - 48 straps, centres x = 33.44 + 40k um (k = 0 to 47)
     - run 5 database
   * - width
     - 4.0 um
     - run 5 database
   * - pitch
     - 40 um for each net, VDD and VSS alternating every 20 um
     - run 5 database
   * - extent
     - y = 7.34 to 1,289.20 um at least
     - run 5 database
   * - symmetry
     - mirror image about x = 973.44 um, where a VDD strap is centred
     - run 5 database

The alternation breaks at the seam. The last VDD strap of one instance
(centre 1,933.44 um) and the first of the next (centre 1,960.32 um in row
coordinates) are 26.88 um apart, with no VSS strap between them. The chip's
TopMetal2 grid connects to the straps by TopVia2 anywhere along them.

Power depends on what the block is doing. We give it for three cases at
typical, each measured by the sign-off command's ``power`` check on the
final netlist with extracted parasitics. The pulse train is the operating
peak: 1,024-sample pulses with adaptation and droop, each started at the
shortest interval that the update budget allows (2,447 cycles apart),
measured over four intervals. Idle is the block loaded and configured with
both clocks running and no pulse or ring frame. The older workload is
mostly ring traffic loading the memories.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - case, typical
     - one instance
     - row of four
     - current per rail, one instance
     - current per rail, row of four
   * - pulse train
     - 36.79 mW
     - 147.1 mW
     - 30.65 mA
     - 122.6 mA
   * - idle
     - 3.87 mW
     - 15.5 mW
     - 3.23 mA
     - 12.9 mA
   * - older workload
     - 6.07 mW
     - 24.3 mW
     - 5.06 mA
     - 20.2 mA

The currents are the power over 1.2 V, the same on VDD and on VSS. The row
figures are four times one instance's. All four instances of a row run the
same pulse schedule, so the pulse train is the row's peak. These figures
come from release 1.2: the pulse train from its whole run, idle and the
older workload from ``make power-cases`` on the same database
(``runs/release_1_2.rst``); release 1.1's database drew
50.46 mW in the pulse train, 17.66 mW at idle and 19.48 mW on the older
workload.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - drop at the pulse train's power, typical
     - value
     - source
   * - static drop, VDD
     - 0.403 mV (0.034%)
     - release 1.2
   * - static drop, VSS
     - 0.205 mV (0.017%)
     - release 1.2
   * - current per VDD strap, pulse train
     - 0.183 to 1.078 mA over 49 straps, 30.61 mA in all
     - release 1.2
   * - current per VSS strap, pulse train
     - 0.219 to 1.077 mA over 48 straps, 30.61 mA in all
     - release 1.2
   * - block's share of the drop limit
     - 1.5% (18 mV) of the specification's 3% per rail
     - specification

The strap currents are release 1.2's, at the pulse train's 36.78 mW
(``make strap-currents`` on the whole run's IR solution). They are summed
over the TopVia1 cuts of each strap in the command's IR solution, and their
sum on each rail is within 0.2% of the power over 1.2 V. The outermost
straps carry the least (x = 13.44 um on VDD, 33.44 um on VSS). That solution holds each strap at the supply over
its whole length, so the drop along TopMetal1 between the chip's TopVia2
cuts belongs to the chip's half of the limit, with its TopMetal2 grid. The
specification, section Power grid, gives the split.

Routing over the block
----------------------

TopMetal2 belongs to the chip over the whole outline, and the block draws
nothing on TopMetal2 or TopVia2 (run 5 database). TopMetal1 inside the
outline is the block's, and the chip may only land TopVia2 on its straps.
Metal1 to Metal5 are the block's everywhere except at the 124 signal pin
shapes. The abstract of the run 5 views has an obstruction on Metal1 to
Metal5 over the whole die but for a window at each signal pin (the pin
grown by its layer's spacing), the signal pins on Metal3 (west and east)
and Metal4 (south and north), and the straps as the VDD and VSS pins. It
has no obstruction on TopMetal1, where the block draws only the straps, so
the chip's router must be kept off TopMetal1 over the block by a rule of
its own. The project's LEF check compared the abstract with the GDS and the
database (die, pins, straps, obstruction and TopMetal2) and passed (own
checks at ``e6905f1``).

South pins sit between x = 1,013.28 and 1,093.92 um at a 1.44 um pitch,
north pins between 1,030.56 and 1,076.64 um, and west and east pins between
y = 635.46 and 662.34 um at a 1.68 um pitch, all pin centres from the die's
lower left corner. The pin order file, read from the database, gives every
pin.

Fill and density
----------------

The block carries its own fill from Activ to TopMetal1 (``8_fill``, record
``fill.rst`` in ``runs/``): decap cells in the long runs of fill cells,
Metal1 to Metal5 fill in the database and the GDS, Activ and GatPoly fill in
the GDS where no cell stands, and fill squares on TopMetal1 between the
straps. Every whole sign-off run judges the block alone against the kit's
density deck. The block-alone figures are the fill stage's report of the
release 1.2 database, counted as the deck counts (TopMetal1 is release
1.1's, measured the same way on the database before fill, and not measured
again); the seam figures are the own check's on the release 1.2 database.
The whole run of release 1.2 passed every density rule but TM2.c. The own check ``make check-abutment-density`` runs the same
deck on two abutted copies and measures each layer in the deck's 800 um
windows that straddle the seam.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - layer
     - kit's range, block / window
     - block alone
     - windows across the seam
     - source
   * - Activ
     - 35% to 55% / 25% to 65%
     - 38.54%
     - 38.53% to 40.19%
     - fill stage; own checks
   * - GatPoly
     - at least 15% / none
     - 24.03%
     - 24.58% to 27.09%
     - fill stage; own checks
   * - Metal1
     - 35% to 60% / 25% to 75%
     - 39.69%
     - 39.91% to 41.75%
     - fill stage; own checks
   * - Metal2
     - 35% to 60% / 25% to 75%
     - 37.30%
     - 38.61% to 42.43%
     - fill stage; own checks
   * - Metal3
     - 35% to 60% / 25% to 75%
     - 38.77%
     - 40.24% to 43.91%
     - fill stage; own checks
   * - Metal4
     - 35% to 60% / 25% to 75%
     - 48.57%
     - 48.00% to 53.73%
     - fill stage; own checks
   * - Metal5
     - 35% to 60% / 25% to 75%
     - 41.10%
     - 43.43% to 50.97%
     - fill stage; own checks
   * - TopMetal1
     - 25% to 70% / none
     - 56.92% (release 1.1)
     - 55.94% to 57.16%
     - fill stage; own checks
   * - TopMetal2
     - 25% to 70% / none
     - 0% (the chip's)
     - left out
     - fill stage; own checks

TopMetal2 is the chip's over the whole outline: the block draws nothing on
it, so its TopMetal2 density is 0% and the kit's global TopMetal2 rule
(TM2.c, 25% minimum) fails for the block alone. It stands as pending in
the block's sign-off with that reason. The chip's TopMetal2 grid and its
TopMetal2 fill over the row must meet the kit's TopMetal2 density over the
chip, and the chip's TopVia2 lands only on the block's TopMetal1 straps.

Inside the outline the chip adds no fill on any other layer: Activ,
GatPoly, Metal1 to Metal5 and TopMetal1 are filled by the block, up to
0.5 um from the die edge, clear of the SRAMs' 10 um halo and of the pin
windows. Chip fill there would break the block's spacing or short to it.
The abstract blocks Metal1 to Metal5 over the whole die but for the pin
windows, so a chip fill tool that reads it stays off those layers; it has no
obstruction on TopMetal1 (see above), so TopMetal1 fill must be kept off the
block by the chip's own rule. Between abutted instances there is no gap to
fill: the fill of two copies is at least 1.0 um apart across the seam,
wider than the kit's 0.42 um fill spacing.

Neither the flow's extraction nor the sign-off command's counts fill: both
gave the same capacitance on every net with and without it. The views, the
SPEF and the sign-off slack are therefore those of the layout without its
fill. With every fill rectangle tied to ground, the upper bound of what fill
adds, the block still holds +0.206 ns of setup at slow and +0.051 ns of hold
at fast (``make fill-timing``, record ``fill.rst``).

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
antenna diode and a buffer, which on ``tbus_in`` and ``fb_valid`` is a hold
delay cell (``sg13g2_dlygate4sd3_1``). Every output leaves from an
``sg13g2_buf_1`` (run 5 database), whose load the kit's Liberty limits to
300 fF. Run 5 timed the block with these drivers and loads. The chip must
time a slower edge at an input, or a larger load at an output, itself.

Timing views
------------

Each Liberty view is written by ``write_timing_model`` from the signed-off
database (``8_fill`` in release 1.2), with the command's extracted parasitics of its corner and the
functional constraints, leaving out the driving cell at the inputs, which
the tool would count into every arc. A view holds, for every port bit:

- the pin's capacitance, wire included;
- setup and hold from each data input to its clock, as single values;
- clock to output, as a table over the load from 1 fF to 300 fF;
- on each clock pin, the earliest and latest clock arrival inside the block.

Each view has 181 port arcs. Compared with flat timing of the extracted
layout, the worst difference over 478 port figures is 0.8 ps at slow and
typical and 0.7 ps at fast (own checks of 1.2). The abstract, the three
views and the pin order are committed in ``views/``, each naming its
generator and the commit it was built at, and every whole sign-off run
compares them with its rebuild. Release 1.1's views equal release 1.0's
but for their first line (source database and commit), the Liberty area
attribute (2,412,485 to 2,414,110.75) and ``core_clk``'s earliest falling
clock-tree arc, 0.08 to 0.19 ps earlier (fast to slow); the abstract and
the pin order are otherwise unchanged. Fill is in no view: the abstract
already blocks Metal1 to Metal5, and neither extraction counts fill.
Release 1.2's abstract and pin order equal 1.1's but for their first line.
Its Liberty views' clock-tree arcs are about 0.2 ns longer at slow, since
the gated registers sit behind a clock gate and its subtree; the port arcs
follow the new tree and ECO round, ``core_clk``'s pin capacitance falls
from 0.1166 to 0.1118 pF at slow, and the area attribute is 2,414,004.75.

The views leave out:

- paths inside the block, which release 1.2 timed (setup +0.636 ns at
  slow, hold +0.052 ns at fast, functional mode);
- derates, so the chip's own OCV derates apply to the arcs;
- the input edge, since the arcs are taken with an ideal transition at the
  pin;
- hold checks on the reset and ``inst_id`` pins, and any arc on ``scan_en``
  and ``scan_mode``, which are constant in each mode;
- the shift mode, though the scan ports' arcs describe the same paths,
  which the chip times at the 40 ns shift period;
- limits on slew and capacitance at the pins, power and leakage, crosstalk,
  and minimum pulse width at the clock pins (run 5 checked pulse width
  inside the block with 50% duty cycle clocks).

For a flat check at the chip level, ``make handoff`` also gathers the
command's SPEF at each corner and the SDC of ``func`` and ``shift`` at each
corner as the command timed them, which stand in for the views with the
netlist.

Power by group
--------------

Each case at typical, 1.2 V and 25 C, in the functional mode, on the
release 1.2 netlist with extracted parasitics: the pulse train from the
whole run, idle and the older workload from ``make power-cases`` on the
same database (``runs/release_1_2.rst``). The groups are the command's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - case, one instance, mW
     - total
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - pulse train
     - 36.785
     - 8.828
     - 10.748
     - 7.589
     - 9.619
     - 0.063
   * - idle
     - 3.871
     - 2.894
     - 0.717
     - 0.259
     - 0.001
     - 0.063
   * - older workload
     - 6.075
     - 3.467
     - 1.616
     - 0.892
     - 0.100
     - 0.063

At idle the largest part is the free clock branch's 111 tree buffers,
2.65 mW (``runs/power.rst``). Glitch power is left out, since the activity
comes from a simulation without cell delays.

The 32-bin macro ``dpd32``
--------------------------

``dpd32`` is the same block at 32 time bins, for pulses that need finer
correction in time. It has exactly ``dpd``'s ports, pin edges, clocks,
modes, resets, scan controls and port budgets, and the same drive latency
(14 cycles from the start strobe), so a chip can place either macro in the
same netlist position. A row may not mix them, since their outlines and pin
offsets differ.

.. list-table::
   :header-rows: 1

   * - item
     - ``dpd``
     - ``dpd32``
   * - outline (um)
     - 1,946.88 x 1,297.92
     - 2,228.64 x 1,485.76
   * - table banks
     - two RM_IHPSG13_2P_256x32_c2_bm_bist
     - two RM_IHPSG13_2P_512x32_c2_bm_bist
   * - ID register (``0x00``)
     - 0x4450_0801
     - 0x4450_2001
   * - table entries, ring addresses
     - 256, 0x3000 to 0x30FF
     - 1,024, 0x3000 to 0x33FF
   * - droop registers
     - 0x40 to 0x4F
     - 0x40 to 0x7F
   * - update after the last capture sample, limit / measured
     - 1,408 / 1,211 cycles
     - 2,176 / 1,619 cycles
   * - shortest pulse interval with adaptation (1,024 samples)
     - 2,447 cycles
     - 3,215 cycles
   * - pin order
     - ``views/dpd_pin_order.txt``
     - ``views/dpd32_pin_order.txt``

The pins follow the same rules on the larger die: the south pins sit in the
channel between the second waveform bank and the table bank, the feedback
pins in the north channel, and the west and east pins at mid height, each
east pin at its west partner's offset. The ring host must write and read
four times the table through the ring, and the larger update budget sets
the shortest interval of the PRT schedule at which the tables are current.

``dpd32`` is released in 1.3 (record ``runs/release_1_3.rst``): its
views are ``views/dpd32.lef``, ``views/dpd32_slow.lib``,
``views/dpd32_typical.lib`` and ``views/dpd32_fast.lib``, and ``make
handoff LEVEL=dpd32`` writes its hand-off set into ``build/dpd32/handoff``.
Its power at typical in the three cases, by the same checks as ``dpd``'s
(the pulse train from the release run's whole sign-off, idle and the older
workload from ``make power-cases LEVEL=dpd32`` on the same database). Its
pulse train starts each pulse 3,215 cycles after the previous one, the
shortest interval at 32 bins, so it is a lighter duty than ``dpd``'s.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - case, typical, ``dpd32``
     - one instance
     - row of four
     - current per rail, one instance
     - current per rail, row of four
   * - pulse train
     - 36.35 mW
     - 145.4 mW
     - 30.29 mA
     - 121.2 mA
   * - idle
     - 4.92 mW
     - 19.7 mW
     - 4.10 mA
     - 16.4 mA
   * - older workload
     - 6.24 mW
     - 25.0 mW
     - 5.20 mA
     - 20.8 mA

As for ``dpd``, the currents are the power over 1.2 V and the row's figures
four times one instance's. The static IR drop at the pulse train's power is
0.470 mV (0.039%) on VDD and 0.355 mV (0.030%) on VSS. The 56 VDD straps
carry 0.227 to 1.021 mA (30.24 mA in all) and the 55 VSS straps 0.247 to
1.001 mA (30.24 mA in all), summed over each strap's TopVia1 cuts in the
release run's IR solution (``make strap-currents LEVEL=dpd32``). 97.2% of
``dpd32``'s registers sit behind a clock gate. Its clock insertion at slow
is 2.287 to 2.668 ns over every sink, more than ``dpd``'s 2.049 to 2.317
ns, which a chip tree that drives both kinds of macro must allow for (the
Liberty views carry it).

Open items
----------

- Capture cycles (``scan_mode`` 1, ``scan_en`` 0) and changes of
  ``scan_en`` and ``scan_mode`` are timed in no mode.
- A core reset shorter than the window that the interface specification
  gives (section Resets) may or may not be answered RESET, so the ring host
  should hold ``core_rst_n`` low for at least that long.
- Fill is counted by neither extraction, so sign-off slack leaves out the
  fill's floating capacitance; with the fill tied to ground, setup at slow
  falls from +0.636 ns to +0.229 ns on release 1.2's database (records
  ``release_1_2.rst`` and ``fill.rst``).
- TopMetal2 density (TM2.c) fails for the block alone, which draws nothing
  on the chip's layer; it is judged at the chip.
- The four-instance row, the chip's clock tree and an LVS of the abutted
  pins are left to the chip level.
