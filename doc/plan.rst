Ebla-XMC specification
======================

Ebla-XMC cancels the cross-modulation product that forms in the LNA when
transmit leakage through the duplexer meets a strong in-band blocker. It takes
the received stream and the transmit stream, one complex sample of each every
16 core cycles (5.12 Msps at 81.92 MHz). It forms a reference from the blocker
and the transmit envelope, filters the reference through an adaptive FIR whose
taps are kept for each LNA gain state, and subtracts the estimate from the
received stream. The block is hardened flat on sky130 (sky130_fd_sc_hd and
sky130_sram_macros) as one level, ``ebla_xmc``.

The ports, the registers and the order of events at the ports are given in the
interface description. This document gives the function, the number formats
and the schedule that the RTL and the reference model share, then the
memories, clocks, floorplan and budgets.

Data flow
---------

.. code-block:: text

   tx_data -> TX delay (512x32) -> 16-sample window -> leakage model -> |y|^2 = env
                                                                              |
   error z -> mix down (NCO) -> one-pole accumulator                          |
           -> mix up -> u -> blocker buffer (256x32) -> b ------> b x (env - mean)
                                                                              |
                                         12-bit reference x -> delay line (flops)
                                                                              |
   rx_data -> RX delay (512x32) ----------> subtract <- sum of LANES lanes <--+
                                               |        (16 taps each, LMS on sgn z)
                                               +-> out_data, and less u the error z

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memory
   * - Frame counter
     - ``xmc_frame``
     - Starts a frame on each accepted received sample, holds the mode,
       configuration and gain bank of the frame, runs the clearing sweep and
       opens the unit clock gates
     - none
   * - TX envelope
     - ``xmc_tx_envelope``
     - Collects one TX sample a frame, delays it, runs the 16-tap complex
       leakage model and squares the magnitude
     - 512x32
   * - Blocker extractor
     - ``xmc_blocker``
     - Mixes the error (the residual less its own estimate) down with the
       NCO, integrates it, mixes the sum back up and delays it
     - 256x32
   * - Reference former
     - ``xmc_reference``
     - Multiplies blocker by the envelope less its running mean, normalizes
       to 12-bit I/Q and keeps the delay line of ``16 * LANES + 1`` samples
     - none
   * - Adaptive FIR lane
     - ``xmc_lane`` (``LANES`` copies)
     - One complex multiply-accumulate a cycle over its 16 taps, and the
       sign-error LMS update of the same word
     - 256x32 each
   * - Subtractor
     - ``xmc_subtractor``
     - Delays the received sample, sums the lanes, subtracts and saturates,
       and takes the blocker estimate out of the residual for the error
     - 512x32
   * - Register block
     - ``xmc_regs``
     - AXI4-Lite slave, registers, TX model taps, coefficient window, interrupt
     - none

``LANES`` is a parameter of the top level (3 to 5). Its value is set from the
cell count of the first synthesis, as described under `Sizing`_.

Number formats
--------------

All complex words carry I in bits 31:16 and Q in bits 15:0, both in two's
complement. The table gives the range of every quantity that the model and the
RTL share.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Received sample ``r``, TX sample ``t``, TX model tap ``h``, residual ``e``
     - 16-bit signed I and Q
   * - Leakage model output ``y``
     - 16-bit signed I and Q
   * - Envelope ``env``
     - 16-bit unsigned
   * - Envelope means ``mean`` and ``fast``
     - 24-bit unsigned (8 fraction bits) and 21-bit unsigned (5 fraction bits)
   * - Envelope deviation ``dev``
     - 17-bit signed
   * - Reference product ``prod``
     - 32-bit signed
   * - Mean frame count ``count``
     - 9-bit unsigned, 0 to 256
   * - NCO phase
     - 24-bit unsigned
   * - Local oscillator ``lo`` (``c`` = cosine, ``s`` = sine)
     - 12-bit signed, magnitude at most 2047
   * - Residual less blocker ``z``, mixed-down residual ``d``
     - 16-bit signed I and Q
   * - Blocker accumulator ``acc``
     - 31-bit signed I and Q (15 fraction bits)
   * - Blocker estimate ``u`` and buffer output ``b``
     - 16-bit signed I and Q
   * - Reference ``x``
     - 12-bit signed I and Q
   * - Coefficient ``w``
     - 16-bit signed I and Q, one 32-bit memory word
   * - Estimate ``est``
     - 16-bit signed I and Q

The following operators are used throughout. ``v`` is an integer of any size.

.. list-table::
   :header-rows: 1

   * - Operator
     - Meaning
   * - ``rnd(v, s)``
     - ``v`` for ``s = 0``, else ``floor((v + 2^(s-1)) / 2^s)``
       (round half up)
   * - ``sat_n(v)``
     - ``v`` clipped to ``[-2^(n-1), 2^(n-1) - 1]``
   * - ``usat_n(v)``
     - ``v`` clipped to ``[0, 2^n - 1]``
   * - ``v >>> s``
     - ``floor(v / 2^s)``
   * - ``sgn(v)``
     - ``+1`` for ``v >= 0``, ``-1`` for ``v < 0``

Every complex product ``a * b`` is ``(aI bI - aQ bQ) + j (aI bQ + aQ bI)``,
formed exactly. Rounding and saturation are applied to I and Q separately.

Frames
------

A frame starts at every clock edge at which ``rx_valid`` is sampled high while
``rst_n`` is high and at least 16 edges have passed since the last accepted
sample. A sample that comes sooner is dropped and sets ``RX_EARLY``. Frames are
numbered ``n = 0, 1, 2, ...`` from the last core reset, and ``T_n`` is the edge
at which the sample of frame ``n`` was sampled. Frame cycle ``k`` is the cycle
that follows edge ``T_n + 1 + k``. The input may pause between frames. The
units then hold their state, and pipelines already started run to their end.

The received sample ``r[n]`` and the gain state ``g[n]`` are those sampled at
``T_n``. The TX sample of frame ``n``, ``t[n]``, is the last TX sample sampled
at an edge ``e`` with ``T_n <= e < T_(n+1)``, or zero if there is none. One that
is sampled at the same edge as a received sample therefore belongs to the new
frame. A second TX sample in one frame replaces the first and sets
``TX_DOUBLE``. A frame with no TX sample sets ``TX_MISS`` when the next frame
starts. TX samples are collected in both modes.

The configuration registers are copied at the start of every frame, so a
frame uses one set of values from start to end. The interface description
gives the window within which a register write reaches a given frame.

Frame algorithm
---------------

This section is the normative definition of the function. The reference model
executes it frame by frame, and the RTL reproduces every memory word and every
output sample bit for bit. The steps of frame ``n`` below use the values held
at the start of the frame. Primed names are the values at its end.

Mode and bank
~~~~~~~~~~~~~

1. ``cancel[n] = ENABLE and not sweeping``, with ``ENABLE`` from the frame's
   copy of ``CTRL``. The canceller *starts* at frame ``n`` when ``cancel[n]``
   is 1 and ``cancel[n-1]`` is 0 (``cancel[-1] = 0``).
2. Gain queue. The queue holds up to four entries ``(gain, stamp)``, with a
   10-bit frame stamp. ``last_gain``, the bank and the queue are cleared by the
   core reset.

   a. Apply: if the queue is not empty and ``(n - stamp_head) mod 1024 >= R``,
      where ``R`` is the effective RX delay below, the bank becomes
      ``gain_head`` and the head leaves the queue. At most one entry is applied
      in a frame.
   b. Push: if ``g[n] != last_gain``, then ``last_gain = g[n]`` and the entry
      ``(g[n], n mod 1024)`` joins the queue. If the queue already holds four
      entries, the newest entry is replaced by it instead, ``GAIN_OVF`` is set
      and the adaptation hold is set.
   c. The adaptation hold clears when the queue is empty.

   ``bank[n]`` is the bank after step a, and ``hold[n]`` the hold after step c.
   Because ``R >= 1``, an entry is never applied in the frame that pushed it,
   so ``bank[n]`` is known before ``r[n]`` arrives.
3. ``adapt[n] = ADAPT and cancel[n] and cancel[n-1] and bank[n] == bank[n-1]
   and not hold[n]``.

Delay memories
~~~~~~~~~~~~~~

Each delay memory has a write pointer and a fill count, both cleared by the
core reset. In a frame in which it runs, it first reads the word ``D`` places
behind the write pointer, then writes the new word at the pointer and advances
it. The read returns zero unless ``fill >= D``, so no output ever depends on a
word that was not written since the count was cleared. The fill count
saturates at the memory depth.

.. list-table::
   :header-rows: 1

   * - Memory
     - Runs in
     - Delay ``D``
     - Word written in frame ``n``
     - Fill count cleared by
   * - RX delay (512 words)
     - every frame
     - ``RX_DELAY``, 0 meaning 512 (this is ``R``)
     - ``r[n]``
     - core reset
   * - TX delay (512 words)
     - cancel frames
     - ``TX_DELAY``, 0 meaning 512
     - ``t[n-1]``
     - core reset, and the start of the canceller
   * - Blocker buffer (256 words)
     - every frame
     - ``BLK_DELAY``, 0 meaning 256
     - ``u`` (the blocker estimate of frame ``n-1``, zero after reset)
     - core reset

``t[n-1]`` is the TX sample of the frame before, collected in either mode. In
the first frame after a core reset it is zero.

TX envelope (cancel frames)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the start of the canceller the window ``W[0..15]``, the read register ``s``
and the envelope register ``env`` are set to zero, and the window shift of
step 1 below is skipped.

1. Shift: ``W = {s, W[0..14]}``.
2. Read: ``s' =`` the TX delay memory read of this frame.
3. Leakage model: ``m = sum over j of h_j * W[j]``, for ``j = 0..15``, exactly.
   ``y = sat_16(rnd(m, TX_SHIFT))``.
4. Envelope: ``env' = usat_16(rnd(yI^2 + yQ^2, 15))``.

The envelope used by the reference former of frame ``n`` is therefore the one
computed in frame ``n-1``.

In bypass frames the unit is stopped, and ``W``, ``s`` and ``env`` keep their
values, which the next start clears.

Blocker extractor (every frame)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extractor works on ``z``, the error of the previous frame held in the
error register (zero after reset): that frame's residual less the
extractor's own estimate ``u`` of the blocker in it (see Subtractor). The
accumulator integrates ``z``, so it settles where ``z`` holds nothing
at the blocker frequency. That takes the blocker out of ``z``, together with
the mean of the product (the blocker times the mean envelope), and leaves the
varying product for the LMS. Because the reference former takes the mean out
of the envelope, the settled reference holds no copy of the blocker, and the
LMS learns neither the blocker nor the product's mean. ``phase``, ``acc`` and
``u`` are cleared by the core reset.

1. ``b =`` the blocker buffer read of this frame. The buffer then stores ``u``.
2. ``z =`` the error register.
3. Local oscillator: ``i = phase[23:16]``, ``c = S((i + 64) mod 256)`` and
   ``s = S(i)``, where ``S`` is the sine table below.
4. Mix down: ``dI = sat_16(rnd(zI c + zQ s, 11))`` and
   ``dQ = sat_16(rnd(zQ c - zI s, 11))``.
5. Accumulate, for I and Q: ``acc' = sat_31(acc + d * 2^(15 - BLK_SHIFT))``.
   The sum is exact for every ``BLK_SHIFT``.
6. ``phase' = (phase + NCO_FREQ) mod 2^24``, and ``c'`` and ``s'`` are the
   oscillator of ``phase'`` as in step 3.
7. Mix up, with ``a = acc' >>> 15``: ``uI' = sat_16(rnd(aI c' - aQ s', 11))`` and
   ``uQ' = sat_16(rnd(aI s' + aQ c', 11))``. This is the estimate of the blocker
   in the residual of this frame, one NCO step on from the phase at which
   ``z`` was mixed down.

The sine table gives ``S(i)`` for ``i = 0..255`` from the quarter table
``Q(r) = floor(2047 sin(2 pi r / 256) + 1/2)``, ``r = 0..64``: with
``q = i / 64`` (integer part) and ``r = i mod 64``, ``S(i)`` is ``Q(r)``,
``Q(64 - r)``, ``-Q(r)`` and ``-Q(64 - r)`` for ``q`` = 0, 1, 2 and 3.

The accumulator is a loop of one pole with a time constant of about
``2^BLK_SHIFT`` frames, and the choice of ``BLK_SHIFT`` weighs the following.

- A blocker that is ``f`` off ``NCO_FREQ`` turns at baseband, and the loop
  follows it with an error of about ``2 pi f 2^BLK_SHIFT / 5.12 MHz`` of the
  blocker, which stays in ``z``. For 20 Hz that is 0.025 of the blocker at
  ``BLK_SHIFT`` 10 and 0.0016 at 6. The reference does not correlate with
  it, so the taps do not learn it, but it takes part in the signs of ``z``
  and raises the product left once it is comparable with the product. Set
  ``BLK_SHIFT`` so that the error is at most a quarter of the product's
  level against the blocker. For a product 30 dB below the blocker that is
  ``BLK_SHIFT`` 6 or less at 100 Hz and 5 or less at 200 Hz.
- After a step of the blocker (a gain change, a core reset, the start of the
  canceller) ``z`` holds the rest of the step, falling by e^-1 every
  ``2^BLK_SHIFT`` frames, and adaptation resumes one frame after a bank
  change. While the rest is large against the product, the signs of ``z``
  follow it and the LMS makes little progress. It therefore settles about
  ``ln(step / product) 2^BLK_SHIFT`` frames after the step plus its own
  settling time (thousands of frames at ``MU_SHIFT`` 3 to 5). After a core
  reset with the product 30 dB below the blocker that is 3.5 time constants,
  about 3,600 frames at ``BLK_SHIFT`` 10 and 14,000 at 12. A change of TX
  level is such a step too, because the product's mean moves with it.
- A full-scale blocker on an axis needs ``a`` slightly above 32767 (``a`` is
  the blocker times 2048/2047). The accumulator then saturates and leaves about
  17 LSB of blocker in ``z``.

Reference former (cancel frames)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The former multiplies the blocker by the envelope less its running mean, so
that the reference holds the varying product only. The requirements describe
the product of blocker and envelope; the envelope's mean is taken out
because ``b * mean(env)`` is a copy of the blocker, which the taps would
learn from any blocker left in ``z``.

The running mean ``mean`` has a gain that starts at 1 and halves at every
power of two of the frame count ``count`` down to 1/256, so that it then
follows the envelope with a time constant of 256 frames. A fast mean
``fast`` of gain 1/32 runs beside it. When the envelope's level moves by
more than a factor of two (a change of TX level, the TX stream stopping or
resuming, or the first envelope after a long TX delay), ``mean`` restarts
from ``fast`` at a count of 32. With ``M = mean >>> 8`` and
``F = fast >>> 5``, the values at the start of the frame:

1. Deviation: ``dev = env - M``.
2. ``prod = b * dev`` for I and Q, and ``x_next = sat_12(rnd(prod, REF_SHIFT))``.
3. Fast mean: ``fast' = fast + env - F``.
4. Restart: if ``count >= 64`` and either ``F > 2 M + 8`` or ``2 F + 8 < M``,
   then ``mean' = 8 fast'`` and ``count' = 32``.
5. Otherwise ``count' = min(count + 1, 256)``, and if ``count >= 1`` also
   ``mean' = mean + dev * 2^(8 - gear)`` with
   ``gear = min(8, floor(log2(count)))``.

``mean`` (24 bits, 8 fraction bits) and ``fast`` (21 bits, 5 fraction bits)
always stay within their widths, so every sum is exact. ``prod`` is at most
32768 times 65535 in magnitude, and ``x_next`` saturates for any
``REF_SHIFT`` below 21 at that size. ``x_next`` enters position 0 of the
delay line at the start of the next frame, and every entry moves up one
position. The line has ``16 * LANES + 1`` positions, ``X[0]`` to
``X[16 LANES]``, and position ``j`` holds ``x[n-j]`` in frame ``n``.

At the start of the canceller the whole line, the value that would enter it,
``mean``, ``fast`` and ``count`` are set to zero, before the steps above. In
the start frame ``env`` is zero, so ``x_next`` is zero and the means stay
zero. The envelope stays zero until frame ``TX_DELAY + 2`` after the start.
Where that comes after a count of 64 the restart catches it, so ``mean``
comes within about 10% of the envelope's mean some 100 to 200 frames after
the first envelope. In bypass frames the
line and the means do not change.

Lanes (cancel frames)
~~~~~~~~~~~~~~~~~~~~~

Lane ``L`` holds taps ``q = 16 L + k``, ``k = 0..15``. The coefficient of tap
``q`` for bank ``g`` is word ``16 g + k`` of lane ``L``'s memory.

1. Filter: ``f = sum over q of w[bank[n], q] * X[q]``, exactly, over all lanes.
2. Update, for every tap: with ``sI = sgn(zI)`` and ``sQ = sgn(zQ)``, the
   signs of the error register, and the update operand ``o = X[q+1]``,

   - ``deltaI = rnd(sI oI + sQ oQ, MU_SHIFT)``
   - ``deltaQ = rnd(sQ oI - sI oQ, MU_SHIFT)``
   - ``w' = sat_16(w + delta)`` for I and Q if ``adapt[n]``, else ``w' = w``.

   The filter of step 1 uses the words before this update.

Subtractor (every frame)
~~~~~~~~~~~~~~~~~~~~~~~~

1. ``rd =`` the RX delay memory read of this frame.
2. ``est = sat_16(rnd(f, EST_SHIFT))`` if ``cancel[n]``, else zero.
3. ``out[n] = sat_16(rd - est)`` for I and Q.
4. The error register takes ``z = sat_16(rd - est - u')`` for I and Q, with
   the extractor's estimate ``u'`` of this frame: the residual before the
   output saturates, less the blocker. It differs from ``out[n] - u'`` only
   where the output saturates.

``out[n]`` leaves on ``out_data`` 25 edges after ``T_n`` (see the interface
description). In bypass frames the output is the delayed received stream, with
the same latency.

Clearing sweep
~~~~~~~~~~~~~~

After every core reset each lane writes zero to all 256 words of its memory,
one word a cycle. ``STATUS.SWEEP`` is 1 until the sweep has ended, at most 264
core cycles after ``rst_n`` is sampled high. Frames run in bypass meanwhile.
The model starts every lane memory at zero.

Lane schedule and the LMS budget
--------------------------------

In frame ``n`` lane ``L`` reads tap ``k`` through port 1 of its memory at frame
cycle ``k``. The filter multiplies the word by ``X[q]``, and the update adds
``delta`` from the signs of ``z`` and ``X[q+1]`` and writes the word back
through port 0, ``D`` cycles after the read. The error ``z`` of frame
``n-1`` is registered at frame cycle ``a`` of frame ``n`` when frames follow
each other without a gap, and earlier when they do not. The extractor loads
its estimate ``u'`` at cycles 17 and 19 of its frame, and the subtractor
takes ``rd - u'`` at cycle 21 and subtracts ``est`` beside the output at
cycle 22, so the lanes and the extractor read ``z`` from a register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Address to read data register (wrapper input register, macro, output register)
     - 3
   * - Complex multiply
     - 2
   * - Accumulate
     - 1
   * - Lane sum
     - 1
   * - Round, subtract and saturate into the output and error registers
     - 1

The last read is at cycle 15, so the error register loads at cycle
``15 + 8 = 23``, which is cycle ``a = 7`` of the next frame. The conditions
below bind, with ``t = 3`` cycles for transport to the lane and the update.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
     - With ``a = 7``, ``D = 11``
   * - ``D >= a + t``
     - The write of tap 0 needs the signs of the error
     - ``11 >= 10``
   * - ``D <= 15``
     - Tap ``k`` is written before the next frame reads it at cycle ``16 + k``
     - holds
   * - ``15 + D - a <= 22``
     - The last coefficient write follows the error register within 22 cycles
     - 19
   * - Error hold
     - The error register reloads every frame, so each lane copies its signs
       at frame cycle 8 and updates tap ``k`` from that copy at
       cycle ``k + 9``. The next copy, at cycle 24, follows the update of
       tap 15
     - holds
   * - Operand reach
     - ``X[q+1]`` is taken at the read of tap ``q``, together with ``X[q]``,
       and travels with the word
     - line of ``16 LANES + 1``

Port 1 reads and port 0 writes, so a read and a write meet on one word only if
``D`` were a multiple of 16. The write carries its own address, so a bank
change never moves a write in flight. The lanes carry assertions for the
22-cycle bound, the error tag of every write and the operand index.

After the last cancel frame the lane clock gates stay open until its last
write has reached the memory (the drain, 32 cycles from the frame start).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Ports used
     - Accesses a frame
   * - TX delay
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - port 0
     - 1 read, 1 write
   * - RX delay
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - port 0
     - 1 read, 1 write
   * - Blocker buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - port 0
     - 1 read, 1 write
   * - Lane coefficients (``LANES``)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - port 1 reads, port 0 writes
     - 16 reads, 16 writes

Every macro sits behind a wrapper (``xmc_sram_512x32``, ``xmc_sram_256x32``).
The wrapper drives the macro inputs from registers, and registers the read
data before any logic, because the macros give read data after the falling
edge. A request presented in cycle ``c`` therefore returns data in cycle
``c + 3``. The delay memories tie the inputs of port 1. Memory contents are not
reset. The coefficient window of the register block reaches the lane memories
only while the lanes are idle: a window read uses port 1 and a window write
uses port 0, with the AXI byte strobes as the write mask.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 81.92 MHz (12.207 ns)
     - every unit but the register block
   * - ``reg_clk``
     - 40.96 MHz (24.414 ns)
     - register block and AXI port

Both clocks come from one source. Every rising edge of ``reg_clk`` coincides
with a rising edge of ``clk``, and paths between them are timed as synchronous,
with one core cycle. The two clock ports may arrive up to 0.3 ns apart in
either direction. That offset is added to the uncertainty of every path
between the clocks, so that it is closed at the block level.

An event from ``reg_clk`` to ``clk`` is a toggle, so that the core sees it once.
An event from ``clk`` to ``reg_clk`` is held for two core cycles, so that one
register clock edge sees it. Levels (the core mode, the reset state, the sweep
state) cross as registered levels. Either reset clears both sides of every
crossing, so that a command in flight is dropped and never repeated.

Both resets are active low and synchronous to their own clock. ``rst_n`` resets
the core: pipelines, pointers, fill counts, frame count, gain queue, NCO,
accumulator, estimate, error register and envelope mean. It leaves the
registers as they are.
``reg_rst_n`` returns the registers to their defaults, which select bypass, and
the core follows at its next frame. While ``rst_n`` is low, received and TX
samples are dropped and no coefficient window access is accepted. While
``reg_rst_n`` is low, the AXI port holds its ready signals low. The minimum
lengths and the effect on each crossing are in the interface description.

In bypass the TX envelope, the reference former and each lane are stopped by
their own clock gate near the root of the clock tree. A gate is also open while
the core is in reset, during the sweep, during the drain after the last cancel
frame and for a coefficient window access. The blocker extractor, the frame
counter, the subtractor and the register block always run, so the output
latency is the same in both modes, and no sample is lost or repeated at a
switch.

Registers of these units that load in a few cycles only have clock gates of
their own near the root as well, each open in those cycles and in reset:

- the frame copy and gain queue of the frame counter, at a frame start
- the local oscillator values, phase, shift decode, buffer output, mixed
  residual, accumulators and estimate of the blocker extractor
- the lane sum and result registers of the subtractor, in frame cycles 21
  and 22
- the registers and window command of the register block, while a transfer
  executes

The stopped units count frame cycles on a copy that stays at zero in bypass
frames, so that their operand selection does not switch while their clocks are
stopped.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 12.207 ns, ``reg_clk`` 24.414 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both 50 ns (20 MHz)
     - ``scan_en`` = 1, clock gates open

Scan chains stay within one clock, so no lockup latch is needed. Each chain
holds at most 800 flops. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with the
test enable on ``scan_en``.

Sizing
------

The cell count is taken from the synthesized netlist as the sign-off size check
counts it, without buffers and ties. The estimate of about 38,000 cells was
made before the arithmetic was mapped for its clock. The first synthesis
(runs/001) mapped the multipliers and adders as Booth and parallel-prefix
logic to fit about 9.2 ns a stage, and gave these counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Registers
     - Memories
   * - 3
     - 71,849
     - 7,630
     - 6
   * - 4
     - 83,001
     - 9,007
     - 7
   * - 5
     - 93,193
     - 10,386
     - 8

An area-oriented mapping was still about 63,000 cells at ``LANES = 4`` and
missed timing by about 1.6 ns, so the mapping stands. ``LANES = 3`` (48 taps,
six memories) comes nearest the estimate and is the design's value. The
planned size is therefore corrected from the first synthesis to about 75,000
cells at ``LANES = 3`` (75,347 on the frozen RTL), neither padded nor cut, and
the sign-off limit of 76,000 cells states it. The outline that 45% utilization
gives for it is 2606.36 x 1628.95 um (die), with a core of 2586.12 x
1596.64 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``46efdec``, the last RTL change (idle power,
review row P1). The frozen netlist has 75,347 cells after synthesis, and at
45% utilization its outline is 2606.36 x 1628.95 um (die), with a core of
2586.12 x 1596.64 um (44.99% by the count above). The first full pass to GDS
and sign-off on this RTL left timing, slew and clock-tree misses that come
from the layout (the ECO stage, the clock wires and a long buffered fan-out)
and called for no RTL change. The clean-checkout run of the same RTL
(runs/011) meets timing at every corner with an ECO that sizes cells; its
slew and clock-tree misses come from the clock tree. From freeze on, an RTL change needs a reason
from a report, a review finding or a failing test.

Floorplan
---------

The die is a 1.6:1 rectangle whose utilization is 45%, counted as standard
cells and macros over the core area on the placed netlist with scan flops,
before the clock tree and repair. The outline is fixed at RTL freeze. The
floorplan follows the data flow from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West column, north
     - TX delay memory, mirrored (MY) so that its port-0 edges face south and
       east, with the TX input registers south of it
   * - West column, middle
     - Blocker buffer, with the TX envelope north of it and the blocker
       extractor and received-sample inputs south of it
   * - West column, south
     - RX delay memory, flipped so that its port-0 edge faces north
   * - East of the west column
     - The TX column, then the lane memories in two rows about a central
       channel (the upper row takes the odd lane), port 1 facing the channel
   * - Central channel
     - Reference former and its delay line among the lanes, then the lane sum
       and subtractor at the east end, beside the output pins
   * - West, between the blocker and TX memories
     - Register block, beside the TX column, which holds its TX model taps
       next to their reader

Each lane's multiply-accumulate sits in the channel beside its memory's read
edge. Its update path runs round the memory to port 0 on the far edge, with a
register on each side. Port 1 of the 256x32 macro spreads over three edges
(``dout1``, ``clk1`` and ``addr1[0]`` on top, ``addr1[3:1]`` and ``csb1`` east,
``addr1[7:4]`` at the bottom), so the read address registers are split between
the channel and the far band. Channels between memories are at least 60 um
wide, and soft blockages keep the placer out of their mouths. Macros sit on the
routing grid with halos, and a row beside a macro is either at least 14 um long
or removed. The north half of the west edge is kept free of pins for the rev B
TX pins.

Each unit's registers, and the logic that feeds only that unit's registers,
are held in one rectangle during global placement, so that a unit gate's
local tree spans one area. The placer takes a region's bounding box and sees
no memory inside it, so each region is one rectangle clear of the memories.
The regions are taken off after global placement, and the memory wrappers'
registers are then moved next to their memory pins and held there.

.. list-table::
   :header-rows: 1

   * - Placement group
     - Registers
     - Region (um)
   * - TX envelope
     - ``u_tx``, the register block's TX model taps and the selection that
       reads them back
     - column east of the west memories, from the blocker memory north (713 to
       1113, 610 to 1610)
   * - West
     - ``u_blk`` and the RX delay wrapper
     - band between the RX and blocker memories (10 to 1113, 452 to 600)
   * - Lane 0 and lane 2
     - ``g_lane[0]``, ``g_lane[2]``
     - strip east of the lane's memory, from the channel's middle north
   * - Lane 1
     - ``g_lane[1]``
     - strip east of its memory, 295 um wide, from the south edge to the
       channel's middle
   * - Subtractor
     - the rest of ``u_sub``
     - the channel's lower half east of lane 1's strip, to the east edge
   * - Reference former
     - ``u_ref``
     - a block 590 um by 376 um below the subtractor
   * - Register block
     - ``u_regs``
     - the rest of ``u_regs``; the gap east of the blocker memory and south
       of the TX memory, west of the TX column (520 to 713, 610 to 1175)
   * - Frame controller
     - ``u_frame``
     - the band below lane 1's memory, between the register block and lane
       1's strip (1113 to 1603, 13 to 248)

The TX column takes 45% of the width east of the west column (420 um), and
the gaps east of the two lane columns share the rest (257 um each). With
three equal gaps of 311 um, the TX region filled to 0.44 at global placement
and its bins to 0.7 to 0.88 after repair, and detailed routing could not clear
the met1 shorts there. At 420 um the regions fill to between 0.26 and 0.35.

The top level's remaining control registers have no region. The frame
controller's frame start and configuration copy reach every unit; left free,
its registers spread across the channel, and the frame start's repair tree
took the enables of its own registers across the die and back, 0.7 ns over
the placed limit (runs/026).

The register block's nets are mostly the 512 TX model taps, read in every
frame by the TX envelope's tap select, so the taps sit in the TX column
beside it, and the rest of the register block in the gap beside the TX
column. The read data register reads the taps through a 16-to-1 selection,
which goes with the taps: a logic cell of the register block, or a free one
that feeds it, joins the TX group when at least half of its inputs come from
that group (617 cells at ``1c643cb``'s netlist), so that the 32 bits of
the selected word cross the 565 um border instead of the 512 tap bits. With
the selection in the gap, the taps and their read-back met at the border
from both sides and detailed routing did not converge along it (runs/026).
The AXI pins' 140 nets, on the 24.4 ns register clock, run up from the
south edge. With the taps in the gap too, its cells and their repair buffers reached a
density of 0.9 to 1.0 and detailed routing did not converge there; with the
register block in the south, east of the RX memory, its tap nets ran north
through the west band, and with it in the TX column its AXI, configuration
and window nets ran down the corridor beside it, and either way a global
route probe found those bands far over capacity. In the
band below lane 1's memory its nets overflowed round that memory; left free,
it filled the west mouth of the central channel, and that overflowed
(runs/015, runs/026).

The power grid has met1 rails and met4 straps of the block's own, joined to
horizontal met5 straps that stand for the chip grid. The met5 straps are the
supply pins and the feed points for IR analysis. Signals route on met1 to met4.

Clock tree and scan chains
--------------------------

The clock distribution is built by the flow's own script, not left to the
tree builder, so that every sink sits a known number of stages below the pin.

- A root buffer (clkbuf_16) stands next to each clock pin.
- The ``clk`` root buffer drives a trunk to a hub at the middle of the bounding
  box of the unit gates, which the trunk rule keeps on met3 and met4.
- At the hub, one branch buffer (clkbuf_16) for each unit gate and for each
  cluster of free sinks drives one wire to that gate or cluster head.
- Each unit gate is placed at the centre of the registers that it drives.
  Free ``clk`` sinks are sorted by placement group, and each group gets a
  clkbuf_4 at its centre in place of a gate, so that free and gated sinks have
  the same cells below their branch.
- Below each gate or stand-in, the sinks are cut by location into leaves of at
  most 20 within 250 um (half perimeter of their box), each driven by a
  clkbuf_16 at its centre, and the leaves into groups of at most eight within
  500 um, each driven by a middle clkbuf_16. The middles are grouped in turn,
  at most six within 600 um, and each group gets a clkbuf_16 driver next to
  the gate, so that the gate cell itself drives no long wire. Registers placed
  away from the rest of their unit, such as the memory registers at the
  memory pins, so get buffers of their own.
- ``reg_clk`` has the same structure from its own pin: root buffer, hub,
  branches, heads and local trees. Its gate comes off its own root.

Every placement group is kept in one area by the placement regions
(Floorplan), so a local tree spans one unit and its nets stay short. Every
clock net above the leaves (trunks, branches, gate outputs, driver and middle
nets) carries a non-default rule of double width and spacing, and the clock
layer range of the routers is met3 to met4. The router keeps a net inside the
clock layers only where it has such a rule. With the default rule on the
driver and middle nets, one driver net of lane 1 took 897 um of met1 and
486 um of met2 (1.66 ohm/um against 0.232 at the slow corner) round its
memory, and that stage read 1.207 ns once extracted (runs/016). Only the
leaf nets, at most 250 um across, keep the default rule and the signal layers.

The stage budget below is taken from the slow Liberty tables
(``scripts/clock_budget.py``) at each stage's planned load and input edge, with
the wide met3 and met4 wire at 0.116 ohm/um and 0.189 fF/um, which the tree
stage's estimates also use. The wire delay is the Elmore delay of the wire
with its loads at the far end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire (um)
     - Load (pF)
     - Cell delay (ns)
     - Output edge (ns)
   * - Port driver of the SDC
     - buf_4
     - 20
     - 0.011
     - 0.220
     - 0.077
   * - Root buffer, trunk to the hub
     - clkbuf_16
     - 900
     - 0.259
     - 0.488
     - 0.409
   * - Branch to a unit gate
     - clkbuf_16
     - 1300
     - 0.249
     - 0.622
     - 0.395
   * - Unit gate
     - sdlclkp_4
     - 10
     - 0.009
     - 0.423
     - 0.093
   * - Gate driver
     - clkbuf_16
     - 400
     - 0.150
     - 0.381
     - 0.251
   * - Middle buffer
     - clkbuf_16
     - 250
     - 0.107
     - 0.405
     - 0.191
   * - Leaf buffer, 20 flops
     - clkbuf_16
     - 150
     - 0.061
     - 0.329
     - 0.127

The sum from the pin to a sink is 2.92 ns, wires included. With the 5% late
derate of sign-off it is 3.07 ns, which leaves 0.43 ns of the 3.5 ns limit
for extraction, vias and detours. Every sink is six cells below its pin.
Early branches and leaves then get delay cells from a ladder of four sizes
(clkdlybuf4s50_2, clkdlybuf4s25_2, clkdlybuf4s18_2 and clkbuf_2, at 0.96,
0.56, 0.41 and 0.26 ns), so that no branch and no leaf is more than 0.12 ns
early where a cell of the ladder fits the gap, up to two cells on a path and
never on the path of the latest ``clk`` sink. ``reg_clk`` is delayed between
its pin and its root buffer until its latest sink arrives with the latest
``clk`` sink, because the register block exchanges data with the core every
cycle. A delay cell is added only where it fits the gap, so the latest
``reg_clk`` sink stays at or before the latest ``clk`` sink at the slow
corner. The memories' clock pins are taken off the heads' nets while the
local trees are built and are then hung on the nearest leaf of their own
unit, which holds the memory's own registers next to its pins. A memory pin
more than 150 um from every leaf buffer of its unit gets a middle buffer next
to its unit's driver and a leaf buffer beside the pin. The structure
is judged at the tree stage and at global routing, each time on the wires of
the layers that the router will use, and detailed routing starts only when
both give at most about 3.2 ns of insertion and 0.6 ns of skew at the slow
corner, with the derate.

Scan chains are stitched after placement, by location. The ``clk`` flops form
chains 0 to 8, each a vertical strip of the core ordered for short wire, and
the ``reg_clk`` flops form chain 9. The design has no synchronizer, because
both clocks come from one source, so any flop may end a chain. The stitch
stage writes the chain order that the scan shift simulation checks.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - Logic in one stage
     - about 9.2 ns
     - 12.207 ns less 0.35 ns uncertainty, 0.7 ns skew, 0.3 ns clock OCV,
       1.2 ns scan flop clock-to-output and setup, and 5% OCV on the data
   * - Memory read data
     - about 4 ns to the first flop (estimate)
     - data 0.53 ns after the falling edge on a typical-only view derated by
       10%, less uncertainty, skew and setup
   * - Received and gain inputs
     - 7.5 ns to the first flop
     - 12.207 - 4.3 - 0.35
   * - TX inputs
     - 6.9 ns (rev B 5.7 ns)
     - 12.207 - 4.9 (6.1) - 0.35
   * - Output
     - 6.3 ns from the clock (rev B 5.1 ns)
     - 12.207 - 5.5 (6.7) - 0.35
   * - Between ``clk`` and ``reg_clk``
     - one core cycle, with 0.3 ns more uncertainty each way
     - port arrival offset
   * - Clock tree
     - insertion at most 3.5 ns, skew at most 0.7 ns
     - over all flops and memory clock pins of both clocks, slow corner
   * - IR drop
     - 3% of each rail
     - all of it at this level, with 5 mW a memory
   * - Idle power
     - standard-cell power in bypass at most 15% of full load
     - same corner and period, from the two workloads

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must be within 5% of the period (WNS no worse than -0.61 ns)
before the clock tree is built. That check carries the 0.7 ns skew budget as
extra setup uncertainty, so that it means the same before and after the tree.
