Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at the
slow corner (setup) and the worse of slow and fast (hold), with 5% derates and
0.26/0.05 ns uncertainty. Records of the runs that decided something are
beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - synthesis at 8, 16, 32 bins
     - ``b871672``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 675,846 / 734,774 / not recorded
   * - placement, 16 bins
     - ``b871672``
     - detailed placement
     - +0.503
     - 0
     - -0.706 (ideal clocks)
     - 
     - 
     - 813,392
   * - first route, 8 bins
     - working copy before ``3753434``
     - GDS
     - +0.434
     - 0
     - +0.029
     - 0
     - 0 (router)
     - 913,080
   * - sign-off run 1, on the first route
     - ``5cf2469`` RTL, flow before ``3753434``
     - whole sign-off
     - +0.158
     - 0
     - +0.029
     - 
     - 0 (kit deck)
     - 913,826
   * - rebuild from ``3753434``
     - ``3753434``
     - GDS
     - +0.412
     - 0
     - +0.042
     - 0
     - not run
     - 913,828

   * - rebuild from an empty build folder
     - ``77b908c``
     - GDS
     - +0.385
     - 0
     - +0.043
     - 0
     - 0 (router)
     - 913,826
   * - sign-off run 2, ``--record``
     - ``4e4503e``, rebuild of ``77b908c``
     - whole sign-off, failed on faults only
     - +0.029
     - 0
     - +0.043
     - 
     - 0 (kit deck)
     - 914,517
   * - faults alone, three times
     - working copy before ``5412263``
     - faults: 5 of 6, 5 of 6, 6 of 6
     - 
     - 
     - 
     - 
     - 
     - 
   * - sign-off run 3
     - ``5412263``, rebuild of ``77b908c``
     - whole sign-off, SIGNOFF PASS
     - +0.029
     - 0
     - +0.043
     - 
     - 0 (kit deck)
     - 914,517
   * - ECO trial 1 on the run 3 database
     - ``ea64f23``
     - ECO and route; sign-off parasitics failed (174 nets open or partial)
     - +0.016
     - 0
     - +0.033
     - 0
     - 0 (router)
     - 913,960
   * - ECO trial 2, clock nets routed again
     - working copy after ``2f83634``
     - ECO and route; sign-off parasitics, slack and clocks pass
     - +0.033
     - 0
     - +0.042
     - 0
     - 0 (router)
     - 913,960
   * - rebuild with the command's capacitance spread
     - ``b5ec2f4``
     - GDS (``6_final``), 37 minutes on 8 threads
     - +0.519
     - 0
     - -0.014
     - 0
     - 0 (router)
     - 915,653
   * - the command on that routed database, parasitics and slack
     - ``bba5e54``
     - slack: hold at fast fails on 2 endpoints
     - +0.519
     - 0
     - -0.014
     -
     -
     - 915,653
   * - ECO round 1 on the command's SPEF
     - ``bba5e54``
     - ECO and route (``7_eco``); sign-off electrical failed (one SRAM output at 68.47 fF)
     - +0.502
     - 0
     - +0.038
     - 0
     - 0 (router)
     - 915,833
   * - ECO round 2, SRAM output over its limit buffered
     - ``49f62aa``
     - ECO and route; electrical failed (a second SRAM output at 64.86 fF)
     - +0.502
     - 0
     - +0.038
     - 0
     - 0 (router)
     - 915,847
   * - ECO round 3, SRAM outputs above 57.6 fF buffered
     - ``e294cc0``
     - ECO and route; electrical, parasitics, slack and clocks pass
     - +0.502
     - 0
     - +0.038
     - 0
     - 0 (router)
     - 915,862
   * - sign-off run 5, on ECO round 3
     - ``e6905f1``
     - whole sign-off; every check passes but ``record`` (figures moved)
     - +0.502
     - 0
     - +0.038
     -
     - 0 (kit deck)
     - 916,689
   * - function checks, sharpened bench
     - ``5f70290``
     - lock, design, bench, coverage, mutants: pass; mutants 28 of 30 and
       19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - release: ``make signoff`` from a clean checkout
     - ``e6905f1``
     - GDS, ECO, whole sign-off (SIGNOFF PASS) and own checks, 85 minutes
     - +0.502
     - 0
     - +0.038
     - 0
     - 0 (kit deck)
     - 916,689
   * - release: ``signoff run --release``
     - ``aaf42bb``, same checkout and database
     - SIGNOFF PASS, 13 minutes
     - +0.502
     - 0
     - +0.038
     -
     - 0 (kit deck)
     - 916,689
   * - density rules added, on the release database
     - ``a1a6187``, scratch configuration
     - drc only: density fails (Activ and Metal1 to Metal5 under 35%)
     - 
     - 
     - 
     - 
     - 11 density rules
     - 916,689
   * - ECO round with a second hold repair
     - ``bc847df``
     - ECO and route; flow's extraction: fast hold from +0.038 to +0.052
     - +0.502
     - 0
     - +0.052 (flow)
     - 0
     - 0 (router)
     - 915,960
   * - fill stage; first whole run with density
     - ``dc1f013``, working build
     - drc fails fill spacing (M2Fil.b to M5Fil.b, 282 markers); routing,
       lvs and every other check run pass; stopped in faults
     -
     -
     -
     -
     - 282 fill spacing + TM2.c
     -
   * - fill with close squares taken out
     - ``9934763``, working build
     - drc, routing, lvs: only TM2.c open (pending); seam density passes;
       timing checks pass
     - +0.502
     - 0
     - +0.042
     -
     - TM2.c (pending)
     - 916,787
   * - ``make signoff`` from a clean checkout
     - ``6d9719b``
     - GDS, ECO, fill, whole sign-off with density (SIGNOFF OPEN: TM2.c
       pending) and own checks, 146 minutes; its ``--release`` run was cut
       off in ``faults`` when the machine stopped, and has no verdict
     - +0.502
     - 0
     - +0.042
     - 0
     - TM2.c (pending)
     - 916,787
   * - release 1.1: ``make signoff`` from a clean checkout
     - ``ef22874``
     - GDS, ECO, fill, whole sign-off with density (SIGNOFF OPEN: TM2.c
       pending) and own checks, 265 minutes; ``8_fill.odb`` equal to
       that of ``6d9719b``
     - +0.502
     - 0
     - +0.042
     - 0
     - TM2.c (pending)
     - 916,787
   * - release 1.1: ``signoff run --release``
     - ``ef22874``, same checkout and database
     - SIGNOFF FAIL: 30 passed, failed drc on TM2.c alone (pending, not
       allowed under the release bars); record 25 of 25; 72 minutes
     - +0.502
     - 0
     - +0.042
     -
     - TM2.c (pending)
     - 916,787
   * - release 1.1 database, power in three cases
     - ``95d15e3`` cases in a copy of the ``ef22874`` checkout
     - ``--only power``: pulse train 50.455 mW, idle 17.663 mW, older
       workload 19.480 mW
     - +0.502
     - 0
     - +0.042
     -
     -
     - 916,787
   * - clock tree trials A to M
     - scratch copies of ``cts.tcl``
     - clock tree with a global route (``clock_tree_power.rst``)
     -
     -
     -
     -
     -
     -
   * - gated RTL, buf_8 leaves, ECO to sign-off's port reference, fill
     - ``4c5d800``, working build
     - ``8_fill``; the command's timing, power and IR, and every own
       check, pass; power 36.785 / 3.871 / 6.075 mW; no whole run
     - +0.636
     - 0
     - +0.052
     - 0
     - not run
     - 904,631 (flow report; 915,960 for release 1.1)
   * - release 1.2: ``make signoff SIGNOFF_FLAGS=--record``
     - ``db01e63``, clean checkout, empty build folder
     - flow 74 minutes (8 threads), sign-off and own checks 91 minutes:
       SIGNOFF OPEN, 30 passed, TM2.c alone (pending, 'tool:'); every own
       check passed; power 36.785 / 3.871 / 6.075 mW
     - +0.636
     - 0
     - +0.052
     - 0
     - TM2.c (pending)
     - 905,279
   * - release 1.2: ``signoff run --release``
     - ``db01e63``, same checkout and database
     - SIGNOFF FAIL: 31 passed, failed drc on TM2.c alone (pending, not
       allowed under the release bars); record 25 of 25; 43 minutes
     - +0.636
     - 0
     - +0.052
     -
     - TM2.c (pending)
     - 905,279
   * - dpd32, first placement (``make place LEVEL=dpd32``)
     - ``083372d`` with the pin file and configuration committed after it
     - placement; floorplan check, planted faults and early sign-off pass
     - -1.390 (estimate, no repair)
     - -134.225
     - -0.525 (ideal clocks)
     -
     -
     - 1,085,648
   * - dpd32, placement with bin sums and filter groups
     - ``9db9608``
     - placement
     - -0.882 (estimate, no repair)
     - -53.263
     - -0.528 (ideal clocks)
     -
     -
     - 1,153,323
   * - dpd32, placement of the frozen RTL
     - ``0cfa19d``
     - placement
     - -1.631 (estimate, no repair)
     - -93.819
     - -0.498 (ideal clocks)
     -
     -
     - 1,172,670
   * - dpd32, frozen RTL, first pin order (``make views LEVEL=dpd32``)
     - ``0cfa19d``, ``bf955ad``
     - global route; routed, ECO round stopped by RSZ-0074, then run through
       its repair with placement trees and stopped during its routing
     - -0.373 (global route), +0.013 (ECO repair, command's SPEF)
     - -13.866
     - +0.050
     - 0
     - 0 after routing
     - 1,286,023
   * - dpd: rebuild on the two-level flow (``make views build/dpd/layout.png``)
     - ``0cfa19d``
     - fill and views; DEF equal to release 1.2's at every stage
     - +0.156 (clock tree report, equal to 1.2's)
     - 
     - 
     - 0
     - 
     - 905,279 (release 1.2's database)
   * - dpd32: first whole sign-off (``make signoff LEVEL=dpd32``)
     - ``a1475fb`` on the database of ``c1f6c3e``
     - filled database, views; SIGNOFF FAIL on electrical (clock fanout 16),
       clocks (slew 151.7 ps at typical), TM2.c and record
     - +0.156
     - 0
     - +0.041
     - 0
     - TM2.c only
     - 1,283,193 (command)
   * - dpd32: ECO round with clock buffer twins
     - ``183fdbe``
     - filled database; electrical and clocks pass alone (``--only``)
     - +0.153 (flow)
     - 0
     - +0.041 (flow, fast)
     - 0
     - 
     - 1,282,126
   * - dpd: whole sign-off (``make signoff LEVEL=dpd``)
     - ``5daa0ee`` on the rebuilt database
     - SIGNOFF OPEN on TM2.c alone; own checks pass; release 1.2's figures
     - +0.636
     - 0
     - +0.052
     - 0
     - TM2.c only
     - 905,279 (command)
   * - dpd32: release 1.3, clean build (``make views build/dpd32/layout.png LEVEL=dpd32``)
     - ``a0fceb3``, judged at ``5daa0ee``
     - ``make signoff``: SIGNOFF OPEN on TM2.c alone, own checks pass;
       ``--release``: SIGNOFF FAIL on TM2.c alone
     - +0.153
     - 0
     - +0.041
     - 0
     - TM2.c only
     - 1,283,165 (command)

The flow's own figures (first route, rebuild) come from its estimate of the
extracted parasitics; the sign-off figures from the command's own
extraction. The layout picture ``layout.png`` is of release 1.2's ``8_fill``,
with fill hidden; the working build of ``4c5d800`` gave the same picture byte for byte. ``layout_dpd32.png`` is release 1.3's ``8_fill`` of ``dpd32`` (the clean build of ``a0fceb3``), with fill hidden, drawn by ``flow/scripts/layout_image.py`` as the Makefile draws ``layout.png``. Records: ``synth_time_bins.rst``, ``dpd32_synthesis.rst``, ``dpd32_place.rst``, ``dpd_two_levels.rst``, ``dpd32_signoff.rst``, ``signoff_run1.rst``,
``signoff_run2.rst``, ``signoff_run3.rst``, and ``own_checks.rst`` for the
project's own checks on the signed-off database, ``eco_trial.rst``,
``clock_figures.rst`` for the clock tree on the command's parasitics,
``seam_markers.rst`` for the seam DRC's notes, ``flow_timing.rst`` for the
flow's timing against the command's, ``eco_signoff_spef.rst`` for the ECO
rounds on the command's parasitics, ``exceptions.rst`` for what the timing
exceptions cover, ``release.rst`` for sign-off run 5 and the release 1.0
run, ``eco_hold.rst`` for the ECO round's second hold repair, ``fill.rst``
for the fill stage, timing with fill and density, ``release_1_1.rst`` for
release 1.1, ``release_1_2.rst`` for release 1.2, ``release_1_3.rst`` for release 1.3, ``power.rst`` for power in the three cases before and after
the clock gating, ``clock_tree_power.rst`` for the clock tree trials, and
``mutant_survivors.rst`` for the mutants that survived run 3, the
RTL assertions before reset and the core reset's RESET window.
