Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area against the outline, timing across
boundaries, clocks, resets, power, and the design's own hazards. A second
review of the plan added the cases D1 to D6. Each row below gives the failing
case, its severity, the fix now in the specification, and the bench run,
flow check or script that covers it. Bench runs are named by their
``+test=`` value in ``tb/dpd_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 416.64 um banks and channels in one strip need 1,757 um of a
       1,692 um core.
     - serious
     - Two strips of one table bank and two single-port banks each; the odd
       entry gets a transport register, so the latency is 12 of 13.
     - ``flow/scripts/floorplan.tcl`` places all six macros in the outline;
       ``scripts/check_floorplan.py`` in CI checks orientation, strips,
       channels, pin sides and utilization.
   * - R2
     - ``PULSE_LEN`` 1,024 at ``BIN_SHIFT`` 5 leaves 544 samples in bin 15,
       so a shift gives 17 times the mean and the droop loop diverges.
     - serious
     - Sums sized for 1,024 samples; full bins shift, the last reached bin
       is divided by its count (floor in both).
     - bench run ``last_bin`` (short and overfull last bin, bit-exact with
       the model).
   * - R3
     - After long pulses, short pulses leave bins 8 to 15 unreached, but the
       sweep keeps adding their old filter state until they saturate.
     - serious
     - Filter and sweep act only on bins the pulse reached.
     - bench run ``short_after_long`` (unreached entries read back unchanged).
   * - R4
     - A broadcast write while this instance is busy: a later instance
       overwrites BUSY with ACK, and the host moves on.
     - serious
     - A 2-bit status field for each instance; each writes only its own,
       after the data.
     - bench run ``busy_broadcast`` (other fields preset by the bench and checked
       unchanged).
   * - R5
     - ``core_rst_n`` falls while a frame passes; the ring side answers ACK
       and the emptied queue loses the request.
     - serious
     - Queued requests survive a core reset and run after it; RESET is
       answered once the synchronized reset flag is seen; a ring reset
       empties the queues through a handshake.
     - bench runs ``core_reset`` and ``ring_reset`` (no ACKed request lost or
       done twice, access in the first cycle after release).
   * - R6
     - An asynchronous reset edge inside a macro's setup window during an
       update can write an arbitrary word.
     - serious
     - Registers that drive memory pins have no asynchronous reset; enables
       are cleared synchronously (see D3).
     - structure of ``dpd_sram_1p`` and ``dpd_sram_2p``; bench run
       ``core_reset`` reads back every table entry against the model.
   * - R7
     - A start at replay sample 100 of a constant-amplitude pulse leaves an
       entry with 36 of its 64 steps, against "fully updated or untouched".
     - minor
     - The abort rule now names the steps that complete (see D5).
     - bench run ``abort``.
   * - R8
     - A constant 20-cycle drive latency passed every limit.
     - minor
     - Port-to-port latency fixed at 14 cycles, bounded at 15 by a goal.
     - RTL assertion in ``dpd_core``; bench checks the latency on every
       pulse; goal ``bench_drive_latency_max_cycles``.
   * - D1
     - LMS moved only the lower node; with all samples at ``f = 240`` in
       bins 4 and 12, entries 5 and 13 never moved and errors of about
       0.075 remained for good.
     - serious
     - Both nodes are updated, weighted by ``256 - f`` and ``f``; they lie in
       different banks.
     - ``tests/test_model.py`` (residual after adaptation); every bench run
       is bit-exact with the model.
   * - D2
     - Adding the whole filter state on every pulse puts a second integrator
       in the loop: 67% overshoot at ``DROOP_SHIFT`` 4, 82% at 6.
     - serious
     - The sweep adds ``F * 2^-(DROOP_SHIFT+2)``, with 8 extra fraction bits
       in ``F``, so the poles stay real.
     - ``tests/test_model.py`` convergence test (overshoot below 5%).
   * - D3
     - An asynchronous core reset just before an edge clears the logic that
       feeds a memory address register while write enable is still high.
     - serious
     - The reset assertion is synchronized too; the memory pin registers
       load cleared enables on the edge whose register then resets the rest
       of the core logic.
     - ``dpd_reset_sync`` structure; bench run ``core_reset``.
   * - D4
     - A ring reset clears the core-side read pointer asynchronously while
       the register file samples the queue's output.
     - serious
     - No asynchronous clear of the crossing logic: a ring reset runs a
       flush handshake in which the core side stops first; a core reset
       leaves the crossing alone; the RESET status comes from one
       synchronized bit.
     - bench runs ``ring_reset`` and ``core_reset``; sign-off crossings check.
   * - D5
     - The abort rule contradicted the replay pipeline (20 samples read but
       not yet at the table) and left a partial sweep undefined.
     - serious
     - Abort at the table read: every step scheduled at or before the
       decision edge completes, later ones never start, for replay, filter
       and sweep alike; the schedule is in the interface specification.
     - bench run ``abort`` (aborts in replay, filter and sweep).
   * - D6
     - With every update aborted, a table write waits at the head of the
       only queue and blocks register writes; letting registers overtake
       plays an old waveform at a new length.
     - serious
     - Separate register and memory queues with their own BUSY; registers
       overtake memory requests by rule; ``STATUS.MEM_PENDING`` lets the
       host wait.
     - bench run ``busy_broadcast``.

Not changed
-----------

- The size ceiling of 64,000 cells stays at twice the estimate, because
  synthesis settings alone move the count by half. The outline is set from
  the real netlist at 53%, so a larger netlist cannot raise utilization.
- Insertion delay and skew are measured by our own script over every
  register and memory clock pin, since the sign-off figures count registers
  only.

Review of the 32-bin level
--------------------------

The section on ``dpd32`` was read against the requirements, its limits and
the released ``dpd``, working the cases that change between 8 and 32 bins and
between 256- and 512-word banks. Its findings carry the prefix 32- to keep
them apart from the rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 32-D1
     - Every bench file places ``dpd dut``, and ``dpd32``'s netlists hold no
       module ``dpd``. The bench's memory models record pins for the 256x32
       table macro only, so with 512x32 banks the bench fails in cycle 3.
       Cases written at 32 bins under the old names would overwrite the
       8-bin cases.
     - serious
     - One bench for both tops: the define ``DPD32`` selects ``dpd32`` as
       ``dut`` and the folder ``tests/cases/dpd32``. A pin-recording model of
       the 2P 512x32 sits beside the 256x32 one. The scan and four-state
       benches select the top the same way.
     - both levels' bench lists (twelve runs and the older workload each);
       the 8-bin cases come out of the generator byte for byte; the bench
       fails on a 512x32 model that records 8 address bits.
   * - 32-D2
     - The running sum (52 bits) and the filter result (48 bits) each load a
       register in every bin, on ``dpd``'s slowest paths. At 32 bins each net
       reaches 32 bins, and adding a stage would move the filter's timing.
     - serious
     - Above 16 bins: bin sums from the registered running sum, filter
       inputs copied for each group of eight bins. Placement then showed the
       bin select in front of the average and the sweep, and the abort into
       every filter bit, so the selected bin is registered a cycle ahead and
       the abort gates the bins' clocks. None of this is elaborated at 8
       bins.
     - ``runs/dpd32_place.rst`` (paths before and after); the bench's droop
       read-back at 32 bins; ``make check-released-netlist``.
   * - 32-D3
     - At 32 bins the 8-bin shifts reach bins 0 to 15 only in the workload,
       so half the table never adapts and the longest update is not run. The
       last-bin run leaves exactly 32 samples in bin 31, so neither the
       clamp nor the divider above ``2^BIN_SHIFT`` runs.
     - serious
     - Shifts chosen from the bin count: workload and pulse train at 5;
       last bin 1,012 samples at 5 (20 in bin 31), 1,024 at 4 (528 in bin
       31) and 40 at 0.
     - ``tests/cases/dpd32``; the workload's ``update_cycles`` of 1,619;
       coverage of ``dpd32``.
   * - 32-R1
     - The larger die has about 45% more clock sinks under the same 2.7 ns
       insertion limit.
     - moderate
     - Same tree rules; measured by the own clock-tree check.
     - ``make check-clock-tree LEVEL=dpd32``.
   * - 32-R2
     - 32-bin runs load four times the table through the ring and may break
       the bench's 40 s budget.
     - moderate
     - Runs timed one by one; none needed shortening.
     - the bench's total time in ``dpd32``'s sign-off run.
   * - 32-R3
     - Found by the first whole run of ``dpd32``: where a gated clock's
       sinks lie in a narrow strip (the first capture bank), the tree
       builder's H-tree root drives all 16 branch buffers (limit 8); and
       leaf nets of a few free registers spread far apart reach 151.7 ps of
       slew at typical (limit 150 ps).
     - serious
     - The ECO round twins each clock buffer over the fanout limit or with
       a sink slew over 0.17 ns at slow, splitting its loads at their
       median; three on ``dpd32``, none on ``dpd``.
     - the command's ``electrical`` and ``clocks`` checks in every whole
       run of both levels (``runs/dpd32_signoff.rst``,
       ``runs/release_1_3.rst``).

Checked and found sound: the update bound at 32 bins (1,619 of 2,176
cycles), address and bin-index widths, the ring's table and droop address
ranges and the ID value, the 2P 512x32's clock-to-output and one-cycle
access, pins on one Metal2 edge, the strips (1,519 um of macros) and the
cell ceiling.
