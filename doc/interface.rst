Interface of the predistorter macro
===================================

This note gives what is seen at the ports and registers of ``dpd``, exactly
enough to verify the block from it. The arithmetic is bit-exact, and the
reference model in ``model/`` follows it rule for rule. The floorplan, clock
plan and derivations are in the specification.

We number the rising edges of ``core_clk``. Cycle ``k`` is the interval from
edge ``k`` to edge ``k+1``, so a port value "in cycle k" is the one sampled at
edge ``k+1``, and a register loaded at edge ``k`` drives its output in cycle
``k``. All multi-bit values are two's complement unless called unsigned.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - 115.2 MHz core clock
   * - ``ring_clk``
     - in
     -
     - 20 MHz ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - core
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - ring
     - ring domain reset, active low
   * - ``tbus_in[7:0]``
     - in
     - core
     - timing bus from the western neighbour
   * - ``tbus_out[7:0]``
     - out
     - core
     - timing bus to the eastern neighbour, ``tbus_in`` one cycle later
   * - ``drv_i[15:0]``, ``drv_q[15:0]``
     - out
     - core
     - predistorted sample, Q1.15, zero when ``drv_valid`` is low
   * - ``drv_valid``
     - out
     - core
     - one for each drive sample
   * - ``fb_i[15:0]``, ``fb_q[15:0]``
     - in
     - core
     - aligned power amplifier feedback, Q1.15
   * - ``fb_valid``
     - in
     - core
     - feedback sample valid
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ring
     - register ring from the western neighbour
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ring
     - register ring to the eastern neighbour
   * - ``inst_id[1:0]``
     - in
     - static
     - instance number, strapped at the chip level
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains; ``scan_out`` reads 0 until scan insertion

Both clocks must run whenever either reset is asserted. While neither reset
is asserted, either clock may stop. Requests then wait in their queues,
which answer BUSY when full.

Timing bus
----------

Every bit passes from ``tbus_in`` to ``tbus_out`` through one ``core_clk``
register with no reset, so the bus takes exactly one cycle per instance,
in reset or not.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bit
     - meaning
   * - 0
     - pulse start strobe; each cycle in which it is 1 is a strobe
   * - 4:1
     - channel enable, bit ``1 + inst_id`` for this instance
   * - 5
     - adaptation enable for this pulse
   * - 7:6
     - spare, passed through

A pulse start for this instance is a cycle ``s`` in which ``tbus_in[0]`` and
``tbus_in[1 + inst_id]`` are both 1 while ``CONTROL.ENABLE`` is 1. The
strobe is loaded into the timing-bus register at edge ``s+1``, and the
decision to start, ignore or abort is taken in cycle ``s+1`` from that
register. We call ``A = s+1`` the start's decision edge.

Pulse, drive and capture
------------------------

Settings used by the datapath are copied into shadow registers at edge
``s+2``, from the values that the register file holds in cycle ``s+1``. A
ring write that lands later takes effect at the next pulse. ``CONTROL.ENABLE``
is not shadowed.

``N`` is the shadowed pulse length. Sample ``n`` (``0 <= n < N``) is read from
waveform word ``n`` with its address at the waveform bank pins at edge
``s+2+n``, and it leaves the drive register at edge ``s+14+n``. So
``drv_valid`` is 1 in cycles ``D`` to ``D+N-1`` with ``D = s+14``, and the
port-to-port latency from the strobe to the first ``drv_valid`` is 14
cycles on every pulse. ``drv_i`` and ``drv_q`` are 0 in every other cycle.

Feedback sample ``k`` is the value of ``fb_i`` and ``fb_q`` in cycle
``D + CAPTURE_DELAY + k``, for ``0 <= k < N``. It is written to capture word
``k``. The capture is valid when ``fb_valid`` is 1 in each of those ``N``
cycles. The last capture cycle is ``C = D + CAPTURE_DELAY + N - 1``.

The pulse and capture are busy from the decision edge ``A`` to the end of
cycle ``C``. A start whose strobe falls in cycles ``s+1`` to ``C`` is
ignored and sets ``FLAGS.START_IGNORED``. A start in cycle ``C+1`` or later
is taken, and aborts the update if one is running.

Predistorter arithmetic
-----------------------

The sample is ``x = (I, Q)`` in Q1.15. The table holds, for time bin ``t``
and amplitude bin ``a`` (0 to 31), an entry ``T[t][a] = (gI, gQ)`` in Q2.14.

1. ``p = I*I + Q*Q`` as an unsigned 32-bit integer. If ``p >= 2**31`` (only
   ``I = Q = -32768``), ``p = 2**31 - 1``.
2. ``a = p[30:26]`` and ``f = p[25:18]``.
3. ``t = min(n >> BIN_SHIFT, TIME_BINS - 1)``.
4. ``L = T[t][a]``. For ``a < 31``, ``U = T[t][a+1]`` and for each part
   ``g = L + ((U - L) * f + 128 >> 8)``, with ``>>`` an arithmetic shift. The
   result lies between ``L`` and ``U``, so no saturation is needed. For
   ``a = 31``, ``g = L``.
5. ``yI = sat16((I*gI - Q*gQ + 2**13) >> 14)`` and
   ``yQ = sat16((I*gQ + Q*gI + 2**13) >> 14)``, where ``sat16`` clamps to
   -32768 and 32767.

``(yI, yQ)`` is the drive sample.

Table layout
------------

Entries of even ``a`` live in ``u_lut_even`` and odd ``a`` in ``u_lut_odd``,
at bank address ``t*16 + (a >> 1)``. Each word is ``{gI, gQ}``, with ``gI`` in
bits 31:16. The lower node ``a`` and the upper node ``a+1`` of one sample are
always in different banks.

Adaptation
----------

The update runs after the capture when the pulse's strobe had ``tbus_in[5]``
set, the shadowed ``CONTROL.ADAPT_EN`` is 1 and the capture is valid. When
the capture of a pulse that would update is invalid, the update is skipped,
``SKIP_COUNT`` counts it and ``FLAGS.CAPTURE_INVALID`` is set. With
adaptation off, or the update skipped, the block returns to idle after cycle
``C+1``, in which it decides whether to update.

Replay takes sample ``n`` in order (``x`` from waveform word ``n``, ``fb``
from capture word ``n``), with the addresses at the bank pins at edge
``R+n``, ``R = C+3``. For each sample:

1. ``vI = sat16((fbI*LGI - fbQ*LGQ + 2**13) >> 14)`` and
   ``vQ = sat16((fbI*LGQ + fbQ*LGI + 2**13) >> 14)``, with
   ``LOOP_GAIN = (LGI, LGQ)`` in Q2.14.
2. ``eI = sat16(I - vI)`` and ``eQ = sat16(Q - vQ)``.
3. ``cI = sat16((eI*I + eQ*Q + 2**15) >> 16)`` and
   ``cQ = sat16((eQ*I - eI*Q + 2**15) >> 16)``, the error times the conjugate
   of the sample, in Q2.14.
4. ``epsI = sat16((RECIP[a] * cI + 2**7) >> 8)``, and alike for Q, with
   ``RECIP[a]`` unsigned Q8.8 and ``a``, ``f`` from the predistorter rules.
5. The lower node gets the weight ``wL = 256 - f`` and the upper node
   ``wU = f``. At ``a = 31`` the lower node gets ``wL = 256`` and there is
   no upper node. With ``k = LMS_SHIFT``, each part of each step is
   ``d = (eps * w + 2**(7+k)) >> (8+k)``.
6. ``T[t][a] = sat16(T[t][a] + dL)`` and, for ``a < 31``,
   ``T[t][a+1] = sat16(T[t][a+1] + dU)``, per part.

Samples are applied in order. A sample that hits an entry written by an
earlier sample sees that earlier result, whatever the spacing, so
back-to-back samples on one entry accumulate exactly. Updating both nodes
lets the loop correct samples that lie near an upper node.

An update steps an entry once for every sample that meets it, all from the
same pulse's error, and the two weights of a sample add up to 256. With
``RECIP[a]`` at the inverse of the amplitude bin's mean power,
``16 / (a + 0.5)``, ``eps`` is the gain error of the sample, so one pulse
moves an entry by up to ``count / 2**LMS_SHIFT`` times its error, where
``count`` is the number of samples in the entry's time bin. The loop is
stable if ``2**LMS_SHIFT`` is at least the largest count. That is
``2**BIN_SHIFT`` for a pulse that ends within the last bin's share
(``N <= TIME_BINS * 2**BIN_SHIFT``), so ``LMS_SHIFT`` of at least
``BIN_SHIFT`` keeps the loop stable there. A longer pulse puts
``N - ((TIME_BINS - 1) << BIN_SHIFT)`` samples in the last bin.

The table read of replay sample ``n`` is scheduled at edge ``R+12+n``.

Droop and thermal estimator
---------------------------

During replay the estimator adds ``eps`` of each sample into the sum
``S[t]`` of its time bin (26 bits for each part, enough for 1,024 samples).
The pulse reaches bins ``0`` to ``t_last = t(N-1)``. Bin ``t < t_last``
holds ``2**BIN_SHIFT`` samples, and bin ``t_last`` holds
``N - (t_last << BIN_SHIFT)``, which can be fewer or more than
``2**BIN_SHIFT``. Each reached bin's average is ``avg = floor(S / count)``
for each part. Full bins shift and the last bin goes through a serial
divider, and both give the floor.

Each reached bin's filter state ``F[t]`` (24 bits for each part, LSB
``2**-22``) then moves by ``F = F + (((avg << 8) - F) >> DROOP_SHIFT)``.
Bins that the pulse did not reach keep their state and get no sweep. The
sweep adds ``c = (F + 2**(DROOP_SHIFT+9)) >> (DROOP_SHIFT+10)`` to every
entry of each reached bin, ``T = sat16(T + c)`` per part.

The extra factor of 2\ :sup:`-2` in ``c`` keeps the loop from ringing. The
table already integrates the correction, so a filter inside the loop adds
a second pole; with the sweep gain a quarter of the filter coefficient, the
two poles stay real and a step error settles without overshoot.

With ``CONTROL.DROOP_EN`` at 0 in the shadow, the divide, filter and sweep
are skipped and ``F`` is unchanged. ``F`` is cleared by a core reset.

Update schedule
---------------

Edges are counted from ``C``, the last capture cycle, with ``E = C+15+N``,
the edge after the last replay table read. ``B`` is the number of reached
bins, ``t_last + 1``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - edge
   * - replay addresses of sample ``n``
     - ``C+3+n``
   * - replay table read of sample ``n``
     - ``C+15+n``
   * - divide of the last bin
     - ``E`` to ``E+31``
   * - filter step of bin ``t``
     - ``E+32+t``
   * - sweep table read ``j``, bin ``j >> 4``, entries ``2*(j & 15)`` and ``2*(j & 15)+1``
     - ``W+j``, ``W = E+32+TIME_BINS``, for ``j < 16*B``
   * - update end, with droop
     - ``W+16*B+4``
   * - update end, ``DROOP_EN`` at 0
     - ``E+4``

The update end is the first cycle in which ``STATUS.UPDATE`` reads 0, and
``UPDATE_CYCLES`` holds the end edge minus ``C``. For ``N = 1024`` with all 8
bins reached that is 1,211 cycles, against the budget of
``N + 32*TIME_BINS + 128 = 1,408``.

Abort
-----

A start taken during an update aborts it at its decision edge ``A``. Every
step above scheduled at an edge up to and including ``A`` takes place with
all its effects, and a table read carries its write-back with it. No later
step takes place. So each entry holds the steps of exactly the replay
samples whose table read was scheduled by ``A``, a filter state moves only
if its step was, and a sweep leaves the entries whose read was scheduled by
``A`` corrected and the rest untouched. The writes in flight land by edge
``A+4``, before the new pulse's first table read at edge ``A+6``.
``FLAGS.UPDATE_ABORTED`` is set and ``UPDATE_COUNT`` does not count it. The
new pulse starts on time.

Memory banks
------------

A bank draws access power only in the cycles in which its enable is high,
so each enable is raised only for an access whose word is used. The table
names the cycle in which a bank's pin registers hold the access; the macro
makes it at the next edge. Every access reads or writes, never both, so a
write holds the read enable low. In every other cycle the select, the read
enable and the write enable of each port are all low, since the macro draws
clock power with a read or write enable high even while it is deselected. Bank ``n >> 9`` holds waveform or capture
word ``n`` at address ``n mod 512``. A table word of sample ``n`` lies at
``t*16 + (a >> 1)`` in the odd bank and at ``t*16 + ((a + 1) >> 1) mod 16``
in the even bank, with ``t`` and ``a`` from the predistorter rules.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - bank and port
     - enabled in cycle
     - access
   * - ``u_wave0``, ``u_wave1``
     - ``s+2+n`` for each sample ``n < N``
     - read of word ``n``
   * -
     - ``C+3+n`` for each replay sample ``n``
     - read of word ``n``
   * - ``u_cap0``, ``u_cap1``
     - ``D+CAPTURE_DELAY+2+k`` for each feedback sample ``k``
     - write of word ``k``
   * -
     - ``C+3+n`` for each replay sample ``n``
     - read of word ``n``
   * - ``u_lut_even``, ``u_lut_odd``, port A
     - ``s+7+n`` for each sample ``n``, both banks
     - read of the sample's table words
   * -
     - ``C+15+n`` for each replay sample ``n``; the even bank not when
       ``a = 31``
     - read of the sample's table words
   * -
     - ``W+j`` for each sweep read ``j``, both banks
     - read of word ``j``
   * - ``u_lut_even``, ``u_lut_odd``, port B
     - ``C+18+n`` for each replay sample ``n``; the even bank not when
       ``a = 31``
     - write of the sample's table words
   * -
     - ``W+3+j`` for each sweep read ``j``, both banks
     - write of word ``j``
   * - every bank
     - one cycle for each ring request to it
     - the request's read or write

No bank is enabled in any other cycle, and none while ``scan_mode`` is 1.
An abort at decision edge ``A``
leaves out every update access after cycle ``A`` except the write-backs of
table reads made by then, which end in cycle ``A+3``. A core reset whose
pin falls in cycle ``f`` clears every enable from cycle ``f+3``.

A ring request is served in a cycle in which the datapath is idle and no
start is decided, and its access follows in the next cycle. Each memory
request takes six cycles, so queued requests are served six cycles apart
while the datapath stays idle. Requests reach the banks in the order in
which they were answered ACK. A capture write or an address beyond a memory
makes no access. A request whose access lies
in cycles ``f`` to ``f+2`` of a core reset has not yet left its queue when
the core logic is reset, so its access is made once more after release,
with the same word, and a read is still answered once.

Register ring
-------------

Each byte passes from ``ring_in_*`` to ``ring_out_*`` through one ``ring_clk``
register with no reset, so an instance in reset stays transparent. The
instance changes only the bytes named below, and only for frames it takes.

A frame is nine bytes with ``ring_in_frame`` high on each of them, and it
begins on a byte where ``ring_in_frame`` rises. ``ring_in_frame`` must be
low for at least one cycle between frames. A frame cut short is not carried
out, but a fetch cut short after its first data byte may have replaced the
data bytes that it carried. Bytes beyond the ninth are passed on and
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - contents
   * - 0
     - target: bit 7 broadcast, bits 1:0 instance ID, bits 6:2 zero
   * - 1
     - command: 0x01 write, 0x02 read, 0x03 fetch; other codes are ignored
   * - 2, 3
     - word address, most significant byte first
   * - 4 to 7
     - data, most significant byte first; a fetch answered ACK replaces them
   * - 8
     - status: bits ``2*i+1 : 2*i`` belong to instance ``i``

An instance takes a frame addressed to its ID, and a broadcast write. It
never takes a broadcast read or fetch. It writes only its own status field,
so a broadcast reports every instance.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - field
     - name
     - meaning
   * - 0
     - NONE
     - not taken (left as received)
   * - 1
     - ACK
     - the whole request was taken, and will be carried out exactly once
   * - 2
     - BUSY
     - its queue is full, or, for a read or a fetch, a read is outstanding;
       nothing was done
   * - 3
     - RESET
     - the core domain is in reset or the crossing is being cleared; nothing was done

Requests cross to ``core_clk`` through two queues of eight requests each: one
for registers and one for memories. A register request is carried out as
soon as it arrives (within 10 core cycles after three ring cycles). A
register read returns the value that the register holds in the core cycle
in which it is carried out, so a read of ``DROOP_I[t]`` carried out in
cycle ``E+31+t`` gives the filter state before bin ``t``'s step and one in
cycle ``E+32+t`` the state after it. A memory request waits until the datapath is idle, in order with other memory
requests. A register request can overtake queued memory requests, so a host
that changes ``PULSE_LEN`` after loading a waveform waits until
``STATUS.MEM_PENDING`` reads 0. Each queue answers BUSY when it is full.

A read answered ACK is the only read outstanding. Its data returns through a
later fetch. A fetch whose first data byte begins four ring cycles and six
core cycles or more after the read is carried out (for a memory read, the
cycle in which it is served) returns the data. A fetch answers BUSY while
the read is outstanding, and ACK with the data once it has returned; a later
fetch returns the same data again. A read while another is outstanding answers BUSY. After a ring reset
a fetch returns 0.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - word address
     - queue
     - contents
   * - 0x0000 to 0x007F
     - register
     - registers, below
   * - 0x1000 to 0x13FF
     - memory
     - waveform word ``n`` at ``0x1000 + n``, ``{I, Q}``
   * - 0x2000 to 0x23FF
     - memory
     - capture word ``k`` at ``0x2000 + k``, ``{fb_i, fb_q}``, read only
   * - 0x3000 to 0x33FF
     - memory
     - table entry ``T[t][a]`` at ``0x3000 + 32*t + a``, for ``t < TIME_BINS``
   * - every other address
     - register if bits 15:12 are 0 or above 3, else memory
     - reads 0, writes have no effect

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 15 45

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4450_TT01
     - ``TT`` is ``TIME_BINS``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``ADAPT_EN``, bit 2 ``DROOP_EN``
   * - 0x02
     - ``PULSE_LEN``
     - RW
     - 1024
     - bits 10:0; used as ``min(max(v, 1), 1024)``
   * - 0x03
     - ``CAPTURE_DELAY``
     - RW
     - 0
     - bits 7:0, cycles
   * - 0x04
     - ``BIN_SHIFT``
     - RW
     - 6
     - bits 3:0; used as ``min(v, 10)``
   * - 0x05
     - ``LMS_SHIFT``
     - RW
     - 8
     - bits 3:0
   * - 0x06
     - ``DROOP_SHIFT``
     - RW
     - 4
     - bits 2:0
   * - 0x07
     - ``LOOP_GAIN``
     - RW
     - 0x4000_0000
     - bits 31:16 ``LGI``, 15:0 ``LGQ``, Q2.14
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``PLAY``, bit 1 ``CAPTURE``, bit 2 ``UPDATE``, bits 7:4
       ``MEM_PENDING``, the number of memory requests queued or being served,
       0 to 8
   * - 0x09
     - ``FLAGS``
     - RW1C
     - 0
     - bit 0 ``START_IGNORED``, bit 1 ``UPDATE_ABORTED``, bit 2 ``CAPTURE_INVALID``
   * - 0x0A
     - ``PULSE_COUNT``
     - RO
     - 0
     - bits 15:0, pulses started
   * - 0x0B
     - ``UPDATE_COUNT``
     - RO
     - 0
     - bits 15:0, updates finished
   * - 0x0C
     - ``SKIP_COUNT``
     - RO
     - 0
     - bits 15:0, updates skipped for an invalid capture
   * - 0x0D
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - bits 15:0, length of the last finished update
   * - 0x20 + a
     - ``RECIP[a]``
     - RW
     - 0x0100
     - bits 15:0, unsigned Q8.8
   * - 0x40 + 2t
     - ``DROOP_I[t]``
     - RO
     - 0
     - ``F[t]`` real part, sign-extended
   * - 0x41 + 2t
     - ``DROOP_Q[t]``
     - RO
     - 0
     - ``F[t]`` imaginary part, sign-extended

Unlisted bits read 0. Counters wrap at 16 bits. ``STATUS.PLAY`` covers
cycles ``s+2`` to ``D+N-1``, ``STATUS.CAPTURE`` cycles ``s+2`` to ``C``, and
``STATUS.UPDATE`` cycles ``C+2`` to the cycle before the update end, or to
cycle ``A`` of a start that aborts it. ``PULSE_COUNT`` counts starts taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two replay samples on one entry, any spacing
     - both steps accumulate, in sample order
   * - lower node of one sample and upper node of the next on one entry
     - both steps accumulate, in sample order
   * - ring write to a setting and a pulse start
     - the write counts for the pulse only if it lands by edge ``s+1``
   * - hardware sets a flag in the cycle that a ring write clears it
     - the flag stays set
   * - memory request and pulse start in one cycle
     - the pulse wins, and the request waits for the next idle period
   * - memory request during a pulse, capture or update
     - waits; no entry is written by the ring and the engine in one update
   * - memory request while each strobe comes in cycle ``C+1`` of the pulse
       before
     - waits, since no cycle is idle
   * - register request behind queued memory requests
     - carried out first
   * - start during a pulse or capture
     - ignored, ``FLAGS.START_IGNORED``
   * - start during an update
     - abort as above, ``FLAGS.UPDATE_ABORTED``
   * - read while a read is outstanding
     - BUSY

Resets
------

Each reset pin is sampled by a two-flop synchronizer in its own domain, and
its assertion and release both take effect on clock edges. Each reset must
last at least four cycles of its clock. Both resets must be asserted at
power-up, since only a ring reset sets up the crossing between the domains.

``core_rst_n`` alone. The memory pin registers load cleared enables at the
third ``core_clk`` edge after the pin falls, and the rest of the core logic is
reset just after that same edge from a register. So the pin registers never
load a half-reset address or word with an enable set. The datapath stops,
``drv_valid`` is 0 from the third edge, settings return to
their reset values, ``F`` and the counters are cleared, and every memory
keeps its contents. The timing bus still passes. ``CONTROL.ENABLE``
resets to 0, so pulse starts are ignored until the host sets it again.

Frames for this instance are answered RESET while the ring side sees the
core reset, either from the pin through its own synchronizer or from a
flag that the core side raises with the memory stop and holds until the
ring side has seen it, so that even the shortest reset is answered. Each
two-flop synchronizer passes a change at its second or third edge, and the
table gives the window that follows, by the ring edge at which the status
byte's cycle on ``ring_in_data`` begins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - status byte begins
     - answer
   * - less than one ring cycle after the pin falls
     - as without the reset
   * - four or more ring cycles after the pin falls, and at most one ring
       cycle and two core cycles after it rises
     - RESET
   * - three ring cycles and four core cycles or more after the pin rises,
       and eight ring cycles or more after it fell
     - as without the reset
   * - at any other time
     - either

A fetch settles at its first data byte whether it replaces the data bytes.
It is therefore answered as without the reset only where the table gives
that answer for both bytes, and RESET where it gives RESET for either. One
answered RESET at its status byte alone still carries replaced data bytes.

A reset shorter than three ring cycles less two core cycles has no part in
which RESET is certain. The answer is final. A request answered RESET is
not carried out. A request answered ACK takes effect exactly once, after
the release when it reaches the core side once the core logic reset has
acted, and a register write carried out before the reset acts is then
cleared by it like any other setting.

``ring_rst_n`` alone. The ring logic is reset at the third or fourth ring
edge after the pin falls, and from then it leaves every frame as received,
so a fetch that it cuts may carry replaced data bytes while its field reads
as received. Both queues are emptied, so requests still queued are dropped
whether or not they were answered ACK, and the read data is cleared. This
is done by a handshake in which the core side first stops taking requests, then both
sides clear their pointers, and only then does either side resume. The ring
reset is held inside the block until the handshake ends. Frames that begin
while it completes are answered RESET. It completes at most eight ring
cycles after the pin rises, and later frames are answered as without the
reset. Pulses and updates run on, and register contents are kept.
