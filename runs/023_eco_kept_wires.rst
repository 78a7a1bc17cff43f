ECO on the route stage's wires, with its own antenna repair
===========================================================

This record covers the ECO that keeps the route stage's wires on every net
that it does not change (``d1db305``), the trials on the way to it, and the
final layout, sign-off run and own checks that followed on the main build
(RTL of ``46efdec``, route stage of ``4d88bf2`` unchanged, 12 threads for
the ECO). Every ECO run below is ``flow/eco.tcl`` run by hand in a scratch
folder beside the main build, reading the main build's route database and
its extracted parasitics; the last one was adopted as the main build's ECO
stage (below).

Why the full reroute failed in one spot
---------------------------------------

The ECO of runs/022 took out every signal wire and routed the whole block
again from the route stage's guides. Its first route left 16 violations
after 24 iterations, all in one spot at x = 820 to 841 um, y = 500 to
526 um. A comparison of the route stage's database with that first route
found the same 125 cells in the spot, none new, resized or moved (688 cells
in the 100 um square round it, one of them a new split buffer), while the
route stage itself had ended that spot clean in its 23rd iteration. So the
spot is one where the router finds a clean solution only sometimes, and any
change round it (every net routed again, diodes, cells spread) lost it.
Pins per 10 um bin over the die put the spot's bins at 16 to 32 pins,
against a 99th percentile of 36 and a maximum of 59, so the spot is not
crowded by pins.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial (12 threads, scratch folder)
     - What it changed
     - Result
   * - ``incr``: ECO with every unchanged wire kept
     - the wires of the 884 nets on changed cells taken out, every other
       net keeps its route stage wire; antennas by ``repair_antennas``
       after the route, as before
     - first route clean in its 11th iteration (about 13 minutes); round 1
       (97 antenna nets, 110 diodes) 5,734 violations down to 22 after 16
       iterations, 21 of them in the 50 um square at x = 800, y = 500 um;
       round 2 (16 nets routed again, 6 diodes) 744 down to 179 after 8
       iterations, stopped
   * - ``e1a``: ``repair_antennas`` on that clean first route, in a
       session of its own
     - read only
     - 97 nets, 100 pins, 110 diodes; it took out the wires of all 97 nets
       and routed them globally again, with GRT-0273 (rule taken off) on
       four clock nets; diodes at (824.3, 500.5) um for ``net5817`` and at
       x = 865 to 903 um for ``net4985``, in and beside the spot
   * - ``e1b``: the ECO's own diodes on that route, wires kept, in a
       session of its own
     - 100 diodes, no wire taken out
     - DRT-0206 on 97 nets, 94 of them clock nets; only 6 of the 97 had a
       diode. Violations stayed at 1,153 from the first iteration on. The
       antenna stage of runs/019 had broken 91 clock nets the same way, so
       routing stays in the ECO's own session
   * - ``incr2``: diodes for the route stage's antenna pins before the
       first route
     - check_antennas on the route stage's wires (92 nets, 97 pins), 101
       diodes legalized with the ECO's cells, their nets routed with the
       changed ones (967 nets)
     - first route clean in its 12th iteration; round 1 (26 nets, 26
       diodes) 293 down to 0; rounds 2 and 3 put a diode at the same six
       pins again, each over the rule on met1 alone (side-area ratios of
       464 to 1,005 against 400); stopped
   * - ``incr3``: as ``incr2``, and a pin over the rule again gets its
       net's guides lifted
     - a pin that already had a diode: its net's guides on the violating
       layer and below are moved to the two layers above, except one gcell
       at each pin
     - clean, see below

First layout of the ECO on kept wires (``d1db305``)
----------------------------------------------------

``incr3`` is ``flow/eco.tcl`` of ``d1db305`` byte for byte, on the main
build's route stage database and parasitics at 12 threads. It ended clean in
38 minutes::

   eco: 92 nets of the route stage over the antenna rule, 97 pins
   eco: 90 nets split by 503 buffers
   eco: 101 diodes for the route stage's antenna pins
   eco: 771 new or resized cells
   eco: 967 nets on changed cells routed again in detail, every other net keeps its wire
   first route       10062 3229 2931 359 182 147 110 95 95 12 11 11 0
   eco: round 1, 26 nets over the antenna rule, 0 route violations
   eco: round 1, 17 diodes, guides of 9 nets lifted, 26 nets routed again
   round 1 route     282 45 29 0
   eco: round 2, 2 nets over the antenna rule, 0 route violations
   eco: round 2, 1 diodes, guides of 1 nets lifted, 2 nets routed again
   round 2 route     46 22 13 0
   eco: round 3, 0 nets over the antenna rule, 0 route violations
   eco: no route or antenna violations left

Its outputs were copied into the main build and the stage's record written
with the key that ``scripts/stage.sh`` computes from the same inputs and
command (a copy of the script that writes the record instead of running the
stage; the ECO log ends with the line that says so). ``make final gds`` then
ran as usual (final 131 s, GDS 11 s). The final stage's own timing::

   final: slow setup WNS -0.344 ns, TNS -6.318 ns, hold WNS 0.227 ns
   final: fast setup WNS 4.781 ns, TNS 0.000 ns, hold WNS -0.025 ns

against +0.055 ns and +0.030 ns that the repair had estimated, with 29 pins
over the slew limit at the slow corner (worst ``_071575_/A1`` 1.98 ns, then
the inputs of split buffers at 0.5 to 1.06 ns and two lane 1 clock middles
at 0.67 and 0.70 ns).

The sign-off command on that layout (``signoff run signoff/ebla_xmc.toml -j
8 --record``, main build) found:

* ``routing`` and ``parasitics``: 113 clock nets open, each with the trunk
  rule, for example ``clk_trunk10799`` (``clk_root_buffer10800/X`` on li1
  does not reach ``clk_branch_u_blk_u_cg_frame_u_cell_buffer10792/A``), and
  294 Min_Area violations on met3 and met4, all on clock nets. A probe of
  the wires showed that the ECO's router had reworked the kept wires of 143
  of the 202 nets with a non-default rule (``clk_trunk10799`` from 262 wire
  entries to 327) though none of them was taken out. Clock nets had also
  broken the router's connectivity check in the sessions of their own on a
  routed database (94 in ``e1b`` above, 91 in runs/019); whether they are
  the same nets was not checked. The ECO now takes out the wires
  of every net with a non-default rule too, so that its own session routes
  them from their guides, as the full routes of runs/018 did, whose
  ``routing`` check passed.
* ``slack``: setup -0.344 ns at ss_100C_1v60 (``u_frame.rx_delay[3]`` to
  ``u_sub.u_mem.addr0_q[8]``, 93 endpoints, -6.318 ns in all) and hold
  -0.025 ns at ff_n40C_1v95 in both modes (``u_frame.win_rdata[20]`` to
  ``u_regs.s_axil_rdata[20]``, 3 endpoints), as the final stage had read.
  The ECO now repairs in two passes, the second on the extraction of the
  first pass's route.
* ``clocks``: one port register of ``clk`` 0.727 ns from the mean arrival
  (``g_lane[1].u_lane.u_mem.csb0_q``), on a tree with open nets.
* ``placement`` passed its tap item, so the pending row written for the
  taps that an earlier ECO had moved is removed.

The ECO of two passes, with every trunk-rule net routed again
-------------------------------------------------------------

``incr4`` is the committed ``flow/eco.tcl`` and ``flow/eco_extract.tcl``
(byte for byte) on the same inputs at 12 threads: the wires of every net
with a non-default rule are taken out with those of the changed cells, and
after its route the first pass writes its database, a session of its own
extracts it at the three corners, and the second pass repairs on those
parasitics and routes its changes in the same session. It ran 63 minutes
(22:06 to 23:09 UTC, with one earlier start lost to a missing link in the
scratch folder and one stopped because a loop of the guide copy reused the
pass variable)::

   eco: pass 1, 1177 nets on changed cells routed again in detail, every other net keeps its wire
   first route       10112 2137 1892 404 228 183 113 94 94 8 7 7 2 2 2 2 1 1 1 0
   eco: pass 1 round 1, 15 nets over the antenna rule, 0 route violations
   eco: round 1, 8 diodes, guides of 7 nets lifted, 15 nets routed again
   round route       90 12 2 0
   eco: pass 1 round 2, 1 nets over the antenna rule, 0 route violations
   eco: round 2, 0 diodes, guides of 1 nets lifted, 1 nets routed again
   round route       2 0
   eco: pass 1 round 3, 0 nets over the antenna rule, 0 route violations
   eco_pass2: slow setup WNS -0.325 ns, TNS -0.383 ns, hold WNS 0.255 ns
   eco_pass2: fast setup WNS 4.825 ns, TNS 0.000 ns, hold WNS 0.031 ns
   eco: electrical pass 3, 7 drivers of violating nets, 0 sized up, 7 at their largest, 24 pins on clock nets, ports or macros
   eco: 7 nets split by 27 buffers
   eco_pass2_repaired: slow setup WNS 0.082 ns, TNS 0.000 ns, hold WNS 0.255 ns
   eco_pass2_repaired: fast setup WNS 4.825 ns, TNS 0.000 ns, hold WNS 0.031 ns
   eco: pass 2, 61 nets on changed cells routed again in detail, every other net keeps its wire
   first route       549 73 80 47 47 0
   eco: pass 2 round 1, 1 nets over the antenna rule, 0 route violations
   round route       21 0
   eco: pass 2 round 2, 0 nets over the antenna rule, 0 route violations
   eco: no route or antenna violations left

The first pass's extraction read setup -0.325 ns but a total of only
-0.383 ns, against -6.318 ns for the layout of ``d1db305``, and the
second pass's sizing for slew took it to -0.025 ns before its timing
repair. Its outputs were adopted into the main build as before, and ``make
final gds`` ran (final 2 min 30 s)::

   final: slow setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.255 ns
   final: fast setup WNS 4.825 ns, TNS 0.000 ns, hold WNS 0.031 ns

Recorded sign-off run
---------------------

``signoff run signoff/ebla_xmc.toml -j 9 --record`` on the main build after
``make handoff``, 26 minutes at 9 jobs, which wrote ``runs/signoff.csv``::

   PASS  placement    4 of 4 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 237 s
   OPEN  electrical   15 of 19 items passed, 238 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  clocks       16 of 16 items passed, 344 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  ir           2 of 2 items passed, 475 s
   PASS  rtl          7 of 7 items passed, 520 s
   PASS  lvs          11 of 11 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1531 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ebla_xmc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, bench, structure, crossings, equiv,
coverage, grid, antenna, macros, corners, exceptions, constrained, sdc,
gatesim, power, mutants, goals) passed as well. Worst paths from its timing
reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - +0.020 ns, ``u_frame.unit_cycle[3]`` to ``u_ref.update_operand[70]``
     - +0.236 ns
   * - func, tt_025C_1v80
     - +4.560 ns
     - +0.098 ns
   * - func, ff_n40C_1v95
     - +4.825 ns
     - +0.031 ns, ``g_lane[2].u_lane.word_d[1][49]`` to ``word_d[1][81]``
   * - shift, each corner
     - at least +22.735 ns
     - the same as func

``electrical`` fails slew at ss_100C_1v60 (30 pins over, worst
``clk_free_control10785_middle11487/A`` 0.925 ns) and tt_025C_1v80 (6), in
both modes; ff_n40C_1v95 and every capacitance item pass. Among the pins
over at ss are three middles of the free control tree (0.91 to
0.93 ns, and the diode on their net), the lane 1 driver's output and two of
its middles (0.68 to 0.70 ns) and the inputs of the trunk's branch buffers
(0.56 ns); the worst signal pins are the inputs of split buffers that the
second pass added on placement estimates (``eco_split12702/A`` 0.839 ns,
``eco_split12710/A`` 0.759 ns). The pending row names them.

Own checks on the final layout
------------------------------

Run one after the other on the main build after the sign-off run, then
the fault cases of the clock report, scan shift, four-state and idle-power
checks (``make check-clock-fault``, ``check-scan-shift-fault``,
``fourstate-fault``, ``idle-power-fault``), each of which exited 0, that is,
each check failed on its bad input. ``make mutant-proofs`` was not run, the
RTL and tests being unchanged since ``4d88bf2``, where it passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - FAIL: insertion 3.684 ns and skew 0.896 ns at ss_100C_1v60 with 24
       clock pins over the slew limit (largest 0.925 ns), 6 to 8 stages;
       tt 2.034 ns and 0.509 ns with 4 pins over (0.619 ns); ff 1.342 ns and
       0.330 ns, PASS; ``reg_clk`` 2.954 ns and 0.065 ns at ss
   * - ``make scan-shift``
     - PASS, 10 chains (765, 764 x 8 on ``clk``, 757 on ``reg_clk``) shift
       correctly (232 s)
   * - ``make fourstate``
     - PASS
   * - ``make idle-power``
     - PASS, 11.26 mW idle against 94.75 mW at full load (11.9%, limit 15%)

The clock is worse than runs/018's 3.500 ns and 0.753 ns; the cause was
not analysed. One difference is that runs/018's ECO routed every net again,
while here the rule nets are routed again from the route stage's guides
beside kept signal wires and the leaf nets keep the route stage's wires.

Rev B
-----

``make revb`` started after rev A's final stage, at ``REVB_THREADS`` = 4.
Its ECO stage counted 140 added and 66 moved, 206 against 1,200::

   revb_placed: 132 added, 66 moved, 0 resized, 0 removed
   revb: 140 added, 66 moved, 0 resized, 0 removed
   revb: added or moved 206, limit 1200

Its repair, final and GDS stages followed (the whole target 47 minutes, to
00:00 UTC)::

   revb_repair: 0 new or resized cells
   revb_timing: slow setup WNS 0.020 ns, hold WNS 0.268 ns
   revb_timing: typ setup WNS 3.857 ns, hold WNS 0.102 ns
   revb_timing: fast setup WNS 4.516 ns, hold WNS 0.031 ns
   revb_ports: tx_input_setup at slow 2.019 ns, at u_tx.tx_data_in[10]$_DFF_P_/D
   revb_ports: tx_input_hold at fast 0.711 ns, at u_tx.tx_data_in[27]$_DFF_P_/D
   revb_ports: output_setup at slow 3.318 ns, at out_data[16]
   revb_ports: output_hold at fast 0.221 ns, at out_valid
   revb_antennas: 0 nets over the antenna ratio
   revb_changes: added or moved 206, limit 1200

The TX input and output figures are slack against rev B's own 6.1 ns and
6.7 ns, from ``eco/revb_report.tcl``. Its sign-off run (``make revb-signoff
SIGNOFF_FLAGS=--record``, 6 jobs, 2,086 s to its drc check) says::

   OPEN  electrical   15 of 19 items passed, 354 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  frozen       7 of 7 items passed, 471 s
   PASS  clocks       16 of 16 items passed, 553 s
   PASS  lvs          11 of 11 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 2086 s
   SIGNOFF OPEN ebla_xmc-revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

``electrical`` is rev A's 30 and 6 slew pins, carried over unchanged. Rev
B's own checks (``eco/revb_checks.sh``) were still running when this was
written.
