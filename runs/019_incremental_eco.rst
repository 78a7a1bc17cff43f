ECO that routes only the changed nets again
===========================================

This record covers an ECO that routes only the changed nets again
(``b2f4599`` to ``7726a65``), run on the main build (RTL of ``46efdec``, flow
of ``a428c6e`` through global routing, route stage of ``4d88bf2``
unchanged), with a probe of the incremental global route, its failed
antenna stage, and its timing without antenna repair; the return of the
flow to the full reroute (``5da38d9``); a full sign-off run and the own
checks on the runs/018 layout with its split nets renamed; rev B's script
on that layout; and the tool row and mutant proofs tried again.

Cause of the signal slew misses of runs/018
-------------------------------------------

The global route stage repairs on its first route's estimates and then
routes every net again from scratch, with 150 congestion rounds, and the ECO
of runs/018 did the same after its repair on the extracted route: it
destroyed every signal wire and routed globally from scratch. Both times the
repair was timed on wires that were then thrown away. The fresh routes clear
their overflow by detouring nets, and a detoured net behind a repair buffer
is over the slew limit: 306 pins at ss_100C_1v60 after the route stage
(runs/017), 429 after the ECO of runs/018, far more than the ECO's own
timer had left after its repair.

The ECO was therefore changed to keep every wire that it did not change, so
that the wires it hands on are the ones that its repair was timed on, and to
route again only the nets whose pins changed or moved.

Probe of the incremental global route
-------------------------------------

Before the change, a scratch session (4 threads) read the route stage's
database of runs/018, started an incremental global route with the flow's
layer adjustments, resized 20 repair buffers in place (buf_2 or buf_4 to the
next size), put 5 buffers onto the output nets of 5 others
(``insert_buffer``), legalized with every other cell locked, destroyed the
wires of the 44 nets on those cells and ended the incremental route with
``-allow_congestion -congestion_iterations 0``. It compared each net's
guides before and after::

   [INFO GRT-0009] rerouting 10 nets.
   Total          1349657           113            0.01%             0 /  0 /  0
   probe: 10 nets with new guides: net273 net276 net277 net279 net283 probe_net12151 ...

So in a session that reads a database, the incremental route starts from an
empty grid (a demand of 113 for the whole die, that of the 10 nets), reroutes
only the nets whose cells moved or were connected anew, and gives no other
net new guides. A cell resized in place keeps its nets' guides, and its nets,
with their wires destroyed, are routed again in detail within them. In the
ECO trial of runs/017 993 nets had new guides, 694 of them with kept wires;
that trial ended the incremental route without ``-allow_congestion`` and
with the default congestion rounds. Which of the two made the difference
was not tried; the router's source was not read on this point.

First run of the new ECO (``b2f4599``)
--------------------------------------

``make eco`` on the main build (12 threads). The repair is line for line that
of runs/018 (161 drivers of violating nets, 90 nets split, setup
-0.393 -> +0.055 ns at ss on the timer, hold -0.075 -> +0.030 ns at ff, 256
new or resized cells). The incremental route then gave::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   eco: 469 nets on changed cells routed again, 370 nets with new guides, 0 more nets routed again for their new guides

So no net outside the changed cells' got new guides, and 99 nets of cells
resized in place kept theirs. The detailed route went from 9,291 violations
to 6 in 64 iterations and 37 minutes (against 64,649 to 0 in 93 minutes for
the full reroute of runs/018)::

   9291 2894 2613 593 378 310 294 287 282 259 189 106 61 61 20 17 17 27 27
   16 16 14 14 14 14 27 27 15 15 13 13 13 2 4 4 4 4 4 4 4 8 8 6 6 6 2 2 2
   4 4 4 4 4 8 8 8 6 6 6

All 6 violations left were shorts of one net, ``eco_split_net12185``, on met1
inside lane 1's memory (from x = 1124.4 to 1159.3 um and y = 625.4 to
655.7 um, the memory spanning 1123.8 to 1603.6 um and 258.8 to 656.3 um).
The antenna check then found 104 nets over the rule, the repair put in 128
diodes, and its own incremental route stopped the run::

   [INFO ANT-0002] Found 104 net violations.
   [INFO GRT-0015] Inserted 128 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``repair_antennas`` sets the router's congestion flag anew on each call, so
the ``-allow_congestion`` of the incremental route did not carry over. The
run wrote no database after its detailed route, so the route was lost.

Fixes (``bde7097``, ``ff6044c``):

- the antenna repair takes ``-allow_congestion``;
- a detailed route that ends at its limit with violations left is run again
  (each call starts the router's schedule anew), within the antenna rounds;
- the routed database is written before the antenna rounds;
- the incremental route takes the flow's 40 congestion rounds. The grid holds
  none of the other nets, so its congestion lies where changed nets cross the
  memories, and with no rounds the split net above was routed across lane 1's
  memory;
- a memory output over a limit gets a buffer at its pin, taking every load.
  On the route stage's wires lane 1's ``dout1[29]`` drove 80 fF against its
  27.56 fF limit: its only load, ``wire12045`` (a buf_2 of the global route
  stage's repair, with five diodes), stood 80 um east of the pin, north of
  the memory's held registers, and drove the next repair buffer 90 um
  further east.

Second run (``ff6044c``)
------------------------

The run of ``bde7097`` was stopped during its extraction, when the reading
above of the first run's six shorts suggested congestion rounds; it had
produced nothing. The run of ``ff6044c`` put the buffer at lane 1's
``dout1[29]``::

   eco: memory output g_lane[1].u_lane.u_mem.u_macro/dout1[29] buffered at its pin (1446 656) for 6 loads
   eco: 257 new or resized cells

Its incremental route, with the 40 congestion rounds::

   [INFO GRT-0009] rerouting 372 nets.
   Total          1349657         45561            3.38%             5 /  8 / 561
   [INFO GRT-0018] Total wirelength: 370764 um
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   eco: 471 nets on changed cells routed again, 372 nets with new guides, 0 more nets routed again for their new guides

Its detailed route converged more slowly than the first run's, at up to
5 minutes an iteration with about one thread busy, and ended clean after
56:48::

   9256 2904 2604 481 287 231 206 197 197 195 159 138 138 135 109 44 42 ...
   36 36 5 5 5 5 5 0

   [INFO DRT-0267] cpu time = 02:12:06, elapsed time = 00:56:48, memory = 7952.32 (MB), peak = 8558.06 (MB)

The stage then wrote ``5_3_eco_routed.odb`` and stopped in the next command
with a Tcl error (``can't read "box": no such variable``) from text that is
not in the committed script: the script file had been rewritten in place
while the detailed route ran (an edit tried and taken back), and OpenROAD
reads a script as it runs it, so after the route it read on in the
rewritten file. The commands up to and including the ``write_db`` of the
routed database had been read before the edit, so that database is the
run's own. The ECO is now two stages: ``eco`` ends with that ``write_db``
(its script is the run's up to that line, with one comment changed), and
``eco_antennas`` (``flow/eco_antennas.tcl``) takes the routed database for the
antenna rounds and the fill (``e10c3be``). The ``eco`` stage's record was
written with the key of its new inputs, from this run, whose log is kept;
it was not run again, and that record was removed when the flow went back
to the full reroute (below).

Antenna stage
-------------

The first antenna stage (``e10c3be``) ran ``repair_antennas`` in a session of
its own on the routed database, after an empty incremental route to start the
global router::

   [INFO ANT-0002] Found 107 net violations.
   [INFO GRT-0015] Inserted 138 diodes.
   Error: tx_clk_d510965 2 pin not visited #guides = 36
   ...
   Error: checkConnectivity break, net clk_branch_u_cg_ref_u_cell10790
   ...
   [ERROR DRT-0206] checkConnectivity error.

The stage wrote no database.

The antenna stage then put the diodes in without the global router
(``372de3c``, below; its commit message names ``repair_antennas``'s guides as
the cause, which the next run showed to be wrong), and then also read the
flow's constraints (``7726a65``, whose commit message names the missing
constraints as the cause, which its own run showed to be wrong too). Both runs failed as the first had: the detailed route went from
3,030 violations (1,490, 1,419, then 103 within its third iteration) and,
at the end of that iteration, reported pins of 90 clock nets and one other
outside their guides, and ended with DRT-0206 on 91 broken nets, all clock
nets but one. The errors come right after the router's third iteration,
which took the violations from 1,419 to 103; in the first version the same
list came after the third iteration too. The same database routed in the ECO's own session passed
the third iteration and 61 more with no such error, and rev B's session,
from a final database, also routed clean. Scratch sessions with the stage's
own steps (the antenna check; the diodes with their legalization and guides;
the 107 nets' wires destroyed, each alone at 4 threads; all of them
together at 12 threads) reached
the router's first iteration without the error, but none of them ran to the
third. The cause was not found in this session. The antenna stage is
therefore not finished, and no ``5_3_eco.odb`` of this ECO exists.

The antenna stage does without the global router (``372de3c``), since
``repair_antennas`` on a routed database loads every net's wires into the
global router and its reroute stopped with GRT-0232 on that load in the
ECO's session (a congestion report that it wrote under a garbled file name
in the work folder shows gcells at 206 of 33 tracks). It reads
the checker's report, puts one diode_2 beside the cell of each pin over the
rule, legalizes the diodes with every other cell locked, adds a guide on li1
and met1 over a diode's gcell where its net's guides miss it, destroys the
wires of those nets only and routes them again in detail within their
guides. Every pin over the rule breaks the side-area ratio on met3 (up to
about 800 against 400), and a diode lifts that limit above 2,600. On the
routed database, in a scratch session without the route::

   [INFO ANT-0002] Found 107 net violations.
   [INFO ANT-0001] Found 111 pin violations.
   max displacement           13.3 u
   eco: round 1, 111 diodes on 107 nets, 37 diode gcells added to their nets' guides

Timing of the second run's route, without antenna repair
--------------------------------------------------------

To judge the ECO without its antenna rounds, ``flow/final.tcl`` was run by
hand on the second run's ``5_3_eco_routed.odb`` (no diodes for the 107 nets,
no fill; 8 threads), into the main build folder with the final and GDS
records removed, since this is no stage's output::

   final: slow setup WNS -1.440 ns, TNS -8.487 ns, hold WNS 0.203 ns
   final: fast setup WNS 4.798 ns, TNS 0.000 ns, hold WNS -0.115 ns

   wire9869/A                              0.50    5.55   -5.05 (VIOLATED)
   eco_split12165/A                        0.50    5.41   -4.91 (VIOLATED)
   eco_split12164/A                        0.50    5.23   -4.73 (VIOLATED)
   eco_split12169/A                        0.50    4.86   -4.36 (VIOLATED)

The worst setup path ends at ``u_sub.u_mem.addr0_q[8]`` (-1.44 ns), and
``report_check_types`` over all corners lists 313 pins over a slew or
capacitance limit (not counted by corner). This is worse than the full
reroute of runs/018 (setup +0.034 ns, worst slew 3.25 ns), not better. The
pins worst over are the inputs of the ECO's own splits: their input nets,
from the original driver to the split buffer, were routed again by the
incremental route, whose 40 congestion rounds (370,764 um of guides for 372
nets, about 1 mm a net) sent them round the memories. Most splits sit on the
edges of lane 1's memory (split points at 1100 to 1250 um in x and 590 to
690 um in y, inside or at the north edge of the memory, legalized to the
nearest row), so the nets that cross that memory are the ones to mend, and
they cross it because their drivers and loads lie on opposite sides. That
is a placement matter (buffering round the memory at placement or global
route, where the estimates hold), which no ECO after routing can mend by
sizing and splitting; it was not worked on in this session.

The flow's ECO is set back to the full reroute of ``be8165d``
(``5da38d9``), whose final layout (runs/018) is the best complete one. The
incremental ECO and its antenna stage stay in the history
(``b2f4599`` to ``7726a65``).

The runs/018 layout with its split nets renamed
-----------------------------------------------

The runs/018 final netlist could not be read by Yosys or Verilator, because
each ECO split gave its buffer and its new net one name. To run the checks
that read the netlist on that layout, the 89 such nets of the runs/018 ECO
database (``5_3_eco.odb``, unchanged since runs/018) were renamed by a
scratch script, as the ECO of ``be8165d`` names them, and the final stage
and the GDS stream were run on the result by hand (8 threads; not a make
stage, so no stage record was written). The script, in full::

   read_db build/ebla_xmc/5_3_eco.odb
   set block [ord::get_db_block]
   foreach net [$block getNets] {
     set name [$net getName]
     if {[regexp {^eco_split(\d+)$} $name -> n] && [$block findInst $name] ne "NULL"} {
       $net rename eco_split_net$n
     }
   }
   write_db build/ebla_xmc/5_3_eco_r018_renamed.odb

It printed ``rename: 89 nets renamed`` and then found no net named as an
instance. A net's name changes no wire or cell, and the final stage read the
same slack as in runs/018::

   final: slow setup WNS 0.034 ns, TNS 0.000 ns, hold WNS 0.321 ns
   final: fast setup WNS 4.670 ns, TNS 0.000 ns, hold WNS 0.032 ns

Whether the committed ECO (``be8165d``, with the new net names and the
antenna repair with no margin) gives this same layout was not run; its
antenna rounds differ, so it will not be identical.

Sign-off of that layout
-----------------------

``signoff run signoff/ebla_xmc.toml -j 9`` with its output in a scratch
folder, not recorded, since this layout is not what the committed flow
builds::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  crossings    2 of 2 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 179 s
   FAIL  placement    3 of 4 items passed, 226 s
   PASS  grid         7 of 7 items passed, 264 s
   OPEN  electrical   7 of 19 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  corners      12 of 12 items passed, 353 s
   PASS  macros       11 of 11 items passed, 405 s
   PASS  gatesim      24 of 24 items passed, 473 s
   PASS  exceptions   3 of 3 items passed, 544 s
   PASS  clocks       16 of 16 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 544 s
   PASS  power        4 of 4 items passed, 546 s
   PASS  sdc          21 of 21 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  routing      6 of 6 items passed, 581 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 741 s
   PASS  lvs          11 of 11 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 2213 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL ebla_xmc (not signed off): 27 passed; failed: placement, record; open: electrical; not applicable: frozen, rebuilt, levels, faults

``placement`` failed rather than stood open because its pending row was
written after the check had run (it is now in ``signoff/pending``).
``record`` failed because ``runs/signoff.csv`` holds the figures of runs/011
(power 119.71 mW and 4.11 m of wire there, 116.94 mW and 4.80 m here), since
no run of the current flow has been recorded.

Every timing item passes (setup +0.034 ns at ss_100C_1v60, hold +0.032 ns
at ff_n40C_1v95, as in runs/018). ``ir``, ``equiv``, ``rtl`` and ``gatesim``,
which could not read the runs/018 netlist, pass: static IR drop 1.10 mV
(0.06%) on VPWR and 0.99 mV (0.05%) on VGND. ``rtl`` notes that 9 of 23,552
compare points rest on 20,000 random cycles rather than a proof.

``electrical`` fails as in runs/018, counted over every corner and both
modes: 484 pins over the slew limit at ss_100C_1v60 (worst ``wire8635/A``
3.247 ns), 78 at tt_025C_1v80, 33 at ff_n40C_1v95, and 5, 4 and 4 memory
outputs over their capacitance limit (worst ``g_lane[1]`` ``dout1[17]``
106.2 fF against 27.56 fF). The ``--only`` run of runs/018 had counted 429
pins at ss; this run counts 484 on the same layout, and the difference was
not read.

``placement`` fails on the distance to a tap, which runs/011 passed::

   fail taps: 35.42 um (at most 15), from u_blk.blocker[13]$_SDFFCE_PN0P_ at (1102.62, 503.2) to a tap; 100 cells are too far

A survey of the same layout's instances (the check's own survey file, read
row by row, with a nearest-tap distance of its own that is not the check's)
puts the cells farthest from a tap in the channel west of lane 1's memory
(x 1086 to 1112 um, y 500 to 552 um): flops of the blocker unit and repair
buffers. The rows there run from 10.12 um to 1113.66 um, where lane 1's
memory halo begins, and the tap pattern (a 27.6 um pitch, alternate rows
offset) puts the last tap of the rows at y 500.48, 503.2 and 552.16 um at
1058.92 to 1077.78 um, 35 to 55 um short of the row end. A tap at each row
end beside a memory, in the floorplan, would mend it; not done in this
session. The item is listed in ``signoff/pending``.

Own checks on the same layout
-----------------------------

The commands of the make targets, run by hand, since the make targets call
for the final stage's record:

- scan shift (``tests/scan/scan_shift.py`` on the final netlist):
  ``scan_shift: PASS, 10 chains shift correctly (289 s)``;
- four-state simulation (``tests/fourstate/run.sh``): ``FOURSTATE PASS``;
- clock report (``scripts/clock_report.py``): the figures of runs/018 again,
  FAIL at ss_100C_1v60 (3.500 ns, 0.753 ns, 24 pins over the slew limit),
  PASS at tt_025C_1v80 and ff_n40C_1v95;
- idle power (``scripts/idle_power.sh``): ``standard-cell power idle 11.097893 mW, full load 94.437933 mW``,
  ``IDLE POWER PASS ratio 0.1175`` (limit 0.15; simulation build 1,164 s).

Per clock and corner, for review row C3:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest ``clk`` sink
     - Latest ``reg_clk`` sink
     - clk to reg_clk, launch minus capture
     - reg_clk to clk, launch minus capture
   * - ss_100C_1v60
     - 3.500 ns
     - 2.962 ns
     - 0.092 to 0.177 ns
     - -0.431 to 0.184 ns
   * - tt_025C_1v80
     - 1.929 ns
     - 1.649 ns
     - 0.029 to 0.106 ns
     - -0.238 to 0.102 ns
   * - ff_n40C_1v95
     - 1.275 ns
     - 1.100 ns
     - 0.015 to 0.072 ns
     - -0.153 to 0.072 ns

The fault cases of four own checks then ran on the same netlist and
parasitics, by the commands of their make targets:

- ``tests/scan/fault.py``: ``fault: PASS, the clean netlist passes and all
  4 faults are caught (591 s)``;
- ``tests/fourstate/fault.sh``: ``FOURSTATE FAULT CAUGHT``;
- ``tests/power/fault.sh``: ``IDLE POWER FAULT CAUGHT ratio 8.5095``;
- ``tests/clock/fault.tcl``: ``clock_fault: PASS, every fault was found``.

The fault cases of the utilization, stitch and floorplan checks run on the
placed database, which did not change; the floorplan case passed in the CI
run of this session's checkout.

Rev B's script on the runs/018 layout
-------------------------------------

Rev B's script with the routing changes of ``969810c`` (the incremental
route with -allow_congestion and the flow's congestion rounds, 64 router
iterations, antenna repair with no margin and the router's congestion flag,
a route run again while violations are left, a stop on any left) was run by
hand in a scratch folder on a copy of the runs/018 final database and its
SPEF, with rev B's functional SDC made from ``eco/func_sdc.patch`` (8
threads, 38 minutes)::

   revb_start: TX input setup at slow 3.344 ns, at u_tx.tx_data_in[27]$_DFF_P_/D
   revb_start: output setup at slow 3.240 ns, at out_data[16]
   revb: band from 1018.20 to 1175.06 um on the west edge, pins span 87.04 um
   revb: 33 repeaters
   revb_placed: TX input setup at slow 2.378 ns, at u_tx.tx_data_in[2]$_DFF_P_/D
   revb_placed: TX input hold at fast 0.621 ns, at u_tx.tx_data_in[27]$_DFF_P_/D
   revb: 132 nets to reroute
   revb: round 1, 49 nets over the antenna rule, 0 route violations
   [INFO GRT-0015] Inserted 238 diodes.
   revb: round 2, 3 nets over the antenna rule, 0 route violations
   [INFO GRT-0015] Inserted 4 diodes.
   revb: round 3, 0 nets over the antenna rule, 0 route violations
   revb: 275 added, 66 moved, 0 resized, 0 removed
   revb: added or moved 341, limit 1200
   revb: no route or antenna violations left

The TX paths from the new pins are 1,091 to 1,343 um long. The ``_placed``
figures are on placement estimates for the moved nets.

Rev B's final stage (``flow/final.tcl`` and ``eco/revb_report.tcl``, as
``eco/revb.mk`` runs them, by hand on 8 threads in the same scratch folder)
then read, extracted, with rev B's constraints::

   final: slow setup WNS -0.391 ns, TNS -34.933 ns, hold WNS -0.031 ns
   final: fast setup WNS 4.196 ns, TNS 0.000 ns, hold WNS -0.095 ns
   revb_ports: tx_input_setup at slow 1.116 ns, at u_tx.tx_data_in[0]$_DFF_P_/D
   revb_ports: tx_input_hold at fast 0.747 ns, at u_tx.tx_data_in[26]$_DFF_P_/D
   revb_ports: output_setup at slow 3.316 ns, at out_data[16]
   revb_ports: output_hold at fast 0.199 ns, at out_valid
   revb_antennas: 0 nets over the antenna ratio
   revb_changes: added or moved 341, limit 1200

So rev B's own ports meet their 6.1 ns and 6.7 ns budgets (+1.116 ns of TX
input setup at ss_100C_1v60, +3.316 ns of output setup), but paths that the
change does not touch miss: setup -0.391 ns at ss_100C_1v60 on
``u_ref.update_operand[66]`` and its neighbours, hold -0.095 ns at
ff_n40C_1v95 on ``u_frame.blk_shift[3]``, where rev A's final layout had
+0.034 ns and +0.032 ns. Rev B's TX repeaters' outputs are over the slew
limit (up to 1.37 ns at ``revb_tx_repeater_3212307``). Which wires of the
untouched paths changed was not read; the detailed route of the 132 rerouted
nets and the diodes' legalization are where they can have changed. Rev B's
script has no timing repair after its route, so this layout would fail
``slack``. Its GDS, sign-off, own checks and views were not run, and the
thread count was not the flow's 12.

Rev B's port entries, tried again
---------------------------------

``signoff run signoff/revb_bind.toml --only sdc -v`` (version 1.6d) on the
runs/014 rev B database with the copy of rev B's SDC at 5.0 ns on the TX
inputs and 6.0 ns on the outputs::

   PASS  sdc          21 of 21 items passed, 661 s
           pass input_delay/func: holds at 3 corners
           pass output_delay/func: holds at 3 corners

The tool row ``revb_port_budgets`` stays.

Mutant proofs
-------------

``make mutant-proofs`` on the main checkout (RTL and tests as at
``4d88bf2``), beside the ECO runs: ``mutant-proofs: PASS``.

Not run
-------

- The committed ECO (``be8165d``'s full reroute with no antenna margin) and
  ``make signoff`` on its layout.
- The hand-off views of any layout of this record, the utilization and
  stitch fault cases, and rev B's sign-off, own checks and views.
- Why the antenna stage's detailed route broke the clock nets in its third
  iteration, and why the tap rows miss the cells west of lane 1's memory.
