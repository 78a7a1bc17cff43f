Clock rule on every net above the leaves, and a full reroute in the ECO
========================================================================

This record covers the first finished route of the runs/016 build (flow of
``9635938``, with the global route stage's own antenna repair), its ECO,
which was stopped, and a second build whose clock nets above the leaves all
carry the trunk rule. RTL of ``46efdec`` throughout.

Route of the runs/016 build
---------------------------

``make route`` (12 threads) took 6,406 s. The first detailed route converged
in 49 minutes (0 violations in its 19th iteration, 4.697 M um of wire). The
antenna rounds after it still found nets over the rule, although the global
route stage had left none on the guides:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the rule
     - Diodes
     - Detailed route after them
   * - 1
     - 85 (88 pins, side-area ratios on met1 to met3)
     - 225
     - 0 violations after 39 min
   * - 2
     - 9
     - 18
     - 0 violations after 29 min
   * - 3
     - 0
     -
     -

The two extra routes took 68 of the stage's 107 minutes. The margin of the
global route stage's repair is now 50% instead of 30%.

ECO of the runs/016 build, stopped
----------------------------------

Extracted before the ECO, setup was -0.322 ns at the slow corner (TNS
-19.155 ns) and hold -0.007 ns at the fast corner. The ECO's sizing and 42
net splits brought them to +0.065 ns and +0.031 ns on the timer's figures,
with 158 new or resized cells and 299 nets to reroute. Its detailed route
then began from 26,258 violations and fell slowly::

   [INFO DRT-0199]   Number of violations = 26258.
   [INFO DRT-0199]   Number of violations = 13796.
   [INFO DRT-0199]   Number of violations = 12234.
   ...
   [INFO DRT-0199]   Number of violations = 8139.

Each iteration took 8 to 9 minutes (about 3.6 threads busy), and the run was
stopped after 71 minutes as not converging. A scratch copy of the ECO on the
same database, stopped after its incremental global route, compared every
net's guides before and after it: 993 nets had new guides, 694 of them nets
whose wires the ECO had kept, and the router took the trunk rule off
``u_frame.start_clk``, ``clk_free_control10785`` and one more clock net
(GRT-0273). Those wires were no longer inside their guides, which is where
the detailed router's violations came from. The ECO now destroys every
signal wire, routes globally again from scratch with the global route
stage's adjustments and rounds, repairs antennas on the new guides, and then
routes in detail, as the first detailed route did.

Extracted figures of the runs/016 build without the ECO
-------------------------------------------------------

The final stage ran on the routed database (``make gds FINAL_FROM=route``):

   final: slow setup WNS -0.322 ns, TNS -19.155 ns, hold WNS 0.147 ns
   final: fast setup WNS 4.818 ns, TNS 0.000 ns, hold WNS -0.007 ns

``make clock-report`` on it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Worst clock slew
     - Pins over 0.5 ns
   * - ss_100C_1v60
     - 3.576 ns
     - 0.798 ns
     - 0.709 ns
     - 28
   * - tt_025C_1v80
     - 1.970 ns
     - 0.446 ns
     - 0.463 ns
     - 0
   * - ff_n40C_1v95
     - 1.296 ns
     - 0.287 ns
     - 0.320 ns
     - 0

Against the first detailed route of runs/016 (3.889 ns and 1.092 ns, 24
pins over), the fresh global route before the detailed route took 0.31 ns
off the insertion and 0.29 ns off the skew. The latest sink is still a lane 1
port 1 read register::

   clkbuf_16        0.584 ns   0.584 ns  clk_root_buffer10800
   clkbuf_16        1.289 ns   0.704 ns  clk_branch_g_lane_1__u_cg_u_cell_buffer10794
   sdlclkp_4        1.909 ns   0.620 ns  g_lane[1].u_cg.u_cell
   clkbuf_16        2.656 ns   0.747 ns  g_lane[1].lane_clk_driver11253
   clkbuf_16        3.282 ns   0.627 ns  g_lane[1].lane_clk_middle11256
   clkbuf_16        3.572 ns   0.290 ns  g_lane[1].lane_clk_leaf11259
   sink             3.576 ns   0.004 ns  g_lane[1].u_lane.u_mem.rdata1[1]$_DFF_P_/CLK

The earliest sink is ``u_frame.tx_shift[3]`` at 2.778 ns. The worst clock slew
(0.709 ns) is at a middle of the free control sinks.

Sign-off checks of that layout
------------------------------

``signoff run signoff/ebla_xmc.toml --only
slack,electrical,clocks,drc,lvs,routing,antenna,ir -j 3`` in a clone of
``8f70183`` whose build folder held that layout (output in a scratch
folder)::

   PASS  antenna      1 of 1 items passed, 89 s
   OPEN  electrical   11 of 19 items passed, 392 s
   FAIL  slack        33 of 36 items passed, 392 s
   PASS  lvs          11 of 11 items passed, 893 s
   PASS  routing      6 of 6 items passed, 1059 s
   FAIL  clocks       16 of 17 items passed, 1175 s
           fail pending/*: nothing fails under the pending row ebla_xmc:clocks: remove the row
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1438 s

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``clocks``
     - every item passes: clock-pin slew at tt_025C_1v80 at most 120.89 ps
       (``u_tx.square[57]``, limit 150 ps), port registers of ``clk`` within
       0.434 ns of the mean at ss_100C_1v60 (limit 0.5 ns), of ``reg_clk``
       within 0.043 ns
   * - ``slack``
     - setup -0.322 ns at ss_100C_1v60 (``u_frame.frame_cycle[0]`` to
       ``u_ref.line[390]``, 200 endpoints), hold -0.007 ns at ff_n40C_1v95 in
       both modes; setup +4.585 ns at tt and +4.818 ns at ff, hold +0.115 ns
       at ss and +0.048 ns at tt
   * - ``electrical``
     - 306 pins over the 0.5 ns slew limit at ss_100C_1v60 (worst 1.344 ns
       at ``_064732_/A2``, a signal net), 26 at tt, 7 at ff; one memory
       output at 28.48 fF against 27.56 fF
       (``g_lane[1].u_lane.u_mem.u_macro/dout1[15]``)
   * - ``ir``
     - 0.061% on VPWR (1.10 mV), 0.055% on VGND
   * - ``drc``, ``lvs``, ``routing``, ``antenna``
     - no violation, 401,364 instances compared

The clocks row of ``signoff/pending`` is removed, and the rows for
electrical and slack now give these figures. Without the ECO these are the
layout's own misses; sizing and net splits were what the ECO was to add.
The other checks (bench, equivalence, power and the rest) were not run on
this layout.

Why the driver stage is slow
----------------------------

The DEF of the runs/016 first route shows where that driver's wire went. Of
the 798 clock nets, the 40 with the trunk rule have 14,570 um on met3 and
met4 and 672 um on met1 and met2. The 758 with the default rule, leaf nets
included, have 53,610 um on met3 and met4 and 95,770 um on met1 and met2. The
driver net ``g_lane[1].lane_clk_d111252`` had 897 um of met1, 486 um of met2,
293 um of met3 and 465 um of met4, round the north-east corner of lane 1's
memory. Its guides in the build above already hold 759 um of met1 and 552 um
of met2, so the global router put it there, although the net is a clock net
without a register pin (routing levels 4 to 5 for clocks in the block).

A scratch session on that build's ``5_1_grt.odb`` (3 threads) gave rules to
all 194 clock nets above the leaves and routed again from scratch:

.. list-table::
   :header-rows: 1

   * - Rules on the 194 nets
     - Congestion rounds
     - Guides on met3 and met4
     - Guides on met1, met2 and li1
     - Overflow
     - clk at ss, estimates
   * - trunk rule on the 40 only (the build)
     - 40
     - see the net above
     -
     - 0
     - 3.416 ns, 0.698 ns
   * - trunk rule on all
     - 40
     - 78,245 um
     - 16,452 um
     - 18
     - 3.449 ns, 0.706 ns
   * - trunk rule on trunks and drivers, single width on middles
     - 40
     - 77,969 um
     - 16,452 um
     - 20
     - 3.471 ns, 0.728 ns
   * - trunk rule on all
     - 150
     - 75,951 um
     - 16,452 um
     - 0
     - 3.504 ns, 0.761 ns

The met1, met2 and li1 guides that remain are the pin stacks, one gcell each
(about 5.5 km on each layer for 3,008 pins). With any rule the nets stay on
the clock layers, and with the default rule they do not, so every clock net
above the leaves now carries the trunk rule (``flow/clock.tcl``). The global
router's estimates do not see the double width, so they read no better.

The overflow left after 40 rounds (18 gcell edges, capacity 0 to 2 on met2 at
the RX memory's and lane 1 memory's pin rows) went with 150 rounds in 7.5
minutes. The stage's first route keeps 40 rounds, and the fresh route after
repair takes 150 and must end with no overflow.

The overflow check
------------------

The first build with the rule stopped in the global route stage::

   [INFO GRT-0096] Final congestion report:
   Total          2160528        693534           32.10%             0 /  0 /  0
   [ERROR FLW-0023] Global routing left an overflow of 222, over the limit of 0.

The router's own table said no overflow. The check summed the congestion
report file, which the router wrote at the start of its extra iterations:
the file of the final route was identical, byte for byte, to the first
route's, and the stage's two incremental routes after repair wrote none,
although one of them ended with GRT-0115 (congestion left). The check now
reads the router's final table from its log (``utl::teeStringBegin``), fails
where there is none, and judges only the fresh route after repair. On the
logs of the scratch routes above it returned 18, 20 and 0, and on a log
without the table it stopped with FLW-0024.

Build with the rule on every clock net above the leaves
-------------------------------------------------------

A clone of the flow with these changes (trunk rule on all clock nets above
the leaves, 150 rounds for the fresh route, the overflow check above, an
antenna margin of 50%) was built from the same placed and stitched database
of runs/016 in a scratch build folder (8 threads, 12 for detailed routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/016 build, rule on 40 nets
     - Rule on all 210 nets
   * - Tree stage, clk at ss on placement estimates
     - 3.054 ns, 0.511 ns
     - the same (the rule changes no placement estimate)
   * - Global route stage time
     - 963 s
     - 4,099 s
   * - Clock nets whose rule the router took off (GRT-0273)
     - 0
     - 1 (``g_lane[0].lane_clk_d111333``, first route)
   * - Diodes on the guides
     - 1,518
     - 2,789 (margin 50%)
   * - Global route, setup (slow) and hold (fast)
     - +0.074 ns, -0.008 ns
     - +0.015 ns, -0.067 ns
   * - Global route, clk at ss on its estimates
     - 3.426 ns, 0.705 ns
     - 3.617 ns, 0.875 ns
   * - First detailed route
     - 0 violations in 49 min, 4.697 M um
     - 0 violations in 54 min (23rd iteration), 4.842 M um
   * - Nets over the antenna rule after it
     - 85 (225 diodes)
     - 92 (438 diodes), all side-area ratios, 57 on met3

The route stage's detailed route after those diodes was stopped after a few
minutes, because the ECO was to be tried on this layout within the session
(below). The final stage's script ran in a second scratch copy on the first
detailed route's database (no diodes after it, no ECO)::

   final: slow setup WNS -0.393 ns, TNS -5.810 ns, hold WNS 0.002 ns
   final: fast setup WNS 4.608 ns, TNS 0.000 ns, hold WNS -0.075 ns

``scripts/clock_report.py`` on it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Worst clock slew
     - Pins over 0.5 ns
   * - ss_100C_1v60
     - 3.698 ns
     - 0.905 ns
     - 0.919 ns
     - 24
   * - tt_025C_1v80
     - 2.043 ns
     - 0.515 ns
     - 0.615 ns
     - 4
   * - ff_n40C_1v95
     - 1.348 ns
     - 0.334 ns
     - 0.430 ns
     - 0

The nets with the rule now hold 70,668 um on met3 and met4 and 5,499 um on
met1 and met2 (routed, from the DEF), and the slow driver net of lane 1 runs
1,327 um on met3 and 1,063 um on met4 with 82 um below. It is still the
latest stage, and slower than before::

   clkbuf_16        0.598 ns   0.598 ns  clk_root_buffer10800
   clkbuf_16        1.341 ns   0.743 ns  clk_branch_g_lane_1__u_cg_u_cell_buffer10794
   sdlclkp_4        1.987 ns   0.645 ns  g_lane[1].u_cg.u_cell
   clkbuf_16        2.774 ns   0.787 ns  g_lane[1].lane_clk_driver11253
   clkbuf_16        3.404 ns   0.630 ns  g_lane[1].lane_clk_middle11256
   clkbuf_16        3.694 ns   0.290 ns  g_lane[1].lane_clk_leaf11259
   sink             3.698 ns   0.004 ns  g_lane[1].u_lane.u_mem.rdata1[1]$_DFF_P_/CLK

So the layers were not what made that stage slow. Its net is 2,472 um long
(2,140 um before), from the driver at the lane strip east of the memory
round the memory's north-east corner to the middles at its top and west pin
rows, and at that length the driver's delay is set by the wire's
capacitance (about 0.47 pF), which double width raises, while the wire's
resistance adds only about 0.07 ns (Elmore, with the flow's wide-wire values
of 0.116 ohm/um and 0.189 fF/um). The global route's estimates now come within
0.08 ns of the extracted insertion (0.15 ns before), so the tree can be
judged on them. What is left for the structure:

- The far memory pin rows of lane 1 (and likewise of the other lanes) hang
  on a driver at the lane's gate, about 2.4 mm of wire away. Placing the
  gate, and its drivers, between the strip and the memory's far pin rows, or
  giving those rows a driver of their own fed where the gate net passes,
  shortens that wire.
- The early leaves are delayed on placement estimates at the tree stage,
  which put the latest sink at 3.045 ns against 3.698 ns extracted. Delaying
  them again on the global route's estimates, which are now close, would
  take most of the skew above 0.7 ns.
- A rule of single width and double spacing keeps a net on the clock layers
  too (a rule of single width on the middles routed as the double one did,
  above) with less capacitance than double width.

Rev B's port entries, tried again
---------------------------------

``signoff run`` (version 1.6d) with ``--only sdc -v`` on the runs/014 rev B
database and the copy of rev B's SDC with 5.0 ns on the TX inputs and 6.0 ns
on the outputs, below rev B's own 6.1 ns and 6.7 ns, passed again::

   PASS  sdc          21 of 21 items passed, 311 s
           pass input_delay/func: holds at 3 corners
           pass output_delay/func: holds at 3 corners

So the locked rev A entries still judge rev B's ports, and the tool row
``revb_port_budgets`` stays.

ECO with every net routed again
-------------------------------

The changed ECO (``flow/eco.tcl`` of this commit) ran in a scratch copy (12
threads) on the first detailed route of the build with the rule on every
clock net, that is without the 438 diodes of the route stage's rounds, which
the ECO's own repair on the guides stands in for here:

   eco_electrical: slow setup WNS -0.460 ns, TNS -15.261 ns, hold WNS 0.002 ns
   eco_electrical: fast setup WNS 4.608 ns, TNS 0.000 ns, hold WNS -0.075 ns
   eco_repaired: slow setup WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.261 ns
   eco_repaired: fast setup WNS 4.608 ns, TNS 0.000 ns, hold WNS 0.030 ns
   eco: 256 new or resized cells
   eco: 469 nets on changed cells, 87833 nets routed again

Its fresh global route ended with no overflow (10 min 23 s), and the repair
on the new guides put in 1,141 diodes (1,120 in its first round). The
detailed route then fell as a first route does::

   64649 45128 41097 9286 2859 1677 1316 1130 928 665 432 266 225 161 133
   107 107 107 31 30 30 12 12 12 12 12 12 5 4 4 4

So the ECO's route converges where the incremental one did not, but it ended
its 30 iterations with 4 violations left, and the antenna check after it
found 93 nets over the rule (461 diodes), which start another detailed route.
The run had not ended when this record was written, so there are no timing
or clock figures of an ECO'd layout of the committed flow yet. Note that
neither the route stage nor the ECO counts the violations that its last
detailed route leaves: only sign-off's ``routing`` and ``drc`` checks would
show them, so the stages should stop on a non-empty DRC report.

What was not run
----------------

- The route stage of the committed flow (rule on every clock net) to its
  end: its antenna rounds were stopped for the ECO trial, so the main build
  holds that flow with valid stamps through the global route stage only.
- ``make signoff`` of any layout of this record. The sign-off run above
  covers eight checks of the runs/016 build's routed layout without ECO.
- Idle power, the hand-off views and rev B on these layouts.
