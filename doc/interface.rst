Ebla-XMC interface
==================

This document gives what you see at the ports and registers of ``ebla_xmc``,
and the outcome wherever two requests can meet on one address or resource. The
function itself is defined in the specification.

Ports
-----

Every input goes to a flop with no logic ahead of it, and every output comes
from a flop. The exceptions are the AXI valid and ready inputs and bits 15:10
of ``s_axil_awaddr`` and ``s_axil_araddr``, which the register block's state
machine reads directly. It reads the valid and ready inputs because
``BVALID`` and ``RVALID`` must fall at the edge of their own handshake, and
the address bits to hold a window access while the core is in reset. Edges
are clock edges of the port's own clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of die
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 81.92 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``reg_clk``
     - in
     - 1
     - 
     - south
     - register clock, 40.96 MHz, rising edges on rising edges of ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - south
     - register reset, active low, synchronous
   * - ``rx_data``
     - in
     - 32
     - ``clk``
     - west, south half
     - received sample, I in 31:16, Q in 15:0
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - west, south half
     - ``rx_data`` and ``agc_gain`` are valid
   * - ``agc_gain``
     - in
     - 4
     - ``clk``
     - west, south half
     - LNA gain state of the received sample
   * - ``tx_data``
     - in
     - 32
     - ``clk``
     - north
     - transmit sample, I in 31:16, Q in 15:0
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - north
     - ``tx_data`` is valid
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - east
     - cancelled sample, I in 31:16, Q in 15:0
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``out_data`` is valid, one cycle a frame
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 16, 1, 1
     - ``reg_clk``
     - south
     - write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``reg_clk``
     - south
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``reg_clk``
     - south
     - write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 16, 1, 1
     - ``reg_clk``
     - south
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``reg_clk``
     - south
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``reg_clk``
     - south
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - both
     - south
     - scan chains (0 to 8 on ``clk``, 9 on ``reg_clk``)

Sample streams
--------------

A received sample is taken at an edge where ``rx_valid`` and ``rst_n`` are
both high and at least 16 edges have passed since the last one taken, and that
edge is ``T_n`` of frame ``n``. The first one after a core reset may come at
the first edge at which ``rst_n`` is sampled high. A sample that comes sooner
than 16 edges is dropped and sets ``STATUS.RX_EARLY``. ``agc_gain`` is sampled
with it.

A TX sample is taken at every edge where ``tx_valid`` and ``rst_n`` are both
high. It belongs to the frame whose ``T_n`` is the latest at or before its
edge. The last one of a frame is the frame's TX sample. A second one in a frame
sets ``STATUS.TX_DOUBLE``, and a frame with none sets ``STATUS.TX_MISS`` when
the next frame starts. A TX sample that comes 4 cycles late therefore falls
into the next frame only if it crosses that frame's ``T_n``.

``out_valid`` is high for one cycle a frame, in the cycle after edge
``T_n + 24``, with ``out[n]`` on ``out_data``. The latency is the same in both
modes. ``out_data`` holds its last value between frames and through a core
reset.

Registers
---------

Addresses are byte addresses. Bits 1:0 of an address are ignored. Reserved
bits read as zero. ``WSTRB`` selects the bytes written, in registers and in the
coefficient window alike. An address that matches no register, and a window
address of a lane that does not exist, completes with SLVERR within 4
``reg_clk`` cycles of the last handshake, and a read there returns zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x584D_L001
     - 31:16 = 0x584D, 15:12 = ``LANES``, 7:0 = 0x01 (revision)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 0 = ``ENABLE`` (cancel mode), 1 = ``ADAPT``
   * - 0x0008
     - ``STATUS``
     - W1C and RO
     - 0
     - 0 = ``RX_EARLY``, 1 = ``TX_MISS``, 2 = ``TX_DOUBLE``, 3 = ``GAIN_OVF``
       (sticky, write 1 to clear); 8 = ``CANCEL``, 9 = ``SWEEP``,
       10 = ``CORE_RESET``, 11 = ``ADAPT_HOLD``, 12 = ``LANES_BUSY`` (read only)
   * - 0x000C
     - ``IRQ_EN``
     - RW
     - 0
     - 3:0, one enable for each sticky bit of ``STATUS``
   * - 0x0010
     - ``TX_DELAY``
     - RW
     - 1
     - 8:0, in frames, 0 meaning 512
   * - 0x0014
     - ``RX_DELAY``
     - RW
     - 1
     - 8:0, in frames, 0 meaning 512
   * - 0x0018
     - ``BLK_DELAY``
     - RW
     - 1
     - 7:0, in frames, 0 meaning 256
   * - 0x001C
     - ``SHIFTS``
     - RW
     - 0x0A0F_100F
     - 4:0 = ``TX_SHIFT``, 12:8 = ``REF_SHIFT``, 20:16 = ``EST_SHIFT``,
       27:24 = ``MU_SHIFT``
   * - 0x0020
     - ``BLOCKER``
     - RW
     - 4
     - 3:0 = ``BLK_SHIFT``
   * - 0x0024
     - ``NCO_FREQ``
     - RW
     - 0
     - 23:0, phase step a frame
   * - 0x0040 + 4 j
     - ``TX_TAP`` j (j = 0..15)
     - RW
     - 0
     - leakage model tap ``h_j``, I in 31:16, Q in 15:0
   * - 0x1000 + 0x400 L + 4 w
     - coefficient window
     - RW
     - not reset
     - word ``w = 16 bank + k`` of lane ``L``, I in 31:16, Q in 15:0

``STATUS.CANCEL`` is the core's mode of the last frame. ``CORE_RESET`` is 1
while the core is in reset, and ``SWEEP`` is 1 from the second core cycle of a
core reset until the clearing sweep has ended. ``ADAPT_HOLD`` is 1 while a
gain queue overflow holds the adaptation. ``LANES_BUSY`` is 1 in cancel mode,
also while the stream pauses, and during the drain, and it is 0 from the third
core cycle of a core reset until the sweep has ended. ``irq`` is high while
any sticky bit of ``STATUS`` is 1 together with its enable.

A sticky bit is set within 3 ``reg_clk`` cycles of the edge of the sample that
causes it, a write of 1 clears it at the first ``reg_clk`` edge after the
write's handshake, ``irq`` follows ``STATUS`` and ``IRQ_EN`` one ``reg_clk``
cycle later, and the read-only bits are the core's state at most two core
cycles before the first ``reg_clk`` edge after the read's address handshake.

A write to ``TX_TAP`` while ``STATUS.CANCEL`` is 1 completes with SLVERR and
has no effect, because the core reads the taps in every cancel frame. Writes to
``ID`` and to the read-only bits of ``STATUS`` are ignored and complete with
OKAY.

AXI4-Lite transfers
-------------------

The port serves one transfer at a time, and the next transfer's first
handshake comes at least two ``reg_clk`` edges after the previous response
handshake. A write needs both its address and its data, in either order. It
waits from the first cycle in which its address or its data is valid, and no
read is served until that write has completed. While the port is idle and out
of reset, it raises the ready signals within 2 ``reg_clk`` cycles for a write
whose address and data are both valid, and for a read when no write waits,
except for a window access while the core is in reset. A register access gives
its response within 4 ``reg_clk`` cycles of its last handshake. ``BVALID`` and
``RVALID`` stay high until ``BREADY`` and ``RREADY``.

A register write is used by every frame whose ``T_n`` is at least 4 core cycles
after the edge of its last handshake, and by no frame whose ``T_n`` is before
that edge. A write that lands between the two may or may not reach that frame.

Coefficient window
------------------

The window reaches the lane memories only while the lanes are idle: the core's
mode is bypass (``STATUS.CANCEL`` = 0), the drain after the last cancel frame
has ended, and the sweep has ended. The outcome of a window access depends on
the core's actual state, not on ``CTRL.ENABLE``.

.. list-table::
   :header-rows: 1

   * - Core state when the access reaches it
     - Outcome
   * - Idle lanes
     - Performed. Read data or OKAY within 12 ``reg_clk`` cycles.
   * - Cancel mode
     - SLVERR within 4 ``reg_clk`` cycles of the last handshake, no effect,
       read data zero.
   * - Draining after the last cancel frame
     - Held until the drain ends, then performed, or refused as in cancel mode
       if a cancel frame starts first. An acknowledged window write is never
       overwritten by a coefficient update of an earlier frame.
   * - Clearing sweep
     - Held until the sweep ends, then performed. An acknowledged window write
       is never erased by the sweep.
   * - In reset
     - Not accepted: the address handshake waits until the register block
       sees the reset end.
   * - Core reset while the access is held or in flight
     - SLVERR, read data zero. The sweep that follows the reset clears every
       lane memory, so a write is never seen afterwards.

A cancel frame that starts in the cycle after a window access is performed
does not disturb it. A window write that is acknowledged before the canceller
is enabled is used from the first cancel frame.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Core pipelines, pointers, fill counts, frame count, gain queue and bank,
       NCO phase, accumulator, estimate ``u`` and error register are cleared.
       Registers keep their values. The clearing sweep starts when the reset
       ends.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Registers return to their defaults, so the core enters bypass at its
       next frame. ``irq`` falls. The core's pipelines run on.

If ``rst_n`` is sampled low at edge ``T``, outputs of frames with
``T_n + 24 <= T`` appear as usual and later ones are lost. ``out_valid`` stays
low until a new frame completes. A sample is taken at the first edge at which
``rst_n`` is sampled high again.

If ``reg_rst_n`` is sampled low at ``reg_clk`` edge ``R``, a transfer whose
handshake falls at the next edge is dropped with every transfer in flight, and
none of them gets a response. Ready signals are low from then on until the
reset ends. After ``reg_rst_n`` is sampled high at edge ``R_h``, the first
handshake can fall at edge ``R_h + 2``, and a transfer presented in the first
cycle after ``R_h`` is served then.

Frames whose ``T_n`` is at least 4 core cycles after ``R`` use the register
defaults, and frames whose ``T_n`` is before ``R`` the old values, except for
the TX taps. A cancel frame reads its taps one a cycle until 17 core cycles
after its ``T_n``, and a tap that it reads 3 or more core cycles after ``R``
reads as zero, its default.

Crossings between the clocks
----------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Window command (toggle)
     - ``reg_clk`` to ``clk``
     - Both toggles cleared. A command not yet performed is dropped, and the
       register block answers SLVERR.
     - Both toggles cleared. A command not yet started is dropped; one that
       started may complete in the memory. No response.
   * - Window completion and read data (held two core cycles)
     - ``clk`` to ``reg_clk``
     - Cleared. The register block answers SLVERR if it had not seen the
       completion.
     - Cleared. No response.
   * - Status events (held two core cycles)
     - ``clk`` to ``reg_clk``
     - Events in flight are dropped.
     - Events in flight are dropped; sticky bits are cleared.
   * - Core state (``CANCEL``, ``SWEEP``, ``CORE_RESET``, ``ADAPT_HOLD``,
       ``LANES_BUSY``)
     - ``clk`` to ``reg_clk``, levels
     - Show the reset, then the sweep.
     - Read again after the reset.
   * - Configuration and TX taps
     - ``reg_clk`` to ``clk``, levels copied at each frame
     - Unchanged.
     - Defaults reach the core at its next frame.

After any reset no command is repeated and none is invented: a window command
fires only on a toggle that was made after the later of the two resets ended.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Switch from cancel to bypass mid-stream
     - Takes effect at the next frame. The estimate is zero from that frame on,
       and the lane writes of the last cancel frame complete during the drain.
       No output sample is lost or repeated.
   * - Switch from bypass to cancel mid-stream
     - Takes effect at the next frame, which starts the canceller. Line,
       window and TX fill start from zero, so the estimate builds up as the
       programmed delays and the line fill.
   * - Gain change while adapting
     - The bank follows the gain of the sample being cancelled, through the
       gain queue. The frame in which the bank changes writes every word back
       unchanged.
   * - Gain queue overflow
     - The newest entry is replaced by the latest gain and its frame,
       ``GAIN_OVF`` is set, and adaptation holds until the queue is empty
       again.
   * - Received sample sooner than 16 cycles
     - Dropped, ``RX_EARLY`` set.
   * - TX sample late, missing or twice in a frame
     - As under `Sample streams`_: late goes to the frame it lands in, missing
       writes zero, the second replaces the first.
   * - Status event and a write of 1 to clear it at the same edge
     - The event wins, and the bit stays set.
   * - Read and write waiting together
     - The write is served first.
   * - Window read and window write to one word
     - Served one after the other, in the order accepted.
