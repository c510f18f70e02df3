First placement of the 32-bin level
===================================

The 32-bin level ``dpd32`` was taken through synthesis, floorplan, power grid
and placement with ``make synth floorplan pdn place LEVEL=dpd32 THREADS=4``,
on its first synthesis (115,437 cells with ABC's buffers, two 2P 512x32 and
four 1P 512x32 banks). The floorplan stage sized the die by dpd's rule (see
the specification, Outline of the 32-bin level): 4,536 sites,
2,177.28 x 1,451.52 um, 52.87% starting utilization.

Grid fault
----------

The first run failed ``make check-floorplan``::

    FAIL supply straps mirrored about the centre line: 1 faults
      VSS strap at x 2166.64 um has no VSS mirror image

The rule asks for an odd number of TopMetal1 straps centred on the core. On
dpd32's 2,161.92 um core the widest odd count is 107, which leaves 20.96 um
at each end. pdngen laid the VDD and VSS pattern from the west offset until
the core ran out and drew one more VSS strap 1 um past the east edge of the
core, 108 in all. On dpd the margin is 5.76 um and no strap is added. The
grid now gives each net its own stripe with its count (54 VDD and 53 VSS on
dpd32, 49 and 48 on dpd), and the check passes with 107 straps. dpd's
``3_pdn`` and ``4_place`` databases from the release 1.2 netlist write the
same DEF as release 1.2's, byte for byte.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - dpd32
     - dpd (release 1.2 netlist)
   * - cells after repair
     - 69,868
     - 57,767
   * - cell area (um2)
     - 1,085,648
     - 843,703
   * - utilization, floorplan / placed
     - 52.87% / 54.93%
     - 53.02% / 54.75%
   * - setup at slow, worst / total (ns)
     - -1.390 / -134.225
     - +0.439 / 0
   * - hold at slow and fast, worst (ns)
     - -0.525 / -0.225
     - -0.582 / -0.244
   * - placer's weighted routing congestion
     - 1.0134
     - 1.0556
   * - scan chains (core_clk, ring_clk flops)
     - 7 of 1,079 to 1,080, 1 of 929
     - 7 of 732 to 733, 1 of 929

Timing is from placement estimates with ideal clocks, before any timing
repair, which the flow first runs after the clock tree. The worst paths:

- ``inst_id[1]`` to ``u_core.u_droop.g_bin[17].filter_i[11]``, -1.390 ns,
  and the filter registers of bins 17 and 22 after it. The strap is bounded
  by its 8.68 ns ``set_max_delay`` alone. Its input buffer (``sg13g2_buf_1``)
  drives 0.25 pF at 1.5 ns of slew, and the path runs through the droop
  filter's load enable, which reaches every bin.
- ``u_bridge.reg_request[34]`` to ``u_bridge.u_response.ring_data[9]``,
  -0.591 ns, the ring's read path over the droop state.
- ``u_core.u_tbus.tbus_out[3]`` to the same filter registers, -0.507 to
  -0.406 ns.

These are the paths that the design review of the derivative named (D2).
The report also lists nine pins at 2.52 ns of slew against a
2.51 ns limit. ``make ci-flow LEVEL=dpd32`` passed: the floorplan check,
the three planted faults and ``signoff run --early`` (SIGNOFF PARTIAL, lock,
exceptions, constrained and sdc passed). The four-state simulation passed on
the synthesized netlist.

Not done: the clock tree, routing and sign-off of dpd32, and the bench, which
does not run on dpd32 yet. Its sign-off configuration holds only what the
early run needs.
