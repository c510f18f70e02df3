Placement of the 32-bin level and its RTL freeze
================================================

``dpd32`` was placed three times before its RTL was frozen, each time with
``make synth floorplan pdn place LEVEL=dpd32`` on the RTL of the moment, the
die sized by ``dpd``'s rule from that netlist. Timing is at slow from
placement estimates with ideal clocks, before the clock tree stage's repair.

.. list-table::
   :header-rows: 1

   * - RTL
     - die (um)
     - slow setup worst / total (ns)
     - worst core_clk path
   * - first synthesis (``1ea047d``)
     - 2,177.28 x 1,451.52
     - -1.390 / -134.225
     - ``inst_id[1]`` to ``u_core.u_droop.g_bin[17].filter_i[11]``
   * - bin sums and filter groups (``9db9608``)
     - 2,177.28 x 1,451.52
     - -0.882 / -53.263
     - ``u_core.u_droop.bin[4]`` to ``u_core.u_droop.average_i[0]``
   * - selection ahead and abort by clock (``0cfa19d``, frozen)
     - 2,228.64 x 1,485.76
     - -1.631 / -93.819
     - ``u_core.u_tbus.tbus_out[2]`` to ``u_core.u_wave0.data_pin[24]``, -0.636

First placement
---------------

The worst paths ran into the droop filter's registers in every bin. The
strap ``inst_id`` (bounded only by its 8.68 ns maximum delay) and the timing
bus register decide a pulse start, which aborts an update, and the abort
reached the load enable of every filter bit. The running sum into every
bin's sum followed. These are the paths of the design review's finding
32-D2. The bins now load their sums from the registered running sum a cycle
late, and the filter's input registers are copied for each group of eight
bins (``9db9608``).

Second placement
----------------

The filter paths left the list. Of 163 violating core_clk endpoints, all but
four were in the droop estimator::

    u_core.u_droop.g_wide.g_group.copy_average_i   48 endpoints, worst -0.87
    u_core.u_droop.g_wide.g_group.copy_average_q   46
    u_core.u_droop.sweep_delta                     21
    u_core.u_droop.average_i / average_q           31, worst -0.882
    u_core.u_droop.g_bin[*].filter_q               13
    u_bridge.u_response.ring_data                   4

The worst path decodes ``bin`` (1.30 ns in one ``sg13g2_nand3_1`` at 1.39 ns
of slew), selects one of 32 bin sums and shifts it into the average. The
sweep correction has the same select in front of it. So the sum and filter
state of the bin that the next cycle reads are now selected into registers
a cycle ahead, and an abort closes the bins' clock gates instead of reaching
every filter bit's select (``0cfa19d``). Both keep the filter's cycle
timing, and the bench's droop read-back passes at 32 bins.

Third placement and freeze
--------------------------

No droop path is left among the 65 violating endpoints. What remains is the
start decode into the waveform banks' pin registers (``data_pin``,
``address_pin``), through cells that placement leaves unsized: one
``sg13g2_nand3b_1`` takes 1.69 ns at 1.56 ns of slew. ``dpd`` has the same
paths, and the clock tree stage's repair sizes them. The RTL and the outline
were frozen at ``0cfa19d``.

The frozen netlist through the clock tree and global route, in the same
build (``make views ... LEVEL=dpd32 THREADS=8``):

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup worst / total (ns)
     - hold slow / fast worst (ns)
     - core_clk insertion / skew at slow (ns)
     - utilization
   * - clock tree, after repair
     - -0.136 / -1.977
     - +0.181 / +0.029
     - 2.669 / 0.507
     - 58.44%
   * - global route, before repair
     - -3.324 / -277.863
     - +0.071 / -0.028
     - 
     - 
   * - global route, after repair
     - -0.373 / -13.866
     - +0.177 / +0.050
     - 2.582 / 0.426
     - 58.57%

Global routing ends with no overflow (Metal2 56%, Metal3 52%, Metal4 and
Metal5 24% and 23% used). The worst path after global route runs from a
filter group's copied input (``g_group[1].copy_old_q[0]``) through the
filter's subtract, shift and add into ``g_bin[9].filter_q[22]``. Its logic
takes 8.06 ns, and the launching clock arrives 0.433 ns after the capturing
one. This is within 5% of the period (0.434 ns) before detailed routing, and
the ECO round on the command's extraction repairs setup further.

The clock insertion delay is 2.58 ns at global route against the 2.7 ns
limit, with 7,924 sinks against ``dpd``'s 5,137. The latest registers are
those of the droop bins, behind their own gates. The margin is smaller than
the plan's 2.4 ns aim; the own clock check on the command's extraction
decides it.

The pin channel between the second single-port bank and the table bank
takes the spare width of each strip (612 um at the first placement), as at
8 bins, and carries a soft blockage over its whole width. The placement
picture shows the cells filling the band between the strips, with the
channels empty.

A grid fault came up at the first floorplan and was fixed: pdngen laid the
VDD and VSS pattern from the west and drew one more VSS strap 1 um past the
east edge of the core, 108 in all, which failed the mirror check. Each net
now gets its own stripe with its own count (54 VDD and 53 VSS on that die,
49 and 48 on ``dpd``).

Pin order on the frozen outline and the ECO round
-------------------------------------------------

The committed pin order ``flow/dpd32.pins`` had been written by the pin
rules on the outline of the first placement. On the frozen outline the
south pins were no longer centred in their channel nor the west and east
pins at mid height. Written again by the same rules (``make pin-file
LEVEL=dpd32``), the south pins move 26 um east and the west and east pins
17 um up. The flow was run again from the floorplan on the frozen netlist
with the new order (``make ... LEVEL=dpd32 BUILD=build/dpd32b THREADS=8``,
then moved to ``build/dpd32``):

.. list-table::
   :header-rows: 1

   * - stage
     - old pin order
     - new pin order
   * - placement, setup worst / total (ns)
     - -1.631 / -93.819
     - -0.410 / -12.969
   * - clock tree, after repair
     - -0.136 / -1.977
     - -0.120 / -0.459
   * - global route, before repair
     - -3.324 / -277.863
     - -1.140 / -163.391
   * - global route, after repair
     - -0.373 / -13.866
     - -0.170 / -1.055
   * - fast hold after global route (ns)
     - +0.050
     - +0.050
   * - core_clk insertion / skew at global route (ns)
     - 2.582 / 0.426
     - 2.643 / 0.393
   * - routed (``6_final``), setup worst / total (ns)
     - -0.392 / -2.818
     - -0.580 / -0.814
   * - routed, hold slow / fast worst (ns)
     - +0.032 / -0.056
     - +0.050 / -0.052
   * - routed, core_clk insertion / skew (ns)
     - 
     - 2.612 / 0.325

With the new order, detailed routing ends with no violation (five left
after the first pass, none after the antenna repair's rerouting), and the
flow's own extraction of the routed database gives the figures above. The
setup total falls to a few endpoints, while the worst is 0.19 ns worse; the
ECO round on the command's extraction takes both. The database with the old pin order went on through detailed routing (0
violations after four iterations, 33 antenna nets mended) into the ECO
round, where it showed the round's fault on this level: its setup repair
stopped with RSZ-0074 on a net whose stored guides miss one of its loads.
With the changed nets timed from placement trees, the round repaired 685
endpoints on the command's extraction from -0.392 ns to +0.013 ns at slow
(61 cells resized, 15 buffers, 14 pin swaps), short of its 0.1 ns margin,
and fast hold from -0.056 ns to +0.050 ns with 113 buffers. That trial was
stopped during the round's routing, since its pin order was stale.

The ECO round on the database with the new pin order ran on the command's
extraction of ``6_final`` (``make build/dpd32/8_fill.odb LEVEL=dpd32
THREADS=8``). Its repair took setup at slow from -0.580 ns (total
-1.062 ns) to +0.131 ns, above its 0.1 ns margin, with 7 cells resized, 4
buffers and 4 pin swaps, and fast hold from -0.052 ns to +0.050 ns with 70
buffers (``7_eco_start`` and ``7_eco_repaired`` reports).

After its routing, the round's own extraction of the routed result gave
+0.062 ns setup at slow and +0.016 ns fast hold; the second hold repair on
the final clock wires added 33 buffers to reach +0.050 ns and routed 130 nets
again. The round's database (``7_eco``) then gave, by the flow's own
extraction: setup +0.156 ns at slow, hold +0.143 ns at slow and +0.041 ns at
fast, core_clk insertion 2.617 ns and skew 0.331 ns, 58.45% utilization.
Fast hold is below the round's 0.05 ns margin. The fill and the command's
extraction of the result were not reached.
