ECO on the route stage's guides
===============================

This record covers the cause of the tap-distance failure of runs/019, probes
of the global routes that the ECO has used, the ECO that keeps the route
stage's guides (``62763f6`` to ``9bbc758``) on the main build (RTL of ``46efdec``, flow of
``a428c6e`` through global routing, route stage of ``4d88bf2`` unchanged),
rev B's repair of its clock wires and timing, and the tool row tried again.
``make mutant-proofs`` passed again on the main checkout beside these runs,
and so did ``make utilization`` and the fault cases of utilization,
stitching and the floorplan check.

Well taps moved by the ECO
--------------------------

The placement check of runs/019 found 100 cells more than 15 um from a tap,
in the channel west of lane 1's memory, and the pending row put the cause in
the floorplan. A survey of the rows there on the floorplan's database shows
otherwise: every row west of lane 1's memory has a tap 13.3 um (even rows)
or 27.1 um (odd rows) from its end at the halo (x = 1113.66 um), and the
taps are LOCKED. The same taps on the route stage's database are unchanged.
On the final database of runs/018 all 35,880 taps were PLACED and 212 of them
had moved, by up to 21.96 um (50 by more than 5 um). The tap of row 180 at
x = 1100.32 um was gone from that row and a tap of row 181 stood at
1077.78 um in it.

The ECO locked every unchanged PLACED cell around its legalization and then
set every LOCKED cell that is not a memory back to PLACED, the taps with
them. The antenna rounds' legalization after it was then free to move them.
The ECO now releases only the cells that it locked (``d8db985``).

Global routes that detour
-------------------------

In runs/018 the worst slew pin (``wire8635/A``, 3.247 ns at ss_100C_1v60)
sits on a net of 400 um half-perimeter that the route stage had routed in
464 um and the ECO's full reroute in 3,128 um, all on met1 and met2. The
same held for the next nine nets of the slew report (312 to 3,229 um before,
1,472 to 3,229 um after). Their guides were measured as the summed length of
the guide boxes longer than one gcell:

.. list-table::
   :header-rows: 1

   * - Global route
     - net8635
     - net6816
     - net8840
   * - Global route stage (``5_1_route.guide``)
     - 511
     - 311
     - 428
   * - Fresh route of the runs/018 ECO database, 150 rounds
     - 3,374
     - 2,588
     - 2,926
   * - The same, 40 rounds with ``-allow_congestion``
     - 3,374
     - 2,588
     - 2,926

Both fresh routes were probes without the constraints read (4 threads
each), so the router found no clock nets and routed them as signals. Two
probes with the constraints read, on the ECO's database and on the route
stage's, were stopped before they ended, because the next probe made them
moot. The 3,374 um guide of ``net8635`` leaves the driver at (1,069, 538)
south-west down the west channel to y = 160, runs east along the band south
of lane 1's memory to x = 1,966, north through the channel between lanes 1
and 2 to y = 987, and back west along the north side of the central channel:
once round lane 1's memory, on met1 and met2 only.

The next probe ran a copy of the ECO's front half, up to the detailed
route, with an incremental global route in place of the full one: the route
stage's guides kept for every net, ``global_route -start_incremental``
ahead of the repair, and ``-end_incremental -allow_congestion`` after it
(8 threads, and 4 for the two variants, scratch folders). The repair was line for line that of runs/018
(161 drivers of violating nets, 90 nets split, 257 new or resized cells).
The unchanged nets kept their guides (``net8635`` 511 um), but the changed
ones detoured round lane 1's memory in their turn:

.. list-table::
   :header-rows: 1

   * - Incremental route of the 471 changed nets
     - Guides of the 182 nets on split and pin buffers
     - Longest (half-perimeter)
     - Overflow
   * - 40 congestion rounds, flow's layer adjustments
     - 203,509 um for 44,176 um
     - 4,671 um (318 um)
     - 394
   * - No congestion rounds
     - 203,509 um
     - 4,671 um
     - 394
   * - 40 rounds, no layer adjustments
     - 157,161 um
     - 3,685 um (358 um)
     - 132

The incremental grid holds 1,349,657 tracks against 2,160,422 for a full
route, so the wires in place when the incremental route starts are taken
off its capacity, and round lane 1's memory nothing is left. The nets on
resized cells went the same way (``net3995`` 3,236 um, ``net8812``
3,126 um).

Cause and fix
-------------

The global routing congestion picture of the route stage (``5_1_grt.png``)
shows a band of saturated gcells along the central channel from the
blocker unit's region to the north edge of lane 1's memory and down its west
side. Every global route of the ECO so far has found no capacity there for
nets that the route stage's own routes had taken through it, and has sent
them round the memory. The detailed router, which may use the capacity that
the layer adjustments hold back, had routed them short in the route stage.

The ECO therefore no longer routes globally (``62763f6``). Every net keeps
its guides from the route stage. A new buffer's output net gets the guides
of the net on its input, along whose route it lies, and each pin of a
changed cell is joined to the nearest guide box of its net by a rectangle of
gcells on li1 to met4. A split buffer goes to the centre of the nearest guide
box of its net outside every memory and halo, and a memory output over its
capacitance limit gets a buffer at its pin. Every signal wire is then
destroyed and the detailed route starts from the guides, as the route stage
did.

First run of the ECO on the route stage's guides (``62763f6``)
------------------------------------------------------------

``make eco`` on the main build (12 threads). The repair was that of
runs/018 (90 nets split, one memory output, 257 new or resized cells)::

   eco: guides copied to 124 new nets, 546 pins of changed cells joined to their nets' guides
   eco: 87833 nets routed again in detail

The router read guide regions close to the route stage's (li1 224,202
against 223,968, met2 106,419 against 106,288) and converged like it, from
64,971 violations after the first iteration (the route stage 65,265) to 0
in its 28th, in 107 minutes (4,857,240 um of wire). Its first antenna check
found 119 nets over the rule, the repair put in 161 diodes and took the
wires of the nets round them (4,832,953 um left), and the next detailed
route went from 6,654 violations to 1,286 in six iterations, where the run
was stopped for the next fix.

The first route, extracted at the slow and fast corners in a scratch
session and timed with the functional constraints, read setup -0.449 ns at
the slow corner and hold +0.03 ns, with 240 pins over the slew limit over
both corners (worst 4.39 ns at ``wire8878/A``) and ``dout1[29]`` of lane 1's
memory still at 0.08 pF. The worst setup path runs through
``eco_split12180``, whose output drives 0.522 pF at 1.124 ns of slew. The
nets that the ECO splits are those whose driver is at its largest size and
still over a limit, and their guides in the route stage already run 1 to
4 mm round or over lane 1's memory (``net8748`` 3,771 um of guide path for
410 um of half-perimeter). The split point, the guide box nearest the
midpoint of the straight line outside the memories, had put 55 of the 90
buffers in the last tenth of the distance at one end of their net, so the
long wire stayed whole on one side.

The ECO now splits such a net by a chain of buf_8 buffers along its guides
(``997e9d1``): the guide boxes are joined where they overlap or touch, the
shortest path runs from the driver's box to the farthest load over the
limit, and a buffer goes every 300 um along it (the spacing at which rev B's
buf_8 repeaters read at most 0.323 ns, below), moved along the path to the
nearest place outside every memory and halo. On the route stage's database
``net8748`` got 12 points from 290 to 3,481 um along its 3,771 um.

Second and third runs (``997e9d1``, ``9bbc758``)
-----------------------------------------------

The second run put 396 buffers on the 90 nets, but 23 nets found no path
and fell back to one split on the straight line, because a driver resized
by the repair had its pins outside the gcells of its net's guides. It was
stopped in its detailed route. A pin outside every guide box of its net now
takes the nearest box (``9bbc758``), and the third run found a path for
every net::

   eco: 90 nets split by 503 buffers
   eco: 670 new or resized cells
   eco: guides copied to 537 new nets, 1372 pins of changed cells joined to their nets' guides
   eco_repaired: slow setup WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.261 ns
   eco_repaired: fast setup WNS 4.603 ns, TNS 0.000 ns, hold WNS 0.030 ns

Its first detailed route went from 65,623 violations to 0 in 30 iterations
and 113 minutes (12 threads). Every one of the 35,880 taps was still LOCKED
and in its place of the route stage. The first antenna check found 95 nets
over the rule and the repair put in 108 diodes. That route, extracted at the
slow and fast corners in a scratch session (the commands of the first run's
check):

.. list-table::
   :header-rows: 1

   * - First detailed route of the ECO
     - Setup WNS, ss
     - Hold WNS, ff
     - Pins over the slew limit, ss and ff together (clock pins)
     - Worst slew
     - Memory outputs over their capacitance limit
   * - One split at the straight line (``62763f6``)
     - -0.449 ns
     - +0.03 ns
     - 240 (21)
     - 4.39 ns
     - 1
   * - Chains along the guides (``9bbc758``)
     - -0.48 ns
     - +0.03 ns
     - 79 (21)
     - 2.36 ns
     - 1

The chains took the worst slew from 4.39 ns to 2.36 ns and the pins over the
limit from 240 to 79, but setup got no better. The worst path
(``u_frame.rx_delay[3]`` to ``u_sub.u_mem.addr0_q[8]``) runs through a chain
of six buf_8 buffers at 0.30 to 0.32 ns each, and the last of them,
``eco_split12414``, drives 0.549 pF at 1.114 ns of slew, because the last
buffer of a chain takes every load over the limit, some of which stand far
back along the route. Each buffer of a chain now takes the loads over the
limit that lie beyond it along the guides (``e175ab6``). In a scratch session
on the route stage's database this spread ``wire6390``'s loads over its
chain of six (three loads at 1,474 um, one each elsewhere); it has not run
as a stage. Lane 1's ``dout1[29]`` still
reads 0.08 pF with its buffer at the pin, and why was not read. The run was
stopped in its first antenna round (the detailed route at 335 violations
after four iterations), so that the work could land, and its final stage,
sign-off and own checks were not run.

Rev B: clock wires rewired by the router
----------------------------------------

Rev B's trial of runs/019 (on the runs/018 final layout) had missed setup
by 0.391 ns at ss_100C_1v60 and hold by 0.095 ns at ff_n40C_1v95 on paths
that it does not touch. Its paths were compared endpoint by endpoint with
rev A's on the same final layout, each with its own SPEF, in a scratch
folder (4 threads):

.. list-table::
   :header-rows: 1

   * - Paths
     - Data delay, rev A to rev B
     - Clock latency, rev A to rev B
     - Slack, rev A to rev B
   * - Setup, 13 worst ``u_ref`` endpoints, ss
     - equal within 5 ps (11.295 to 11.299 ns at ``update_operand[66]``)
     - capture 2.738 to 2.331 ns (-0.28 to -0.44 ns over the set)
     - +0.048 to -0.391 ns
   * - Hold, ``u_frame.blk_shift[3]``, ff
     - 0.536 to 0.536 ns
     - launch on ``reg_clk`` 0.974 to 0.828 ns
     - +0.075 to -0.095 ns

Rev A's final layout timed with rev B's constraints reads +0.034 ns and
+0.032 ns as with its own, the output sizing step had not run, and the
legalization had moved only rev B's own cells, so none of those caused it.
The clock nets had changed: 219 clock nets that rev B does not touch had
other wires than in rev A, and a connectivity survey of wire shapes, vias
and pins (a scratch script, not LVS) found 115 of them open, against none in
rev A. ``clk_branch_u_cg_ref_u_cell10790`` read 0.046 pF where rev A has
0.224 pF, its gate's clock pin cut off from the driver in the SPEF, and
``reg_clk_trunk10802`` 510 um of wire for 1,321 um. The detailed router
takes kept wires as its own and rips up nets near its markers, and the
antenna repair destroys the wires of the nets that it treats as changed,
whatever their type. Which of the two opened the 115 nets was not isolated.

The script now sets every clock wire FIXED before its route and back to
ROUTED after it, compares each clock net's pins and wire after each router
step, writes back any that differ and routes again, and stops unless all
798 clock nets keep their pins and wires (``eco/revb_wires.tcl``). Its TX
repeaters are buf_8, the first 150 um from the port buffer and the rest at
most 300 um apart (4 to a net, 132 in all), where one buf_4 at the middle of
each path had read up to 1.37 ns of slew. A repair stage of its own follows
the route: extraction in a session of its own, then sizing on the extracted
wires, hold delay cells at the endpoints, legalization of the new and
resized cells only, the changed nets routed again with the clock wires
fixed, antenna rounds and fill, and the change count against 1,200.

The changed script on the same layout (scratch folder, 4 threads; rev B's
route 32 minutes, extraction and repair 21, final stage 7): the first route
was clean with 4 nets over the antenna rule (49 in the trial), the antenna
repair took the wires of two TX clock leaves, which were written back and
routed again clean, and the repair put in one hold cell:

.. list-table::
   :header-rows: 1

   * - Rev B's constraints
     - Rev A final
     - Rev B, runs/019 trial
     - Rev B, changed script
   * - Setup WNS, ss / tt / ff (ns)
     - +0.034 / +4.134 / +4.509
     - -0.391 / +3.286 / +4.196
     - +0.034 / +3.884 / +4.509
   * - Hold WNS, ss / tt / ff (ns)
     - +0.321 / +0.108 / +0.032
     - -0.031 / -0.079 / -0.095
     - +0.321 / +0.108 / +0.032
   * - TX input setup at ss against 6.1 ns / hold at ff
     -
     - +1.116 / +0.747
     - +2.063 / +0.694
   * - Output setup at ss against 6.7 ns / hold at ff
     -
     - +3.316 / +0.199
     - +3.240 / +0.233
   * - Worst slew on the TX chains
     -
     - 1.727 ns
     - 0.323 ns
   * - Clock nets rewired / open (survey)
     - 
     - 219 / 115
     - 0 / 0
   * - Added or moved (limit 1,200)
     -
     - 341
     - 203 (132 repeaters, 4 diodes, 1 hold cell, 66 moved)

Rev A's own slew and capacitance misses (429 pins and 5 at that layout's
timing) stay as they were. The router still rewired 148 untouched signal
nets, and the repair took up the one hold endpoint that this pushed under its
margin. A first run of the changed script crashed in the wire decoder while
setting the clock wires back, most likely on a clock net left without a
wire; the check that writes wires back came after it. The stages were run by
hand with the environment of ``eco/revb.mk`` (``make -n`` only for the
targets), and LVS, DRC, GDS, the hand-off views, rev B's own checks and its
sign-off were not run on this layout. The SPEF of the runs/018 layout, whose
split nets share their buffers' names, gives over a thousand STA-1652
warnings when read, for rev A's figures and rev B's alike.

Tool row tried again
--------------------

``signoff run signoff/revb_bind.toml --only sdc -v`` (version 1.6d, scratch
clone) with the copy of rev B's SDC at 5.0 ns on the TX inputs and 6.0 ns on
the outputs::

   PASS  sdc          21 of 21 items passed, 421 s
           pass input_delay/func: holds at 3 corners
           pass output_delay/func: holds at 3 corners

The row ``revb_port_budgets`` stays.
