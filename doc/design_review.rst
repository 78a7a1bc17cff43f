Ebla-XMC design review
======================

The plan was reviewed before design work by reading it against the
requirements, in passes over normal operation, limits with errors and mode
changes, and budgets. A second reading of the plan added the cases D1 to D5,
and the idle power of the placed netlist added P1. Each row gives the failing
case as found, the fix now in the specification, and the test or run that
covers it. Severity is serious where the block would compute a wrong result
or hang, and minor where a budget or a layout detail was wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane memories are busy in every cycle of cancel mode, and a lane's
       clock gate stops its memory in bypass, so the clearing sweep writes
       nothing and a window write is overwritten by the next write-back.
     - serious
     - Lane gates are also open in reset, during the sweep and for a window
       access. The window reaches the memories only in bypass, and completes
       with SLVERR in cancel mode.
     - Bench runs ``window`` (both modes, sweep) and ``resets``. Gate-level runs from random starts are still to come.
   * - R2
     - The error register reloads every frame, so with ``D = 11`` the last
       four taps of each lane would update with the next sample's error.
     - serious
     - Each lane copies ``e[n-1]`` when tap 0 is updated and keeps it for the
       16 updates.
     - Run ``workload`` compares every coefficient word of the banks used; the lane assertion on the error tag of every write.
   * - R3
     - The update operand of the last tap is read after the line has shifted
       and would lie outside the line.
     - serious
     - The update operand ``X[q+1]`` is taken with the filter operand at the
       read and carried with the word.
     - Run ``oldest_tap`` at LANES 3, 4 and 5 with energy at the oldest lag; the operand index assertion.
   * - R4
     - The gain bank followed the newest received sample instead of the one
       being cancelled, so a gain step adapted the wrong bank for the length of
       the RX delay.
     - serious
     - A four-entry queue of gain changes stamped with their frame applies each
       change when its sample leaves the RX delay.
     - Run ``gain_queue``, its gain step part (RX delay 40, coupling by gain state) and its overflow part.
   * - R5
     - A TX sample 4 cycles late, or a gap in the TX stream, moved the TX
       write pointer for good.
     - serious
     - The TX pointer advances once a frame and writes the frame's last TX
       sample, or zero.
     - Run ``tx_timing`` (4 cycles late, 100-frame gap, two samples in a frame).
   * - R6
     - A reset of one side of a toggle crossing repeated or invented a window
       command.
     - serious
     - Either reset clears both sides of every crossing.
     - Runs ``resets`` and ``reset_offsets``.
   * - R7
     - The floorplan fitted ``LANES = 4`` only, while the estimate chose 5.
     - serious
     - The outline is derived after ``LANES`` is set, the blocker buffer
       joins the west column and the upper lane row takes the odd lane.
     - Floorplan and placement at LANES 3, 4 and 5 in the run table.
   * - R8
     - The stage and memory read budgets left out scan flop overhead, skew
       and clock OCV, about 1.2 ns too generous.
     - minor
     - Stage budget 9.2 ns, memory read 4 ns, and the placed check carries
       the skew budget as setup uncertainty.
     - Placed timing with the skew budget in the setup uncertainty (+0.150 ns), and timing after the built tree with placement parasitics (+0.434 ns at the slow corner, runs/004). Covered by the first full pass (runs/010): the extracted layout misses setup by 0.180 ns before the ECO stage and 0.260 ns after it, on ``u_frame.frame_busy`` to the reference delay line through a chain of about twenty buffers across the die, and no stage or memory read path of the budgets is among the failing paths. The budgets stand. The clean-checkout run (runs/011), whose ECO sizes cells on the extracted wires, meets setup with +0.026 ns at the slow corner and hold at every corner, so the budgets hold at sign-off. Closed.
   * - R9
     - Port 1 of the 256x32 macro spreads over three edges, so a read address
       register in the channel drives wires round the macro.
     - minor
     - Read address registers are split between the channel and the far band,
       and those nets count in the channel's track budget.
     - Covered by the first full pass (runs/007 to runs/010): at placement density 0.30 with the clock hub east of the channel, global routing had no overflow, and detailed routing and the ECO ended with no router violation; sign-off's ``routing``, ``drc`` and ``lvs`` pass on the final GDS. Closed.
   * - D1
     - Entering bypass closed the lane gates with eleven writes a lane still
       in flight. A later window write opened the gate, the frozen writes
       moved again, and an old tap could replace the new value after OKAY.
     - serious
     - The lane gates stay open for a drain of 32 cycles after the last
       cancel frame, and window accesses wait for the drain, judged by the
       core's own state.
     - Run ``window`` (window write held by the drain, then used by the next cancel frames).
   * - D2
     - A core reset during a window access cleared the crossing, so the
       register block owed a response that never came, and the bus hung.
     - serious
     - A held or dropped window access completes once with SLVERR. No window
       access is accepted while the core is in reset.
     - Runs ``resets`` (SLVERR once for a held access) and ``reset_offsets`` (a reset at every cycle of a window transfer).
   * - D3
     - After a gain queue overflow the lost entry was the newest, so once the
       queue drained the lanes filtered and adapted the previous bank until
       the next gain change.
     - serious
     - On overflow the newest entry is replaced by the latest gain and its
       frame, and adaptation holds until the queue is empty.
     - Run ``gain_queue``, its overflow part (bank 5 adapted, bank 4 untouched).
   * - D4
     - A window write acknowledged during the clearing sweep was erased when
       the sweep reached its word.
     - serious
     - Window accesses wait until the sweep has ended.
     - Run ``window`` (write during the sweep kept).
   * - D5
     - Paths between ``clk`` and ``reg_clk`` had only the 50 ps hold
       uncertainty, so an arrival offset of the two clock ports at the chip
       level broke hold.
     - serious
     - The specification allows the two ports to arrive up to 0.3 ns apart,
       and the constraints add that offset to setup and hold uncertainty on
       every path between the clocks.
     - Both mode constraints add 0.3 ns between the clocks. Hold at the fast corner after the tree is still to come.
   * - P1
     - In bypass the placed netlist drew 13.1 mW of standard-cell power
       against 68.2 mW at full load (19.2%, limit 15%). The frame cycle
       count still stepped the 16-way tap and window selection of the stopped
       TX envelope and reference former, their select buffer trees and the
       reference multiplier every cycle (about 4.3 mW). The flops of the
       running units and the register block were clocked every cycle, though
       most of them load once a frame or once a write (6.8 mW).
     - minor
     - The stopped units take a frame cycle count that stays at zero in bypass
       frames. The frame copy, the blocker's frame registers, the subtractor's
       result registers and the register file sit behind four more clock
       gates near the root, each open in the cycles that load them and in
       reset.
     - Runs ``idle`` and ``workload`` of the idle power ratio: 8.8% on the
       placed netlist and 10.8% after the built tree, both with placement
       parasitics. Every bench run passes with the new gates. The ratio on the
       final netlist is still to come.

Clock distribution
------------------

The revised clocking plan (Clock tree and scan chains, with its stage budget)
was read against the requirements by a reviewer who had no part in it, with
the plan and the requirements only, and with the Liberty tables to check the
budget. The stage delays of the budget were found right within 5 ps. The
findings are below, most severe first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Skew is counted without the 5% derate, and the two clocks share no
       path, so 0.7 ns of derated skew leaves about 0.43 ns of nominal spread
       between them. A free sink skipped the gate's 0.42 ns and arrived about
       0.29 ns before a gated sink on the same branch, which no delay cell of
       the ladder closes without overshooting.
     - serious
     - A clkbuf_4 stands in for the gate ahead of each free cluster, so that
       free and gated sinks pass the same cells. The stop rule is stated with
       the derate, as the clock report measures it.
     - The tree trials of runs/012: free and gated sinks of the flow's tree pass the same six cells, and the clock report measures skew with the derate over both clocks (0.669 ns at the tree stage of the current flow). On the extracted final layout of runs/018 the clock report reads 0.753 ns of skew over both clocks at ss_100C_1v60, over the 0.7 ns limit (clock_tree pending row). Open.
   * - C2
     - With the derate the budget leaves 0.43 ns, not 0.58 ns, for
       extraction. A unit spread along the channel (the reference former's
       1,176 line flops) would need a gate driver net of 1,000 to 1,300 um and
       reach 3.5 ns.
     - serious
     - The placement regions hold the reference former in a block of 590 by
       376 um and each lane in a strip beside its memory. The plan states the
       derated margin.
     - The tree stage of runs/012 reads 3.234 ns with the derate on placement estimates, against 3.5 ns. On the extracted final layout of runs/018: 3.500 ns at ss_100C_1v60, over the limit by less than 1 ps, the latest stage the lane 1 driver round its memory (clock_tree pending row). Open.
   * - C3
     - The delay cells that bring ``reg_clk`` to ``clk`` stand on every
       ``reg_clk`` path, and delay cells track the corners worse than
       buffers (ss to ff ratio 2.9 against 2.2 to 2.5), so ``reg_clk`` comes
       early at tt and ff.
     - serious
     - ``reg_clk`` has the same root, hub, branch and head cells as ``clk``,
       so that only its shorter wires are made up by delay cells. A delay cell
       is added only where it fits the gap, so the latest ``reg_clk`` sink stays
       at or before the latest ``clk`` sink and the path that sets the
       insertion has none.
     - runs/012: reg_clk has its own hub and branches, and its branches are delayed to clk's latest branch with no delay cell at its root (latest reg_clk sink 3.133 ns against clk's 3.234 ns). Final layout of runs/018 (``make clock-report``, runs/019): the latest reg_clk sink is 0.538 ns before clk's latest at ss_100C_1v60 (2.962 against 3.500 ns), 0.280 ns at tt_025C_1v80 (1.649 against 1.929 ns) and 0.175 ns at ff_n40C_1v95 (1.100 against 1.275 ns), so reg_clk comes no earlier, relative to clk, at tt and ff than at ss; launch minus capture on the 688 clk to reg_clk paths is 0.092 to 0.177 ns at ss, 0.029 to 0.106 ns at tt and 0.015 to 0.072 ns at ff, and sign-off ``slack`` passes setup and hold at every corner. Closed.
   * - C4
     - The slew margin at the slow corner is 0.09 ns at the root and at the far
       end of a 1,300 um branch. A branch of 1,700 um, or 20 branches at the
       hub, breaks the 0.5 ns limit.
     - minor
     - The branch count and the longest branch are reported at the tree
       stage, and slew is judged at every corner on the final layout.
     - runs/012: 14 clk branches and 2 reg_clk branches, largest clock slew 0.487 ns at a branch buffer input on placement estimates. Final layout of runs/018: 24 clock pins over 0.5 ns at ss_100C_1v60 (largest 0.594 ns at a lane 1 middle buffer input), none at tt or ff. Open.
   * - C5
     - At tt the far end of a 1,300 um branch has a 0.27 ns edge at the unit
       gate's clock pin, over the 150 ps rule if that rule covers gates.
     - minor
     - The rule is judged at register and memory clock pins, where the leaf
       buffers drive 20 sinks over about 150 um (0.09 ns at tt). The gates'
       pins are held to the 0.5 ns slew limit.
     - Sign-off ``clocks`` on the final layout of runs/018: every item passes, clock-pin slew at tt_025C_1v80 at most 120.7 ps.
   * - C6
     - A memory's clock pin hung on a leaf that does not hold its wrapper
       registers puts the leaves' skew into the memory's setup and hold.
     - minor
     - The wrapper registers are placed at the memory pins and held there, so
       the nearest leaf of the memory's own unit is theirs.
     - runs/012: the memories' clock pins hang on leaves of their own unit; three pins more than 150 um from any leaf have their own buffers. Final layout of runs/018 with its split nets renamed, full sign-off run (runs/019): ``macros`` passes 11 of 11 items and ``slack`` 36 of 36, setup and hold at the memory pins among them. Closed.
   * - C7
     - Chains ordered by location cross between early and late leaves, about
       380 times, and can miss hold in shift mode at the fast corner.
     - minor
     - Hold is repaired in both modes after the tree, and sign-off times
       shift mode at every corner.
     - Sign-off ``slack`` on the final layout of runs/018: hold in shift mode +0.032 ns at ff_n40C_1v95, +0.107 ns at tt, +0.252 ns at ss.
   * - C8
     - The unit gates' enables are not budgeted, and the frame counter that
       drives them has no place in the floorplan.
     - minor
     - The enables are timed at every gate's GATE pin like any path.
     - Sign-off ``slack`` on the final layout of runs/018: every setup and hold item passes (worst setup +0.034 ns at ss_100C_1v60). The frame controller is placed without a region.
   * - C9
     - The gates stand after the long branches, so the branch nets of the
       stopped units still toggle in bypass (about 0.33 mW).
     - minor
     - Kept: the gates sit among their registers so that the gated nets stay
       short. The idle power is measured on the new tree.
     - The idle power run on the final netlist of the runs/018 layout with its split nets renamed (runs/019): 11.10 mW in bypass against 94.44 mW at full load at tt_025C_1v80, 11.8% against 15%, on the current tree with its gates after the branches. Closed.
   * - C10
     - The register block's chain may exceed 800 flops.
     - minor
     - The stitch report gives the length of every chain.
     - The stitch report of runs/011 gives 757 flops on the reg_clk chain, under the 800 limit.
   * - C11
     - Leaves are planned full at 20 sinks, which leaves no room for a flop
       that rev B might add.
     - minor
     - Rev B adds no flop. A flop that it added would join an existing leaf
       and be timed and judged in rev B's sign-off.
     - Rev B's own sign-off, not yet run.

Blocker extractor and LMS
-------------------------

The LMS had taken its update signs from the whole residual, which is almost
all blocker, and the product was never cancelled (X1). The change that
mends it, the extractor's estimate taken out of the residual for both the
accumulator and the signs, was reviewed in the same way against the
requirements and the changed plan, with the cases worked numerically.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A product 30 dB below a 6000 blocker, zero coefficients, ADAPT on,
       20,000 frames at ``MU_SHIFT`` 4 or 5: the signs of ``e[n-1]`` follow
       the blocker, the taps learn it through the mean envelope in the
       reference, the extractor loses it and the product ends 14 to 17 dB
       above its own power (model, seeds 1 to 3, ``BLK_SHIFT`` 4 and 6).
     - serious
     - The error register holds the residual less the extractor's estimate
       ``u``, ``z = sat_16(rd - est - u)``. The extractor integrates ``z``
       mixed down and mixes up at the next phase, and the LMS takes the signs
       of ``z``.
     - Bench run ``cancellation``: the product ends 13.47 dB below its power
       at LANES = 3 against the 6 dB limit, and least-squares coefficients
       33.18 dB; the RTL and model before the change give +14.68 dB and fail.
       Model tests on the same kind of stream.
   * - X2
     - Frames back to back: the lanes' copy of the signs is taken at cycle 8,
       and the plan did not say when tap 15 is updated, so the next copy at
       cycle 24 could meet it.
     - minor
     - The plan states that tap ``k`` is updated from the copy at cycle
       ``k + 9``, so the next copy follows tap 15.
     - The lane assertion on the error tag of every adapted write, in the
       back-to-back runs ``workload`` and ``cancellation``.
   * - X3
     - ``BLK_SHIFT`` above 8 with 8 fraction bits: every ``d`` below
       ``2^(BLK_SHIFT - 8)`` is lost, up to 127 LSB of blocker stays in ``z``
       at ``BLK_SHIFT`` 15, and the canceller drifts.
     - serious
     - The accumulator has 15 fraction bits (31 bits), so the sum is exact
       for every ``BLK_SHIFT``.
     - Model test with ``d = 1`` at ``BLK_SHIFT`` 15. Bench run
       ``saturation``, whose last part (a residual of 15 at ``BLK_SHIFT`` 12
       from a core reset) puts out 4 samples that an accumulator of 8
       fraction bits gets wrong.
   * - X4
     - A blocker 5 to 20 Hz off ``NCO_FREQ`` at ``BLK_SHIFT`` 10: the
       one-pole loop lags, the lag stays in ``z``, and the taps learn it
       through the blocker copy that the mean envelope puts in the
       reference (residual 440 to 1560 LSB against 17 on frequency; 100 Hz
       off at ``BLK_SHIFT`` 4, the product left -9.7 to +4.7 dB).
     - serious
     - The reference former takes the envelope's running mean out of the
       reference, so the reference holds no copy of the blocker and the
       taps cannot learn the lag. The lag itself remains, as the plan
       states it, because the requirements give a one-pole accumulator.
     - Bench run ``cancellation``, blocker 100 Hz off at ``BLK_SHIFT`` 6:
       -11.66 dB against the 6 dB limit (the model before the change:
       +5.03 dB). Model tests at ``LANES`` 3 and 5 with the blocker 100 Hz
       off, and 20 Hz off at ``BLK_SHIFT`` 4. Model test of the lag alone
       (200 Hz off at ``BLK_SHIFT`` 6, 61 Hz off at 8, 20 Hz off at 10):
       the blocker left in ``z`` is the plan's figure within 1%.
   * - X5
     - A gain step, a core reset or the start of the canceller at
       ``BLK_SHIFT`` 10: adaptation resumes while ``z`` still holds the rest
       of the blocker step, the taps learn it through the blocker copy in
       the reference, and the product stays above its own power for tens of
       thousands of frames (+0.7 to +3.0 dB 20,000 frames after a core
       reset, +5.0 to +12.9 dB after the blocker falls to half).
     - serious
     - The same change as X4. While the rest of the step is large, the
       signs of ``z`` follow it and the LMS makes little progress, but it
       learns none of it, so it settles about
       ``ln(step / product) 2^BLK_SHIFT`` frames plus its own settling time
       after the step, as the plan states (row M6).
     - Bench run ``cancellation`` at ``BLK_SHIFT`` 9: -19.58 dB 6,000 frames
       after the blocker falls to half and -13.94 dB 8,000 frames after a
       core reset (the model before the change: +5.55 and +0.94 dB). Model
       tests at ``LANES`` 3 and 5 on the same events, and the step of the
       blocker to half and to 1.5 times its level at ``BLK_SHIFT`` 4. Bench
       run ``gain_queue`` checks every output bit for bit across gain steps
       with adaptation on. Model test of the rest of a step in ``z``: it
       falls by e^-1 a time constant (0.365 after ``2^BLK_SHIFT`` frames at
       ``BLK_SHIFT`` 6).
   * - X6
     - A full-scale blocker on an axis needs ``a`` above 32767, so the
       accumulator saturates and leaves about 17 LSB of blocker in ``z``.
     - minor
     - Stated in the plan.
     - Model test of the accumulator's saturation; bench run ``saturation``.
   * - X7
     - The plan did not say when ``u`` is overwritten. With a gap between
       frames an extractor that started on the error load would replace
       ``u`` before the lanes copy the signs.
     - minor
     - The extractor loads ``u`` at cycles 17 and 19 of its frame, and the
       subtractor takes it out at cycles 21 and 22 of the same frame, so the
       lanes read only the error register.
     - Runs ``tx_timing`` and ``mode_switch``, which pause between frames in
       cancel mode and compare every output bit for bit.
   * - X8
     - The lane schedule used ``u`` for the transport cycles as well as for
       the estimate.
     - minor
     - The transport is ``t``.
     - Not applicable.
   * - X9
     - The plan said that the accumulator leaves the product in ``z``. The
       product's mean lies at the blocker frequency, so the accumulator takes
       it out, and the LMS could build the same term through the mean of the
       reference.
     - minor
     - The plan states what the accumulator takes out. The reference no
       longer carries the envelope's mean (X4, X5), so that term belongs to
       the accumulator alone.
     - Run ``cancellation`` measures the output, with the best-fitting
       blocker tone taken out.
   * - X10
     - The first layout of the change (runs/024): the error register fed a
       16-bit comparison with the estimate register and then the sign copies
       of three lanes across the die, and a subtraction and saturation in
       front of the extractor's multiplier, each in one cycle. Setup after
       global route: -2.54 ns at ss_100C_1v60.
     - serious
     - The subtractor forms ``z`` in the frame that makes the residual (the
       received sample less ``u`` in cycle 21, less ``est`` in cycle 22) into
       the error register, so the lanes and the extractor read a register as
       before the change. ``z`` is the residual before the output saturates,
       which differs from ``out - u`` only where the output saturates.
     - Bench run ``saturation`` (58 frames where the two forms differ, bit for
       bit with the model); the global route of the next layout (runs/024).

Reference less the envelope's running mean
------------------------------------------

The mend of X4 and X5 takes the envelope's running mean out of the
reference. The changed plan (Reference former, and the trade-off bullets of
the Blocker extractor) was reviewed in the same way, by two readings that
had only the requirements and the plan and that worked the cases on frame
models of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - After its first frames the mean follows the envelope only at 1/256 a
       frame. A change of TX level (10 dB down, or the TX stream stopping
       for 2000 frames and resuming) puts a copy of the blocker back into
       the reference for about 1000 frames while ``z`` holds the step of the
       product's mean, and the LMS learns it: 2 to 5 dB of product left for
       thousands of frames at ``BLK_SHIFT`` 10, against 9 to 13 dB with the
       exact mean.
     - serious
     - A fast mean of gain 1/32 runs beside the mean, and the mean restarts
       from it at a count of 32 when the two differ by more than a factor of
       two. A hold of adaptation while the mean settles gained a further 1
       to 4 dB after the step in the model, but it would stop adaptation in
       every cancel run shorter than its length, so it is not taken.
     - Model test of a 2000-frame TX gap at ``BLK_SHIFT`` 10, ``LANES`` 3
       and 5: -11.2 and -10.3 dB over the 1000 frames after it (without the
       restart -3.3 and -3.1 dB). Bench run ``cancellation``: -16.18 dB over
       frames 1000 to 3000 after the TX level falls by 10 dB. By-hand model
       tests of the restart thresholds.
   * - M2
     - The count runs from the start frame, but the envelope is zero until
       frame ``TX_DELAY + 2``, so at a long TX delay the gain had reached
       1/256 before the first envelope. At ``TX_DELAY`` 300 the mean was 45%
       low 200 frames after the first envelope.
     - minor
     - The restart of M1 takes the first envelope once the count has passed
       64, and the plan states the settling from the first envelope.
     - Model test at ``TX_DELAY`` 300: the mean is within 10% of the
       average envelope 200 frames after the first one (3793 against 3805;
       without the restart 2169). Bench runs ``long_delays`` and
       ``tx_timing``, where the restart takes the first envelope, bit for
       bit with the model.
   * - M3
     - The new names ``m``, ``c``, ``p``, ``v`` and ``k`` each had another
       meaning in the frame algorithm (the leakage sum, the oscillator, the
       line position, the operator argument, the tap index), and the number
       formats gave ``m`` 24 bits where the leakage sum needs 37.
     - minor
     - The plan names them ``mean``, ``fast``, ``count``, ``dev``, ``prod``
       and ``gear``, and gives the formats of ``prod`` and ``fast``.
     - Not applicable.
   * - M4
     - The step figures in the trade-off bullet (21.7 and 18.1 dB) depended
       on settings that the bullet did not give.
     - minor
     - The bullet states the settling time as a function of the step, the
       product and ``BLK_SHIFT``; the figures stay in the model test of the
       blocker step, which gives its settings.
     - Model tests of the blocker step at ``BLK_SHIFT`` 4 and 9.
   * - M5
     - A blocker off ``NCO_FREQ`` leaves the loop's lag in ``z``, which
       raises the product left once it is comparable with the product, not
       only the LMS's settling: 200 Hz off at ``BLK_SHIFT`` 8 left about
       -5 dB.
     - serious
     - None in the design: the requirements give a one-pole accumulator.
       The plan gives the bound on ``BLK_SHIFT`` for an offset (the lag at
       most a quarter of the product's level against the blocker).
     - Bench run ``cancellation``, 100 Hz off at ``BLK_SHIFT`` 6, which is
       the bound: -11.66 dB. Model tests 100 Hz off at ``LANES`` 3 and 5.
   * - M6
     - At ``BLK_SHIFT`` 10 to 12 the LMS waits until the rest of a blocker
       step in ``z`` has fallen below the product: after a core reset at
       ``BLK_SHIFT`` 12 about -2 dB for 12,000 frames, and -19 dB only after
       16,000. The plan had given about ``2^BLK_SHIFT`` frames.
     - serious
     - None in the design. The plan gives the settling time,
       ``ln(step / product) 2^BLK_SHIFT`` frames plus the LMS's own, 3.5
       time constants for a product 30 dB below the blocker. A gain
       schedule for the accumulator after a reset or a bank change would
       shorten it and is not part of this change.
     - Bench run ``cancellation``: -13.94 dB 8,000 frames after a core reset
       at ``BLK_SHIFT`` 9. Model tests of the core reset at ``BLK_SHIFT`` 9,
       ``LANES`` 3 and 5.
   * - M7
     - The requirements describe the reference former as multiplying the
       blocker by the envelope, and the plan did not record that it now
       takes the envelope's mean out.
     - minor
     - The plan's Reference former states the departure and its reason.
     - Not applicable.
