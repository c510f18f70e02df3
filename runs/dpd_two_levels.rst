dpd on the two-level RTL and flow
=================================

The RTL now serves two levels. ``TIME_BINS`` moved from the package into each
level's top, the units take it as a parameter, and the 32-bin logic of the
droop estimator sits in generate blocks that are not elaborated at 8 bins.
The run below compares ``dpd``'s synthesized netlist with the one that
release 1.2's database was built from.

Command and result
------------------

``make check-released-netlist`` synthesizes release 1.2 again from its commit
(``db01e63``) in a detached worktree with that commit's own Makefile, then runs
``scripts/netlist_equivalence.py`` on its ``1_synth.v`` and on
``build/dpd/1_synth.v`` of the current RTL. The script compares the text
without the source attributes, which carry the checkout's path and line
numbers, and proves the two equal in Yosys (liberty functions read, flops and
the clock gate's latch made synchronous, ``equiv_make``, ``equiv_struct``,
``equiv_simple``, ``equiv_status -assert``). Run on commit ``0cfa19d``'s RTL::

    cells: reference 97699, netlist 97699
    text: equal apart from source attributes (561457 lines)
    yosys: Of those cells 47109 are proven and 0 are unproven.
    PASS build/dpd/1_synth.v equals build/released/tree/build/dpd/1_synth.v

The proof takes about 15 minutes on one thread. The same script was given a
copy of the netlist with one ``sg13g2_nand2_1`` turned into an
``sg13g2_nor2_1`` (instance ``_090761_``) and failed as it should::

    text: 1 lines differ apart from source attributes
    ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
    FAIL yosys found the netlists different or stopped (exit 1)

Keeping the netlist equal
-------------------------

ABC's result moves with any change to the logic that it is given, so a
change that is logically empty at 8 bins can still give another netlist.
The first version of the 32-bin droop logic declared its signals at module
level and folded them away at 8 bins by constants. Its ``dpd`` netlist had
442 fewer cells than release 1.2's. Trials on copies of the RTL showed that
every added declaration moved it, and that generate blocks absent at 8 bins,
with the 8-bin statements unchanged in the other branch, did not. The
committed RTL is written that way. An assertion appended after the code
later (``bf955ad``) leaves both levels' netlists byte for byte those of
``0cfa19d``.

Layout
------

The flow scripts now serve both levels (``make ... LEVEL=``), so every stage
of ``dpd`` was built again from this netlist, with the grid's straps counted
per net (``make views build/dpd/layout.png THREADS=6`` at ``0cfa19d``). Each
stage was compared with release 1.2's build of ``db01e63``:

.. list-table::
   :header-rows: 1

   * - output
     - compared
     - result
   * - ``5_cts`` report
     - text
     - equal
   * - ``6_final.def``
     - bytes
     - equal
   * - ``7_eco.def``, ``7_eco.v``
     - bytes
     - equal
   * - ``8_fill.def``
     - bytes
     - equal
   * - ``8_fill.gds``
     - GDS records
     - equal but for the 346 date records of the library and its cells
   * - ``layout.png``
     - bytes
     - equal
   * - views (LEF, three Liberty, pin order)
     - text
     - equal but for the header line naming the source commit

The databases themselves differ in their bytes from ``3_pdn`` on, since the
grid now adds the VDD and VSS straps in two passes, which orders the objects
differently; the DEF written from them is the same. So ``dpd``'s layout is
release 1.2's. The ECO script has since gained a branch for ``dpd32``
only; ``dpd``'s branch runs the commands above, which the next rebuild of the
round will show. The whole sign-off of ``dpd`` was not run again in this
session.
