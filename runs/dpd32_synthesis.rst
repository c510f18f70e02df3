Synthesis of the 32-bin level
=============================

``dpd32`` was synthesized with ``dpd``'s settings (ABC's area script, flat,
slow corner). Cells are counted from ``synth_stat.txt`` without ABC's
buffers, tie cells and macros; flops are the ``sg13g2_dfrbpq_1`` cells.

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - flops
     - logic area (um2)
     - all cells
   * - ``dpd``, release 1.2 (8 bins)
     - 46,834
     - 6,058
     - 675,553
     - 97,699
   * - ``dpd32``, first synthesis (``1ea047d``)
     - 55,131
     - 8,486
     - 851,808
     - 115,437
   * - ``dpd32``, bin sums and filter groups (``9db9608``)
     - 59,600
     - 8,745
     - 901,517
     - 124,575
   * - ``dpd32``, frozen (``0cfa19d``)
     - 62,856
     - 8,845
     - 926,404
     - 131,185

The first synthesis meets the plan's estimate of about 55,000 logic cells
and 8,470 flops. The frozen netlist holds 57% of the ceiling of 110,000
cells in the limits. The growth over ``dpd`` is the droop state (32 bins of
two sums and two filter states instead of 8) and the register file's read
path over it. The changes after the first synthesis add 359 flops: three
copies of the filter's input registers (86 flops each), the sum-load flag
and the 100 registers that select a bin a cycle ahead. They are recorded
with the placement that called for them in ``dpd32_place.rst``.

The die area that the outline rule gives rests on the floorplan stage's own
count of the frozen netlist (1,104,394 um2 of standard cells, with tie cells
and scan flops), not on the figures above; see the specification's section
on the 32-bin level.
