Run 024: blocker extractor and LMS on the residual less the blocker estimate
============================================================================

The canceller did not cancel. With a product 30 dB below a blocker of 6000
and the coefficients starting at zero, the LMS drove the product up instead
of down, while least-squares coefficients written through the window with
``ADAPT`` off removed it by 33 to 44 dB. The datapath, the delays and the
reference were therefore able to do it, and the fault was in the update.

Cause
-----

The lanes took their update signs from the error register, which holds the
whole residual ``e[n-1]``. That residual is almost entirely the blocker.
The reference ``x = b * env`` holds ``b * mean(env)``, a copy of the blocker,
so the update correlated with the blocker, and the taps grew to cancel the
blocker rather than the product. The extractor, driven by the same residual,
then lost the blocker, ``b`` fell, and the taps ran to full scale.

Runs of the reference model before the change, three lanes, 20,000 frames,
the product measured over the last 3,000 outputs with the best-fitting
blocker tone taken out, against the product's own power (numpy's generator,
seed 1)::

   MU_SHIFT 4, BLK_SHIFT 4:  +16.9 dB
   MU_SHIFT 4, BLK_SHIFT 6:  +17.4 dB
   MU_SHIFT 5, BLK_SHIFT 4:  +13.8 dB
   MU_SHIFT 5, BLK_SHIFT 6:  +14.3 dB

Fix
---

The extractor now takes its own estimate ``u`` out of the residual,
``z = sat_16(e[n-1] - u)``, integrates ``z`` mixed down, and mixes the
accumulator up at the next phase, so that ``u`` is the estimate of the next
residual. The lanes take the signs of ``z``. In the RTL the blocker unit
forms ``z`` in front of its shared multiplier, looks the oscillator up after
the phase advance (the reset loads phase zero's pair), and its one-cycle
loop is an add and a saturation; the top compares the error register with
the estimate register for the signs, which the lanes copy at frame cycle 8
as before (``01c5309``).

.. list-table:: Model, three lanes, seed 1 to 3 of numpy's generator
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - ``MU_SHIFT`` 4, ``BLK_SHIFT`` 4, 20,000 frames
     - +16.9, +15.3, +14.6 dB
     - -15.9, -19.9, -13.5 dB
   * - ``MU_SHIFT`` 5, ``BLK_SHIFT`` 6, 20,000 frames
     - +14.3 dB (seed 1)
     - -10.9 dB (seed 1)
   * - least-squares coefficients, ``ADAPT`` off
     - 
     - -37.1, -38.3, -19.6 dB

The review of the change (rows X1 to X9 of the design review) found the
accumulator's dead zone above ``BLK_SHIFT`` 8: with 8 fraction bits every
``d`` below ``2^(BLK_SHIFT - 8)`` was lost. The accumulator now has 15
fraction bits (31 bits) and integrates exactly at every shift
(``5e32f01``). Results at ``BLK_SHIFT`` 8 and below are unchanged, and so
was every bench case. Two serious rows, a blocker off ``NCO_FREQ`` and
adaptation during the extractor's settling, are limits of the one-pole
accumulator that the requirements fix; the plan now states them.

Tests
-----

Bench run ``cancellation`` (``5e5bf11``): 8,000 frames from zero
coefficients at ``MU_SHIFT`` 3, then a core reset and 1,500 frames on
least-squares coefficients fitted on a training stream of their own. The
testbench measures the product left in ``out_data`` against the clean
received sample, with the best-fitting blocker tone taken out::

   product changed by -13.47 dB, meets the limit of -6.00 dB      (adapting, LANES = 3)
   product changed by -33.18 dB, meets the limit of -20.00 dB     (least squares)

On the RTL and model before the change the run printed "product left at
14.68 dB of its own power, above the limit of -6.00 dB" and failed. A design
that does not cancel at all measures about -3 dB, since taking the tone out
also takes out the product's mean, so the limit is 3 dB from that case. At
LANES = 5 the adapting part meets the limit by 0.63 dB only (-6.63 dB).

The two gain runs are now one, ``gain_queue``, to stay within twelve runs.
The bench grew from 136,318 to 297,052 edges at LANES = 3, and its RTL
simulation from 1.9 s to about 4 s (5.4 s with the flow running beside it).
Model tests: the same stream at ``MU_SHIFT`` 3 leaves the product 13.9 dB
below its power (the earlier model: +14.9 dB, fails), and 12.2 dB with the
blocker 20 Hz off ``NCO_FREQ`` at ``BLK_SHIFT`` 4. The ``saturation`` case
ends with a residual of 15 at ``BLK_SHIFT`` 12 from a core reset, where 4
outputs differ from those of an accumulator with 8 fraction bits.

Sign-off ``coverage`` and ``mutants`` on ``5ca1665``: 100% of lines, 99.8%
of branches, mutants 29 of 30 and 18 of 20 in control, with the same three
survivors as before, now numbered 9, 96 and 99. The blocker unit's mutant
proofs read the unit's internal registers, so their miters follow the new
unit (``low_mask`` gone, the estimate output compared).

First layout of the change
--------------------------

``make gds`` from an empty build on ``5e32f01`` (8 threads)::

   synth: done in 76 s         global_place: done in 171 s    place: done in 2874 s
   stitch: done in 49 s        cts_tree: done in 113 s        cts: done in 93 s
   grt: done in 4847 s

After global route the stage read setup -0.778 ns at ss_100C_1v60, its
repair reached -0.510 ns, and after hold repair and the antenna rounds
(whose legalization moved one cell by 1,304 sites) it ended at -2.538 ns
(TNS -35.35 ns); hold +0.003 ns at ff. The worst endpoints were all on the
new paths::

   g_lane[2].u_lane.held_bias_i[1]$_DFFE_PP_/D   14.72   17.26   -2.54 (VIOLATED)
   g_lane[2].u_lane.held_bias_i[0]$_DFFE_PP_/D   14.72   17.06   -2.34 (VIOLATED)
   u_blk.mix_operand[0]$_DFF_P_/D                14.87   17.06   -2.19 (VIOLATED)
   g_lane[0].u_lane.held_bias_i[1]$_DFFE_PP_/D   14.55   16.73   -2.18 (VIOLATED)
   g_lane[2].u_lane.held_swap$_DFFE_PP_/D        14.71   16.78   -2.06 (VIOLATED)

The change had put a 16-bit comparison of the error and estimate registers
in front of the sign copies of three lanes spread over the die, and a
subtraction with saturation in front of the extractor's multiplier, each in
one cycle where the old design had wires from a register. The run was
stopped in its detailed route. Clock tree at that global route: clk 3.715 ns
latest, 0.918 ns skew at ss (estimated).

Fix: the subtractor forms ``z`` itself (``8ae806d``). It takes the received
sample less the extractor's estimate in cycle 21, after the extractor has
loaded it in cycle 19, and subtracts the estimate of the lanes beside the
output in cycle 22, into the error register. The lanes and the extractor
read that register, as they read the error register before the change.
``z`` is now the residual before the output saturates less the blocker
estimate; it differs from ``out - u`` only where the output saturates (58
frames of the ``saturation`` case, which passes bit for bit with the model;
every other case is unchanged). Coverage on ``8ae806d``: 100% of lines and
99.8% of branches; mutants 29 of 30 and 18 of 20, the same three survivors.
``make mutant-proofs`` on ``8ae806d`` (the blocker miters now take the
error register as the unit's input): PASS, every proof and its negative
control.

Second layout, of ``8ae806d``
-----------------------------

``make gds`` from an empty build (8 threads)::

   place: setup +0.122 ns at ss_100C_1v60, hold +0.042 ns at ff (first layout: +0.039 ns)
   cts:   setup +0.813 ns, hold +0.034 ns                       (first layout: +0.087 ns)
   grt, first global route (overflow 102, before the stage's repair and
   its final route): setup +0.338 ns at ss_100C_1v60, hold +0.004 ns at ss
   and -0.139 ns at ff before hold repair               (first layout at the same point: -0.778 ns)

At the same point of the global route stage the first layout read -0.778 ns,
so the register on the sign and error paths removed the miss there.

The global route stage was stopped in its design repair when the machine's
session ended, and ``make gds`` started it again from the saved tree stage
(the stages before it read "up to date"). The repeat gave the same first
route, overflow 102 and the same slack to the picosecond, since the stage
runs at a fixed thread count. Its repair, from the log::

   repair_design: 2931 slew and 7 capacitance violations, 2637 cells resized,
                  749 buffers in 667 nets (+1.2% area)
   route after design repair: congestion left (incremental)
   repair_timing -setup: 1 endpoint, -0.069 ns (setup margin 0), mended by one
                  resize (u_sub.u_mem.addr0_q[8]), +0.049 ns after
   repair_timing -hold: 80 endpoints, 84 buffers and 4 resizes, +0.030 ns
   route after timing repair: congestion left (incremental)

The stage then routes the repaired netlist afresh with up to 150 rounds of
extra iterations (GRT-0101), which must end with no overflow. Each time the
rounds end with overflow left, the router takes the trunk rule off one more
clock net (GRT-0273) and starts the rounds again. After eleven starts and
ten such clock nets, about two and three quarter hours, the route ended with
overflow and the stage stopped, 4 h 51 min after it began::

   [ERROR FLW-0023] Global routing left an overflow of 95, over the limit of 0.
   grt: failed after 17468 s (exit 1)

   Layer    Resource   Demand   Usage    Max H / Max V / Total Overflow
   met1       654799   270721   41.34%       2 /  0 /  2
   met2       617968   255000   41.26%       0 /  3 / 67
   met3       536093   128017   23.88%       2 /  0 /  7
   met4       355139    74674   21.03%       0 /  2 / 19
   Total     2163999   728412   33.66%       4 /  5 / 95

The overflow is mostly vertical (61 of 68 entries in the final congestion
report), on met2 and met4, and sits where the first route's overflow sat: in
the band north of lane 1's memory, x 1100 to 1600 um and y 600 to 800 um
(53 entries), with 12 at y 1414 um along the north edges of lane 0's and
lane 2's memories and 3 at y 442 um, x 400 to 540 um. No database of this stage was written, so the layout of
``8ae806d`` has not been routed in detail, extracted or signed off, and rev
B, the hand-off views and the own checks have not run on it.

runs/023 (the RTL before the change) passed the same stage with the same
settings. This netlist's repair added 749 buffers at global route, most on
slew, and the fresh route has to fit them and the extra register of the
error path through the same band. The next layout has to give that band
more routing room ahead of the global route stage.

Trials of the first route alone on this tree stage's database (scratch
scripts outside the flow, 4 threads, not adopted):

* Less capacity held back on met2 over the whole die (adjustment 0.15 in
  place of 0.25, the others as committed): overflow 68 against 102 (met2 54
  against 74, met4 11 against 20), the route done in 19 minutes against 59,
  worst setup slack +0.18 ns against +0.338 ns on the route's estimates. It
  eases the band but does not clear it, and the repair's buffers come on
  top.
* ``set_global_routing_region_adjustment`` over the band (0.10 on met1 and
  met2; 0.10 on met1 and 0 on met2 to met4) raised the band's capacity far
  above its tracks (the router's table read -470% of reduction on met2), so
  those routes meant nothing and were stopped.
