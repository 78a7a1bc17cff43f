Chain loads, clock repeaters and rev B's sign-off
===================================================

This record covers the ECO run with each chain buffer taking the loads
beyond it (``e175ab6``) on the main build (RTL of ``46efdec``, route stage of
``4d88bf2`` unchanged), the cause of lane 1's ``dout1[29]`` capacitance, a
trial of clock repeaters at the tree stage in a scratch build, and rev B's
stages and sign-off on the runs/018 final layout in a scratch folder.

ECO with the chain loads spread (``e175ab6``)
---------------------------------------------

``make eco`` on the main build (12 threads). Its repair was that of
runs/020's third run, with the loads now taken by the buffer of the chain
beyond which they lie::

   eco: electrical pass 4, 91 drivers of violating nets, 1 sized up, 90 at their largest, 25 pins on clock nets, ports or macros
   eco: 90 nets split by 503 buffers
   eco: memory output g_lane[1].u_lane.u_mem.u_macro/dout1[29] buffered at its pin (1521 673) for 6 loads
   eco_repaired: slow setup WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.261 ns
   eco_repaired: fast setup WNS 4.603 ns, TNS 0.000 ns, hold WNS 0.030 ns
   eco: 670 new or resized cells
   eco: guides copied to 537 new nets, 1372 pins of changed cells joined to their nets' guides

Of the 503 chain buffers, 468 take one load, 18 take two and the rest 3 to
12, where in runs/020 the last buffer of each chain took them all. The
longest chain (``wire8879``) runs 3,668 um along its guides for a net whose
driver and loads lie within 1 mm. The repair figures are on the placement
estimates of the new nets and read as in runs/020.

The detailed route did not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 65,760
     - 6 min
   * - 10
     - 315
     - 49 min
   * - 28
     - 8
     - 88 min
   * - 35
     - 4
     - 98 min
   * - 50 to 52
     - 2 (met1 shorts)
     - 143 to 146 min
   * - 53 (stubborn tiles)
     - 2 at 90%
     - stopped after 26 min of it, 193 min in all

runs/020's third run had reached 0 in its 30th iteration and 113 minutes.
The stubborn-tile iterations of this run took 4 to 26 minutes each with two
shorts left, and the ECO's antenna rounds route again up to 64 iterations
while any violation is left, so the stage could not end within the session.
It was stopped (exit 143 after 11,603 s) before it wrote its routed database.
Where the two shorts lay was not read, because the router writes its report
only at the end.

Lane 1's ``dout1[29]``
----------------------

On runs/020's first route of the chains (``5_3_eco_routed.odb`` of
``9bbc758``) the pin stands at (1445.4, 655.2) um on the top edge of lane 1's
memory. The route stage's guides of its net run east along the pin row inside
the memory's halo on met3 to x = 1621 um, north on met2 to y = 697 um, and
back west on met3 to x = 1532 um, where the net's first load of the route
stage stood. The ECO's buffer goes to the centre of the nearest guide box
outside every memory and halo, which on this net is that far end (1521,
673), 76 um east of the pin. The route then follows the guides round the
loop, about 340 um in all, so the pin still drives 0.08 pF against 27.56 fF.
The next pins of the row (``dout1[28]``, ``dout1[30]``) have guides that leave
the halo straight above the pin. The fix is to place such a buffer in the
first row outside the halo in front of the pin and to give its input net a
straight guide to it. It is not written yet.

Clock nets over the slew limit
------------------------------

Measured on the route stage's database with its slow extraction, against the
tree stage's estimates on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Net (loads)
     - Estimated slew, wire
     - Extracted slew, wire
     - Length, estimated to routed
     - Cause
   * - ``clk_free_control10785_d011485`` (3)
     - 0.339 ns, 192 fF
     - 0.919 ns, 322 fF
     - 1,015 to 1,793 um (met1 608, met2 472)
     - the route stage's antenna repair put a diode on it and routed it
       again on met1 and met2
   * - ``g_lane[1].lane_clk_d111252`` (2)
     - 0.304 ns, 177 fF
     - 0.712 ns, 439 fF
     - 936 to 2,472 um
     - the driver stands east of lane 1's memory, its middles north and
       west of it
   * - ``clk_trunk10799`` (12 branches)
     - 0.484 ns, 219 fF
     - 0.561 ns, 252 fF
     - 1,160 to 1,472 um
     - one clkbuf_16 for 1.5 mm and 12 branch inputs, over 0.40 ns already
       on the estimate
   * - ``u_frame.start_clk_d310838`` (1)
     - 0.424 ns, 265 fF
     - 0.528 ns, 319 fF
     - 1,406 to 1,741 um
     - one middle 1.4 mm from its gate

The rule's wire (0.60 um on met3 and met4) extracts at 0.15 to 0.20 fF/um
against 0.189 fF/um in the estimate, so the layer values are not the cause.
The estimates use the straight length, and the router takes 1.0 to 1.1 times
that except round a memory (1.2 to 2.6 times) and after an antenna reroute.

Clock repeaters at the tree stage (scratch build, not adopted)
--------------------------------------------------------------

A trial of the tree stage in a scratch build (3 threads, from the main
build's ``3_3_stitch.odb``) predicted each clock net's routed load from its
pins, its straight length times 1.1 and a detour round any memory in the
way, and put a clkbuf_16 repeater where that was over 0.27 pF. It also split
driver groups across memories and held every path to eight cells. Four
repeaters went in: the clk and reg_clk trunks, the west free branch and one
frame driver.

.. list-table::
   :header-rows: 1

   * - Tree stage after repair, ss
     - clk insertion, skew
     - reg_clk insertion, skew
     - Worst clock-pin slew (estimate)
   * - Committed flow (main build)
     - 3.054 ns, 0.511 ns
     - 2.855 ns, 0.045 ns
     - 0.484 ns (trunk)
   * - Repeaters
     - 3.297 ns, 0.539 ns
     - 3.160 ns, 0.135 ns
     - 0.413 ns

The clock nets alone, routed by a probe without the signal nets and
measured with ``scripts/clock_report.tcl`` on its parasitics, read 3.286 ns,
0.546 ns and 13 pins over 0.5 ns for the committed tree, and 3.563 ns,
0.622 ns and no pin over for the repeaters. The trunk repeater adds about
0.35 ns up to the branch inputs and gives back about 0.13 ns in the sharper
edge, so slew is bought with insertion, and the repeaters' tree misses the
3.5 ns limit before any signal congestion. Its global route stopped with 13
gcell edges over on met2 after 150 rounds, at the top pin rows of lane 1's
and the RX delay memory (FLW-0023); whether the change caused that was not
established. The change is not in the repository.

With the present floorplan the clock's slew and insertion limits pull
against each other on the same long nets (the trunk, the lane 1 driver round
its memory). The clock_tree row keeps runs/018's figures.

Rev B on the runs/018 final layout
----------------------------------

Rev B's stages ran by hand with the commands of ``eco/revb.mk`` (12
threads) in a scratch folder, from the final layout of runs/018 with its
split nets renamed, the rev A layout of runs/019's sign-off run, since no
final layout of the current rev A flow exists. The scripts are those of
``0c4aa35``, unchanged since. The stages took 16 minutes (ECO), 11
(extraction and repair), 5 (final) and 18 s (GDS), and read exactly as the
4-thread run of runs/020::

   revb: round 1 antenna repair: 2 clock wires changed and written back: clk_free_tx10782_m2_l211434 clk_free_tx10782_m2_l311435
   revb: 798 clock nets keep their pins and wires
   revb_timing: slow setup WNS 0.034 ns, hold WNS 0.321 ns
   revb_timing: fast setup WNS 4.509 ns, hold WNS 0.032 ns
   revb_ports: tx_input_setup at slow 2.063 ns, at u_tx.tx_data_in[2]$_DFF_P_/D
   revb_ports: output_setup at slow 3.240 ns, at out_data[16]
   revb_changes: 137 added, 66 moved, 0 resized, 0 removed
   revb_changes: added or moved 203, limit 1200

``signoff run signoff/ebla_xmc_revb.toml -j 10`` on that folder, output in a
scratch folder, not recorded::

   PASS  equiv        6 of 6 items passed, 199 s
   FAIL  placement    3 of 4 items passed, 239 s
   FAIL  electrical   7 of 19 items passed, 339 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 434 s
   PASS  frozen       7 of 7 items passed, 491 s
   PASS  clocks       16 of 16 items passed, 581 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  rtl          7 of 7 items passed, 830 s
   PASS  lvs          11 of 11 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 2179 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ebla_xmc-revb (not signed off): 27 passed; failed: placement, electrical, record; not applicable: lock, rebuilt, levels, faults

Every check that rev B's change can reach passes: ``frozen`` (logic, clock
tree, ports, pins and their order with the 33 TX pins excepted, outline),
``equiv`` and ``rtl`` against the unchanged RTL, the bench on its netlist
(``gatesim``), timing, LVS and DRC. ``placement`` and ``electrical`` fail on
rev A's misses, carried over unchanged (the same 100 cells far from a tap
and the same 484 slew pins at ss_100C_1v60, worst ``wire8635/A`` 3.247 ns),
and now stand in ``signoff/pending`` under rev B's keys. ``record`` fails
because ``runs/signoff.csv`` has no row for rev B, since this run was not
recorded. ``lock`` was not applicable, because the scratch checkout has no
lock to compare with.

``eco/revb_checks.sh`` on the same folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``revb_changes``
     - PASS, 137 added and 66 moved, 203 against 1,200
   * - ``revb_scan_shift``
     - PASS, 10 chains shift correctly
   * - ``revb_fourstate``
     - PASS
   * - ``revb_clock_tree``
     - FAIL, rev A's frozen tree: 3.500 ns and 0.753 ns at ss_100C_1v60 with
       24 clock pins over the slew limit, 1.929 ns and 0.423 ns at tt,
       1.275 ns and 0.274 ns at ff (pending row)
   * - ``revb_idle_power``
     - PASS, 11.8% (11.161 mW idle against 94.515 mW at full load, standard
       cells at tt_025C_1v80 on rev B's typical SPEF; rev A's runs/018 layout
       read 11.098 and 94.438 mW)

The script counted ``revb_clock_tree`` as a failure outside the pending list,
because its pending row was written after the run.

Rev B's hand-off views (GDS, LEF, Liberty at the three corners, netlist,
SPEF and SDC) were written with the commands of ``make revb-handoff``.

What was not run
----------------

No final layout of the current rev A flow exists, so ``make signoff`` was
not run and ``runs/signoff.csv`` still holds runs/011. Rev A's own checks on
the layout, its idle power and its hand-off views were not run again this
time. ``make revb`` and ``make revb-signoff`` did not run as targets, because
they start from rev A's final stage, which the committed flow has not built;
their commands ran by hand as above. The ECO's new memory-output guide was
run only to its guides in a scratch session and has not been routed.
