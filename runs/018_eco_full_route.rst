ECO with every net routed again, on the committed flow
======================================================

This record covers the route and ECO stages of the committed flow on the
main build (clock rule on every clock net above the leaves, flow of
``a428c6e`` through global routing, route and ECO stages of ``4d88bf2``,
RTL of ``46efdec``), the final stage on its ECO, and a fourth trial of the
local clock trees that was judged on global-route estimates only.

Route stage
-----------

The ECO destroys every signal wire and routes the whole design again, so
the route stage's antenna rounds (68 of its 107 minutes in runs/017) produced
wires that were never kept. The route stage now ends at its first detailed
route, which serves the ECO's extraction, and stops with FLW-0026 when the
router's report lists a violation. Antenna repair and fill are done in the
ECO only. ``route_violations`` counts the ``violation type:`` lines of the
router's report: it read 4 on the ECO trial's report of runs/017, 0 on a
clean report, and stopped with FLW-0025 on a missing file.

The route stage's record was taken over from the route run of runs/017 on
the same global route database (stamp unchanged) at the same thread count
(12): that run wrote ``5_2_route_drt.odb`` after its first detailed route and
was stopped in its first antenna round. The script of the new stage runs the
same commands up to that point, so its database is that file; the stage's
record was written from its new key and the old run's log kept beside it.
The first detailed route::

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 4855822 um.
   [INFO DRT-0267] cpu time = 05:22:15, elapsed time = 00:59:32, memory = 4836.08 (MB), peak = 5506.71 (MB)

ECO
---

The ECO read the extraction of that route at each corner::

   eco: slow setup WNS -0.393 ns, TNS -5.810 ns, hold WNS 0.002 ns
   eco: fast setup WNS 4.608 ns, TNS 0.000 ns, hold WNS -0.075 ns
   eco: typ setup WNS 4.356 ns, hold WNS -0.082 ns
   eco: electrical pass 1, 161 drivers of violating nets, 125 sized up, 36 at their largest, 25 pins on clock nets, ports or macros
   eco: electrical pass 4, 91 drivers of violating nets, 1 sized up, 90 at their largest, 25 pins on clock nets, ports or macros
   eco: 90 nets split by buffers
   eco_repaired: slow setup WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.261 ns
   eco_repaired: fast setup WNS 4.608 ns, TNS 0.000 ns, hold WNS 0.030 ns
   eco_repaired: typ setup WNS 4.356 ns, hold WNS 0.102 ns
   eco: 256 new or resized cells
   eco: 469 nets on changed cells, 87833 nets routed again

Up to this point the log is line for line that of the ECO trial of runs/017.
The fresh global route ended with no overflow (6.197 M um), the repair on its
guides put in 1,141 diodes in five rounds (1,120, 14, 3, 2, 2), and the
detailed route went from 64,649 violations to 0 in 35 iterations and 93
minutes, where the trial had stopped at 4 at its 30-iteration limit::

   64649 45128 41097 9286 2859 1677 1316 1130 928 665 432 266 225 161 133
   107 107 107 31 30 30 12 12 12 12 12 12 5 4 4 4 4 4 2 0

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 4815790 um.
   [INFO DRT-0267] cpu time = 07:52:11, elapsed time = 01:33:17, memory = 6884.30 (MB), peak = 7287.77 (MB)
   [INFO ANT-0002] Found 93 net violations.
   [INFO GRT-0015] Inserted 461 diodes.

Local trees split by memory side (trial, not adopted)
-----------------------------------------------------

The slowest stage of the extracted clock in runs/017 is a lane 1 driver whose
2.4 mm net runs round the lane's memory to middles on both sides of it. A
fourth structure was tried in a scratch clone of ``4d88bf2`` (3 threads),
from the placed database of the main build:

* the clustering of middles and leaves first parts items that lie on
  opposite sides of a memory (with its halo), the others going with the
  nearer side, and the driver level counts the gate's own position in its
  600 um span (v1);
* as v1, and the far clock pins of the TX, RX and blocker memories get a
  driver of their own at their gate or stand-in, then a middle and a leaf
  beside the pin (v2).

Each was judged at the tree stage, on a plain global route of all nets (the
flow's adjustments and 40 congestion rounds, no repair) and on a global route
of the 758 clock nets alone, with ``scripts/clock_report.tcl`` on the
estimated parasitics. Slow corner, late arrivals over every register and
memory clock pin, in ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - Clock pins over 0.5 ns
   * - Tree stage, committed flow
     - 3.207
     - 0.536
     - 0
   * - Tree stage, v1 and v2
     - 3.225
     - 0.569
     - 0
   * - Global route, committed flow
     - 3.507
     - 0.687
     - 18
   * - Global route, v1
     - 3.611
     - 0.719
     - 17
   * - Global route, v2
     - 3.419
     - 0.558
     - 17
   * - Clock nets alone, committed flow
     - 3.286
     - 0.546
     - 13
   * - Clock nets alone, v2
     - 3.266
     - 0.552
     - 13

The split did take the long driver nets out (lane 1's longest driver net on
the global route from 1,835 um to 1,000 um, its three pins over the slew
limit gone), but the insertion moved by no more than the scatter of the
global route itself: nets that the trial did not change were routed 1,504,
1,642 and 1,559 um long (the ``clk`` trunk) in the three routes. With the
clock nets routed alone the two structures are within 0.02 ns. v2 on the
global route, stage by stage (late arrival of ``g_lane[1]`` ``step_sum_i[3]``
at 3.419 ns): root 0.664, branch 0.730 (0.578 ns edge at its input), gate
0.616, driver 0.516, middle 0.487, leaf 0.397. The root, branch and gate take
about 2.0 ns before any local tree, against 1.53 ns in the stage budget, and
the root's trunk sets 13 of the 17 pins over the slew limit: the root buffer
(clkbuf_16) drives about 1.55 mm and the 12 branch inputs, 0.385 pF, at about
0.59 ns, and no stronger non-inverting cell exists in the library. A trunk
repeater would add a stage, which with two delay cells on a branch passes the
limit of eight. The trial was not adopted; the committed flow is unchanged.
It was not routed in detail, and the scatter of the global route was not
measured by repeating it.

The antenna rounds after it::

   round 1: [INFO ANT-0002] Found 93 net violations.   461 diodes, detailed route 16,134 -> 0 in 25 iterations, 85 minutes
   round 2: [INFO ANT-0002] Found 9 net violations.    50 diodes, detailed route 3,379 -> 0 in 20 iterations, 53 minutes
   round 3: [INFO ANT-0002] Found 2 net violations.    10 diodes, detailed route 1,044 -> 0 in 16 iterations, 34 minutes
   round 4: [INFO ANT-0002] Found 2 net violations.    detailed route 252 -> 0 in 7 iterations, about 12 minutes
   round 5: [INFO ANT-0002] Found 0 net violations.
   eco: no route or antenna violations left
   eco: done in 18511 s

Each antenna round is a route of its own (85 minutes for the first), because
the repair works with the global route stage's margin: at 50% it found 402
nets to treat where the checker had found 93, put diodes on them, and routed
those 402 nets again globally, so their detailed wires left the new guides,
and it took the trunk rule off two clock nets on the way::

   [INFO ANT-0002] Found 93 net violations.
   [INFO GRT-0012] Found 402 antenna violations.
   [INFO GRT-0015] Inserted 461 diodes.
   [INFO GRT-0009] rerouting 402 nets.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: tx_clk_d010844
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_free_control10785_d211497
   [INFO ANT-0002] Found 9 net violations.
   [INFO GRT-0012] Found 42 antenna violations.
   [INFO GRT-0009] rerouting 42 nets.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0012] Found 8 antenna violations.
   [INFO GRT-0009] rerouting 8 nets.

The margin belongs to the repair on the guides, before any wire exists.
After the detailed route the ECO's repair now works with no margin, and its
antenna routes run to the router's own limit of 64 iterations, so that the
last of them does not stop at 30 with violations left. This is committed
in ``9595419`` and has not been run. It may not remove the cost
altogether: in the third round 10 diodes on 8 rerouted nets still left the
detailed route 1,044 violations to clear. Why so small a change costs so
much was not read from the database.

The stage took 18,511 s (5.1 hours) at 12 threads, 4.2 hours of it in
detailed routes.

Final layout
------------

``make final`` (8 threads, 179 s) on the ECO's database, with the ECO script
of ``4d88bf2`` that made it::

   final: slow setup WNS 0.034 ns, TNS 0.000 ns, hold WNS 0.321 ns
   final: fast setup WNS 4.670 ns, TNS 0.000 ns, hold WNS 0.032 ns

``make clock-report`` on it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Largest clock slew
     - Clock pins over 0.5 ns
   * - ss_100C_1v60
     - 3.500 (over the limit by less than 1 ps)
     - 0.753
     - 0.594 (``g_lane[1].lane_clk_middle11256/A``)
     - 24
   * - tt_025C_1v80
     - 1.929
     - 0.423
     - 0.374
     - 0
   * - ff_n40C_1v95
     - 1.275
     - 0.274
     - 0.270
     - 0

Latest sink at the slow corner, stage by stage::

   clkbuf_16        0.585 ns   0.585 ns  clk_root_buffer10800
   clkbuf_16        1.302 ns   0.716 ns  clk_branch_g_lane_1__u_cg_u_cell_buffer10794
   sdlclkp_4        1.937 ns   0.635 ns  g_lane[1].u_cg.u_cell
   clkbuf_16        2.668 ns   0.732 ns  g_lane[1].lane_clk_driver11253
   clkbuf_16        3.208 ns   0.539 ns  g_lane[1].lane_clk_middle11256
   clkbuf_16        3.496 ns   0.289 ns  g_lane[1].lane_clk_leaf11259
   sink             3.500 ns   0.004 ns  g_lane[1].u_lane.u_mem.rdata1[1]$_DFF_P_/CLK

These are the best extracted clock figures so far (runs/017 without ECO:
3.576 ns and 0.798 ns), and they still miss: the clock report fails on
insertion, skew and the 24 pins over the slew limit. The latest stage is
again the lane 1 driver round its memory.

Signal slew got worse with the full reroute. The final stage's report lists
signal pins far over the limit, the worst behind repair's wire buffers and
the ECO's splits::

   wire8635/A                              0.50    3.25   -2.75 (VIOLATED)
   wire3995/A                              0.50    2.54   -2.04 (VIOLATED)
   _064751_/B2                             0.50    2.46   -1.96 (VIOLATED)
   eco_split12216/A                        0.50    2.07   -1.57 (VIOLATED)

The worst two are short chains of the global route stage's repair buffers
in the channel east of lane 1's memory: ``wire8636`` (buf_6 at 1067, 541 um)
drives ``wire8635`` (buf_8 at 1315, 696 um) and one diode, about 400 um
apart, and ``wire3996`` (buf_8) drives ``wire3995`` (buf_6) over a similar
distance. In the slow corner's SPEF each of the two nets carries about 0.54 pF
(``*D_NET`` of ``net8635`` 0.541616, of ``net3995`` 0.533001), the load of
roughly 2.5 mm of wire for a 400 um distance, so they were routed far round.
The ECO's fresh global route, which needs its 150 rounds to end with no
overflow, is the likely place of the detours; its guides for these nets were
not read in this session. The ECO's sizing and splits were
timed on the route stage's wires (and the splits on placement estimates),
and every net was then routed again, so the ECO never saw the wires that it
handed on.

Sign-off checks of the final layout
-----------------------------------

``signoff run signoff/ebla_xmc.toml --only slack,electrical,clocks -j 8`` on
the main build (output in a scratch folder)::

   OPEN  electrical   7 of 19 items passed, 216 s
   FAIL  slack        36 of 37 items passed, 217 s
           fail pending/*: nothing fails under the pending row ebla_xmc:slack: remove the row
   PASS  clocks       16 of 16 items passed, 317 s
   figures: period_ns=12.207 setup_slack_ns=0.034485 hold_slack_ns=0.03173

Every timing item passes, so the ``ebla_xmc:slack`` row is removed. Worst
paths (the estimates on memory paths rest on the memories' typical-only
views):

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, ss_100C_1v60
     - +0.034 ns
     - ``u_frame.frame_cycle[0]`` to ``u_ref.line[390]``
   * - setup, func, tt_025C_1v80
     - +4.430 ns
     - ``g_lane[1]`` memory ``dout1[29]`` to its ``rdata1[29]``
   * - setup, func, ff_n40C_1v95
     - +4.670 ns
     - the same
   * - hold, func and shift, ss_100C_1v60
     - +0.252 ns
     - ``scan_in[5]`` to ``g_lane[1].u_lane.word_d[1][72]`` (SCD)
   * - hold, func and shift, tt_025C_1v80
     - +0.107 ns
     - the same
   * - hold, func and shift, ff_n40C_1v95
     - +0.032 ns
     - ``u_regs.taps[336]`` to ``u_tx.tap_operand[16]``
   * - setup, shift, every corner
     - at least +22.775 ns
     - memory read of ``g_lane[1]``

``clocks`` passes every item: clock-pin slew at tt_025C_1v80 at most 120.7 ps
(``u_tx.parts[246]``, limit 150 ps), port registers of ``clk`` within
0.353 ns of the mean arrival at ss_100C_1v60 (``g_lane[1]`` ``csb0_q``, limit
0.5 ns), of ``reg_clk`` within 0.026 ns.

``electrical`` fails on signal slew and on memory outputs: 429 pins over the
slew limit at ss_100C_1v60 (worst ``wire8635/A`` 3.247 ns), 63 at
tt_025C_1v80 and 32 at ff_n40C_1v95, and 5 memory outputs over their
capacitance limit, all of lane 1's port 1 (worst ``dout1[17]`` 106.2 fF
against 27.56 fF), so those nets were detoured too. Before the ECO's reroute
(runs/017, without ECO) there were 306 pins over, worst 1.344 ns.

Netlist names of the ECO's splits
---------------------------------

``signoff run --only drc,lvs,routing,antenna,ir -j 8`` on the GDS of the
final layout (``make gds``, 14 s) passed ``antenna`` (1 of 1 items, 89 s), ``routing`` (6 of 6, 302 s) and
``lvs`` (11 of 11, 770 s, the memories as the kit's black boxes) and ``drc``
(3 of 3 items, 1,375 s, density not checked, the memories as black boxes). It stopped in ``ir``, and
``scripts/idle_power.sh`` on the final netlist failed to build its
simulation, on the same fault::

   ERROR  ir           0 of 1 items passed, 122 s
           error run: yosys exited with 1: .../final.v:305915: ERROR: Cannot add cell `\eco_split12152' because a signal with the same name was already created
   %Error: build/ebla_xmc/6_final.v:305915:25: Unsupported in C: Instance has the same name as variable: 'eco_split12152'

The ECO's splits gave each new buffer and its new net the same name
(``insert_buffer -buffer_name eco_split -net_name eco_split``), which a
Verilog netlist cannot hold. The new nets are now named ``eco_split_net``
(committed after this record's layout, not yet run), so this final netlist
stays unreadable to Yosys and Verilator, and every check that reads it
with Yosys or Verilator (``ir``, ``equiv``, ``gatesim``, idle power, scan
shift, four-state) waits for the next ECO run. ``lvs`` reads it otherwise and
passed.

Rev B's port entries, tried again
---------------------------------

``signoff run`` (still version 1.6d) with ``--only sdc -v`` on the runs/014
rev B database, with the copy of rev B's SDC at 5.0 ns on the TX inputs and
6.0 ns on the outputs, passed as before::

   PASS  sdc          21 of 21 items passed, 675 s
           pass input_delay/func: holds at 3 corners
           pass output_delay/func: holds at 3 corners

The tool row ``revb_port_budgets`` stays.

Not run
-------

Idle power, the hand-off views, the sign-off checks other than ``slack``,
``electrical``, ``clocks``, ``antenna``, ``routing`` and ``lvs`` (``ir``
stopped on the netlist's names), the own checks
other than the clock report, and rev B on this layout.
