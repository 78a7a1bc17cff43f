Equivalence proofs of the surviving mutants
===========================================

The sign-off ``mutants`` check of the frozen RTL leaves three survivors in its
draw. This record covers what each of them changes, why no testbench case can
reach a port with it, and the proofs in ``tests/mutants`` (``make
mutant-proofs``). Of the four proof jobs, ``reference`` was proven first and
every negative control fails as it should; the proofs for the blocker buffer
and the unit clock enable were undecided for several rounds, and the last
section, in which each job is proven in parts, is the round in which both
decide.

The draw
--------

``signoff run signoff/ebla_xmc.toml --only mutants -j 2 -v`` on ``8584ad3``,
output in a scratch folder, 342 s::

   PASS  mutants      2 of 2 items passed, 342 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)
           note: survivor 9 (all): rtl/xmc_reference.sv:137: u_ref.line[1168] inverted (Yosys's $dff, pin Q, bit 16 of 24)
           note: survivor 95 (control): rtl/xmc_frame.sv:390: u_frame.cancel stuck at 0 in 'core_rst || sweep || cancel', in the logic of u_frame.unit_run
           note: survivor 97 (control): rtl/xmc_sram_256x32.sv:28: u_blk.u_mem.wmask0_q[0] stuck at 1

The check passes with these three. The sign-off command takes no project
proof, so a survivor proven here still counts as a survivor in its figures.

Survivor 9: a bit of the reference delay line
---------------------------------------------

Bit 1168 of ``u_ref.line`` is bit 16 (bit 4 of I) of position 48, the last
position at LANES = 3. Only the update operand of lane 2, tap 15, reads it,
at the edge that ends frame cycle 15. The flop has a hold multiplexer, so with
its Q pin inverted the stored bit toggles at every reference clock edge that
does not shift the line. The line shifts at the frame start and 15 hold edges
follow before the operand is taken, so the inverted pin reads the original
value at exactly that edge. Frames start at least 16 cycles apart, and the
reference clock runs in every cycle of a cancel frame.

Survivor 95: the ``cancel`` term of the unit clock gates
--------------------------------------------------------

Without the term, the TX envelope, reference former and lane clocks stop in
cancel mode when the drain (32 cycles from the last cancel frame start) has
run out and no frame has started, that is in a gap of more than two sample
periods in the RX stream. In such a gap the units only repeat their last
loads, with two exceptions on the original side: the TX accumulator keeps
adding, and a frame start that ends cancel mode shifts the reference line
once more. The next frame's first tap clears the accumulator. The shifted
line positions differ only until the next start frame clears ``line_valid``,
and the filter operand taken at the restart edge belongs to no valid tap.

Survivor 97: the blocker buffer's write mask
--------------------------------------------

``wmask0`` of the blocker buffer is the constant ``4'hf``, so the wrapper's
mask flop holds ``4'hf`` from the first clock edge on, and stuck at 1 its bit
0 differs only before that edge. From a start of zeros, the one write that the
macro can take in that time carries a zero byte onto a zero byte. From a
random start, the blocker reads only addresses written since the last core
reset, and every such write covers the whole word.

The proofs
----------

``tests/mutants/mutate.sh`` writes each mutant, and a negative control that
changes a compared output, as an edited copy of the RTL file under a module
name of its own; it reads ``rtl/`` only. Each SBY job has two tasks.
``proof`` compares the original and mutated unit on the same inputs from a
start of zeros (the sign-off's convention), with the clock a free input
(``multiclock on``), latches and memories given zero initial values, the
RTL's own assertions removed, and ``abc pdr`` with ``aigsmt z3``. ``bad`` is
the same miter with the control copy, checked by bounded model checking.

.. list-table::
   :header-rows: 1

   * - Job
     - Compared in every step
     - Mutant copy
     - Control copy
   * - ``reference``
     - filter and update operands of ``xmc_reference``, driven by
       ``xmc_frame`` through the reference clock gate
     - Q of line position 48, bit 16, inverted wherever it is read
     - the same at position 0, which the filter operand reads
   * - ``blocker``
     - ``blocker`` of ``xmc_blocker`` with the macro's behavioural model,
       driven by ``xmc_frame``
     - macro pin ``wmask0_q | 4'b0001``
     - macro pin ``din0_q | 32'd1``
   * - ``frame_tx``
     - ``env``, ``tx_miss`` and ``tx_double`` of ``xmc_tx_envelope``, one
       side with the original and one with the mutated ``xmc_frame``
     - ``cancel`` replaced by ``1'b0`` in ``unit_run``
     - ``draining`` replaced by ``1'b0`` as well
   * - ``frame_units``
     - ``lane_sum`` and ``lane_win_rdata`` of the three lanes and the window
       completion, with the reference former and lanes wired as in
       ``ebla_xmc``
     - as ``frame_tx``
     - as ``frame_tx``

The two clock enable jobs replace each memory macro by a stand-in
(``tests/mutants/macro_stand_in.sv``) whose reads return a free value, tied
between the two sides by an assumption, and assert that both sides make the
same accesses with the same pins at the same edges, which keeps the real
memories equal. Inputs from ungated units (``blocker``, ``env``, the error
and the TX taps) are free and shared.

Each proof carries helper invariants that are asserted and proven with the
rest, all of them folded into one property (``orpos``): the toggle of the
mutated line bit against the frame cycle; the equality of every flop, latch
and memory word of the blocker from the second clock edge on; the settled TX
pipeline and the accumulator in a gap; and the reference line and lane
pipeline stages under their valid bits. The controls leave the helpers out,
hold the inputs to a steady sample stream with fixed data, and start with the
frame's reset input flop at 1, so that the 256-cycle sweep after a core reset
does not come before the first cancel frame.

Results
-------

Runs of ``tests/mutants/prove.sh`` (the script that ``make mutant-proofs``
calls), one process each, three at a time:

.. list-table::
   :header-rows: 1

   * - Job
     - ``proof``
     - ``bad``
   * - ``reference``
     - PASS in 31 s (``abc scorr; orpos; pdr``)
     - FAIL as expected in 91 s, filter operand compare at step 69
       (``abc bmc3``)
   * - ``blocker``
     - undecided, stopped after 40 minutes of ``abc orpos; pdr``
       between frames 2 and 4 (an earlier run with ``scorr`` first was
       still in ``scorr`` after 12 minutes)
     - FAIL as expected in 71 s, ``blocker`` compare in frame 43
       (``abc bmc3``; the witness replay through the memory did not end
       within 5 minutes, so this control writes no trace)
   * - ``frame_tx``
     - undecided, stopped after 42 minutes of ``abc scorr; orpos; pdr``
       in frame 12
     - FAIL as expected in 43 s, TX memory access and record compares at
       step 10 (``abc bmc3``)
   * - ``frame_units``
     - undecided, stopped after 9 minutes, still in ``scorr``; an earlier
       run without the helpers, each compare a property of its own,
       reported the five output compares proven and had not decided the
       memory access compares after 14 minutes
     - FAIL as expected in 43 s, ``lane_win_rdata`` compare in frame 5
       (``abc bmc3``; no trace written, because the witness conversion of
       ``yosys-witness`` stops with an AssertionError on this design)

Lines from the SBY logs::

   reference_proof: summary: engine_0 (abc pdr) returned PASS
   reference_bad: summary:   failed assertion reference_miter._witness_.assert_2610 at reference_miter.sv:170.5-170.47 step 69
   blocker_bad: engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 43.
   frame_tx_bad: summary:   failed assertion frame_tx_miter._witness_.assert_8141 at frame_tx_miter.sv:295.5-295.113 step 10
   frame_units_bad: engine_0: Output 1 of miter "model/design_aiger" was asserted in frame 5.

Output 1 of ``frame_units_bad`` is the ``lane_win_rdata`` compare
(``frame_units_miter.sv`` line 246, by the job's ``design_aiger.ywa``). The
two clock enable controls fail within a few cycles of the first cancel frame,
on a memory access or read port; a control that reaches ``env`` or
``lane_sum`` needs about 90 steps, and ``abc bmc3`` had reached step 51 of
``frame_tx_bad`` without the access compares after 7 minutes when it was
stopped.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - 9, ``u_ref.line[1168]`` inverted
     - survived, equivalence by reasoning
     - proven equivalent at the reference former's outputs (``reference``)
   * - 95, ``cancel`` stuck at 0 in ``unit_run``
     - survived, equivalence by reasoning
     - still a survivor; proof undecided, controls fail
   * - 97, ``wmask0_q[0]`` stuck at 1
     - survived, equivalence by reasoning
     - proven in two parts (below), with two steps of reasoning; the
       whole-design job is undecided
   * - Sign-off ``mutants``
     - 96.667 % and 90 %, PASS
     - unchanged (no RTL, bench or draw change)

What is open
------------

- The proofs of ``blocker``, ``frame_tx`` and ``frame_units`` are undecided,
  so survivors 95 and 97 stand on the reasoning above. An undecided proof
  fails ``make mutant-proofs``, which therefore fails today. The three
  whole-design proof tasks have a limit of 20 minutes each, so that the
  target ends; each was undecided after 40 minutes before.
- ``frame_units`` was stopped after 9 minutes with its final helpers. The
  lanes' pipeline helpers there are a first cut: that job was never seen to
  decide its memory access compares, and a helper that is false would show as
  a counterexample only when PDR reaches it.
- In the two clock enable jobs the memory contents are cut out; the stand-in
  and its tied reads are an abstraction of the macro, not the macro's model.
- Every proof starts from zeros, as the sign-off's own analysis does. From a
  random start, the blocker's byte-0 write before the first edge is covered
  by reasoning only (reads follow a core reset, which empties the buffer).
- No testbench case was added: the reasoning above finds no port that any
  of the three mutants can change, so there is nothing for a case to check.
- The sign-off command cannot take a project proof; with or without these
  jobs it reports the same three survivors.

Survivor 97 proven in two parts
-------------------------------

The whole-design proof of survivor 97 stays undecided, so the claim is split
at the second rising clock edge. The macro takes its pins at a rising edge
and performs the access at the falling edge, so the mutated mask pin reaches
the macro's mask register at the first rising edge and is replaced by
``4'hf`` at the second. Both parts run the original and the mutated
``xmc_blocker`` side by side on the same free inputs (clock, scan enable and
every frame control), which covers any driver, ``xmc_frame`` included. The
macro is its behavioural model from ``sim/macros`` with the 256 words mapped
to flops, and ``clk2fflogic`` models both clock edges and the clock gate
latch with the clock free. The RTL's own assertions are removed. This
replaces the undecided verdict for survivor 97 in the results above, with
the two steps of reasoning listed at the end of this section.

.. list-table::
   :header-rows: 1

   * - Part
     - Job
     - Start
     - Claim
   * - step
     - ``tests/mutants/blocker_step.ys``, run by ``blocker_step.sh``
     - any step in which every net named alike in the two copies is equal
     - the same nets are equal in the next step, so in every later one
   * - start
     - ``tests/mutants/blocker_start.sby``, run by ``prove.sh``
     - zeros in every flop, latch and memory word (the sign-off's convention)
     - ``blocker`` is equal in every step, ``wmask0_q`` is ``4'hf`` from the
       first rising edge and every flop, latch and memory word is equal from
       the second, over 9 steps (``abc bmc3``)

The step part pairs the two copies by name (``equiv_make``, 15913 pairs) and
proves the pairs with ``equiv_simple -seq 2`` and then ``equiv_induct -seq
2``. Nothing is assumed beyond the equality of the pairs in one step. The
unnamed nets of the two copies are not paired and start free, among them the
sampling flops that ``clk2fflogic`` adds and the mutated pin expression
``wmask0_q | 4'b0001``. The pairs include all 8192 bits of the memory words
(each proven on its own in the log), every flop and the latch, the macro's
captured pins and the macro pin ``wmask0``. Equality of that pin holds only
while bit 0 of ``wmask0_q`` is 1, which is where "after the first edge"
enters the step part.

The start part hands over to the step part at the second rising edge. When
every flop, latch and memory word is equal and ``wmask0_q`` is ``4'hf``,
every named net is equal too, because the two netlists differ only in the
pin expression, which then equals ``wmask0_q``. This link is reasoning and
is not checked by a tool.

Each part has a negative control, and the start part a second one:

- ``bad`` of both parts uses the control copy of ``mutate.sh`` (macro pin
  ``din0_q | 32'd1``).
- ``seed`` of the start part runs the mutant from zeros except for memory
  word 0 of both copies, which starts at ``32'h1``. The write before the
  second edge then clears byte 0 on the mutant side only, so this control
  shows that the check sees the memory contents. It is run on its own
  (``sby -f blocker_start.sby seed`` on the job as ``prove.sh`` writes it),
  because ``prove.sh`` runs only ``proof`` and ``bad``.

Runs on one process each, at most three at a time:

.. list-table::
   :header-rows: 1

   * - Part and task
     - Result
     - Time
   * - step, mutant
     - proven: 15907 pairs by ``equiv_simple``, the other 6 (``frame_clk``,
       the clock gate outputs, bit 0 of the macro pin ``wmask0`` and of the
       macro's ``wmask0_reg``) by ``equiv_induct``
     - 142 s
   * - step, ``bad``
     - fails as expected, 1 pair unproven (bit 0 of the macro pin ``din0``)
     - 160 s
   * - start, ``proof``
     - PASS, no compare fails in 9 steps
     - 164 s
   * - start, ``bad``
     - fails as expected, flop compare (``registers_equal``) in frame 3
     - 95 s
   * - start, ``seed``
     - fails as expected, memory compare (``memory_equal``) in frame 3
     - 88 s

Lines from the logs::

   blocker_step: mutant: Of those cells 15913 are proven and 0 are unproven.
   blocker_step: mutant: Equivalence successfully proven!
   blocker_step: bad: Of those cells 15912 are proven and 1 are unproven.
   blocker_step: bad: ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
   blocker_step_bad.log:  Unproven $equiv ...: \u_mem.u_macro.din0_gold [0] \u_mem.u_macro.din0_gate [0]
   blocker_start_proof: summary: engine_0 (abc bmc3) returned PASS
   blocker_start_bad: engine_0: Output 3 of miter "model/design_aiger" was asserted in frame 3.
   blocker_start_seed: engine_0: Output 2 of miter "model/design_aiger" was asserted in frame 3.

Outputs 2 and 3 are the ``memory_equal`` and ``registers_equal`` compares
(``blocker_start_miter.sv`` lines 121 and 122, by the job's
``design_aiger.ywa``). ``make mutant-proofs`` now runs ``blocker_start``
through ``prove.sh`` and the step part through ``blocker_step.sh``.

What is still open for survivor 97:

- The start part is bounded. With the free clock, 9 steps hold the second
  rising edge for every run in which the clock stays still for at most 5
  steps in total before it. Longer runs are covered by reasoning only: while
  the clock stays low only the clock gate latch follows its enable, and while
  it stays high nothing changes, so such a run reaches the same states at its
  edges as a shorter one with the inputs of the last step of each phase.
- The link between the parts, given above, is reasoning.
- The proof is made on the behavioural model of the macro, not on the macro
  itself.
- An SBY k-induction of the step part (a miter of the two copies, equal
  states assumed in the first step, ``smtbmc yices``, depth 3) had decided
  neither its base case nor its induction step when its 20-minute limit ran
  out. That job was not kept. Two runs of the start part at 10 steps were
  stopped in frame 9 after 6 and 9 minutes there (frames 0 to 8 take about
  2 minutes), so the job checks 9 steps.
- The whole-design job ``blocker`` stays in ``make mutant-proofs`` and still
  fails there as undecided.
- The sign-off command cannot take a project proof, so survivor 97 still
  counts as a survivor in its figures.

Survivor 95 with invariants of each side
----------------------------------------

The two clock enable jobs were reworked for survivor 95. Three faults of the
earlier jobs came up first, and one of them made ``frame_units`` unprovable
as it stood.

The lane memories can fall one write behind
    A core reset that coincides with a cancel frame start leaves ``cancel``
    set through the 256-cycle sweep. If no sample arrives during the sweep,
    the sweep ends in a gap, and its last write (address 255, data 0) is still
    in the wrapper flops when the lane clocks stop. The original performs it
    at its next edge in the gap, the mutant only at the next edge of its lane
    clock. A simulation of the ``frame_units`` sides (``yosys sim``, rst_n
    high, rx_valid only in the first cycle, cfg_enable high, every other input
    zero, 600 cycles) shows the original side of lane 0 recording the write
    of address 255 in cycle 259 and the mutant side recording none, so the
    old compare of ``access0`` and ``record0`` fails there. No port sees it:
    the waiting write is taken by the macro at the first edge of the lane
    clock, and a read request reaches the macro one edge after it is made, so
    every read comes after that write on both sides. By this reasoning no
    testbench case can kill the mutant this way.
The helpers of ``frame_tx`` never reached its proof
    ``chformal -remove t:$check a:src=*_miter.sv* %d`` keeps only checks whose
    source is a miter file. Checks written through a macro carry no source
    attribute, so ``TX_SETTLED`` and ``TX_EQUAL`` were removed: the earlier
    ``frame_tx`` model holds 8 assertions, the three compares, the
    accumulator helper and the four memory compares. ``blocker_miter.sv`` has
    the same fault: ``blocker_proof`` holds 3 assertions, and its 33
    ``BLOCKER_EQUAL`` helpers are gone. That job is not changed here.
The clock gate model could split the gate from the frame control
    ``clk2fflogic`` rewrites the latch of a clock gate into a flop that takes
    its enable at the falling clock edge. The enable of the unit gates
    depends on ``cfg_enable`` without a flop, and the inputs are free in every
    step, so the gate could open for one value of ``cfg_enable`` while the
    frame control took a frame start with the other. The jobs now run
    ``clk2fflogic -nopeepopt``, which keeps the latch open while the clock is
    low. This was found by reading the rewrite, not by a failing run.

Each job now has three tasks besides ``bad``, and ``prove.sh`` runs them in
turn:

.. list-table::
   :header-rows: 1

   * - Task
     - What it checks
     - Engine
   * - ``lemma``
     - the helper invariants of each side (``frame_tx_side.sv``,
       ``frame_units_side.sv``), with the compares between the sides removed
     - ``smtbmc yices``, k-induction of depth 3
   * - ``model``
     - builds the miter with those invariants as assumptions; the 1-step BMC
       only writes the AIG
     - ``abc bmc3``
   * - equivalence
     - the compares and the invariants between the sides, on the AIG of
       ``model``
     - ``yosys-abc``: ``scorr -c; fold; orpos; pdr``, run by ``prove.sh``
       itself, because the SBY engine folds the constraints before any of its
       own commands

The invariants of a side tie every valid bit of the TX, lane and memory pin
pipelines to the frame cycle, the drain count or the sweep address, so that a
pipeline is empty wherever the two unit clocks can differ. The invariants
between the sides compare the frame copies, each register that only loads
for a valid tap, the stages under their valid bits, the reference line where
it is valid, and the clock gate latches, of which the original's may hold
the enable alone only in a gap. Because the invariants of each side are proven
by ``lemma`` on the same sides and the same free inputs, assuming them in the
equivalence run is sound.

The lane stand-in of ``frame_units`` is now ``macro_stand_in_counted.sv``.
Port 0 counts its accesses in two bits, and a read records that count. The
miter requires the mutant to trail the original by at most one write, the
same writes in the same order, and the same reads with the same count, which
keeps the two real memories equal at every read. The TX stand-in is
unchanged.

Runs on one process each, at most three at a time, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Job and task
     - Result
     - Time
   * - ``frame_tx`` ``lemma``
     - PASS, k-induction, 46 invariants
     - 6 s
   * - ``frame_units`` ``lemma``
     - PASS, k-induction, 128 invariants
     - under 1 minute
   * - ``frame_tx`` equivalence
     - undecided: ``scorr -c`` left 3,728 of 7,406 latches, and ``pdr``
       was in frame 17 after 1,118 s when the run's 1,300 s limit stopped it
     - 22 minutes
   * - ``frame_units`` equivalence
     - undecided: ``scorr -c`` left 16,314 of 19,630 latches, and ``pdr``
       had finished frame 1 when the run's 1,500 s limit stopped it
     - 25 minutes
   * - ``frame_tx`` ``bad``
     - FAIL as expected, memory access compares at step 10
     - about 4 minutes
   * - ``frame_units`` ``bad``
     - FAIL as expected, ``lane_win_rdata`` compare in frame 5
     - 38 s

Lines from the logs::

   lemma_tx: summary: successful proof by k-induction.
   lemma_units: summary: successful proof by k-induction.
   bad_tx: summary:   failed assertion frame_tx_miter._witness_.assert_8148 at frame_tx_miter.sv:221.5-221.113 step 10
   bad_units: engine_0: Output 1 of miter "model/design_aiger" was asserted in frame 5.
    17 : ... 505 287 272 178 343 288 384 342 217 213 171 133 45 15 5144      1  2068   1118.49 sec
   cons_units/model/design_aiger : i/o = 8060/  427(c=134)  lat =16314  and = 132405  lev =134
   prove: frame_tx equivalence: Reached timeout (120 seconds) in frame 11.
   prove: frame_tx equivalence FAIL (no proof), see .../frame_tx_equivalence.log
   prove: frame_tx bad PASS, the control fails as expected

The first of these is the last frame line of the ``frame_tx`` equivalence
run, the second the size of ``frame_units`` after ``scorr -c``. The last
three come from one run of ``prove.sh frame_tx`` with a
120 s limit, which checked the script from ``lemma`` to ``bad``. The two
long equivalence runs were made separately with the same ABC commands, without
``orpos``.

On the way there, these runs failed or stayed open:

- SBY ``abc pdr`` on the ``frame_tx`` miter with every invariant asserted
  proved 112 of 148 properties in 327 s of PDR and then made no progress on
  the frame queue and the TX output registers. It ran on an earlier cut of
  the invariants and was stopped.
- ``smtbmc yices`` k-induction of the whole miter at depth 3 stayed in its
  first induction step for more than 10 minutes on ``frame_tx``. On
  ``frame_units`` it passed two steps in 9 minutes and was stopped 5 minutes
  into the third. A run at depth 2 with the invariants of each side assumed
  was stopped after 3 minutes in its first step. The solver probably meets
  the two copies of every product tree there, which ``scorr`` merges in ABC.
- ABC ``ind -F 3`` after ``scorr -c`` ends undecided on ``frame_tx`` in under
  a second, so the invariants between the sides are not 3-inductive. The
  failing state was not read back, because the register names do not survive
  ``scorr``. The same command without ``scorr`` did not end in 15 minutes.

What is open for survivor 95:

- Survivor 95 is still not proven. The invariants of each side are proven,
  but the equivalence of the two sides stays undecided in both jobs, so
  ``make mutant-proofs`` still fails on ``frame_tx`` and ``frame_units``.
  Each equivalence run has a limit of 900 s (``EQUIVALENCE_TIME``), which
  keeps the whole target at an estimated 72 minutes on one process.
- The quick failure of ``ind -F 3`` points to an invariant between the sides
  that is still missing. The next step is to read back that failing state,
  for example with a ``smtbmc`` induction of the ``model`` task, which needs
  more than the 10 minutes it was given here, and add what it shows.
- The relaxed port 0 compare of ``frame_units`` and the lane invariants
  around the last sweep write are new and have only been checked by the
  ``lemma`` task. No control has been run that breaks the write order alone,
  so the compare is not yet seen to fail on a bad input of its own.
- The equivalence runs after ``lemma`` assume the invariants of each side.
  This is sound only together with a passing ``lemma`` task on the same
  files, which ``prove.sh`` runs first in the same job.
- The simulation of the sweep end was made in a scratch folder and is not a
  job of ``tests/mutants``. A testbench case cannot observe the late write,
  so none was written.
- The ``blocker`` job still lost its ``BLOCKER_EQUAL`` helpers to
  ``chformal``, as described above.

Clock enable and blocker proofs with the arithmetic cut out
-----------------------------------------------------------

The quick failure of ``ind -F 3`` after ``scorr -c`` was read above as a
missing invariant between the sides. Read back, the failing state is no state
of the miter. A counterexample to induction of the ``frame_tx`` AIG after
``scorr -c`` (two frames written as DIMACS and solved by ``z3 -dimacs``, with
the latches named by their index before ``scorr``) failed the ``model_q``
compare in a state in which the two frame copies disagreed, although every
frame register is compared. ``scorr`` merges nodes that are equal in every
reachable state, so such a compare becomes constant while the flops behind it
stay apart, and induction on the reduced AIG no longer sees it. With the same
inputs on the full AIG the query is unsatisfiable (5 s). Without fixed inputs
the full query had no answer after 10 minutes, because every compare between
the sides leads through two copies of the product, accumulator and square
trees, which a SAT solver does not merge.

The arithmetic is therefore cut out of these jobs. ``arith_stand_in.sv``
replaces ``xmc_compressor`` and ``xmc_adder`` by modules whose outputs are
free in every step (undriven wires that the job exposes as inputs), and the
miter assumes, for every instance, that the original and the mutant side give
equal outputs in a step in which their inputs are equal. The real trees meet
that assumption, so a proof with the stand-ins holds for the real design. It
gives up every fact about the value of a sum, and no compare or invariant of
these jobs needs one. ``lemma`` proves the invariants of each side on the same
cut design, and each job keeps its negative control on it.

With the trees gone, ``smtbmc`` k-induction decides the compares of
``frame_tx`` and, when it fails, writes a counterexample to induction with
names (``trace_induct.vcd``). Each clock enable job now has three tasks,
which ``prove.sh`` runs in turn and judges by their SBY status alone. The
``model`` task and the hand-run ABC step are gone.

.. list-table::
   :header-rows: 1

   * - Task
     - What it checks
     - Engine
   * - ``lemma``
     - the invariants of each side, with the compares between the sides
       removed
     - ``smtbmc z3``, k-induction of depth 3
   * - ``equivalence``
     - the compares and the invariants between the sides, with the invariants
       of each side as assumptions
     - ``smtbmc z3``, k-induction of depth 2
   * - ``bad``
     - the control copy, as before
     - ``abc bmc3``

Invariants that changed
~~~~~~~~~~~~~~~~~~~~~~~

``frame_tx`` needed none: the invariants written before are inductive once
the trees are cut out. Twelve counterexamples to induction of ``frame_units``
(``smtbmc yices`` on the ``equivalence`` model, 5 to 20 minutes each) were
read from their traces and fixed. Each starts from a state that the
invariants did not yet exclude and that, by the reasoning below, no run from
the start reaches:

- The lane invariants of each side allowed a valid tap in every bypass frame
  and at any point of the sweep. A valid tap of stage s now needs a cancel
  frame, a drain count of at least 16 - s, or the sweep with its address
  between s and 15 + s while cancel mode lasts or a bypass frame runs that
  started at sweep address 16 or later. Three new invariants of each side
  carry this: a frame that runs during the sweep has a frame cycle of at most
  the sweep address, a bypass frame in cycle c has a drain count of at most
  15 - c, and outside a frame and outside cancel mode the drain count is
  zero. Three further counterexamples of ``lemma`` itself (``smtbmc z3``,
  under a minute each) showed the states that these exclude.
- The check that the original's port 0 wrapper is idle while the mutant
  trails by the late sweep write is false. A window access after a bypass
  frame start clocks both lanes. At that edge the mutant's macro takes the
  late write and both wrappers take the window access, so the original's
  wrapper is busy while the mutant still trails. The check now splits at the
  mutant's lane clock. Before that edge no frame, drain or sweep has come,
  the original's wrapper is idle, neither wrapper holds a read, and the
  mutant's macro does not hold the late write. After it both wrappers hold
  the same access, and the mutant's macro has taken the late write and no
  read.
- The original's lane clock also runs alone at the edge that starts a bypass
  frame after a gap, and the mutant may trail at that point. Nothing excluded
  a port 1 read held in the original's macro at that edge, which the mutant's
  macro then does not perform (the ninth counterexample, on the port 1 access
  and record compares), or a window write taken by the original's wrapper
  there (the eleventh, on the port 0 address compare). The gap before such an
  edge starts no window access and has none in flight, and the lane neither
  reads nor writes. At an edge of the original alone the original's wrappers
  are therefore idle on both ports, its macro holds no port 1 read, no window
  access is in flight, and the mutant's wrapper is idle unless the original's
  macro takes the late write at that edge. In that case the mutant's macro
  still holds the write before the late one (the twelfth counterexample).
  While the mutant trails, the original's macro holds no port 1 read.
- The thirteenth counterexample started before that edge, from a state in
  which the mutant's wrapper and its macro both held the late write. A check
  that the mutant's macro never holds the late write while its wrapper, with
  the lane clock low, still holds it led to a fourteenth counterexample, and
  the check is false in a reachable state. When a window write of zero to
  word 255 with the full mask is the access that ends the trailing, the
  mutant's wrapper takes a record equal to the late write at the edge at
  which its macro takes the late write. The check was taken out again, so
  the thirteenth counterexample is not fixed.
- The tap index of a valid tap was free outside a cancel frame, so a tap in
  stage 1 or 2 of a bypass frame could carry an index other than 15 and meet
  the filter operand compare (the tenth counterexample). Stage s of tap k of
  the last cancel frame stands where the drain count is 31 - k - s. A lane
  invariant of each side now gives the index of a valid tap in stage s as
  31 - c - s (modulo 16) at a drain count c with c + s of at most 31, and as
  a - s at sweep address a. Its first form, without the bound on c + s, is
  false in a reachable state, because a cancel frame that starts a few cycles
  after the last one ended sets the drain count to 31 while taps of that
  frame still drain. The ``lemma`` task failed on it (``smtbmc z3``, 485 s)
  with taps 11 to 15 in stages 5 to 9, four cycles after the end of a frame,
  at the start of the next cancel frame. This was read from the trace. No
  run from the start was made to that state.

The ``blocker`` job kept its compare and its control, and its helpers were
rewritten:

- The 33 register compares are written out instead of through a macro, so
  ``chformal`` keeps them. The proof task holds 36 assertions where it held
  3. With the real arithmetic and ``abc orpos; pdr`` it still ran out of its
  20 minutes.
- The helpers now hold in every step instead of from the second clock edge,
  and the edge counter is gone. Every flop, latch and memory word agrees
  between the sides, and the macro's captured mask differs only as 4'h0
  against 4'h1. While the wrapper's mask flop is not 4'hf, it, the data flop
  and the captured mask are zero. While the captured mask is not 4'hf, it and
  the captured data are zero and byte 0 of every word of the original memory
  is zero. Without the captured mask in the first of these rules, induction
  failed (``smtbmc yices``, after 20 minutes).
- The arithmetic of ``xmc_blocker`` is cut out as in the clock enable jobs,
  and the engine is ``smtbmc z3`` at depth 2.

Runs
~~~~

``make mutant-proofs BUILD=/var/cache/ebla_xmc/mut95`` ran ``reference``,
``blocker``, ``blocker_start`` and ``frame_tx`` on their final files and was
stopped in the ``frame_units`` lemma, because the lane invariants
were changed again while it ran. ``blocker_step``, the last job of the
target, had been run by ``blocker_step.sh`` on the same files before. The
``frame_units`` rows below come from later runs of its three tasks by
``sby`` in ``/var/cache/ebla_xmc/mut95b``. The ``equivalence`` task ran on
the job file that ``prove.sh`` writes, and ``lemma`` and ``bad`` ran from
the job file with added tasks described below, which holds them unchanged.
``lemma`` and ``bad`` ran on the final side file, before the last changes
to the miter, all of them checks that the lemma task removes and the
control scenario leaves out. ``equivalence`` ran with the check that was
later taken out (see above). The target was not run again.

.. list-table::
   :header-rows: 1

   * - Job and task
     - Result
     - Time
   * - ``reference`` ``proof``
     - PASS (``abc pdr``)
     - 18 s
   * - ``reference`` ``bad``
     - FAIL as expected, filter operand compare at step 69
     - 67 s
   * - ``blocker`` ``proof``
     - undecided: base case passed, induction stopped at the 1200 s limit
       (``smtbmc z3``)
     - 1201 s
   * - ``blocker`` ``bad``
     - FAIL as expected, ``blocker`` compare in frame 43
     - 53 s
   * - ``blocker_start`` ``proof``
     - PASS, 9 steps
     - 234 s
   * - ``blocker_start`` ``bad``
     - FAIL as expected in frame 3
     - 114 s
   * - ``frame_tx`` ``lemma``
     - PASS, k-induction, 46 invariants
     - 1 s
   * - ``frame_tx`` ``equivalence``
     - PASS, k-induction, 104 assertions under 65 assumptions
     - 25 s
   * - ``frame_tx`` ``bad``
     - FAIL as expected, memory access compares at step 10
     - 10 s
   * - ``frame_units`` ``lemma``
     - PASS, k-induction
     - 73 s
   * - ``frame_units`` ``equivalence``
     - undecided: base case passed, induction stopped at the 1200 s limit
       in the first of its two steps (``smtbmc z3``)
     - 1201 s
   * - ``frame_units`` ``bad``
     - FAIL as expected, output 1 in frame 5
     - 14 s
   * - ``blocker_step``, mutant and ``bad``
     - 15913 pairs proven; the control leaves 1 pair unproven
     - 178 s and about 3 minutes

Lines from the logs::

   frame_tx equivalence: summary: engine_0 (smtbmc z3) returned pass for induction
   frame_tx equivalence: DONE (PASS, rc=0)
   frame_tx bad: summary:   failed assertion frame_tx_miter._witness_.assert_1745 at frame_tx_miter.sv:257.5-257.113 step 10
   blocker proof FAIL (TIMEOUT 8 129), see /var/cache/ebla_xmc/mut95/mutants/blocker/blocker_proof.log
   blocker bad: engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 43.
   frame_units lemma: summary: successful proof by k-induction.
   frame_units equivalence: summary: engine_0 (smtbmc z3) returned pass for basecase
   frame_units equivalence: DONE (TIMEOUT, rc=8)
   frame_units bad: engine_0: Output 1 of miter "model/design_aiger" was asserted in frame 5.
   blocker yices induction: DONE (TIMEOUT, rc=8)
   blocker pdr: engine_0: 23 : ... ~1028   0  1275    862.98 sec  T/O = 12  PRV = 26
   ind9: summary:   failed assertion frame_units_miter._witness_.assert_7633 at frame_units_miter.sv:188.7-189.78

The ``lemma`` task fails on the control copy as well: with
``xmc_frame_bad.sv`` in place of the mutant, the ``frame_tx`` lemma ends
with a failed induction step on the pipeline drain check
(``frame_tx_side.sv`` line 187). This run was made on its own, on the job file
that ``prove.sh`` writes.

The counterexamples and the tries of other engines came from a job file in
the same folder that adds tasks to the job with the same script and other
engines or limits. ``smtbmc --induction`` runs the induction step alone, so
that each try takes one process. At most three solver processes ran at a
time. The 2400 s limits of these tasks belong to the tries only, and the
job files keep their limits.

.. list-table::
   :header-rows: 1

   * - Job, model and engine
     - Result
     - Time
   * - ``frame_units`` ``equivalence`` after the ninth fix, ``smtbmc
       --induction yices``
     - tenth counterexample, filter operand compare
     - 330 s
   * - ``frame_units`` ``lemma`` with the first form of the tap index
       invariant, ``smtbmc z3``
     - FAIL, induction step on that invariant
     - 485 s
   * - ``frame_units`` ``equivalence`` after the tenth fix, ``smtbmc
       --induction yices``
     - eleventh counterexample, port 0 address compare
     - 1139 s
   * - the same after the eleventh fix
     - twelfth counterexample, late write check of the mutant's macro
     - about 12 minutes
   * - the same after the twelfth fix
     - thirteenth counterexample, late write check at an edge of the
       original alone
     - about 10 minutes
   * - the same with the check for the thirteenth, since taken out
     - fourteenth counterexample, on that check
     - 891 s
   * - ``frame_units`` ``equivalence`` after the eleventh fix, ``abc pdr``
     - 9 of 335 outputs proven (19,680 latches, 305 constraints), stopped
       to free a process
     - 18 minutes
   * - ``frame_units`` ``equivalence`` after the twelfth fix, ``smtbmc
       --induction z3``
     - still in the first of its two induction steps when stopped
     - 16 minutes
   * - ``blocker`` ``proof`` model, ``smtbmc --induction yices``
     - no answer, still in the first of its two induction steps
     - 2400 s limit
   * - ``blocker`` ``proof`` model, ``abc pdr``
     - 26 of 38 outputs proven (34,602 latches, 10 constraints), stopped at
       the limit
     - 2400 s limit

Run time and limits
~~~~~~~~~~~~~~~~~~~

The equivalence step of ``prove.sh`` and its 900 s limit
(``EQUIVALENCE_TIME``) are gone. Every proof task now ends at the SBY limit
in its job file (1200 s for ``lemma``, ``equivalence`` and the ``blocker``
proof), and the limits are unchanged. On the final files the target takes
about 58 minutes by the times above, of which the two undecided proofs take
40. The ``frame_units`` lemma now takes 73 s where it took 10 s. A k-induction task runs its base case and its induction step side by
side, so the target now uses two processes at a time.

What is open
~~~~~~~~~~~~

- The whole-design ``blocker`` proof is still undecided, so
  ``make mutant-proofs`` fails there. On the final files ``smtbmc z3`` ran
  out of its 1200 s twice. ``smtbmc yices`` gave no answer to the induction
  step in 2400 s, so no counterexample to induction is left to read, and
  none of the tries shows the helpers to be inductive. ``abc pdr`` had proven
  26 of its 38 outputs when it reached 2400 s. ``scorr -c`` on its AIG had
  not ended after 8 minutes. Survivor 97 still rests on the two parts above
  and their reasoning.
- The ``frame_units`` equivalence is still undecided, so survivor 95 is not
  proven and ``make mutant-proofs`` fails there as well. Twelve
  counterexamples to induction were read and fixed, each from a state that
  the invariants had not yet excluded. The helpers in the miter are proven
  only with the compares, so none of them is proven yet. The thirteenth
  counterexample is open, and the files as left were not run again after
  the false check was taken out. ``smtbmc z3`` has
  not decided any form of the task within 1200 s, even where ``smtbmc
  yices`` found a counterexample. ``abc pdr`` was tried only on an earlier
  form of it (9 of 335 outputs proven in 18 minutes), and no form has been
  shown inductive.
- The helpers were fixed from traces and reasoning. A helper that is false
  in a reachable state shows up only as a failed induction step, as the first
  form of the tap index invariant did, and no run from the start was made
  to the states the counterexamples started from.
- The stand-ins cut out every sum, so these proofs show the equivalence for
  any arithmetic that gives equal outputs for equal inputs in one step. They
  do not check the arithmetic, which no mutant here changes.
- The controls fail on memory access and output compares in the control
  scenario. No control has been run that differs in a sum alone, so the ties
  are not seen to pass a difference on to a compare.
- The counterexamples to induction were read from the traces; the
  scripts that named the latches of the ``scorr`` AIG and posed the DIMACS
  queries were scratch tools and are not part of ``tests/mutants``.
- The sign-off command cannot take a project proof, so survivors 95 and 97
  still count as survivors in its figures.

Parts proven in turn
--------------------

The ``frame_units`` equivalence and the ``blocker`` proof now decide, because
each job is cut into parts that are proven one after the other on the same
model and start state, each part assuming only the parts proven before it.
No compare was removed or weakened. Each check of the miters and of the side
file carries a ``part`` attribute (and a ``lane`` attribute for a lane's
checks), and the job's tasks select them with ``chformal``. Every assertion
is asserted in exactly one task; only the arithmetic and read-data ties and
the blocker's ``read`` assumption are never asserted.

.. list-table::
   :header-rows: 1

   * - Job and task
     - Asserts
     - Assumes
   * - ``frame_units`` ``lemma``
     - the invariants of each side
     - the ties
   * - ``frame_units`` ``frame``
     - the frame copies and the clock gates
     - the invariants of each side
   * - ``frame_units`` ``reference``
     - the reference former's compares
     - the invariants of each side, the frame part
   * - ``frame_units`` ``lane0`` to ``lane2``
     - one lane's compares, with the other lanes' checks and ties removed
     - the invariants of each side, the frame and reference parts
   * - ``frame_units`` ``equivalence``
     - the five output compares
     - every other check
   * - ``blocker`` ``registers``
     - the register compares and the mask rules
     - the ties
   * - ``blocker`` ``memory``
     - both memories equal, and byte 0 zero while the captured mask is not
       4'hf, at one word that an ``$anyconst`` cell selects, so for every word
     - the register part
   * - ``blocker`` ``proof``
     - the output compares
     - the register part, and the two memories equal at the captured read
       address, one instance of the memory part

The thirteenth counterexample to induction came back on the ``lane0`` part
(``smtbmc yices`` in 41 s, ``smtbmc z3`` in 677 s). It starts after the sweep
with the sweep address at 28, and both wrappers and both macros holding the
late sweep write in a gap of cancel mode. Three invariants of each side,
proven in ``lemma``, exclude it: the sweep address is zero outside the sweep,
at sweep address 255 the wrapper does not hold the late write, and outside the
sweep, the drain and a cancel frame, a wrapper and macro that both hold that
write have ``win_flight[1]`` set for their lane. No invariant was found false
in this round. The ``blocker`` proof tasks keep the macro memories as arrays
of the solver with zero start values; its ``bad`` task keeps the mapped
memory as before.

``make mutant-proofs`` in a scratch clone of these files (output in a scratch
folder, 10:50 to 11:30, on a machine that also ran two routes)::

   prove: frame_units lane1: ... DONE (PASS, rc=0)
   prove: frame_units lane2: ... DONE (PASS, rc=0)
   prove: frame_units equivalence PASS, the mutant changes no compared output
   prove: frame_units bad PASS, the control fails as expected
   blocker_step: mutant PASS, equal states stay equal
   blocker_step: bad PASS, the control leaves pairs unproven
   mutant-proofs: PASS

.. list-table::
   :header-rows: 1

   * - Job and task
     - Result
     - Time
   * - ``frame_units`` ``lemma``, ``frame``, ``reference``
     - PASS, k-induction (``smtbmc z3``)
     - 59 s, 2 s, 6 s
   * - ``frame_units`` ``lane0``, ``lane1``, ``lane2``
     - PASS
     - 299 s, 551 s, 523 s
   * - ``frame_units`` ``equivalence``
     - PASS
     - 30 s
   * - ``frame_units`` ``bad``
     - FAIL as expected, output 1 in frame 5
     - 21 s
   * - ``blocker`` ``registers``, ``memory``, ``proof``
     - PASS
     - 27 s, 2 s, 1 s
   * - ``blocker`` ``bad``
     - FAIL as expected, output 0 in frame 43
     - 40 s
   * - ``reference``, ``blocker_start``, ``frame_tx``
     - PASS, and each control fails as expected
     - as before

Three probes showed that the blocker parts are not vacuous: without the rule
on byte 0 the memory task fails induction, without the ``read`` assumption
the proof task fails on ``dout0``, and with memories that start at all ones
the memory task fails its base case.

Still open or resting on reasoning:

- How the parts compose is an argument, not a tool's check: each part
  assumes only facts proven before it on the same model, and removing the
  ties of other lanes only widens a lane's model.
- The stand-ins cut out every sum, no control differs in a sum alone, and
  every proof starts from zeros, the sign-off command's convention.
- The lane parts take about 550 s of their 1200 s limit on a loaded machine,
  and the whole target about 40 minutes.
- The sign-off command takes no project proof, so it still counts survivors
  95 and 97 in its own figures.
