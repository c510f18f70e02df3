Clock tree for the gated RTL
============================

Release 1.1's register clock branch starts with a chain of
``sg13g2_buf_16`` delay buffers, and every one of its 1,298 tree buffers is
a ``sg13g2_buf_16``. These trials find why, and choose the tree for the
gated RTL. Each ran ``flow/scripts/cts.tcl`` up to its group balance on a
copy of a placed database, with a global route, and reports insertion and
skew at slow over every register and memory clock pin on global-route
estimates (``report_clock_tree``), and the clock group of ``report_power``
at slow with the tool's default activity. These power figures compare the
trees only; they are estimates, not the typical-corner figures of
``runs/power.rst``.

Why the ungated branch is padded
--------------------------------

The tree builder's log on release 1.1's placement:

::

    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1531 sinks.
    [INFO CTS-0010]  Clock net "u_regfile.register_clk" has 1216 sinks.
    [INFO CTS-0036]  inserted 53 delay buffers

With the builder's latency balancing switched off (``-no_insertion_delay``,
trial D), the free registers arrive at 1.12 to 1.43 ns and the gated groups
at 2.23 to 2.72 ns. A gated register is clocked through its
``sg13g2_slgcp_1``, the kit's only clock gate size, and then through the
gate's own subtree, five levels for a group of 1,216 registers, while a
free register hangs on a leaf of the main tree. The builder therefore pads
the free branch by about 0.9 ns to the gated groups. The leaves are
``sg13g2_buf_16`` because the builder takes the root buffer as its sink
buffer unless it is told another.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - tree
     - insertion (ns)
     - skew (ns)
     - clock group (mW, estimate)
   * - A
     - 1.1
     - release 1.1's settings
     - 2.183
     - 0.341
     - 20.7
   * - B
     - 1.1
     - ``sg13g2_buf_4`` leaves
     - 2.451
     - 0.374
     - 14.5
   * - J
     - 1.1
     - ``sg13g2_buf_8`` leaves
     - 2.218
     - 0.267
     - 16.6
   * - D
     - 1.1
     - ``sg13g2_buf_4`` leaves, no latency balancing
     - 2.724
     - 1.605
     -
   * - H
     - 1.1
     - a gate copy for every 8 registers, no tree below the copies, no
       balancing
     - 2.153
     - 0.937
     - 11.0
   * - I
     - 1.1
     - as H, with balancing
     - 2.143
     - 0.824
     - 11.3
   * - K
     - gated
     - ``sg13g2_buf_4`` leaves
     - 2.579
     - 0.991
     -
   * - L
     - gated
     - ``sg13g2_buf_8`` leaves
     - 2.339
     - 0.968
     - 18.9
   * - M
     - gated
     - release 1.1's settings
     - 2.309
     - 0.926
     - 22.4
   * - flow
     - gated
     - L, with the early free registers moved
     - 2.399
     - 0.316
     -

Gate copies (H and I) put a gate where a leaf buffer would stand, so that a
gated register is as deep as a free one. The copies' x1 output then drives
eight registers directly, and their groups spread from 1.05 to 2.14 ns at
slow, so skew stays above the 0.6 ns limit. That way is not taken further
here.

On the gated RTL (K to M) almost every register is behind a gate, and the
builder pads the short free branch, now 91 registers and the eight memory
clock pins. It left eight free registers on nets partway along its delay
chain, at 1.37 to 1.42 ns against a median of 2.20 ns:

::

    u_core.u_capture.data_bank$_DFF_P_ at 1.371 ns against the median 2.202 ns moves from delaynet_36_core_clk to clknet_4_12_0_core_clk_regs
    u_core.u_control.phase_time\[5\]$_DFFE_PN0P_ at 1.372 ns against the median 2.202 ns moves from delaynet_36_core_clk to clknet_4_15_0_core_clk_regs
    ...
    8 early free registers moved to a leaf net at the median

The clock tree stage now moves each such register to the nearest free leaf
net at the median arrival that drives fewer than 8 pins (section EARLY FREE
REGISTERS of ``cts.tcl``). A first version of that step chose leaf nets
by their first pin and moved registers onto gated nets; it was caught in
the stage log before any later stage ran, and the step now takes only nets
whose tree root is the clock port. The flow's stage then gives 2.399 ns
insertion and 0.316 ns skew at slow (``build/dpd/reports/5_cts_clock.txt``).

``sg13g2_buf_8`` leaves are kept. ``sg13g2_buf_4`` leaves draw less, but
put insertion at 2.58 ns on the gated RTL, too near the 2.7 ns limit.

Still padded
------------

The tree builder still balances with delay buffers: the gated flow's tree
holds them on the free branch, which now clocks 86 registers and the
memories instead of 1,531 registers. A tree that balances without padding
needs the gates lower in the tree with a drive that the kit's one gate size
does not give alone, for example a gate copy followed by a leaf buffer. That
was not tried, and stands open.
