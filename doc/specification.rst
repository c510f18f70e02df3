Oranmore-DPD predistorter macro
===============================

The ``dpd`` macro is the pulse-to-pulse transmit predistorter for one channel
of a weather-radar exciter. It is hardened once on IHP SG13G2 and placed four
times in an abutted row, one instance for each of the H and V channels of two
transmitters. Each instance plays a stored waveform at the 115.2 MHz baseband
rate, multiplies every sample by a complex gain looked up by amplitude and
time in the pulse, captures the power amplifier's feedback, and adapts the
gain table between pulses. Every instance is the same GDS. The ports, the
register map and the bit-exact arithmetic are in the interface specification.

Function
--------

On a pulse start from the timing bus, the waveform sequencer reads up to
1,024 complex samples (Q1.15) from two single-port 512x32 banks, one sample a
cycle. The predistorter forms ``I^2 + Q^2``, takes the amplitude bin from its
top five bits and the interpolation fraction from the next eight, reads the
two neighbouring gain entries (Q2.14) of the sample's time bin, interpolates,
and multiplies the sample. The drive sample leaves the block 14 cycles after
the strobe, on every pulse.

The feedback capture writes the aligned coupler samples to two more
single-port banks, starting ``CAPTURE_DELAY`` cycles after the first drive
sample. After the last capture sample, the adaptation engine replays the
waveform and the capture side by side, normalizes the feedback by the loop
gain, and applies an LMS step to both interpolation nodes of every sample.
The droop and thermal estimator averages the same error per time bin,
filters it across pulses, and sweeps the correction into every entry of each
bin that the pulse reached.

Settings, waveforms and tables are loaded over an 8-bit register ring on its
own 20 MHz clock, which daisy-chains the four instances.

Size parameter
--------------

``TIME_BINS`` sets the number of time-in-pulse bins, accepted from 8 to 32.
Each level sets it once, in its top: 8 in ``rtl/dpd.sv`` and 32 in
``rtl/dpd32.sv``. The two tops share their ports and body
(``rtl/dpd_ports.svh``, ``rtl/dpd_top.svh``), so both levels have the same
instance names. The table holds ``32 * TIME_BINS`` entries, split across two
two-port banks by the parity of the amplitude bin. Banks are 256x32 up to 16
bins and 512x32 above. The droop state grows with the parameter (two 26-bit
sums and two 24-bit filter states a bin), and with the register file's read
path over it, it is the only logic that does.

The plan set the parameter to the value whose first synthesis comes nearest
the 32,000-cell estimate. Every value came out above it, so ``dpd`` uses 8
bins, and each bank is half used. ``dpd32`` is the 32-bin level.

.. list-table::
   :header-rows: 1

   * - ``TIME_BINS``
     - logic cells
     - flops
     - logic area (um2)
   * - 8
     - 46,834
     - 6,058
     - 675,553
   * - 16
     - 49,871
     - 6,845
     - 734,774
   * - 32, first synthesis
     - 55,131
     - 8,486
     - 851,808
   * - 32, frozen (``0cfa19d``)
     - 62,856
     - 8,845
     - 926,404

Cells are counted after synthesis without buffers, ties and macros; the
records are in ``runs/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
     - use
   * - ``core_clk``
     - 8.68 ns
     - 40 ns
     - south pin
     - datapath, memories, timing bus, register file
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - south pin
     - register ring, asynchronous to ``core_clk``

In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``scan_mode`` at 1.
Each clock domain shifts on its own chains, so no chain crosses a domain and
no lockup latch is needed. Setup uncertainty is 0.26 ns and hold uncertainty
0.05 ns on every clock in both modes. Setup is timed at slow (1.08 V, 125 C)
and hold at slow and fast, each with 5% OCV derates on cells and nets.

The crossings between the two clocks are the two request queues (Gray
pointers), the read response (toggle and holding register), the core-reset
flag, and the ring-reset flush handshake. Each is bounded in the constraints
by a maximum delay that ignores clock latency, with its hold check removed.

Pipeline and budgets
--------------------

The setup budget of a stage is 8.68 - 0.26 = 8.42 ns before derating. The
SRAMs' slow-corner clock-to-output takes most of a cycle, so every macro
output is registered at its pins with no logic in between, and every macro
input comes straight from a register.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - waveform address at the waveform bank pins
   * - 2
     - sample at the waveform bank pins
   * - 3
     - ``I^2 + Q^2`` in carry-save form
   * - 4
     - amplitude bin, fraction and both table addresses
   * - 5
     - table addresses at the table bank pins
   * - 7
     - both entries at the table bank pins
   * - 8
     - odd-bank entry after its transport register (the odd bank is in the north strip)
   * - 9
     - interpolated gain
   * - 10
     - complex product, partial
   * - 11
     - rounded product
   * - 12
     - saturated sample in the drive register

The strobe on ``tbus_in`` in cycle ``s`` loads the timing-bus register at edge
``s+1`` and the first waveform address at ``s+2``, so the port-to-port latency
is 2 + 12 = 14 cycles against the limit of 15. The latency never depends on
data or on the previous pulse.

The update budget after the last capture sample is
``N + 32 * TIME_BINS + 128`` cycles, 1,408 for 1,024 samples at 8 bins. The
schedule in the interface specification uses ``N + 15`` cycles for the replay,
32 for the divide, ``TIME_BINS`` for the filter, ``16 * B`` for the sweep of
``B`` reached bins and 4 for the last write, so 1,211 cycles. The margin is 197
cycles at 8 bins, 317 at 16 and 621 at 32.

Table read-modify-write
-----------------------

Each table bank has its own read-modify-write pipeline: port A reads the
entry, one register stage adds the step and saturates, and port B writes the
result back. The macro has no read-write conflict handling. An update read
at macro edge ``k+2`` does not see the writes of the three preceding update
requests (landing at ``k+2``, ``k+3`` and ``k+4``), so the accumulate takes
the newest of those three results whose address matches, and the macro's
value otherwise. The forward mux and the adder are one stage, so
back-to-back samples on one entry accumulate exactly.

Reset
-----

Each reset pin passes through a two-flop synchronizer in its own domain,
and its assertion is synchronous as well as its release. The memory pin
registers load cleared enables on the edge that resets the rest of the
logic, and that reset comes from a register just after the edge, so a reset
never reaches a memory address or data register while a write is being set
up.
In ``scan_mode`` the reset pins drive the flops directly. The behaviour of
each reset alone is in the interface specification.

Floorplan
---------

The outline is a rectangle 1.5 wide by 1 tall, sized for 53% starting
utilization over the core, counting standard cells and macros. It is fixed
at RTL freeze and does not grow.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 4
     - 318,880
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 192,534

With the plan's estimate of 0.5 mm2 of standard cells, the core is
(0.5 + 0.511) / 0.53 = 1.91 mm2, about 1,692 by 1,128 um. The outline is
recomputed from the synthesized netlist's cell area before it is frozen.

RTL freeze and frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of commit ``469786c`` (``TIME_BINS`` = 8). From then on
an RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with it in ``runs/``.

The outline is frozen with it. The floorplan stage of the rebuild from an
empty build folder at commit ``77b908c`` (record in ``runs/``, second
sign-off run) measured 800,325 um2 of standard cells on the frozen netlist
(ABC's buffers removed, tie cells added) and 511,413 um2 of macros; the
floorplan script with the frozen outline (commit ``369b967``) gave the same
floorplan database, byte for byte:

- core area needed at 53%: (800,325 + 511,413) / 0.53 = 2,474,977 um2;
- the smallest 1.5:1 die on the 0.48 um site grid, with the core inset by
  16 sites west and east and two rows south and north, that holds it is
  4,056 sites wide: core 1,931.52 x 1,281.42 um (339 rows, 2,475,087 um2,
  53.00% starting utilization);
- die 1,946.88 x 1,297.92 um, **2,526,894 um2** (``die_area_um2``).

The flow keeps these figures as constants and prints beside them what a
later netlist would need, so a change that would need a larger outline shows
at the floorplan stage.

The six macros stand in two strips of three, so that each strip's 1,536 um of
macros, one pin channel and one 30 um channel fit the core width:

- South strip, pins facing north: ``u_wave0``, ``u_wave1``, ``u_lut_even``.
  The drive, clock, reset, scan and strap pins (57) sit in a channel between
  the waveform banks and the table bank. The amplitude index lies above the
  waveform banks, and the even bank's read-modify-write, the interpolator,
  the complex multiply and the drive registers above the table bank.
- North strip, pins facing south: ``u_cap0``, ``u_cap1``, ``u_lut_odd``. The
  feedback pins (33) sit in the channel beside the capture banks. The
  capture path and the feedback normalization lie below the capture banks,
  and the odd bank's read-modify-write below the odd bank.
- The timing-bus and ring pins sit at mid height on the west and east edges,
  in the logic band between the strips, with each east pin at the same
  offset and on the same layer as its west partner. The ring logic and the
  register file lie along that band.

Macros are unrotated (R0 or MX), so their Metal4 supply pins cross the
horizontal Metal5 straps. Channels between macros are at least 30 um and
carry soft placement blockages. Pins go only in the channels and on the free
parts of the west and east edges, since the macros block Metal1 to Metal4.
Signals use Metal1 to Metal5.

Clock tree
----------

``core_clk`` enters at the south centre and drives a trunk on Metal4 and
Metal5, at double width and spacing, to about 16 taps, then leaf trees with a
fanout of 8 at most, which the kit's Liberty also requires. Memory clock pins
are sinks of the same tree, balanced with the flops. The limit is 2.7 ns of
insertion delay and 0.6 ns of skew at slow, so that all four instances and
the upconverter balance on one chip tree. We aim at 2.4 ns and 0.4 ns, and our
own script measures both over every register and memory clock pin, on the
sign-off command's extracted parasitics, because the sign-off tool's figures
leave the memories out. It also gives the minimum and maximum insertion at
typical and fast, which the chip needs to balance its tree.

Leaf buffers are ``sg13g2_buf_8``, each driving at most 8 sinks. A gated
register is clocked through its gate and the gate's own subtree, about
0.9 ns later at slow than a register on the ungated branch, so the tree
builder pads the ungated branch with delay buffers to the gated groups'
arrival. With 96% of the registers gated, that branch holds 86 registers and
the eight memory clock pins. Registers that the builder leaves partway along
the padding are moved to a leaf net at the median arrival, and a gate whose
group leads the ungated registers gets one buffer at its output.

Clock gates (``sg13g2_slgcp_1`` behind ``dpd_clock_gate``, test enable on
``scan_en``, so every gate is open in scan shift) stop each unit's registers
while the unit has nothing to do. Each enable opens on the cycle that starts
the work, so the first and last edges of a pulse or an update are clocked,
and stays open in reset so that synchronous clears act.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - gated group
     - clock runs
   * - sequencer
     - from a pass's start until its last sample has left
   * - predistorter pipeline
     - while samples are in flight
   * - capture
     - from the start through the capture window and one cycle after its
       last write
   * - adaptation engine
     - while replay samples are in flight
   * - droop estimator, and each droop bin's sum and filter
     - during the update, and for a bin when it is summed or filtered
   * - table bank read-modify-write, each bank
     - from an update request until its result has reached the port B pins
   * - memory pin and output registers, each bank
     - on a request and in the cycle after a read
   * - memory access port
     - while a ring request is at the queue head or being served
   * - request stage and response register of the crossing
     - on a flush, a queued or held request, or a response
   * - register file
     - on a register write or a settings copy at pulse start
   * - ring request storage (``ring_clk``)
     - on a push or a clear

The crossing's pointers, toggles and synchronizers, the reset synchronizers,
the timing-bus stage, the control registers and three registers in each
memory wrapper run on every edge, 91 ``core_clk`` flops in all, so 96% of the
registers are behind a gate (synthesis of the gated RTL).

Timing closure
--------------

Sign-off extracts the layout with the kit's nominal rules and scales every
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow
does the same. Its wire estimates at placement, clock tree and global route
carry these factors per corner, and the routed and ECO stages extract once
and read the result at each corner with the factor on its capacitance unit.
The flow's routed report then agrees with the command's timing within
1 ps.

Repair runs three times. After the clock tree and after global route it
works on estimates with 0.05 ns of setup and hold margin. The last round
(``make eco``) runs on the routed database with the command's own SPEF at
slow and fast, repairs to 0.1 ns of setup and 0.05 ns of hold, buffers any
SRAM output above 57.6 fF (90% of its 64 fF limit, which the resizer does not
repair on a net that a macro drives), and routes the changed nets and every
clock net again. Its database, ``7_eco``, with its fill (``8_fill``) is
the one signed off and handed off. Routing the clock nets again moves their
arrivals by a few picoseconds, so hold is repaired once more on the
extraction of the routed round, and only the nets that this repair changes
are routed again. The port budgets count from the register at the mean
clock arrival, which a session with both corners picks for both, while
sign-off picks one at each corner alone. A short session of the fast corner
alone (``flow/scripts/port_reference.tcl``) names sign-off's register on
the round's extraction, and the second repair's hold margin grows by the
amount that the round's own register is later at fast (0.020 ns on the
release 1.1 database, so 0.070 ns).

Power grid
----------

The grid has Metal1 follow-pin rails, horizontal Metal5 straps that also
cross the memories' Metal4 supply pins, and vertical TopMetal1 straps that
are the block's supply pins. Nothing is drawn on TopMetal2, which belongs to
the chip. The straps are symmetric about the vertical centre line, so
abutted instances keep legal spacing.

The static drop limit is 3% of 1.2 V on each rail. The chip grid above the
macro drops too, and the two add, so we give the block half of it: 1.5%
(18 mV) on VDD and on VSS, tightened in the sign-off configuration.

The 32-bin level
----------------

``dpd32`` is the same block at ``TIME_BINS`` = 32, for chips whose pulses need
finer correction in time. Its ports, pin edges, clocks, modes, port budgets,
pipeline and drive latency are those of ``dpd``, so a chip swaps one macro for
the other in its netlist. Its configuration is ``signoff/dpd32.toml``, its
design file ``designs/dpd32.json``, and ``make ... LEVEL=dpd32`` builds it
into ``build/dpd32`` with the same scripts.

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - ``dpd``
     - ``dpd32``
   * - ID register
     - 0x4450_0801
     - 0x4450_2001
   * - table entries (ring addresses)
     - 256 (0x3000 to 0x30FF)
     - 1,024 (0x3000 to 0x33FF)
   * - droop registers
     - 0x40 to 0x4F
     - 0x40 to 0x7F
   * - table banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um)
   * - bank address of entry ``(a, t)``
     - ``t * 16 + (a >> 1)``, 8 bits
     - ``t * 16 + (a >> 1)``, 9 bits
   * - update budget after the last capture sample
     - 1,024 + 256 + 128 = 1,408 cycles
     - 1,024 + 1,024 + 128 = 2,176 cycles
   * - outline
     - 1,946.88 x 1,297.92 um
     - 2,228.64 x 1,485.76 um

At 32 bins the update takes replay (1,024 samples and a pipeline of about
25 cycles), the divide (30), the filter (32) and the sweep (16 * 32 = 512),
1,619 cycles in the bench's workload with all 32 bins reached, of the 2,176
allowed. The 2P 512x32 gives its output 6.56 to 6.75 ns after the clock at
slow, so its output registers sit at its pins as at 8 bins, and the drive
latency is unchanged.

Droop estimator above 16 bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 8 bins the running sum and the filter result each load a register in
every bin, and these were the slowest paths of ``dpd``. At 32 bins each of
those nets reaches four times the registers, and the select of one bin among
32 sits in front of the average and the sweep correction. Above 16 bins the
estimator therefore changes in four ways, none of which is elaborated at 16
bins or fewer, so ``dpd``'s netlist stays equal to release 1.2's:

- The bin sums load from the registered running sum and its bin, a cycle
  after the sample. No read sees the difference, since the filter reads
  bin ``t``'s sum at E+30+``t``.
- The filter's input registers (bin, average, old state) are copied for
  each group of eight bins, and each copy computes the new state for its own
  bins only. Group 0 is the original filter.
- The sum and filter state of the bin that the next cycle reads are selected
  into registers a cycle ahead. A sum is final before the divide starts, and
  each bin's filter state is written two cycles after its own read and never
  during the sweep, so the value selected ahead is the value that the
  original select would give.
- An abort closes a bin's clock gate in its decision cycle instead of
  reaching the select of every filter bit.

The filter's cycle timing is unchanged: old state read at E+31+``t``, new
state at E+32+``t``, sweep from E+32+``TIME_BINS``, and an abort keeps the
bins filtered by its edge.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows ``dpd``'s rule on ``dpd32``'s own frozen netlist (commit
``0cfa19d``). The floorplan stage measured 1,104,394 um2 of standard cells
(ABC's buffers removed, tie cells added, scan flops) and 620,180 um2 of
macros:

- core area needed at 53%: (1,104,394 + 620,180) / 0.53 = 3,253,913 um2;
- the smallest 1.5:1 die on the 0.48 um site grid, with the same insets as
  ``dpd``, that holds it is 4,643 sites wide: core 2,213.28 x 1,470.42 um
  (389 rows, 3,254,451 um2, 52.99% starting utilization);
- die 2,228.64 x 1,485.76 um, **3,311,224 um2**, held in
  ``flow/levels/dpd32.tcl`` and as ``dpd32``'s die-area goal.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 4
     - 318,880
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 2
     - 301,300

The strips keep ``dpd``'s order, orientation, channels, halos and pin
windows. Each holds 1,519 um of macros. The capture banks stand by the
north feedback pins, the waveform banks by the south drive pins, and one
table bank in each strip faces the logic band. The table banks are 219.77 um
deep, so the north table bank stands eight rows lower than the capture banks.
The pin channel between the second single-port bank and the table bank
takes the spare width, as at 8 bins, with the pins at the same pitch in its
middle. The west and east pins sit at mid height, each east pin at its west
partner's offset.

Verification
------------

The bit-exact Python model in ``model/`` writes the bench's inputs and
expected outputs into ``tests/cases/``. The self-checking testbench
``tb/dpd_tb.sv`` loads everything through the ring and compares every drive
sample and every table entry read back with the model. Its runs are listed
in the review table, where each one answers a finding. The workload run of
back-to-back 1,024-sample pulses gives the throughput figures and the
activity for power.

Our own scripts cover what the sign-off command does not: scan shift through
every chain, a four-state Icarus simulation after reset, utilization,
insertion delay and skew, pin sides and offsets, the Liberty models against
flat extracted timing, and the two-instance abutment at slow and fast.
