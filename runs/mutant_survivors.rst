Mutant survivors, RTL assertions before reset, and the core reset's RESET window
=================================================================================

Sign-off run 3 left six mutants that the bench did not catch (10, 19, 23, 29,
93 and 97), argued equivalent in the record of sign-off run 2 by reasoning
only. The command draws each mutant from the text of its own expression, so
edits elsewhere seldom move the draw, and ``--seed`` gives another. We kept
the draw. The function checks at ``17f32c3`` (``signoff run signoff/dpd.toml
-j 4 --only lock,design,bench,coverage,mutants``) gave the same six survivors
with the same numbers, so every figure below compares like with like. The
RTL is unchanged.

Three survivors now fail a bench run. The other three change no port, memory
pin or register that a simulation without delays shows, and ``make formal``
proves them equal to the RTL with SymbiYosys, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - what settles it
   * - 10
     - ``u_wave0`` read enable held high in the sequencer
     - the bank-enable check: ``u_wave0`` enabled in a cycle with no access
       scheduled (run ``ring_reset``)
   * - 97
     - ``u_wave1`` read pin held high
     - the bank-enable check: read enable high during a ring write
       (run ``workload``)
   * - 19
     - clock of droop bin 3's clock gate inverted
     - a read of ``DROOP_I[3]`` carried out in cycle ``E+34`` returns the
       state after the filter step (run ``abort``)
   * - 23
     - core memory stop without its ``scan_mode`` term
     - proof: equal in every cycle with ``scan_mode`` at 0, and in the shift
       mode from its third cycle on; the first two cycles of the shift mode
       can differ
   * - 29
     - ring-side queue clear held for the whole flush
     - proof: every port and memory pin of the block equal in every cycle,
       with ``core_clk`` at least three times ``ring_clk``
   * - 93
     - droop step counter bit 2 inverted on an abort
     - proof: every output equal; the counter differs only while the sequence
       is idle, where nothing reads it

Bank enables (10, 97)
---------------------

The interface specification now gives the cycles in which each memory bank
is enabled, since that is its access power, and that a write holds the read
enable low. The bench replaces the kit's SRAM models by wrappers around the
kit's own functional cores that record the pins in a package of the bench,
and it judges every bank port in every cycle: a scheduled access must be
there with its kind and word, and any other enable must be the next ring
request answered ACK, served while the datapath is idle. Lines from the
command's mutant runs:

::

    10,all,caught,test=ring_reset,rtl/dpd_sequencer.sv:77: u_core.u_sequencer.wave_read[0] stuck at 1
    BENCH FAIL u_wave0 enabled in cycle 61 (read of word 0) with no access scheduled and no ring request waiting
    97,control,caught,test=workload,rtl/dpd_sram_1p.sv:28: u_core.u_wave1.read_pin stuck at 1
    BENCH FAIL u_wave1 write and read enables 1 1 in cycle 32150

The check failed first on a planted offset in its own schedule (play reads
one cycle late), with ``u_wave0 enabled in cycle 10013 (word 0) while the
datapath is busy``.

Filter steps read in their own cycle (19)
-----------------------------------------

Mutant 19 clocks bin 3's registers on the falling edge, so the new filter
state is there half a cycle early, and only a register read carried out in
the cycle before the step can see it. The interface specification now says
that a register read returns the value of the cycle in which it is carried
out. The abort run finds how many core cycles after its frame begins a read
is carried out, by reading ``STATUS.PLAY`` around five short pulses placed by
the bench (52 cycles at 8.68 and 50 ns), and sends every later frame at the
same phase of the two clocks, which repeats every 10,850 ns. Sixteen pulses
with adaptation and droop then put a read of each bin's filter state in cycle
``E+31+t`` (state before the step) and ``E+32+t`` (after it). A scratch
copy of the droop estimator with bin 3's gate on the inverted clock failed
the run at the same read before the command's own mutant run did:

::

    19,all,caught,test=abort,rtl/dpd_clock_gate.sv:9: ... inverted at pin CLK of u_core.u_droop.g_bin[3].u_gate.u_gate
    BENCH FAIL read of 0046 carried out in cycle 98174 (reference 6, offset 34) gives 00062299, model ffff1f33

Proofs (23, 29, 93)
-------------------

``formal/mutate.py`` writes each mutant as a renamed copy of its RTL module,
and each proof runs it beside the original from one arbitrary common state.
The kit's clock-gate cell is modelled as its latch, and the clocks are
modelled edge by edge. Each proof has at least one task that must fail,
which shows that the mutant does differ inside.

- 23: the reset synchronizer pair is equal in every cycle with ``scan_mode``
  at 0, as in functional operation and in every bench run. With
  ``scan_mode`` free the task ``scan`` fails at once: in test mode the
  mutant raises the memory stop for the two cycles after the core reset pin
  rises, which lengthens the ring's RESET answer by up to one ring cycle.
  The specification defines no ring behaviour in test mode.
- 23 in the shift mode: the task ``shift`` assumes exactly what the shift
  constraints hold by case analysis on the pair's inputs, ``scan_mode`` and
  the reset pin at 1, and nothing else. ``scan_en``, also held at 1 there,
  does not reach the pair, and the clock is free. The pair is then equal from
  the third cycle of the mode on. It is not equal before that: if the
  synchronizer still holds a low pin from before the mode began, the mutant
  raises the memory stop until two edges have passed, and the task
  ``shift_entry``, which compares from the first cycle, fails at step 0.
  With the reset pin free in test mode the task ``shift_resets_free`` fails
  at step 2. The RTL has no scan multiplexers, so these tasks take every flop
  as loading its functional input. In the netlist every flop shifts chain
  data instead, and the mutant's memory stop then follows the data in the
  synchronizer's second flop. No proof here covers that.
- 93: the droop estimator pair has every output and register equal, the
  step counter aside while the sequence is idle, where every way out loads
  it. The task that asserts the counter equal there too fails at step 1.
- 29: the task ``whole`` of ``formal/flush_whole.sby`` runs two copies of
  the top level ``dpd`` on the same inputs, one with the mutant ring bridge,
  and asserts every port and every pin of the six memory macros equal in
  every cycle. Each bridge drives its real readers, the ring node, the
  register file and the memory access port. The assumptions are the
  functional mode (``scan_en`` and ``scan_mode`` at 0), ``core_clk`` at least
  three times as fast as ``ring_clk`` (5.76 times in the specification's
  clock table), a common start with the flush handshake at rest, and one
  free output for each pair of macros, which stands for both macros because
  their contents are part of the common start and their pins are asserted
  equal. The predistorter, the adaptation engine and the droop estimator
  read nothing from the bridge and are kept once: the mutant block reads the
  original's copies, and the proof asserts in every cycle that the mutant
  block drives each of them with the same inputs.
  ``formal/registers.py`` lists every register outside the bridge and those
  three units from the RTL, and checks that each of their inputs is asserted
  and each output connected. The proof holds every listed register equal,
  with the lemmas on the flush handshake, and is 1-inductive. The task
  ``inside`` asserts the bridge's own outputs without their qualifiers,
  from a flush already under way, and fails at step 2: at the first ring
  edge of the flush the mutant writes zeros over the queue words, which the
  original keeps until the last. The bridge pair and reader proofs that
  were joined by reasoning before stay in the run as quicker checks.

A first version of ``whole`` kept every unit twice. Yices had not finished
the second step of its base case after 5 minutes, and we stopped it. The
first attempt at 29 with ABC's PDR engine and no lemmas gave no answer in an
hour and was dropped. The mutation of 93 is modelled from the command's
description ("bit 2 of the value after ``state <= IDLE;`` inverted"), as an
inverted bit 2 on the abort branch, where the counter otherwise holds.

``make formal`` runs two tasks at a time. A proof task runs its base case
and its induction at once, so the run takes four threads. It ran all sixteen
tasks in 7 minutes 44 seconds. ``whole`` took 7 minutes 41 seconds of that,
the droop pair 3 minutes 6 seconds, and every other task about a minute or
less:

::

    [build/formal/flush_whole_whole] summary: successful proof by k-induction.
    [build/formal/droop_count_equal] summary: successful proof by k-induction.
    [build/formal/reset_sync_functional] summary: successful proof by k-induction.
    [build/formal/reset_sync_scan] summary:   failed assertion reset_sync_proof._witness_.check_59 at reset_sync_proof.sv:96.7-96.53
    [build/formal/reset_sync_shift] summary: successful proof by k-induction.
    [build/formal/reset_sync_shift_entry] summary:   failed assertion reset_sync_proof._witness_.check_64 at reset_sync_proof.sv:96.7-96.53
    [build/formal/reset_sync_shift_resets_free] summary:   failed assertion reset_sync_proof._witness_.check_63 at reset_sync_proof.sv:96.7-96.53 step 2
    [build/formal/droop_count_differs] summary:   failed assertion droop_proof._witness_.check_1342 at droop_proof.sv:89.7-89.29 step 1
    [build/formal/flush_whole_inside] summary:   failed assertion flush_whole_proof._witness_.check_53945 at flush_whole_proof.sv:265.5-265.75 step 2
    [build/formal/flush_clear_equal] summary: successful proof by k-induction.
    [build/formal/flush_clear_differs] summary:   failed assertion flush_proof._witness_.check_1191 at flush_proof.sv:196.5-196.115 step 6
    [build/formal/flush_readers_ring] summary: successful proof by k-induction.
    [build/formal/flush_readers_regfile] summary: successful proof by k-induction.
    [build/formal/flush_readers_access] summary: successful proof by k-induction.
    [build/formal/flush_readers_loose_ring] summary:   failed assertion ring_reader_proof._witness_.check_336 at flush_readers_proof.sv:112.5-112.41
    [build/formal/flush_readers_loose_access] summary:   failed assertion access_reader_proof._witness_.check_354 at flush_readers_proof.sv:542.5-542.45 step 1
    [build/formal/flush_readers_loose_access] summary:   failed assertion access_reader_proof._witness_.check_384 at flush_readers_proof.sv:553.7-553.57 step 1

The target fails when any task ends otherwise. A run that named a task
missing from ``reset_sync.sby`` stopped with ``FAIL reset_sync no_such_task``.

RTL assertions before reset
---------------------------

The core's latency assertion fired at the first edge when the bench started
from random values (Verilator seed 6 with random initial state):
``[4000] %Error: dpd_core.sv:464: Assertion failed in dpd_tb.dut.u_core``.
The reset synchronizers pass the reset at their third edge, and until then
the core's reset net and the latency history hold their initial values. The
bench now turns assertions off at time zero and on once four edges of each
clock have passed. Every run passes from random starts with seeds 2, 3, 6
and 9.

The core reset's RESET window
-----------------------------

The interface specification said that RESET is answered from three ring
cycles after the core reset pin falls. A short reset reaches the ring side
only through the flag that the core side raises with the memory stop, and if
each two-flop synchronizer may pass a change at its second or third edge,
that flag can arrive 4 core cycles and 3 ring cycles after the pin falls, so
an ACK at three ring cycles was possible. The specification now gives the
window that follows from that: as usual before one ring cycle after the
fall, RESET from four ring cycles after the fall to one ring cycle and two
core cycles after the rise, as usual from three ring cycles and four core
cycles after the rise and eight after the fall, and either between. A reset
shorter than three ring cycles less two core cycles has no certain RESET.
The bench judges every answer by this window.

The core-reset run now places six tracked memory writes at the window's
ends, each with its own reset while idle:

.. list-table::
   :header-rows: 1
   :widths: 42 14 16 28

   * - status byte begins
     - reset
     - answer
     - status byte after the fall
   * - just under one ring cycle after the fall
     - 4 cycles
     - ACK
     - 46.2 ns
   * - just over four ring cycles after the fall
     - 60 cycles
     - RESET
     - 200.8 ns
   * - just over four ring cycles after the fall
     - 4 cycles
     - either (ACK)
     - 207.8 ns
   * - just under one ring and two core cycles after the rise
     - 60 cycles
     - RESET
     - 588.1 ns
   * - just over three ring and four core cycles after the rise
     - 60 cycles
     - ACK
     - 708.0 ns
   * - just over eight ring cycles after the fall
     - 4 cycles
     - ACK
     - 402.5 ns

Each ACKed write must reach its bank exactly once, which the bank-enable
check sees at the pins and the table read-back at the end confirms; a RESET
write must reach it never. Each end failed on a planted fault in a scratch
copy of the ring bridge: RESET taken from the raw pin (the early end answered
3), no RESET at all (the four-cycle and rise ends answered 1), RESET held
four ring cycles longer (the late end answered 3), and the memory queue
cleared by a core reset (a write made again with no request waiting).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``17f32c3``)
     - after (``5f70290``)
   * - mutants, all
     - 26 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 19 of 20
   * - survivors
     - 10, 19, 23, 29, 93, 97
     - 23, 29, 93, each proved equal
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.727%, 99.176%
   * - function checks at ``-j 4``
     - 3 min 20 s
     - 2 min 50 s

The gate-level runs of the bench (``--only gatesim``, on the synthesized and
final netlists of sign-off run 3, copied from the reference build) passed 22
of 22 in 149 s, each from three random starts and from all ones; the read
delay came out at 52 cycles there too. Not run here: the flow through
placement of ``make test``, and the whole sign-off. The command still lists
23, 29 and 93 as survivors, since the proofs stand outside it.

The 32-bin level
----------------

The sign-off mutant run of ``dpd32`` on its frozen RTL (``0cfa19d``, with
``--only lock,design,bench,coverage,mutants``) caught 28 of 30 and 18 of 20
and left four survivors. The bench's coverage of ``dpd32`` is 99.734% of
lines and 98.942% of branches. Each survivor now has a proof in ``make
formal`` with a task that must fail and does:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - proof
   * - 24
     - ``dpd_reset_sync.sv``, ``scan_mode`` stuck at 0 in ``mem_stop``
     - ``reset_sync`` tasks; the unit has no size parameter and is placed
       by the same top body at both levels, so the 8-bin proof covers it
   * - 29
     - ``dpd_queue_flush.sv``, ``acknowledge_ring`` stuck at 1
     - ``flush_whole:whole32`` on the whole ``dpd32`` (7 min 52 s), with
       ``inside32`` failing as it must
   * - 92
     - ``dpd_droop.sv``, count bit 2 inverted on abort
     - ``droop_count:equal32`` (39 min 11 s), comparing also the registers
       that exist only above 16 bins; ``differs32`` fails
   * - 108
     - ``dpd_droop.sv``, bin 29's filter select with its bin compare stuck
       at 1
     - ``droop_select:equal`` (36 min 20 s); ``free_input``,
       ``test_enable`` and ``assertion`` fail as they must

Mutant 108 is equal only because a bin's filter registers are clocked
through the bin's gate, which a sum load opens, and no sum loads while the
filter runs. The proof assumes what the RTL asserts at the end of
``dpd_droop.sv`` (no error sample once the sequence has left IDLE) and that
``scan_en`` is 0, as the functional constraints and the sign-off's scan
entry hold it. The task ``free_input`` shows that the mutant differs
without the first assumption, from a state that one error sample during the
filter's pass over group 3 leaves (the trace from reset to that state was
not searched to the end), ``test_enable`` that it differs with ``scan_en``
free, and ``assertion`` that the RTL's check fires when a sample arrives
after the start. So the equality of 108 rests on the bench's assertion for
the block as a whole, which held in every run at both levels; no proof of
the whole block covers it. ``make formal`` exits 0 and now takes 50 min
40 s on two jobs, nearly all of it the two 32-bin droop proofs. The command
still lists the four as survivors, since the proofs stand outside it.
