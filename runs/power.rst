Power in the pulse train, at idle and on the older workload
===========================================================

Release 1.1 gave one power figure, 19.48 mW at typical, over the older
workload: 1,052 us in which the core works for about 78 us and the rest is
ring traffic that loads the memories. We now measure three cases, each with
the command's ``power`` check at typical on the final netlist with its
extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - case
     - configuration
     - window
   * - pulse train
     - ``signoff/dpd.toml``
     - 663,902.82 to 748,862.66 ns of ``test=pulse_train``: from the edge
       that samples the first start strobe to the last pulse's C + 1,408,
       four intervals of 2,447 cycles
   * - idle
     - ``signoff/dpd_idle.toml``
     - 668,600 to 718,600 ns of ``test=idle``, 50 us inside the 60 us with
       no pulse and no ring frame
   * - older workload
     - ``signoff/dpd_workload.toml``
     - the whole run of ``+test=workload``, as release 1.1 measured it

The windows are fixed times. The bench places every event from the case
file, so they hold while the ring's and the crossing's timing hold. The
gated RTL below ends pulse 1's update at cycle 81,184, as the release 1.1
RTL does (bench log of ``test=pulse_train``), so the windows stand for both.
``scripts/power_parts.py`` splits each run's ``power/instances.tsv`` by
the clock gate or port that clocks each cell, by unit and by kind, and
reads each gate's closed share from the run's activity.

Baseline: release 1.1
---------------------

The database ``8_fill`` built from ``ef22874`` in the release 1.1 run, with
this commit's cases and configurations in a copy of that checkout
(``signoff run signoff/NAME.toml -j 3 --only power --out ...``):

.. list-table:: Power at typical, mW
   :header-rows: 1

   * - case
     - total
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - pulse train
     - 50.455
     - 12.977
     - 14.018
     - 7.776
     - 15.684
     - 0.063
   * - idle
     - 17.663
     - 9.202
     - 7.888
     - 0.262
     - 0.311
     - 0.063
   * - older workload
     - 19.480
     - 9.564
     - 7.595
     - 0.910
     - 1.411
     - 0.063

The older workload gives 19.480 mW, the release 1.1 figure. The largest
clock-power parts (``power_parts.py``, cell power of the clock network's
cells with all their pins):

::

    pulse train                                   cells      mW
      core_clk                      macro             6  15.684
      core_clk                      buffer          333   8.633
      core_clk                      register       1532   7.967
      u_core.u_adapt_gate.u_gate    register        949   3.112
      u_core.u_predistort_gate...   register        587   2.131
      u_core.u_adapt_gate.u_gate    buffer          195   2.120
    idle
      core_clk                      buffer          333   8.633
      core_clk                      register       1532   7.667
      core_clk                      load             54   0.361
      core_clk                      macro             6   0.311

At idle 16.3 of the 17.7 mW are the free ``core_clk`` branch: 1,532
registers that no gate stops (the table banks' read-modify-write pipelines
and memory wrappers, the droop estimator's sums, filter and dividers, the
memory access port, the crossing's core side, the sequencer) and the 333
tree buffers that clock them, every one a ``sg13g2_buf_16``, since the tree
builder takes the root buffer for every leaf. 72.3% of the registers sit
behind a gate. In the pulse train the memories add 15.7 mW, the two table
banks 4.6 mW each. At idle the memories still draw 0.31 mW with no access,
because their read or write enable stays at the last access's value and
the macro's Liberty charges clock power for that while it is deselected.

After: gated RTL, new tree, ECO round to sign-off's port reference
------------------------------------------------------------------

The flow of commit ``4c5d800`` (RTL of ``bc628ee``), built in one working
build through the ECO round and fill, then the same three power runs on its
``8_fill`` (``signoff run ... --only power`` for each case, the pulse train
with ``ir`` too, ``-j 3`` or ``-j 4``):

.. list-table:: Power at typical, mW
   :header-rows: 1

   * - case
     - release 1.1
     - now
     - change
     - target
   * - pulse train
     - 50.455
     - 36.785
     - -27.1%
     - at least 15% lower: met
   * - idle
     - 17.663
     - 3.871
     - -78.1%
     - at most half: met
   * - older workload
     - 19.480
     - 6.075
     - -68.8%
     - reported

.. list-table:: Pulse train by group, mW
   :header-rows: 1

   * - group
     - release 1.1
     - now
   * - clock
     - 12.977
     - 8.828
   * - sequential
     - 14.018
     - 10.748
   * - combinational
     - 7.776
     - 7.589
   * - macro
     - 15.684
     - 9.619
   * - leakage
     - 0.063
     - 0.063

``power_parts.py`` on the pulse train:

::

    registers behind a clock gate: 5822 of 6061 (96.1%)
      core_clk                                      macro          6    9.619 mW
      u_core.u_adapt_gate.u_gate                    register     949    3.118 mW
      core_clk                                      buffer       111    2.652 mW
      u_core.u_predistort_gate.u_gate               register     587    2.147 mW
      u_core.u_adapt_gate.u_gate                    buffer       174    1.399 mW
    hold buffers: 551 cells, 0.154 mW

and at idle:

::

    power 3.871 mW: clock 2.894, sequential 0.717, combinational 0.259, macro 0.001, leakage 0.063 mW
      core_clk                                      buffer       111    2.652 mW
      core_clk                                      register      93    0.492 mW
      ring_clk                                      buffer        44    0.187 mW

Where the savings come from:

- The gates. At idle every gate is closed in every cycle of the window, and
  the 93 registers left on the free branch draw 0.49 mW where 1,532 drew
  7.67 mW. In the pulse train the new gates are closed for about half the
  cycles (table pipelines 52.7%, droop 51.0%, waveform and capture wrappers
  58.0%), the sequencer 16.1%, the table memory wrappers 10.8%.
- The memory enables. The macros draw 9.62 mW in the pulse train where they
  drew 15.68 mW, and 0.001 mW at idle where they drew 0.311 mW. The table
  banks' port A read enable and port B write enable were tied high before,
  so each port drew clock power in every cycle; the largest part, 3.29 mW in
  each table bank, now is their accesses.
- The leaf buffers. The free branch has 111 buffers (2.65 mW in every case)
  where it had 333 (8.63 mW).

The share of cycles each gate is closed, pulse train / idle / older
workload, in percent:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - pulse train
     - idle
     - older workload
   * - ``u_core.u_sequencer.u_gate``
     - 39
     - 16.06
     - 100
     - 93.17
   * - ``u_core.u_predistort_gate``
     - 587
     - 57.74
     - 100
     - 96.54
   * - ``u_core.u_capture.u_gate``
     - 45
     - 58.07
     - 100
     - 96.56
   * - ``u_core.u_adapt_gate``
     - 949
     - 57.79
     - 100
     - 96.54
   * - ``u_core.u_droop.u_update_gate``
     - 328
     - 51.04
     - 100
     - 96.00
   * - ``u_core.u_droop.g_bin[0..6]``, each
     - 100
     - 97.34
     - 100
     - 99.74
   * - ``u_core.u_droop.g_bin[7]``
     - 100
     - 76.42
     - 100
     - 98.05
   * - ``u_core.u_lut_even.u_gate``, ``u_lut_odd``
     - 229 each
     - 52.68
     - 100
     - 96.13
   * - ``u_core.u_lut_even.u_sram.u_gate``, ``u_lut_odd``
     - 80 each
     - 10.75
     - 100
     - 92.48
   * - ``u_core.u_wave0.u_gate``, ``u_wave1``
     - 73 each
     - 57.99
     - 100
     - 96.18
   * - ``u_core.u_cap0.u_gate``, ``u_cap1``
     - 73 each
     - 58.07
     - 100
     - 96.61, 96.57
   * - ``u_core.u_mem_access.u_gate``
     - 82
     - 100
     - 100
     - 92.19
   * - ``u_bridge.u_core_gate``
     - 82
     - 99.55
     - 100
     - 99.54
   * - ``u_regfile.u_register_gate``
     - 1,216
     - 99.92
     - 100
     - 99.91
   * - ``u_bridge.u_ring_gate`` (``ring_clk``)
     - 784
     - 98.71
     - 100
     - 92.14

What limits it now: at idle 2.65 of the 3.87 mW are the free branch's 111
tree buffers, which still clock the 24 gates, the 93 free registers and the
memories' clock pins, and hold the tree builder's delay buffers
(``runs/clock_tree_power.rst``). In the pulse train the table banks'
accesses and the adaptation and predistorter registers, which work in most
of its cycles, are the largest parts. The trunk's double width and spacing
and the hold buffers (551 cells, 0.154 mW) were not changed.

Timing and clock of the same database (``signoff run signoff/dpd.toml
--only parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions``
and ``make check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - now
   * - setup, func, slow
     - +0.502 ns
     - +0.636 ns
   * - hold, func, fast
     - +0.042 ns
     - +0.052 ns
   * - setup and hold, shift
     - +1.026 / +0.042 ns
     - +1.175 / +0.052 ns
   * - insertion, slow, max (min)
     - 2.160 (1.833) ns
     - 2.317 (2.049) ns
   * - skew, slow, flops and memories
     - 0.328 ns
     - 0.268 ns
   * - clock-pin slew, typical
     - 84.6 ps
     - 88.2 ps
   * - port skew, core_clk
     - 0.137 ns
     - 0.101 ns
   * - static IR drop at the run's power
     - 0.027% (older workload)
     - 0.034% (pulse train)

The ECO round's second hold repair ran to 0.053 ns, since its own port
reference reached fast 0.003 ns later than sign-off's
(``u_core.u_droop.filter_old_q[14]``), and sign-off's fast hold is
+0.052 ns. Every own check (``make own-checks``) passed on this database:
floorplan, four-state simulation, clock tree, Liberty against flat timing
(worst 0.8 ps), abutment timing (tbus hold +0.617 ns at fast), seam DRC,
seam density (Activ 38.53% to 40.19%), scan shift through all eight chains
and the abstract against GDS and database. This is not a whole sign-off
run: drc with density, lvs, routing, antenna, grid, placement, macros,
gatesim and equivalence on the final netlist (both passed on the clock-tree
netlist), the faults and the record were not run on this database here.

Views
-----

``make views`` and ``make committed-views`` on the same build. The
abstract and the pin order differ from release 1.1's only in their first
line, the commit they name. The three Liberty views change in their timing
and area: the clock-tree arcs grow by about 0.2 ns at slow
(``min_clock_tree_path`` of ``core_clk`` 1.612 to 1.836 ns, ``max`` 1.943
to 2.104 ns), because the gated registers sit behind a gate and its
subtree; the port arcs follow the new tree and ECO round; ``core_clk``'s
pin capacitance falls from 0.1166 to 0.1118 pF at slow and ``ring_clk``'s
rises; the area falls from 2,414,110.75 to 2,414,004.75 um2. The Liberty
check against flat extracted timing passed with 0.8 ps worst.

A whole sign-off run on this build (``signoff run signoff/dpd.toml -D
layout=8_fill -j 7``, without ``--record``) was started at the end of this
work and had not ended when the record was written. By then 24 checks had
passed: rebuilt, lock, design, size, structure, bench, antenna, placement,
crossings, equiv, grid, parasitics, electrical, slack, coverage, corners,
macros, constrained, clocks, exceptions, sdc, power, gatesim and lvs. Its
drc, routing, ir, rtl, mutants, faults, goals and record had no verdict yet,
so they are not counted here.

Release 1.2 (record ``release_1_2.rst``) rebuilt this database from a clean
checkout of ``db01e63`` with an empty build folder, and its whole run and
``make power-cases`` gave the same three figures to the last digit: 36.785,
3.871 and 6.075 mW.
