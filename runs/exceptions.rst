Timing exceptions by mode and constraint line
=============================================

Sign-off run 3 counted 12,374 excepted endpoints against 28,332 timed
endpoints, over 12 exceptions. We read the command's audit of each mode
(``timing/MODE/slow_1p08V_125C/audit.tsv``, the ``covers`` lines) and
split the count by constraint line. Every exception below is one of four
pairs in the common constraints, a ``set_max_delay`` with the
``set_false_path -hold`` beside it, so each endpoint is counted once for
setup and once for hold.

Run 3 (commit ``5412263``)
--------------------------

.. list-table::
   :header-rows: 1

   * - constraint pair
     - what it serves
     - func
     - shift
   * - ``set_max_delay 8.68`` and hold cut from ``core_rst_n``, ``ring_rst_n``
     - reset pins into their synchronizers; in shift, every flop's reset
       through the scan-mode bypass
     - 7
     - 2,884
   * - the same from ``inst_id[*]``
     - the static instance strap into the frame match and the register file
     - 1,500
     - 1,500
   * - ``ring_clk`` to ``core_clk``
     - write pointers, flush request, core-reset flag return, queue words
     - 105
     - 105
   * - ``core_clk`` to ``ring_clk``
     - read pointers, response toggle and word, flush acknowledge,
       core-reset flag
     - 43
     - 43
   * - endpoints
     -
     - 1,655
     - 4,532

Twice (1,655 + 4,532) is 12,374, the command's figure. The other four
exceptions are the case analysis on ``scan_en`` and ``scan_mode`` in each
mode, which cover no endpoint of their own.

The 2,884 endpoints of the reset pair in shift were the reset pins reaching
every flop's asynchronous reset under an 8.68 ns bound and no removal
check. The shift constraints now hold both reset pins at 1 by case
analysis, with the reason beside the line: the tester keeps them inactive
for the whole shift, so no reset edge meets the shift clock. The
``set_max_delay`` pair on the reset pins still serves the functional mode.
The ``[[crossing]]`` entry that described the reset pins in shift was
removed, since the command then finds no crossing there.

The inter-clock bounds are one core period in each direction. The
constraints now say which crossings each serves, and that any other path
between the clocks would be bounded rather than reported, which the
command's crossing check covers by requiring a synchronizer or a qualified
word at the end of every crossing.

Sign-off run 5 (commit ``e6905f1``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - constraint pair (line in the common constraints)
     - func
     - shift
   * - reset pins (63, 65)
     - 7
     - 0
   * - ``inst_id[*]`` (67, 69)
     - 1,512
     - 1,512
   * - ``ring_clk`` to ``core_clk`` (81, 83)
     - 105
     - 105
   * - ``core_clk`` to ``ring_clk`` (87, 89)
     - 43
     - 43
   * - endpoints
     - 1,667
     - 1,660

Twice (1,667 + 1,660) is 6,654, the command's figure, against 26,497 timed
endpoints over 13 exceptions (the new case analysis of the reset pins in
shift is the thirteenth). The reset pair matches nothing in shift, and the
command accepts it, since it matches paths in ``func``. The strap's pair
covers 12 more endpoints than in run 3, on the new layout; which ones was
not traced. The shift mode has no recovery
or removal item left, where run 3 timed the reset pins against the shift
clock with no removal check.
