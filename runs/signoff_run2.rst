Second whole sign-off run, on the rebuild with the frozen outline
=================================================================

The flow was rebuilt from an empty build folder at commit ``77b908c`` (the
clock-tree change below), in 31 minutes on 8 threads. Of the stages' inputs,
later commits changed only the floorplan script (the frozen outline), and
its floorplan database, rebuilt alone, came out the same byte for byte, so
the content stamps keep every stage. ``signoff run signoff/dpd.toml
--record`` then ran in both modes at slow, typical and fast. Its verdict was
SIGNOFF FAIL on one check, ``faults``; every other check passed, and it wrote
``runs/signoff.csv``.

Clock slew
----------

Sign-off run 1 found 195 ps of clock slew at typical on
``u_core.u_tbus.tbus_out[7]`` (limit 150 ps). The clock-tree stage moves each
scan flop that the tree builder left over 100 um from its buffer to the
nearest lightly loaded leaf; it counted only the scan flops on a leaf, so a
leaf that also carried the tree's dummy loads could take one more register
than it could drive. The stage now counts every load on the leaf. On the
rebuild the worst clock-pin slew at typical is 84.3 ps
(``u_core.u_wave0.data_pin[22]``), and the pending row was removed. No ECO
round was needed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow (worst path)
     - +0.029 ns, ``u_core.u_adapt.u_scale.eps[0]`` to
       ``u_core.u_droop.g_bin[2].sum_q[24]``
   * - hold slack, func, fast
     - +0.043 ns, into ``u_lut_odd`` ``B_DIN[14]``
   * - setup and hold slack, shift
     - +0.781 ns (slow), +0.049 ns (fast)
   * - clock slew at typical, worst pin
     - 84.3 ps (limit 150)
   * - port register spread, core_clk, slow
     - 0.111 ns from the mean (limit 0.5)
   * - power on the workload, typical
     - 19.31 mW
   * - static IR drop, VDD and VSS
     - 0.024%, 0.033% (block goal 1.5%)
   * - DRC (kit deck, 862 rules), router, LVS
     - 0, 0, pass
   * - cells (logic, buffers and ties aside), cell area
     - 46,551; 914,517 um2
   * - die, core, utilization at the end
     - 2,526,894 um2, 2,475,088 um2, 57.6%
   * - coverage lines, branches
     - 99.7%, 99.2%
   * - mutants, all and control
     - 26 of 30, 18 of 20

The flow's own extraction put the slow setup slack at +0.385 ns; the
command's, with the capacitance scaled by 1.12 at the slow corner, at
+0.029 ns. The flow repairs on nominal parasitics, so the margin it shows
is about 0.36 ns more than sign-off's.

Faults
------

The ``faults`` check failed on three of the six project faults, none of them
a miss of the checks themselves:

::

    error late_register_clock: the command fails without the fault: CLOCK TREE FAIL
    error moved_liberty_arc: the command fails without the fault: LIBERTY FAIL
    error four_state_reset: the fault's build failed ... 0 sequencer active flags found, expected 1

The clock-tree and Liberty scripts stopped with 'environment variable
ADDITIONAL_LEFS is not set': the fault commands called them outside make,
which exports the flow's settings. They now run under ``make flow-env``,
which has those settings and no prerequisites. The four-state fault looked
for a plain reset flop, and the final netlist holds its scan twin
(``sg13g2_sdfrbpq_1``). Each fault now names the line that only its own
failure prints. Two reruns of the faults alone then failed the Liberty
fault's clean run with 'SPEF_DIR ... is not a folder', first with the SPEF
files named by a pattern under ``needs`` and then by name: the copy of the
build did not hold that folder, one of the command's own output folders.
``make spef`` now copies them to ``build/dpd/spef``. The third run of
``signoff run signoff/dpd.toml --only faults`` passed all six.

Mutant survivors
----------------

The six survivors of this draw (26 of 30 caught over all modules, 18 of 20
in control logic), with the argument for each. None was proved by a tool,
and none has a test that kills it:

- 10, ``wave_read[0]`` held high in the sequencer: bank ``u_wave0`` then
  reads in every cycle. Ring requests to the memories wait while a pulse,
  capture or update runs (interface specification, section Where requests
  meet), so a ring read is a read of its own, and a ring write with the read
  enable high is a write-through in the kit's model, which the next read
  replaces.
- 19, the clock of one droop bin's clock gate inverted: that bin's sums are
  taken on the falling edge. In a simulation without delays they take the
  same values half a cycle earlier, and their readers sample them on the
  next rising edge, so the bench cannot see it.
- 23, ``mem_stop`` without its ``scan_mode`` term: differs only while a
  reset pin is low in scan mode, when the logic that raises the memory
  enables is itself held in reset, so the enables are low either way.
- 29, ``ring_clear`` as ``request`` alone: the ring side clears its queue
  pointers for the whole flush instead of on its last edge; it pushes no
  request while ``ring_ready`` is low, and the ring reset has already
  cleared the pointers, so clearing them again changes nothing but the
  queue storage's clock enable.
- 93, bit 2 of the droop divider count inverted when an update is aborted:
  the count is loaded with zero on every way out of ``IDLE``.
- 97, ``u_wave1`` read enable held high: a write then also raises the
  macro's read enable, a write-through in the kit's model, so the bank's
  output shows the written word until the next read. As for 10, ring reads
  wait for an idle period and are reads of their own.

29 and 93 also survived the draw of sign-off run 1.
