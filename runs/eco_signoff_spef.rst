ECO round on the command's parasitics
=====================================

``make eco THREADS=8`` at commit ``bba5e54`` ran the scripted round
(``flow/scripts/eco.tcl``) on the routed database of the rebuild of
``b5ec2f4``. The command first extracted that database alone
(``signoff run signoff/dpd.toml -D layout=6_final --only parasitics``, 3
minutes), and the round read its SPEF at the slow and fast corners with
``read_spef -corner``. The extraction and the round took 16 minutes.

What the round does
-------------------

- Fill is removed, the global routes are restored from the database's
  guides, and ``estimate_parasitics -global_routing`` sets the source for
  nets that the repair will change. The command's SPEF, read after it,
  replaces the estimate on every routed net.
- ``repair_design``, then ``repair_timing`` for setup with a margin of
  0.1 ns and for hold with a margin of 0.05 ns. ``scan_en`` is left free
  during repair, as in the flow's earlier stages, so that shift paths are
  repaired too.
- Only new and resized cells move in legalisation. Their nets and every
  clock net lose their wires and are routed again, then antennas are
  checked and repaired, fill is placed and supplies are connected.
- The result is extracted once and read with the command's capacitance
  factor at each corner, as at the routed stage.

What the stage reported
-----------------------

::

    7_eco_start (command's SPEF, scan_en free)  slow setup +0.200 ns, fast hold -0.014 ns
    repair_design: 3 fanout and 2 capacitance violations, 5 buffers in 5 nets
    repair_timing -setup: 1 buffer removed, 5 cells sized up
    repair_timing -hold: 10 endpoints below 0.05 ns, 8 hold buffers
    7_eco_repaired (estimates on changed nets)  slow setup +0.101 ns, fast hold +0.050 ns
    15 new or resized cells, 1,281 nets routed again, clock nets included
    detailed route: 0 violations; antennas: 1 net, mended with 1 diode
    7_eco (own extraction, command's factors)   slow setup +0.502 ns, fast hold +0.038 ns

The start report's +0.200 ns is the path from ``scan_en`` to the scan
enables, which the flow times at the functional period while the enable is
free. The functional worst path stood at +0.519 ns (record
``flow_timing.rst``). The hold repair's table showed no cell added, but the
netlist holds 8 new ``hold*`` buffers, and 12 more cells in all (4
``fanout*`` buffers after one removal, 8 hold buffers). The routed result
holds +0.038 ns at fast on the round's own extraction, so the hold margin of
0.05 ns did not fully carry to the routed database, where the clock nets
are routed again.

Capacitance at the SRAM outputs
-------------------------------

The whole sign-off run on that result (``signoff run signoff/dpd.toml -D
layout=7_eco --record``, stopped after this finding) failed one item:

::

    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_wave0.u_macro/A_DOUT[19] 68.47 fF (at most 64)

The net carried the same load in the routed database before the round
(68.50 fF at slow), so the round had not mended it. In a session on that
database with the command's SPEF, ``repair_design`` reported "Found 2
capacitance violations" and inserted nothing for them, while
``report_check_types -max_capacitance`` still listed the SRAM pin: the
resizer leaves a net driven by a macro. The round now buffers such nets
itself, with an ``sg13g2_buf_4`` placed at the macro pin.

The first form buffered only the pins that ``report_check_types
-violators`` listed, which is the worst pin alone. The command then found
``A_DOUT[23]`` of the same bank at 64.86 fF (64.83 fF before the round).
The round now buffers every macro output whose net is above 57.6 fF, 90%
of the limit, at the slow corner, since routing the changed nets again can
add a few percent. On the routed database this buffers two pins,
``A_DOUT[19]`` and ``A_DOUT[23]`` of ``u_core.u_wave0.u_macro``; no other
SRAM output is above 50 fF.

Sign-off on the result
----------------------

The third round (commit ``e294cc0``, 17 new or resized cells, 1,285 nets
routed again, router and antenna checks clean) buffered both pins. The
command then passed its electrical, parasitics, slack and clock checks on
the result, and the whole run on it (sign-off run 5, commit ``e6905f1``)
passed every check but ``record``, whose committed figures were those of
run 3:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  faults       7 of 7 items passed
    FAIL  record       21 of 25 items passed
          fail setup_slack_ns: 0.50221, recorded as 0.028789 (within 0.174)

.. list-table::
   :header-rows: 1

   * - figure, the command's
     - routed database (``6_final``)
     - after the round (``7_eco``)
   * - setup, func, slow
     - +0.519 ns
     - +0.502 ns
   * - hold, func, fast
     - -0.014 ns (2 endpoints)
     - +0.038 ns
   * - hold, shift, fast
     - +0.034 ns
     - +0.038 ns
   * - SRAM outputs over 64 fF at slow
     - 2 (68.50 and 64.83 fF)
     - 0
   * - cell area, the flow's count
     - 915,653 um2
     - 915,862 um2

The round is adopted: ``make signoff`` builds and signs off ``7_eco``, and
the hand-off views come from it. It lost 17 ps of setup on the same worst
path (``u_core.u_droop.filter_old_q[2]`` into bin 3's filter). Where the
17 ps went was not traced; the clock nets, which the round routes again,
are one candidate. It mended the two hold misses
and the two SRAM loads. The setup margin of 0.1 ns that it repairs to was already held
everywhere in the functional mode.
