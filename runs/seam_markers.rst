Seam DRC markers of the kit's SRAM
==================================

The seam check (``make check-abutment-drc``, ``scripts/abutment_drc.py``)
runs the kit's DRC deck on a window 40 um to each side of the seam of two
abutted copies, then on each copy alone in the same window. On the database
of sign-off run 3 it noted eight ``metal1_pin_Offgrid`` markers within 10 um
of the seam, which one copy alone has too, while the command's DRC of the
whole GDS has none. We traced them to the kit's single-port SRAM. The
window does not make them, and the flow needs no change.

The shapes
----------

The markers are the four corners of two boxes on Metal1 pin (layer 8,
datatype 2), each 0.6 x 0.6 um, in the east copy:

.. list-table::
   :header-rows: 1

   * - box in the east copy (um)
     - box in the block (um)
     - instance
   * - (1956.031, 164.700) to (1956.631, 165.300)
     - (9.151, 164.700) to (9.751, 165.300)
     - ``u_core.u_wave0.u_macro``, FS at (7.68, 7.56)
   * - (1956.031, 1129.800) to (1956.631, 1130.400)
     - (9.151, 1129.800) to (9.751, 1130.400)
     - ``u_core.u_cap0.u_macro``, N at (7.68, 1096.2)

Both are the ``VDD!`` pin box of the bit-line driver cell
``RM_IHPSG13_1P_BLDRV`` inside ``RM_IHPSG13_1P_512x32_c2_bm_bist``, drawn in
the kit's GDS at (0.001, 3.900) to (0.601, 4.500) um of that cell. Its x
edges are 1 nm off the 5 nm drawing grid. The Metal1 drawing under it
(8/0) starts on the grid at x = 9.150 um, so the pin box sits 1 nm inside
its own metal, and no mask layer is off grid. Each single-port bank holds
128 such boxes, one for each bit-line driver. The table banks
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) have none.

Why the window reports them and sign-off does not
-------------------------------------------------

The window holds the first 40 um of the east copy, where the two
single-port banks on the west side, ``u_wave0`` and ``u_cap0``, start at
x = 7.68 um. The flow's GDS carries the kit's SRAM layout in full, so the
deck sees the pin box of each bank's westernmost bit-line driver within
10 um of the seam, and 20 more further in. The west copy's window holds the
east ends of the table banks, which have no such box.

The command treats the kit's macros as black boxes in its DRC. Their pins
are compared, and spacing and shorts to their metal are checked, but their
inside is not. The GDS that its DRC checked in sign-off run 3 holds no
``RM_IHPSG13`` cell.

Three runs show that the shapes are the kit's and that the block adds none:

- The kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist.gds`` alone, through the same
  deck with the seam check's options (``run_mode=flat``), gave 512 markers,
  all ``metal1_pin_Offgrid``, at y = 33.6 to 34.2 um of the macro.
- A KLayout grid check at 5 nm over every layer of ``6_final.gds``,
  flattened, found 2,048 off-grid vertices, all on 8/2, and
  ``RM_IHPSG13_1P_BLDRV`` is the only cell that draws an off-grid shape. That
  is 4 banks x 128 boxes x 4 corners. The block's own cells, wiring, pins and
  fill have no off-grid vertex.
- The window's edges, at x = 1906.88 and 1986.88 um, lie on the grid, so
  clipping makes no off-grid vertex. Of the 775 markers further than 10 um
  from the seam, 695 lie within 1 um of those edges, where clipped shapes
  end, and the other 80 are the same SRAM pin boxes.

The kit's public tracker holds the same finding for every single-port SRAM
("metal1_pin_Offgrid in RM_IHPSG13_1P_BLDRV propagating the error in all 1P
SRAM IP blocks").

Fix
---

The flow is not changed. The box is the kit's, on a pin layer that makes no
mask. A chip-level DRC that opens the kit's SRAMs will see 2,048 such markers
in each instance of this block. If the chip team cannot accept them, the
GDS stage could merge a run-time copy of the single-port SRAM's GDS in which
the box of ``RM_IHPSG13_1P_BLDRV`` is moved to (0.000, 3.900) to
(0.600, 4.500) um, which removes every one of them and changes no drawing
layer. We have not done so, because it edits the kit's SRAM view.

The check now says where each marker lies: inside one of the kit's SRAMs
(named by cell, position and copy), in the block's own layout, or within
1 um of the window's edges. Its verdict is unchanged: a marker within 10 um
of the seam that only the pair has fails. At commit ``3dc3387``, with
``--threads 3`` on the GDS of sign-off run 3:

::

    deck ihp-sg13g2.drc: 590 rules; within 10 um of the seam 0 markers that only the pair has and 8 that a copy alone has too; 775 markers further out
    further out: 695 within 1 um of the window's edges, where clipped shapes end, and 80 inside the window (metal1_pin_Offgrid 80), 80 of them inside the kit's SRAMs
    note: metal1_pin_Offgrid at (1956.031, 1129.800) to (1956.031, 1129.800) um, in a copy alone too, inside the kit's RM_IHPSG13_1P_512x32_c2_bm_bist at (1954.56, 1095.98) um of the east copy
    ...
    note: metal1_pin_Offgrid at (1956.631, 164.700) to (1956.631, 164.700) um, in a copy alone too, inside the kit's RM_IHPSG13_1P_512x32_c2_bm_bist at (1954.56, 7.56) um of the east copy
    ABUTMENT DRC PASS

With the planted fault ``seam_spacing`` (two Metal2 shapes 0.05 um apart
across the seam):

::

    FAIL M2.b at (1946.880, 3.000) to (1946.930, 4.000) um, only in the pair, in the block's own layout
    ABUTMENT DRC FAIL

and ``signoff run signoff/dpd.toml --only faults -j 3`` at the same commit
printed ``seam_spacing pass the command exited with 1 and printed 'FAIL M2.b
at'``, with 6 of 6 faults passing.

Not checked
-----------

- The whole GDS with the SRAMs' inside was not run through the kit's deck;
  only the grid check above covers it, and only for the drawing grid.
- The table bank's GDS was checked for off-grid vertices only, not through
  the deck.
- The four-instance row is not checked; the seam of two copies stands for
  every seam, since the copies are the same GDS in the same orientation.
