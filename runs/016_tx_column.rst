Detailed route of runs/015 and a wider TX column
================================================

This record covers a longer detailed route of the runs/015 global route, a
diagnostic route of the same database that shows where its violations are
and what its clock tree reads once extracted, and a new floorplan whose TX
column is wider. RTL of ``46efdec`` throughout.

Detailed route of runs/015 to 64 iterations
-------------------------------------------

``make route`` on the runs/015 build (flow of ``35c13fa``, with the first
detailed route allowed 64 iterations, 12 threads) repeated the runs/015
counts exactly up to iteration 12 (599 violations), then slowed down:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 10
     - 851
     - 11 min 46 s
   * - 11
     - 725
     - 9 min 29 s
   * - 12
     - 599
     - 7 min 58 s
   * - 13
     - 573
     - 13 min 39 s

Iteration 13 removed 4% of the violations in 14 minutes (330 met1 shorts, 113
met1 spacing, 81 met2 shorts, 45 met2 spacing). The run was stopped in
iteration 14, after 108 minutes, as not converging. A stopped router writes
no database, so this run left no routed layout.

Where the violations are
------------------------

A diagnostic copy of the same build (a scratch clone, not a flow of the
project) stopped the first detailed route after iteration 8, skipped the
antenna rounds and wrote the database with its 1,989 violations. The counts
of iterations 0 to 8 at 8 threads equal those at 12. Its DRC report, binned
by 100 um:

.. list-table::
   :header-rows: 1

   * - Area (um)
     - Violations
     - What is there
   * - x 600 to 800, y 900 to 1100
     - 959
     - east edge of the register block region and west edge of the TX column
   * - x 600 to 900, y 400 to 600
     - 653
     - corner of the TX column, the west band and the RX memory's port 0 row
   * - x 600 to 800, y 700 to 900
     - 151
     - register block and TX column, further south
   * - x 1100 to 1200, y 600 to 800
     - 183
     - west mouth of the central channel, north of lane 1's memory
   * - elsewhere
     - 43
     -

Met1 holds 1,530 of them (1,135 shorts, 395 spacing), met2 402. Of the named
nets, ``tx_taps`` appears in 260. Cell density after the global route's
repair, in 50 um bins, was 0.7 to 0.88 in 21 bins, all but two of them at x
from 650 to 1000 um and y from 500 to 1350 um: the TX column (a region of 291
um by 1000 um filled to 0.44 at global placement) and the register block's
east edge.

The diagnostic ECO on this database stalled in its incremental global route,
which took the trunk rule off the frame controller's start clock nets one at
a time (GRT-0273) for 30 minutes, and was stopped. The final stage was then
run on the routed database without the ECO. Its figures are of a layout with
1,989 open violations and no ECO, so they show the clock tree's structure
rather than a result.

``make clock-report`` on it, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Worst clock slew
     - Pins over 0.5 ns
   * - ss_100C_1v60
     - 4.122 ns
     - 1.157 ns
     - 0.838 ns
     - 19
   * - tt_025C_1v80
     - 2.268 ns
     - 0.639 ns
     - 0.558 ns
     - 2
   * - ff_n40C_1v95
     - 1.474 ns
     - 0.394 ns
     - 0.384 ns
     - 0

The latest sink at the slow corner is a frame controller register on the
gated start clock::

   clkbuf_16        0.623 ns   0.623 ns  clk_root_buffer10536
   clkbuf_16        1.312 ns   0.689 ns  clk_branch_u_frame_u_cg_start_u_cell_buffer10525
   clkbuf_2         1.624 ns   0.312 ns  clock_branch_delay11299
   sdlclkp_4        2.090 ns   0.466 ns  u_frame.u_cg_start.u_cell
   clkbuf_16        2.624 ns   0.534 ns  u_frame.start_clk_driver10552
   clkbuf_16        3.671 ns   1.047 ns  u_frame.start_clk_middle10553
   clkbuf_16        4.116 ns   0.444 ns  u_frame.start_clk_leaf10556
   sink             4.122 ns   0.006 ns  u_frame.blk_shift[2]$_DFFE_PP_/CLK

The driver-to-middle stage takes 1.047 ns against about 0.44 ns in the plan's
stage budget, with the worst clock slew of the layout (0.838 ns) at that
middle's input. The frame controller has no region, so its start clock's
middles are spread over the TX column and the channel (x from 677 to 1140
um), which is where the router had the least room and where it took the
trunk rule off these nets. The earliest sink, at 2.994 ns, is a lane 1
register.

Wider TX column
---------------

The TX column now takes 45% of the width east of the west column, and the
gaps east of the two lane columns share the rest (``060c74c``): 420 um for the
TX column and 257 um for each other gap, where each was 311 um. The lane
memories move 109 um east (lane 0 and lane 1) and 55 um (lane 2). Regions at
global placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Fill, runs/015
     - Fill, now
   * - TX
     - 713 to 1113, 610 to 1610
     - 0.44
     - 0.32
   * - West
     - 10 to 1113, 452 to 600
     - 0.31
     - 0.28
   * - Lane 0
     - 1613 to 1850, 833 to 1610
     - 0.28
     - 0.35
   * - Lane 2
     - 2350 to 2596, 833 to 1610
     - 0.27
     - 0.33
   * - Lane 1
     - 1613 to 1908, 13 to 833
     - 0.26
     - 0.26
   * - Subtractor
     - 1918 to 2596, 666 to 833
     - 0.24
     - 0.28
   * - Reference former
     - 1918 to 2508, 280 to 656
     - 0.35
     - 0.35
   * - Register block
     - 520 to 713, 610 to 1175
     - 0.33
     - 0.33

Figures of ``make route`` in the main build (flow of ``060c74c``), against
runs/015:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - runs/015
     - Now
   * - Global placement
     - legalized wire length
     - 3.479 M um
     - 3.563 M um
   * - Global placement
     - overflow of a three-iteration global route at 0.35, 0.30, 0.15, 0.10
     - 450
     - 163
   * - Placement
     - setup (slow), hold (fast), cell area
     - +0.039 ns, +0.036 ns, 764,849 um2
     - +0.078 ns, +0.029 ns, 769,153 um2
   * - Placement
     - 50 um bins over 0.6, 0.7 and 0.8, largest
     - 39, 10, 2, 0.84
     - 21, 5, 0, 0.78
   * - Tree, after its repair
     - clk largest and skew at ss, placement estimates, no derate
     - 3.115 ns, 0.490 ns
     - 3.054 ns, 0.511 ns
   * - Tree, after its repair
     - setup (slow), hold (fast)
     - +0.580 ns, +0.031 ns
     - +0.322 ns, +0.031 ns
   * - Global route
     - overflow of the first route, extra iterations
     - 0 after extra iterations
     - 0, none needed
   * - Global route, after its repair
     - setup (slow), hold (fast), cell area
     - +0.001 ns, -0.004 ns, 809,747 um2
     - +0.001 ns, +0.033 ns, 808,958 um2
   * - Global route
     - clk largest and skew at ss, global-route estimates, no derate
     - 3.942 ns, 0.964 ns
     - 3.799 ns, 1.073 ns
   * - Detailed route
     - violations after iterations 0, 3, 5 and 8
     - 64,807, 13,640, 4,096 and 1,989
     - 59,633, 8,730, 1,327 and 594
   * - Detailed route
     - first route
     - 573 in iteration 13 after 108 min, stopped
     - 0 in iteration 27 after 64 min

The remaining overflow of the three-iteration global route on global
placement sits at the register block's east edge and in the west band (x from
600 to 800 um), where most of the diagnostic route's violations are.

Detailed route and antennas
---------------------------

The first detailed route of the wider TX column converged (12 threads)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4695330 um.
   Total wire length on LAYER met1 = 1708582 um.
   Total wire length on LAYER met2 = 1683502 um.
   Total wire length on LAYER met3 = 837042 um.
   Total wire length on LAYER met4 = 466203 um.
   Total number of vias = 640224.

Its database is ``5_2_route_drt.odb``. The antenna check that follows found
456 nets over the rule (801 pins: 335 ``A`` inputs, 105 ``D``, 52 clock pins
of registers; 131 of the pins in the lanes, 40 in the register block), and
the first repair round put in 1,829 diodes::

   [INFO ANT-0002] Found 456 net violations.
   [INFO ANT-0001] Found 486 pin violations.
   [INFO GRT-0015] Inserted 1829 diodes.

The detailed route after them began again from 37,594 violations and fell
far more slowly than the first route (10,202 after its iteration 3, 7,318
after iteration 5 and 5,446 after iteration 8, about 7 minutes an
iteration). It was stopped there, after 58 minutes, because the global route
stage was changed to repair antennas itself (below), so the route starts
again from that stage. The route stage has no database, and the ECO, final
stage and sign-off of this floorplan have not run. The guides had shown
553 nets over the rule before the detailed route.

Extracted figures of the first route
------------------------------------

The final stage's script (``flow/final.tcl``) was run in a scratch copy on
``5_2_route_drt.odb``, which has neither the antenna diodes, the fill nor the
ECO, and ``scripts/clock_report.py`` on its result. These figures are of that
database only::

   final: slow setup WNS -0.503 ns, TNS -64.598 ns, hold WNS 0.230 ns
   final: fast setup WNS 4.657 ns, TNS 0.000 ns, hold WNS -0.010 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Worst clock slew
     - Pins over 0.5 ns
   * - ss_100C_1v60
     - 3.889 ns
     - 1.092 ns
     - 1.142 ns
     - 24
   * - tt_025C_1v80
     - 2.157 ns
     - 0.621 ns
     - 0.753 ns
     - 2
   * - ff_n40C_1v95
     - 1.399 ns
     - 0.381 ns
     - 0.521 ns
     - 1

The setup miss on global-route estimates was +0.001 ns, so extraction costs
about 0.5 ns here. The latest sink is now a lane 1 port 1 read register at
that memory's pin row::

   clkbuf_16        0.587 ns   0.587 ns  clk_root_buffer10800
   clkbuf_16        1.320 ns   0.734 ns  clk_branch_g_lane_1__u_cg_u_cell_buffer10794
   sdlclkp_4        1.936 ns   0.616 ns  g_lane[1].u_cg.u_cell
   clkbuf_16        2.383 ns   0.447 ns  g_lane[1].lane_clk_driver11253
   clkbuf_16        3.590 ns   1.207 ns  g_lane[1].lane_clk_middle11256
   clkbuf_16        3.885 ns   0.294 ns  g_lane[1].lane_clk_leaf11259
   sink             3.889 ns   0.004 ns  g_lane[1].u_lane.u_mem.rdata1[1]$_DFF_P_/CLK

The driver sits in lane 1's strip east of its memory (1729, 356 um), and its
net reaches two middles at the memory's top pin row, x from 1103 to 1341 um
at y = 673 um, round the memory's north-east corner. That stage takes
1.207 ns, with the largest clock slew of the layout (1.142 ns) at the
middle's input. The frame controller's start clock, the latest branch of the
diagnostic route above, is no longer the latest.

Antenna repair on the global route
----------------------------------

A scratch session (4 threads) read this build's ``5_1_grt.odb``, routed it
again from scratch with the flow's settings (``pin_access`` and
``global_route``, 334 s, no overflow left) and ran the flow's
``repair_antennas`` with its diode, five iterations and the margin of 30%::

   [INFO ANT-0002] Found 517 net violations.
   [INFO GRT-0015] Inserted 1452 diodes.
   [INFO GRT-0015] Inserted 62 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   ant: repair 52 s
   [INFO ANT-0002] Found 0 net violations.

``check_placement`` passed after it, and slack on global-route estimates was
+0.07 ns (setup) and -0.01 ns (hold). The clock on the fresh route's
estimates, before and after the diodes alike in the report that followed,
was better than the stage's own report on the same database:

.. list-table::
   :header-rows: 1

   * - Global route
     - clk latest at ss
     - clk skew at ss
   * - the stage's, after its incremental routes
     - 3.799 ns
     - 1.073 ns
   * - again from scratch, then the diodes
     - 3.426 ns
     - 0.705 ns

The global route stage now routes again from scratch after its repairs,
repairs antennas there and checks the placement, and the detailed route
stage keeps its antenna rounds for what is left (``flow/global_route.tcl``).
The comment that diodes had to wait for detailed routing (GRT-0232 with
1,230 diodes) was from an earlier floorplan; on this one the repair ran
clean. ``make grt`` with the changed stage (963 s, 8 threads) gave the same figures
as the trial::

   [INFO GRT-0015] Inserted 1452 diodes.
   [INFO GRT-0015] Inserted 62 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.
   grt: slow setup WNS 0.074 ns, TNS 0.000 ns, hold WNS 0.197 ns
   grt: fast setup WNS 4.535 ns, TNS 0.000 ns, hold WNS -0.008 ns
   grt: 124789 cells, 812757 um2, utilization 51.94%
   clk      slow    6877    2.720    3.001    3.426    0.705

Hold at the fast corner is 8 ps short on these estimates after the diodes,
which the ECO on extracted wires is there to repair. The detailed route of
this database has not been run.

Open
----

- The detailed route of the changed global route stage's database has not
  been run; it is the next step, then the ECO, final stage and sign-off.
- Diodes on the 52 register clock pins over the rule add load to the
  leaves.
- The clock misses 3.5 ns and 0.7 ns on the first route's extracted wires
  (3.889 ns and 1.092 ns). The far memory pins' middles hang on a driver in
  the lane strip, about 1 mm of wire away. They need a driver of their own by
  the pin row, or a repeater, with the branch delayed to match.
- Setup is 0.5 ns short at the slow corner on the first route's extraction,
  before the ECO.
- The clock on the fresh global route's estimates (3.426 ns, 0.705 ns) is
  still over the start rule of 3.2 ns and 0.6 ns. On the runs/015 floorplan
  the frame controller's start clock was the latest branch, its middles
  spread for lack of a region.
- The register block's east edge keeps most of the congestion: 512 TX model
  taps cross it into the TX column.
- The sign-off command's binding of rev B's port entries (the tool row
  ``revb_port_budgets``) was tried again with version 1.6d on the runs/014
  rev B database: ``signoff run --only sdc -v`` with a copy of rev B's SDC at
  5.0 ns on the TX inputs and 6.0 ns on the outputs still passes
  ``input_delay`` and ``output_delay`` at three corners in both modes, so
  rev A's locked entries still judge rev B's ports. The row stays.
