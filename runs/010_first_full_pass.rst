First full pass: detailed routing, ECO, GDS and sign-off
========================================================

Two passes took the RTL of ``46efdec`` from global routing to GDS and a full
``signoff run``. Stage times are wall-clock on this machine, with 8 threads
for the flow stages and 12 for detailed routing and the ECO stage.

Pass 1: the tree of runs/008
----------------------------

Flow of ``b20e5dc``, from the cached global route of runs/008
(``make route``, ``make final FINAL_FROM=route``, ``make gds``)::

   route: done in 5084 s
   [INFO ANT-0002] Found 382 net violations.     (after the first detailed route)
   [INFO ANT-0002] Found 22 net violations.      (after antenna round 1, 1,472 diodes)
   [INFO ANT-0002] Found 1 net violations.       (after round 2, 69 diodes)
   [INFO ANT-0002] Found 0 net violations.       (after round 3, 1 diode)
   final: slow setup WNS -0.108 ns, TNS -0.124 ns, hold WNS 0.022 ns
   final: fast setup WNS 4.219 ns, TNS 0.000 ns, hold WNS -0.039 ns

The first detailed route took 12 minutes and ended with no violation. Each
antenna round reran the router's first passes, about 20 minutes a round, and
round 2 ended with three met1 and met2 shorts at x = 1013 um, y = 256 um, west
of the southern lane memory. ``signoff run -j 3`` on this layout (not
recorded) failed ``structure`` (AXI response bit 0 constant, address bits 1:0
unread, both by the interface description), ``slack`` (the figures above, and
hold -0.015 ns at tt_025C_1v80 on a lane memory's ``din0`` pins, whose clock
came 0.44 ns after the registers' through two leaf delay cells),
``electrical`` (154 pins over the 0.5 ns slew limit at the slow corner, worst
1.12 ns at the inputs of the free clk tree's leaf buffers, and a lane memory's
``dout1[24]`` at 55.3 fF against its 27.6 fF limit) and ``clocks`` (five port
registers more than 0.5 ns from the mean arrival, worst 0.711 ns). ``drc``,
``lvs``, ``routing``, ``antenna``, ``gatesim``, ``equiv``, ``rtl``, ``ir`` and
``power`` passed. That run took 28 minutes on 3 cores.

Pass 2: the tree of runs/009 and the ECO stage
----------------------------------------------

Flow of ``4d76ea8`` (tree of ``cbbd071``), from the stitched database::

   cts_tree: done in 185 s
   cts: slow setup WNS 0.161 ns, TNS 0.000 ns, hold WNS 0.233 ns
   cts: fast setup WNS 4.560 ns, TNS 0.000 ns, hold WNS 0.021 ns
   cts: done in 82 s
   grt: overflow 0, limit 0
   grt: slow setup WNS 0.081 ns, TNS 0.000 ns, hold WNS 0.214 ns
   grt: fast setup WNS 4.234 ns, TNS 0.000 ns, hold WNS 0.030 ns
   grt: 124027 cells, 819340 um2, utilization 52.10%
   grt: done in 1096 s
   [INFO ANT-0002] Found 339 net violations.     (1,342 diodes)
   [INFO ANT-0002] Found 9 net violations.       (31 diodes)
   [INFO ANT-0002] Found 0 net violations.
   route: done in 3108 s                         (no router violation left)
   eco: slow setup WNS -0.180 ns, TNS -0.688 ns, hold WNS 0.093 ns
   eco: fast setup WNS 4.467 ns, TNS 0.000 ns, hold WNS -0.054 ns
   eco: typ setup WNS 4.065 ns, hold WNS -0.043 ns
   [INFO RSZ-0034] Found 318 slew violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   eco: clock net clknet_3_1_0_clk_free10789 split, 6 of 12 loads on a copy of clkbuf_3_1_0_clk_free10789
   (and five more clock nets)
   [INFO RSZ-0039] Resized 231 instances.
   [INFO RSZ-0038] Inserted 38 buffers in 118 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco_repaired: slow setup WNS 0.317 ns, TNS 0.000 ns, hold WNS 0.288 ns
   eco: 324 new or resized cells
   eco: 827 nets to reroute
   eco: done in 1539 s                           (no router violation, no antenna left)
   final: slow setup WNS -0.260 ns, TNS -10.744 ns, hold WNS 0.052 ns
   final: fast setup WNS 4.465 ns, TNS 0.000 ns, hold WNS -0.067 ns
   final: done in 101 s
   gds: done in 10 s

The "eco" lines are the routed database before repair, timed on its own
extraction at three corners. Two ECO attempts failed and were changed:

- Extracting in the ECO session itself left wires that the router refused
  (``DRT-1010 Unsupported non-orthogonal wire``). Extraction now runs in a
  session of its own (``flow/eco_extract.tcl``).
- The first clock-net split put the copy of the driver at the moved loads. On
  ``clknet_4_11__leaf_u_frame.start_clk``, whose driver stands 600 um from its
  sinks, the moved half then arrived up to 1.1 ns before the half left behind,
  and the final layout read -1.129 ns of hold at the slow corner. The copy now
  stands beside its driver.

The ECO does not converge. After repair it estimated +0.317 ns of setup slack,
but the extracted layout reads -0.260 ns, 0.08 ns worse than before the ECO,
and new electrical misses: ``wire11881``, a buf_1 that repair put on a 430 um
wire, drives 185.9 fF and leaves a 3.4 ns edge at ``wire9665/A``.

Two probes on the routed database of this pass, each in its own session with
the extracted parasitics of slow and fast, found the cause::

   probe_spef: slow setup WNS -0.180 ns, TNS -0.688 ns, hold WNS 0.093 ns
   probe_after_start_incremental: slow setup WNS -0.180 ns, TNS -0.688 ns, hold WNS 0.093 ns
   probe_after_repair_design: slow setup WNS -0.087 ns, TNS -0.128 ns, hold WNS 0.093 ns

   probe_spef: slow setup WNS -0.180 ns, TNS -0.688 ns, hold WNS 0.093 ns
   probe_after_split: slow setup WNS 0.454 ns, TNS 0.000 ns, hold WNS -0.174 ns
   probe_after_repair_design: slow setup WNS 0.317 ns, TNS 0.000 ns, hold WNS -0.174 ns

The incremental global route keeps the extracted parasitics. After
``repair_design`` the timer, which then mixes extracted and estimated wires,
reads -0.087 ns. The split of the six clock nets, timed on estimates while
every other net keeps its extracted values, moves the estimated clock
arrivals by up to 0.6 ns, so that ``repair_timing`` found no setup violation
(RSZ-0098) and the setup misses went unrepaired.

A trial ECO without the split (the same stage with ``split_slow_clock_nets``
left out, run in a second checkout and not adopted) repaired setup and hold on
its estimates, and the extracted layout came out far worse::

   eco_repaired: slow setup WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.288 ns
   eco: done in 1632 s
   final: slow setup WNS -0.948 ns, TNS -495.213 ns, hold WNS 0.275 ns
   final: fast setup WNS 4.467 ns, TNS 0.000 ns, hold WNS 0.016 ns

So the new and resized cells of a repair are sized on estimated wires that
routing makes much longer, with or without the split. The next ECO must time
its candidates on extracted wires: a round of repair, routing and extraction
repeated until the extracted figures close, with the clock split in a round
of its own.

Sign-off of pass 2
------------------

``signoff run signoff/ebla_xmc.toml -j 10 --record`` ran twice on this
layout: at ``4d76ea8`` (``drc`` done at 1263 s; verdict FAIL, since the
pending list did not yet hold the rows), and at ``1d66f2e`` with the rows in
place (``drc`` done at 1339 s, about 23 minutes)::

   OPEN  electrical   9 of 19 items passed, 208 s
   OPEN  slack        31 of 36 items passed, 214 s
   OPEN  clocks       14 of 16 items passed, 351 s
   PASS  lvs          11 of 11 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1339 s
   SIGNOFF OPEN ebla_xmc (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The IR check read 1.10 mV (0.06%) on VPWR and 0.99 mV (0.05%) on VGND, fed
at every met5 strap. The open checks, each with its row in
``signoff/pending``:

- ``slack``: setup -0.260 ns at ss_100C_1v60 (152 endpoints, -10.74 ns in all,
  ``u_frame.frame_busy`` to ``u_ref.line[880]``); hold -0.067 ns at
  ff_n40C_1v95 (6 endpoints) and -0.070 ns at tt_025C_1v80 (2 endpoints),
  ``u_frame.nco_freq[12]`` to ``u_frame.win_write_q/SCD``.
- ``electrical``: 36 pins over the slew limit at the slow corner (worst
  3.408 ns at ``wire9665/A``), 2 outputs over their capacitance limit.
- ``clocks``: 60 of 7,634 clock sinks over the 150 ps edge at tt_025C_1v80
  (worst 333.6 ps at ``u_regs.sticky[0]/CLK``). Port registers are now within
  0.5 ns of the mean arrival.

Passed: lock, design, size, bench, structure, crossings, equiv, coverage,
placement, grid, antenna, macros, parasitics, corners, gatesim, mutants,
exceptions, constrained, sdc, power (119.9 mW), routing, ir, rtl, lvs, drc,
goals.

Own checks (``scripts/own_checks.sh``) on the final layout:

- clock report with extracted parasitics: insertion 5.015 ns and skew
  1.198 ns at ss_100C_1v60, 13 clock pins over 0.5 ns (largest 0.832 ns);
  2.866 ns and 0.726 ns at tt_025C_1v80; 1.858 ns and 0.461 ns at
  ff_n40C_1v95. The placement estimates of the same tree read 4.29 ns: routed
  clock wires are slower than the estimates by about 0.7 ns.
- idle power: 10.95 over 98.51 mW, 11.1%, at tt_025C_1v80 with the typical
  SPEF and the 12.207 ns clock.
- scan shift: all ten chains shift on the final netlist (106 s). Its first run
  in the script failed to start: iverilog runs in the work folder and missed
  the relative netlist path, fixed in ``1d66f2e``.
- four-state simulation, utilization (44.99%) and every fault case pass.

The second run of ``scripts/own_checks.sh`` ended with ``own: every check
passed or is pending``.
