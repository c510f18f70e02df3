Clock figures from the extracted layout
=======================================

The clock-tree check (``make check-clock-tree``,
``scripts/clock_tree_report.tcl``) measured insertion delay and skew on
parasitics estimated from placement. It now reads the sign-off command's
own extraction, the three SPEF files that ``make spef`` copies from
``signoff run --only parasitics``, and measures every register and memory
clock pin at slow, typical and fast. The limits (2.7 ns insertion, 0.6 ns
skew) are judged at slow; typical and fast give the minimum and maximum
insertion that chip integration needs to balance its tree.

How it measures
---------------

- One openroad session for each corner, with that corner's libraries and
  SPEF only, because with several corners loaded a generated clock's
  latency mixes them.
- Each SPEF is read with the path divider of its ``*DIVIDER`` line, since
  the command may write ``|`` for slashes inside flat names.
- Before measuring, the check finds the database's SHA-256 among the inputs
  of the command's ``parasitics`` report and fails when it is missing, so
  the figures cannot come from the SPEF of another layout. Every loaded net
  must be annotated.
- Clocks are propagated and the 5% derates taken off. Insertion counts from
  the clock port to the rising edge at each sink, early arrival for the
  minimum and late for the maximum; skew is the latest late arrival less the
  earliest early one.

Run
---

At commit ``d20ada4``, on the database of sign-off run 3 (flow of
``77b908c``, ``6_final.odb`` with SHA-256 ``f08217099d98bd7c``), through
``make flow-env`` with the target's command and ``THREADS=3``:

::

    database build/dpd/6_final.odb, sha256 f08217099d98bd7c, extracted by the command's parasitics run (build/dpd/signoff_parasitics)
    slow: parasitics build/dpd/spef/slow_1p08V_125C.spef, sha256 429466a698918551, ..., divider /, capacitance unit 1.12 PF
    typical: parasitics build/dpd/spef/typ_1p20V_25C.spef, sha256 881b5bdab8ad99de, ..., divider /, capacitance unit 1 PF
    fast: parasitics build/dpd/spef/fast_1p32V_m40C.spef, sha256 834543da9acace75, ..., divider /, capacitance unit 0.88 PF
    parasitics: 264 drivers without parasitics, none of them loaded
    slow: 6053 clock pins, 8 of them on memories
    core_clk slow: 5124 pins (8 memory), insertion min 1.839 ns, mean 2.019 ns, max 2.162 ns, skew 0.323 ns
      latest   2.162 ns  u_core.u_lut_odd.u_sram.g_macro.u_macro/B_CLK
      earliest 1.839 ns  u_core.u_lut_odd.u_sram.rd_data[31]$_DFF_P_/CLK
    ...
    CLOCK TREE PASS

.. list-table:: Insertion from the clock port, ns, no derates
   :header-rows: 1

   * - clock
     - corner
     - pins (memory)
     - min
     - mean
     - max
     - skew
   * - ``core_clk``
     - slow
     - 5,124 (8)
     - 1.839
     - 2.019
     - 2.162
     - 0.323
   * - ``ring_clk``
     - slow
     - 929 (0)
     - 1.218
     - 1.232
     - 1.261
     - 0.043
   * - ``core_clk``
     - typical
     - 5,124 (8)
     - 1.173
     - 1.291
     - 1.381
     - 0.208
   * - ``ring_clk``
     - typical
     - 929 (0)
     - 0.778
     - 0.790
     - 0.821
     - 0.042
   * - ``core_clk``
     - fast
     - 5,124 (8)
     - 0.809
     - 0.888
     - 0.962
     - 0.152
   * - ``ring_clk``
     - fast
     - 929 (0)
     - 0.522
     - 0.535
     - 0.577
     - 0.056

At every corner the odd table bank's clock pins are the latest sinks and the
odd bank's read-data registers the earliest. The eight memory clock pins
lie between 1.930 and 2.162 ns at slow.

Before and after, at slow on the same database:

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``core_clk`` min / max / skew
     - ``ring_clk`` min / max / skew
   * - estimated from placement (``own_checks.rst``)
     - 1.852 / 2.226 / 0.374
     - 1.238 / 1.286 / 0.048
   * - the command's SPEF
     - 1.839 / 2.162 / 0.323
     - 1.218 / 1.261 / 0.043

The estimate put the latest sink 64 ps later and the skew 51 ps wider. Both
are inside the limits and the aims (2.4 ns, 0.4 ns).

OpenSTA's own ``report_clock_latency`` in a session loaded the same way
(slow, no derates) gave the same rising-edge figures: ``core_clk`` 1.84 to
2.16 ns, skew 0.32 ns, and ``ring_clk`` 1.22 to 1.26 ns, skew 0.04 ns.

Planted fault
-------------

The fault ``late_register_clock`` used to add two delay cells to the
database, whose new nets the command's SPEF does not hold. It now puts
500 kOhm, as a broken via would, on the one resistor of the slow SPEF that
ends on the clock pin of ``u_core.u_tbus.tbus_out[0]``
(``tests/faults/clock_tree_delay.py``):

::

    build/dpd/spef/slow_1p08V_125C.spef: *198206:CLK (u_core.u_tbus.tbus_out[0]$_DFF_P_) on net clknet_leaf_7_core_clk_regs now behind 500000 ohm
    core_clk slow: 5124 pins (8 memory), insertion min 1.839 ns, mean 2.019 ns, max 2.974 ns, skew 1.135 ns
      latest   2.974 ns  u_core.u_tbus.tbus_out[0]$_DFF_P_/CLK
    FAIL core_clk insertion 2.974 ns over the 2.7 ns limit
    FAIL core_clk skew 1.135 ns over the 0.6 ns limit
    CLOCK TREE FAIL

``signoff run signoff/dpd.toml --only faults -j 3`` at commit ``3dc3387``:

::

    late_register_clock pass the command exited with 2 and printed 'FAIL core_clk skew'
    PASS  faults       6 of 6 items passed, 270 s

The check also failed, as it should, on a copy of the command's report
whose database digest was changed (``names no database with the digest of
build/dpd/6_final.odb``) and on a missing SPEF folder. A copy of the slow
SPEF with ``*DIVIDER |`` gave the same figures as the original.

On the signed-off database
--------------------------

The own checks after sign-off run 5 (commit ``e6905f1``, database
``7_eco`` of ECO round 3, the command's SPEF of that database) gave:

.. list-table:: Insertion from the clock port, ns, no derates
   :header-rows: 1

   * - clock
     - corner
     - min
     - mean
     - max
     - skew
   * - ``core_clk``
     - slow
     - 1.833
     - 1.983
     - 2.160
     - 0.327
   * - ``ring_clk``
     - slow
     - 1.224
     - 1.254
     - 1.270
     - 0.046
   * - ``core_clk``
     - typical
     - 1.170
     - 1.270
     - 1.381
     - 0.211
   * - ``ring_clk``
     - typical
     - 0.773
     - 0.803
     - 0.821
     - 0.048
   * - ``core_clk``
     - fast
     - 0.802
     - 0.875
     - 0.960
     - 0.157
   * - ``ring_clk``
     - fast
     - 0.524
     - 0.543
     - 0.561
     - 0.037

Both clocks are within the specification's 2.7 ns and 0.6 ns at slow
(``CLOCK TREE PASS``), and the planted fault failed the check in that run's
``faults`` (7 of 7).

Not checked
-----------

- Figures are nominal at each corner, without the 5% OCV derates that the
  timing sign-off applies.
- Only the rising edge is measured, since every register and memory acts on
  it. ``report_clock_latency`` gives the falling edge of ``core_clk`` 1.84
  to 2.27 ns at slow, latest at the odd bank's clock pin.
- Clock gates are not sinks; their enable timing is the command's gating
  check.
- The ``|`` divider was tried only on a copy of a SPEF whose names hold no
  slash; the command's files of this database all have ``*DIVIDER /``.
