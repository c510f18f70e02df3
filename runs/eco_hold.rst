Hold margin carried to sign-off
===============================

In release 1.0 the ECO round repaired hold to 0.05 ns at the fast corner
and then routed every clock net again, and the routed result held
+0.038 ns (record ``eco_signoff_spef.rst``). The cause is the second step:
routing a clock net again changes its wire and so its arrival at every pin
it drives, after the repair has been judged. The round now repairs hold a
second time on the extraction of its own routed result, when the clock
wires are final, and routes again only the nets whose pins the new buffers
add. A clock net among those stops the round with an error, so the clock
wires that were extracted are the ones that sign-off reads.

Run
---

``make eco THREADS=8`` at commit ``bc847df`` (``flow/scripts/eco.tcl``)
on the routed database of the release 1.0 flow, with the command's SPEF of
that database, 25 minutes with the command's extraction. The round's
reports, in order (``build/dpd/reports/7_eco_*.txt``; ``scan_en`` is free
during the round, so the setup figure of the first three is the path from
``scan_en`` to the scan enables, timed at the functional period):

::

    7_eco_start   (command's SPEF)                        slow setup +0.200 ns, fast hold -0.014 ns
    repair_design: 5 buffers in 5 nets; 2 macro outputs buffered
    repair_timing -hold: 10 endpoints below 0.05 ns
    7_eco_repaired (estimates on changed nets)            slow setup +0.101 ns, fast hold +0.050 ns
    17 new or resized cells, 1285 nets routed again, clock nets included
    detailed route: 3221, 75, 24, 0 violations; antennas: 1 net, 1 diode; 1, 0 violations
    7_eco_routed  (extraction of the routed round)        slow setup +0.200 ns, fast hold +0.038 ns
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    second hold repair: 6 new or resized cells, 12 nets routed again
    detailed route: 40, 5, 7, 0 violations; antennas: 0
    7_eco         (extraction, scan_en held at 0)         slow setup +0.502 ns, fast hold +0.052 ns

The extraction of the routed round gives the same +0.038 ns as release
1.0's sign-off, so that loss was the clock rerouting and nothing later.
After the second repair only twelve data nets were routed again, and the
flow's fast hold on the final extraction is +0.052 ns, above the round's
0.05 ns.

Sign-off does not see +0.052 ns
-------------------------------

The command's timing of the filled database (``signoff run signoff/dpd.toml
-D layout=8_fill --only parasitics,slack,... --out build/dpd/check_timing``,
working build at ``9934763``; fill adds nothing to its extraction, record
``fill.rst``) gives fast hold +0.042 ns, on an input port path that the
flow has at +0.061 ns:

::

    hold_slack_func_fast_1p32V_m40C_ns 0.042061   (report.json)
    Startpoint: fb_q[13] (input port clocked by core_clk)
    Endpoint: u_core.u_capture.cap_write_data[13]$_DFF_P_
                                  0.0000    0.8311 v input external delay
                                            0.0421   slack (MET)

The same path in a session of the flow (both corners loaded, the stage's
SPEF files read after the constraints):

::

       0.0012    0.8498 ^ u_regfile.adapt_en$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       0.0000    0.8498 v input external delay
                 0.0608   slack (MET)

The constraints give each port its budget from the register at the mean
clock arrival (``at_mean_arrival``, which the sign-off command supplies).
Sign-off loads one corner a session and picks that register at each
corner: ``u_core.u_cap1.read_data[5]`` at slow,
``u_core.u_droop.u_divide_i.bits[18]`` at typical and
``u_core.u_adapt.u_step_even.component[1].partial_sum[20]`` at fast (the
``-reference_pin`` of each corner's ``effective.sdc``). The flow's session
holds both corners and reads the constraints before the extraction, so it
picks one register for both, ``u_regfile.adapt_en``, whose arrival at fast
is 19 ps later than sign-off's reference. Every port path at fast is then
19 ps easier in the round than at sign-off, and the round's 0.05 ns on port
paths is about 0.03 ns there.

Not fixed in release 1.1: the cure is to repair port hold in a session that
loads the fast corner alone and reads the constraints after the
extraction, as sign-off does, which needs another ECO round and another
whole run. Sign-off's fast hold is +0.042 ns, above zero and 0.004 ns better
than release 1.0. The five worst ``core_clk`` hold paths of its report are
all ``fb_q`` port paths (+0.042 to +0.050 ns); no register-to-register path
is among them. This stays open.

The 17 ps of setup that the first round lost in release 1.0 was not traced
here; the functional setup after this round is +0.502 ns, as at 1.0.

The port reference at fast
--------------------------

Two ways were tried on the release 1.1 database, each in a scratch build.

A separate session of the fast corner alone for the whole second repair
(load the round's database, extract, read the constraints, repair, route
the changed nets): on the release 1.1 ``7_eco`` without its fill cells it
named sign-off's register and found the fb_q paths at +0.042 ns, as
sign-off does, and its repair reported +0.052 ns. The routed result,
extracted and timed with ``scan_en`` free, then had a shift path at
-0.003 ns:

::

    Startpoint: u_core.u_adapt.fraction[15]$_DFF_P_
    Endpoint: u_core.u_mem_access.bank_address[6]$_DFFE_PP_ (SCD)
       0.6568   clock network delay (propagated), launch
       0.8432   clock network delay (propagated), capture
      -0.0029   slack (VIOLATED)

On the release 1.1 database the same path has clock network delays of
0.8246 and 0.9438 ns and +0.0645 ns slack. The clock arrivals moved by up to
0.17 ns although the session changed no clock net; the detailed router of
a fresh session read 533,993 guides, one set for every net, and we take it
that it touched wires beyond the ten nets that were meant. That way was
dropped without tracing it further.

The round now stays in one session, as in release 1.1, and only learns
sign-off's register from a short session of the fast corner alone
(``port_reference.tcl``). On the release 1.1 database, with the round's
extraction of it:

::

    core_clk ports: this session's reference u_regfile.adapt_en$_DFFE_PN0P_/CLK, sign-off's at fast u_core.u_adapt.u_step_even.component[1].partial_sum[20]$_DFF_P_/CLK, 0.020 ns later here
    ring_clk ports: this session's reference u_bridge.u_mem_queue.storage[0][0]$_DFFE_PP_/CLK, sign-off's at fast u_bridge.u_mem_queue.storage[2][22]$_DFFE_PP_/CLK, -0.002 ns later here
    second hold repair to 0.070 ns

So the second repair runs to 0.070 ns, and the fb_q paths that reach
0.070 ns in the round reach 0.050 ns against sign-off's register. The
figures of the first release built this way are in ``runs/power.rst``.
