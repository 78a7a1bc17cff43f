Run 026: layouts of the reference change, the fixed outline and the register block's region
===========================================================================================

The layout of ``d796afd`` (the reference former of runs/025) routed
globally but did not converge in detailed routing. The cause was the
register block's region: 3,751 cells and their repair buffers packed into a
gap of 193 x 565 um between the blocker and TX memories, beside the dense TX
column. This record follows that layout, the two fixes found on the way
(held operands in the reference former, the die fixed to the outline) and
the trials of the register block's placement.

Layout of ``d796afd``
---------------------

A build from an empty folder on ``d796afd``, flow of ``abfb275``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - setup WNS +0.008 ns at the slow corner
   * - cts
     - setup +0.383 ns, hold +0.240 ns
   * - grt, first route
     - overflow 10 (4 min 19 s); setup -1.048 ns, TNS -449.9 ns
   * - grt, repair and final route
     - setup -0.165 ns (10 endpoints) after repair, 63 hold buffers;
       overflow 0 (8 min 35 s), 6.544 m of wire
   * - grt, antennas
     - five rounds: 3,254, 239, 56, 8 and 6 diodes, 881, 88, 9, 3 and 2
       jumpers; the stage report then read -4.064 ns of setup at the slow
       corner and hold -0.145 ns (slow) and -0.077 ns (fast)
   * - route
     - violations after each iteration: 83,684, 65,496, 62,029, 27,327,
       17,663, 15,273, 14,138, 13,682, 12,958, 12,428 after the tenth; not
       converging, ended

A fresh global route of the same ``5_1_grt.odb`` in a session of its own
read -0.239 ns (``u_blk.blocker[23]`` to ``u_ref.save_sum[11]``), so most of
the stage report's -4.064 ns came from the estimate after the antenna rounds
and not from the design.

A diagnostic detailed route of six iterations on ten threads (scratch
folder) left 12,708 violations: 10,000 shorts and 2,655 spacing, 8,684 on
met1 and 3,284 on met2. About 9,500 of them lay in x 550 to 725 um, y 800
to 1,100 um, which is the register block's region (box 520 to 713 x 610 to
1,175 um) where it meets the TX column. The cell density there, in 50 um
bins, was 0.58 to 0.65 after global placement, 0.72 to 0.92 after the place
stage and 0.76 to 0.95 at global route, against 0.35 to 0.50 in the TX
column. A window of 150 x 250 um there held 13,600 um2 of logic, 9,900 um2
of register block registers and about 4,900 um2 of repair buffers.

Held operands in the reference former
-------------------------------------

The -1.048 ns paths of the first global route ran from the envelope and
blocker registers through the deviation adder and the Booth rows into the
reference's carry-save registers. Both sources load by frame cycle 6, so the
reference former now captures the blocker, the envelope and the deviation
in registers at frame cycle 7 (``1c643cb``). The multiply and the mean update
stay bit-exact: the bench passes all its runs, and sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` pass on ``1c643cb``
(lines 973 of 973, branches 505 of 506, mutants 29 of 30 and 18 of 20 with
the survivors 9, 96 and 99 as before). The mutant proofs' miter of the
frame units ties the deviation adder across its two sides and compares the
three new registers and the mean's state (``35e9015``); ``make
mutant-proofs`` passes at ``35e9015``, each negative control failing as it
must.

The die fixed to the outline
----------------------------

A layout of ``1c643cb`` sized its die from the utilization target as
before, and the die came out 2609.12 x 1630.62 um, over the outline's area
of 4,245,631 um2 that the locked limits hold. The floorplan now takes the
die as the outline itself, 2606.36 x 1628.95 um (core 2586.12 x 1596.64 um,
45.09% utilized; 74,777 cells after synthesis of ``1c643cb``), and stops
with FLW-0041 when the utilization exceeds
``max_utilization`` (0.46) (``e738aa2``). A scratch copy with a limit of
0.40 stopped as it should: "[ERROR FLW-0041] Utilization 45.09% of the
fixed die is over 40%."

That layout of ``1c643cb`` failed in its place stage with FLW-0040: -2.462
ns from ``frame_cycle[0]`` through the frame unit's decode of the copy
enable to ``tx_delay[8]``, a chain of 48 cells that crossed the die three
times between x 620 and 2,270 um, and -2.18 ns into
``u_sub.u_mem.addr0_q[0]`` from ``frame_busy``. The frame unit has no
placement region, and its registers lay from x 300 to 2,100 um.

Register block trials on ``e738aa2``
------------------------------------

Three layouts of ``e738aa2`` (the fixed outline; the RTL of ``1c643cb``)
tried the register block's placement, each in a scratch build of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Place stage
     - Register block density (50 um bins)
     - Further
   * - A, committed flow
     - setup WNS -0.355 ns (``u_sub.u_mem.addr0_q[0]``), TNS -0.503 ns;
       hold +0.303 ns slow, +0.024 ns fast; 121,516 cells, 51.38%
     - 0.91 to 1.01 in x 550 to 700, y 850 to 950 um
     - the tree stage passed; global route spent three hours in its
       first pass re-routing clock nets with their non-default rule
       (GRT-0273 on ``u_regs.file_clk`` and its branches, the register
       block's gate and the free branches nearby) and had not finished
       when the run was stopped
   * - B, timing-driven global placement
     - FLW-0040: -1.798 ns on one endpoint (TNS -1.798 ns)
     - not measured
     - global placement took 8,557 s against 215 s; dropped
   * - C, register block cells padded by two sites a side after
       global placement (uncommitted)
     - setup WNS -0.355 ns, TNS -0.503 ns; hold +0.303 ns slow,
       +0.048 ns fast; 121,516 cells
     - 0.74 to 0.85 in the same bins
     - the tree stage passed; global route went the way of A's (after
       each 40 extra iterations it took the rule off a clock net of the
       register block, ``u_regs.file_clk_m2`` and then ``_d0``); stopped
       after 46 minutes and 113 iterations

The padding of C only spreads the same cells over the same small box, so
the peak fell from 1.01 to 0.85, still twice the TX column's.

Register block at the south end of the column
---------------------------------------------

The plan's floorplan puts the register block in the south, middle, beside
the AXI pins and the clock ports, and there was room there: the box east of
the RX memory and south of the blocker extractor's band, x 713 to 1,113 um
and y 13 to 442 um, held almost no cells. The register block's region is now
that box (``e8911fb``). It is 171,709 um2 for 35,809 um2 of cells
(0.21, against 0.33 in the old box), and its 512 TX model tap bits run north
up the same column to the TX unit's tap select with no memory between.

Three congestion iterations of the global router on the global placement
(trunk rule off, the flow's layer adjustments; scratch script) left 126
gcell edges over, 61 of them at the region's east edge beside lane 1's
memory, against 859 for trial A's global placement, 729 of them in the old
region. The register block's 50 um bins held 0.13 to 0.30.

Its place stage (trial D, build of ``e8911fb``) failed with FLW-0040: -0.704
ns on one endpoint, ``u_frame.adapt``; ``u_sub.u_mem.addr0_q[8]`` was at
0.00 ns and three configuration copies of the frame unit within 0.1 ns::

   place: slow setup WNS -0.704 ns, TNS -0.705 ns, hold WNS 0.304 ns
   place: fast setup WNS 4.496 ns, TNS 0.000 ns, hold WNS 0.032 ns
   place: 121963 cells, 794005 um2, utilization 51.49%

The path starts at ``u_frame.frame_cycle[0]`` (x 1,942 um), forms the frame
start at x 1,100 um, and runs through the enables of the frame start's
loads, gates of fanout 8 to 10 among the units' enable multiplexers, east to
x 2,291 um and back west to the ``adapt`` register at x 1,330 um: 14 gates
and 30 wire repeaters. The frame unit had no region, and its 292 registers
lay from x 600 to 2,200 um. The same kind of path failed the place stage of
``1c643cb`` above.

Frame controller region
-----------------------

The frame controller now has a region of its own, the band below the first
lower lane's memory (x 1,113 to 1,603 um, y 13 to 248 um), between the
register block and lane 1's strip and by the reset and AXI pins::

   regions: frame        1446 cells,    12854 um2 in a box of   115196 um2 at (1113 13) (1603 248), 0.11

Trial E (build of ``8f87822``) passed its place stage and the tree::

   place: slow setup WNS 0.073 ns, TNS 0.000 ns, hold WNS 0.304 ns
   place: fast setup WNS 4.497 ns, TNS 0.000 ns, hold WNS 0.041 ns
   place: 121992 cells, 792933 um2, utilization 51.46%
   cts: slow setup WNS 0.405 ns, TNS 0.000 ns, hold WNS 0.134 ns
   cts: fast setup WNS 5.193 ns, TNS 0.000 ns, hold WNS 0.031 ns
   tree (after repair): clk      slow    7029    2.444    2.836    3.052    0.608

Its global route then went the way of A's: after each 40 extra iterations
it took the rule off one clock net (``u_blk.frame_clk_d0``,
``g_lane[1].lane_clk_m9``, ``u_regs.file_clk_m2``) and began again. It was
stopped after 79 minutes and 182 iterations.

Congestion probes
-----------------

To compare the layouts without a full global route, a scratch script ran
three congestion iterations of the global router (the flow's layer
adjustments, the trunk rule taken off every net) on each database, and
binned the congestion report's overflow by 200 um:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global placement
     - Place stage
     - Tree stage
     - Largest bins after the tree stage (x, y of the bin's corner)
   * - ``d796afd``, old regions
     - 
     - 475
     - 745
     - (1000, 600) 309, (600, 1000) 96, (600, 800) 95
   * - A
     - 859
     - 1,875
     - 2,915
     - (600, 800) 1,810, (400, 800) 397, (1000, 600) 340
   * - C, padded
     - 
     - 
     - 4,601
     - (600, 800) 2,249, (400, 800) 1,441
   * - D, register block south
     - 126
     - 2,680
     - 
     - 
   * - E, D and the frame region
     - 363
     - 2,416
     - 3,132
     - (1000, 600) 416, (1200, 400) 363, (800, 400) 325, (1000, 400) 262
   * - F1, taps in the TX group, the rest of the register block in the
       gap, the frame region
     - 105
     - 582
     - 706
     - (600, 800) 176, (1600, 600) 121, (1400, 600) 102, (1000, 600) 89
   * - F2, the whole register block in the TX group, the frame region
     - 219
     - 1,781
     - 
     - (1000, 600) 813 after the place stage
   * - F3, as F1 with the taps' read-back cells moved to the TX group, the
       rest of the register block south
     - 1,267
     - 
     - 
     - (1000, 600) 526 at global placement; dropped

The layout of ``d796afd`` is the only one whose global route converged
(overflow 10 after its first route, 0 after the final one). In D and E
the overflow after the place stage's repair spread over the south-west:
the register block's box, the west band and the corridor beside lane 1's
memory, mostly vertical, on the 512 ``tx_taps`` nets and the repair
buffers' nets that run north from the register block to the TX unit's tap
select through the west band. The south box removed the density but put
all 512 tap nets through a band 400 um wide that also carries the blocker
extractor's traffic.

TX model taps beside their reader
---------------------------------

The taps are 512 registers of the register block that the TX unit's tap
select reads every frame. In trials F1 to F3 (scratch worktrees on
``8f87822``) they join the TX unit's placement group, so that they sit in
the TX column beside the tap select:

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Place stage
   * - F1
     - TX column 146,731 um2 in 400,256 (0.37); register block 1,377 cells,
       12,715 um2 in the gap between the blocker and TX memories (0.12);
       frame region as in E
     - setup WNS +0.037 ns, TNS 0; hold +0.303 ns slow, +0.050 ns fast;
       122,132 cells, 51.54%
   * - F2
     - the whole register block in the TX column (160,734 um2, 0.40)
     - setup WNS +0.053 ns; 120,977 cells, 51.09%
   * - F3
     - as F1, with a pass that moves a register block cell to the TX group
       when at least half of its inputs come from it (32 cells moved); the
       rest of the register block in the south box
     - not run; dropped on its global placement probe

F2 sends the register block's AXI, configuration and window nets down the
corridor east of the TX column to the frame controller and the AXI pins,
and the mouth of the central channel overflowed (813 in one bin). In F3 the
read-back of the taps stayed with the register block, so the 512 tap nets
still ran south. F1 halves the gap's load and keeps the taps' only long
nets, the 512 read-back inputs, on the gap's 565 um border with the TX
column. After the place stage its densest bins are at that border (0.76 to
0.91 in x 700 to 750 um, y 800 to 1,000 um); the rest of the gap holds
0.01 to 0.58 and the TX column 0.45 to 0.70.

.. image:: ../doc/img/ebla_xmc_placed_026.png
   :width: 600
   :alt: Trial F1 after its place stage

F1 after its place stage, the picture that ``flow/place.tcl`` writes: the
rest of the register block in the gap east of the blocker memory, the TX
column beside it, and the frame controller in the band below lane 1's
memory, by the pins on the south edge.

F1's tree stage::

   cts: slow setup WNS 0.107 ns, TNS 0.000 ns, hold WNS 0.205 ns
   cts: fast setup WNS 5.169 ns, TNS 0.000 ns, hold WNS 0.061 ns
   cts: 123028 cells, 817943 um2, utilization 52.07%
   tree (after repair): clk      slow    7029    2.461    2.808    3.039    0.578
   tree (after repair): reg_clk  slow     757    2.702    2.796    2.938    0.236

F1's global route stage (4,011 s):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - first route
     - overflow 1 after 40 extra iterations, no clock net's rule taken off;
       setup -1.233 ns, TNS -784.1 ns; hold +0.015 ns slow, -0.013 ns fast
   * - repair
     - design repair 538 buffers, 2,965 resized; timing repair to -0.016 ns
       on one endpoint (``u_sub.u_mem.addr0_q[8]``); 47 hold buffers
   * - final route
     - overflow 0
   * - antennas
     - four rounds: 2,032, 168, 23 and 0 violations; 3,535, 276 and 26
       diodes, 937, 63 and 6 jumpers
   * - stage report
     - setup -0.015 ns (TNS -0.015 ns) slow, +4.118 ns fast; hold +0.126 ns
       slow, +0.013 ns fast; 127,439 cells, 849,456 um2, 52.83%

A build of the committed ``46f0810`` from its global placement wrote the
same global placement database, byte for byte, and its place and tree
stages printed the same figures line for line, but their databases differ
from F1's, and its global route's first pass ended elsewhere: overflow 3,
setup -1.344 ns, TNS -612.5 ns, hold +0.036 ns slow and +0.004 ns fast. The
stages after global placement therefore do not repeat exactly at 8 threads,
and F1's route shows what this placement reaches, not the figures of that
build. That build's global route stage ended with overflow 0 after four
antenna rounds (3,687, 274, 37 and 5 diodes; 920, 65, 4 and 0 jumpers) and
a stage report of -0.701 ns (TNS -214.2 ns) at the slow corner and hold
-0.024 ns slow and -0.055 ns fast; on ``d796afd`` such a report read -4.064
ns where a fresh global route of the same database read -0.239 ns, so this
figure is not yet a judgement of the layout.

F1's detailed route (12 threads), violations after each iteration::

   82,707  63,735  60,995  27,649  16,213  12,744  10,539  9,717  9,197  8,879

against 83,684, 65,496, 62,029, 27,327, 17,663, 15,273, 14,138, 13,682,
12,958 and 12,428 for ``d796afd``. Each iteration then took about 12
minutes and removed 3 to 5% of what was left, so the thirty iterations of
the stage would not have reached zero; the run was ended after the tenth.
A diagnostic route of seven iterations on the same database (12 threads,
scratch script, ``detailed_route -droute_end_iter 6``) repeated the counts
of the first six exactly and left 10,539 (8,253 shorts, 2,234 spacing;
7,369 on met1 and 2,735 on met2). About 6,250 of them lie in one strip 50
um wide, x 700 to 750 um and y 750 to 1,000 um, the border between the
register block's gap and the TX column, where the place stage had left the
densest bins (0.76 to 0.91); in 50 um bins there::

   y\x    650   700   750
   950    337  1086   166
   900    195  1370   103
   850     39  1466   125
   800      8  1525   317
   750      4   680   136

The taps' read-back cells and the taps meet at that border from both
sides, so the cells pile against the region edge.

What is left
------------

- The detailed route of this placement does not converge as it stands:
  after ten iterations it is about 30% below the route of ``d796afd``, and
  falling by 3 to 5% an iteration. Most of what is left lies in the strip
  where the taps and their read-back meet at the border of the two regions.
- No ECO, final stage, sign-off or rev B has run on the current RTL.
- The stages after global placement do not repeat exactly from one build
  to the next at 8 threads.
