Flow timing against sign-off timing
===================================

On the database of sign-off run 3 the flow's routed report read +0.385 ns of
setup slack at the slow corner, and the command +0.029 ns. Both name the
same worst path, from ``u_core.u_adapt.u_scale.eps[0]`` to
``u_core.u_droop.g_bin[2].sum_q[24]``.

Cause
-----

We timed that database in one openroad session with the slow libraries
alone and the ``func`` constraints, once for each of three SPEF files:

.. list-table::
   :header-rows: 1

   * - parasitics
     - worst setup, slow
   * - the flow's own extraction (``6_final.spef``)
     - +0.385 ns
   * - the command's slow SPEF (``parasitics/slow_1p08V_125C.spef``)
     - +0.029 ns
   * - the command's slow SPEF with ``*C_UNIT 1.12 PF`` set back to ``1 PF``
     - +0.385 ns

The whole difference is the capacitance unit. The command extracts with the
kit's nominal OpenRCX rules (the same file as the platform's
``rcx_patterns.rules``), sets the via resistances from the technology LEF
(20 ohm for Via1 to Via4), which the flow's extraction also reads, and then
scales every capacitance by 1.12 at the slow corner and 0.88 at the fast
one, the spread of the kit's other rule sets. Resistance, vias, derates and
libraries were the same in both sessions. The flow read one nominal SPEF at
both corners.

The two nets at the head of the worst path carry 140 fF and 181 fF on a
``sg13g2_sdfrbpq_1`` and a ``sg13g2_buf_1``, with 0.89 ns and 1.14 ns of
slew, so 12% more wire capacitance moves that path by a third of a
nanosecond. The twenty worst ``core_clk`` endpoints are all ``sum_q[20]``
to ``sum_q[25]`` of the droop bins, from the same ``eps`` registers. The
other groups have room: ``asynchronous`` (reset recovery in the register
file) +1.21 ns, ``path delay`` (``inst_id`` into the register file)
+0.78 ns, ``ring_clk`` +22.2 ns.

The global-route estimate was compared with the command's nominal
extraction net by net on the same database (``estimate_parasitics
-global_routing -spef_file`` against the command's SPEF with its unit set
back to 1 PF):

.. list-table::
   :header-rows: 1

   * - extracted net capacitance
     - nets
     - extracted C / estimated C
     - extracted R / estimated R
   * - below 5 fF
     - 40,927
     - 0.47
     - 1.59
   * - 5 to 20 fF
     - 8,183
     - 0.74
     - 1.38
   * - 20 to 50 fF
     - 3,304
     - 0.90
     - 1.35
   * - 50 to 100 fF
     - 694
     - 1.06
     - 1.27
   * - 100 fF and above
     - 197
     - 1.33
     - 0.97

The platform's layer values overstate short nets and understate the long
ones that bind setup, so no single factor makes the estimate match the
extraction. The via resistance of the platform's values (2 ohm) is a tenth
of the LEF's, which shows in the resistance of short nets.

Fix
---

- The flow sets every layer's capacitance per corner with the command's
  factors (1.12 slow, 0.88 fast) at placement, clock tree and global route
  (``set_corner_rc`` in the flow settings). This brings the estimate of the
  long nets closer and leaves the short ones pessimistic.
- The routed and ECO stages extract once and read the SPEF at each corner
  with the command's factor on its capacitance unit (``read_corner_spef``),
  so their reports time what the command times.
- The last repair runs on the command's own SPEF of the routed database
  (ECO stage, record ``eco_signoff_spef.rst``), with a setup margin of
  0.1 ns and a hold margin of 0.05 ns.

Result
------

The flow was rebuilt from the floorplan with these settings at commit
``b5ec2f4`` (8 threads, 37 minutes to the routed database), and the command
timed the routed database alone (``signoff run signoff/dpd.toml -D
layout=6_final --only parasitics,slack``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 database (flow of ``77b908c``)
     - rebuild of ``b5ec2f4``
   * - global route, after repair, slow setup (estimate)
     - -0.084 ns
     - -0.209 ns
   * - routed, flow's report, slow setup
     - +0.385 ns
     - +0.519 ns
   * - routed, the command, slow setup
     - +0.029 ns
     - +0.519 ns (0.51855)
   * - routed, flow's report, fast hold
     - +0.043 ns
     - -0.014 ns
   * - routed, the command, fast hold
     - +0.043 ns
     - -0.014 ns (-0.013919)
   * - cell area
     - 913,826 um2
     - 915,653 um2

The flow's routed report now equals the command's within 1 ps at both
corners. The repair at global route, seeing the slow corner's capacitance,
upsized the drivers of the long nets that bound run 3, and setup at slow
rose by 0.49 ns for 0.2% more cell area. The new worst path runs from
``u_core.u_droop.filter_old_q[2]`` into the droop filter.

Hold at fast now misses by 14 ps on two endpoints, both address pins of
the odd table bank (``u_core.u_lut_odd.u_sram.write_address[1]`` to
``B_ADDR[1]``). The global-route estimate had them at +0.002 ns. The ECO
round mends them on the command's own SPEF (record ``eco_signoff_spef.rst``).
