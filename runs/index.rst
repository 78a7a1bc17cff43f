Ebla-XMC runs
=============

One row for each run that decided something. Slack is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, in ns. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Synthesis, LANES = 3, 4, 5
     - d497074
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 476,137 (LANES = 3)
     - 001_size_trials
   * - Placement, LANES = 3, 4, 5
     - snapshot before d497074
     - detailed placement
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - see record
     - 002_lanes_placement
   * - Place stage, first attempt
     - d497074 + earlier flow
     - failed at repair (EST-0104)
     - 
     - 
     - 
     - 
     - 
     - 
     - 003_placed_lanes3
   * - Placement, LANES = 3
     - bed6089
     - detailed placement
     - +0.030
     - 0.000
     - +0.029
     - not routed
     - not routed
     - 732,610
     - 003_placed_lanes3
   * - Clock tree, stock structure and hub trials, placed database of bed6089
     - 195418d
     - clock tree (no repair)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 004_clock_tree
   * - Tree and repair at density 0.50
     - 195418d
     - clock tree and repair; global route stopped
     - +0.075
     - 0.000
     - -0.002
     - not cleared after 22 extra iterations
     - not routed
     - 769,284
     - 005_placement_density
   * - Placement at density 0.35 (``VARIANT=d35``)
     - 2fa6a73
     - detailed placement
     - +0.150
     - 0.000
     - +0.027
     - 16 (global placement, trend only)
     - not routed
     - 750,610
     - 005_placement_density
   * - Tree and repair at density 0.35
     - 2fa6a73
     - clock tree and repair
     - +0.434
     - 0.000
     - +0.027
     - not routed
     - not routed
     - 783,692
     - 004_clock_tree
   * - Global routing at density 0.35
     - 2fa6a73 + adjustments 0.35/0.30/0.15/0.10
     - global route and repair; stopped in antenna repair
     - -1.338 (before repair)
     - -15.038 (before repair)
     - -0.274 (before repair)
     - 991 after 10 iterations (1,524 after 40)
     - 
     - 783,692 before repair
     - 006_global_route
   * - Tree and global route at density 0.30, hub east (``VARIANT=d30``)
     - 2fa6a73 RTL, flow of ea911dc
     - global route (stage run on its own)
     - -0.463 (before repair)
     - -2.448 (before repair)
     - -0.053 (before repair)
     - 16 after 10 iterations
     - 
     - 800,791
     - 007_density_030
   * - Global routing of the idle-power RTL
     - 46efdec RTL, flow of d7b30b8
     - global route and repair
     - +0.004
     - 0.000
     - +0.031
     - 0 after 18 iterations
     - not routed
     - 822,993
     - 008_global_route_46efdec
   * - Tree trials: memories off the roots, register root buffer, ladder
     - 46efdec RTL, tree of cbbd071
     - tree and its repair
     - +0.161
     - 0.000
     - +0.021
     - not routed
     - not routed
     - 804,348
     - 009_clock_tree_memories
   * - First full pass 1, tree of runs/008
     - 46efdec RTL, flow of b20e5dc
     - final views, GDS, sign-off without record
     - -0.108
     - -0.124
     - -0.039
     - 0
     - 3 shorts from the router; sign-off drc passes
     - see record
     - 010_first_full_pass
   * - First full pass 2, tree of runs/009, ECO stage
     - 46efdec RTL, flow of 4d76ea8
     - final views, GDS, hand-off, recorded sign-off
     - -0.260
     - -10.744
     - -0.067 (ff), -0.070 (tt)
     - 0
     - 0 from the router; sign-off drc and lvs pass
     - 824,548 after ECO repair
     - 010_first_full_pass
   * - Trial: clock nets on met3 and met4, tree of runs/009
     - 46efdec RTL, flow of 27dcff6 with the clock layers changed
     - first detailed route, extracted; stopped in the antenna round
     - -0.275
     - -2.283
     - -0.043
     - 0
     - 0 after the first detailed route
     - 819,032 at global route
     - 011_clean_run_eco_sizing
   * - Clean-checkout make signoff, ECO by sizing
     - 46efdec RTL, flow of 9631e77, pending list of c4dac82
     - final views, GDS, hand-off, recorded sign-off, own checks
     - +0.026
     - 0.000
     - +0.017
     - 0
     - 0 from the router; sign-off drc and lvs pass
     - 823,295 after ECO repair
     - 011_clean_run_eco_sizing
   * - Unit regions, held memory registers, place stage
     - 46efdec RTL, flow of 61de60e
     - failed in placement (DPL-0033, resized held registers)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - 012_regions_and_clock_distribution
   * - Tree trials of the flow's own clock distribution, global placement
     - 46efdec RTL, flow of e0ed7dc to fcb8c6d
     - tree stage, on global placement
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - see record
     - 012_regions_and_clock_distribution
   * - Clean build with unit regions and the own clock distribution
     - 46efdec RTL, flow of fcb8c6d
     - tree and its repair; global route stopped, not converging
     - +0.358
     - 0.000
     - +0.030 (ff)
     - not converged
     - not routed
     - 801,909 after the tree's repair
     - 012_regions_and_clock_distribution
   * - Short global routes of three placements
     - 46efdec RTL, flows of fcb8c6d and ae2993f
     - three-iteration global route on global placement
     - 
     - 
     - 
     - 9,338; 10,990; 2,601
     - not routed
     - 
     - 012_regions_and_clock_distribution
   * - Mutant proofs
     - 46efdec RTL
     - proofs and negative controls
     - 
     - 
     - 
     - 
     - 
     - 
     - 013_mutant_proofs
   * - Rev B trial on the flow of runs/011
     - 46efdec RTL, flow of 8584ad3 in a fresh clone, eco of this record
     - rev B final views, GDS and sign-off (SIGNOFF FAIL on rev A's clocks
       and electrical, and on the unrecorded run)
     - see record
     - see record
     - see record
     - 0
     - 0 from the router
     - 445 instances added or moved
     - 014_revb_trial
   * - Placement without the register block region, tree with two delay
       cells at most on a path
     - 46efdec RTL, flow of 878a981
     - tree and its repair; global route not converging after 40 iterations, stopped
     - +0.403
     - 0.000
     - +0.032 (ff)
     - no result
     - not routed
     - 791,503 after the tree's repair
     - 012_regions_and_clock_distribution
   * - Register block beside the TX column, trunk rule on 42 nets, global
       route adjustments 0.25, 0.25, 0.05 and 0.05
     - 46efdec RTL, flow of 35c13fa
     - global route converged; detailed route stopped unfinished
     - +0.001 (global route)
     - 0.000
     - -0.004 (ff, global route)
     - 0
     - 599 in iteration 13, stopped
     - 809,747 after the global route's repair
     - 015_register_block_region
   * - runs/015's global route, first detailed route allowed 64 iterations
     - 46efdec RTL, flow of 35c13fa
     - detailed route stopped in iteration 14
     - +0.001 (global route)
     - 0.000
     - -0.004 (ff, global route)
     - 0
     - 573 in iteration 13, stopped
     - 809,747 after the global route's repair
     - 016_tx_column
   * - The same, diagnostic copy stopped after iteration 8, final stage
       without ECO
     - 46efdec RTL, flow of 35c13fa in a scratch copy
     - final views of an unfinished route
     - -0.726 (extracted, no ECO)
     - -50.382
     - -0.003 (ff)
     - 0
     - 1,989 left open
     - n/a
     - 016_tx_column
   * - TX column 420 um wide
     - 46efdec RTL, flow of 060c74c
     - first detailed route clean; the route after the antenna diodes
       stopped at 5,446 violations
     - -0.503 (first route extracted in a scratch copy, no ECO); +0.001
       (global route)
     - -64.598
     - -0.010 (ff, same extraction); +0.033 (global route)
     - 0, no extra iterations
     - 0 after the first route
     - 808,958 after the global route's repair
     - 016_tx_column
   * - The same, global route stage routing again and repairing antennas
     - 46efdec RTL, flow of 9635938
     - global route; detailed route not run
     - +0.074 (global route)
     - 0.000
     - -0.008 (ff, global route)
     - 0
     - not routed
     - 812,757 after the diodes
     - 016_tx_column
   * - The same, routed to the end; ECO stopped, final stage without it
     - 46efdec RTL, flow of 9635938
     - detailed route clean after three antenna rounds; ECO stopped at 8,139
       violations; final layout without the ECO
     - -0.322 (extracted, no ECO)
     - -19.155
     - -0.007 (ff)
     - 0
     - 0 after the route stage
     - about 813,000 (grt's 812,757 and 243 diodes, no fill)
     - 017_clock_rule_and_eco
   * - Trunk rule on every clock net above the leaves, scratch build
     - 46efdec RTL, flow of this record's commit
     - first detailed route clean; final stage on it in a scratch copy (no
       antenna rounds, no ECO)
     - -0.393 (extracted, no ECO); +0.015 (global route)
     - -5.810
     - -0.075 (ff, same extraction); -0.067 (global route)
     - 0 after 150 rounds
     - 0 after the first route
     - 818,669 after the global route stage
     - 017_clock_rule_and_eco
   * - Route and ECO stages of the committed flow, main build
     - 46efdec RTL, flow of 4d88bf2
     - final layout and GDS (route stage clean, ECO clean after four antenna rounds); sign-off slack, clocks, antenna, routing, lvs and drc pass, electrical fails, ir stops on the netlist
     - +0.034 (final, extracted); -0.393 before the ECO
     - 0.000
     - +0.032 (ff, final, extracted); -0.075 before the ECO
     - 0 (ECO's fresh global route)
     - 0 after the route stage and after the ECO (router's reports)
     - 821,529 after the ECO's repair, before its diodes and fill
     - 018_eco_full_route
   * - Local trees split by memory side, scratch clone
     - 46efdec RTL, flow of 4d88bf2 with the trial's change
     - tree stage and global-route estimates; not adopted
     - 
     - 
     - 
     - 0 to 9 (plain global route, 40 rounds)
     - not routed in detail
     - 
     - 018_eco_full_route
   * - ECO routing only the changed nets, main build
     - 46efdec RTL, route stage of 4d88bf2, ECO of b2f4599 and ff6044c
     - ECO route clean (0 violations after 64 iterations) in its second run; antenna stage failed (DRT-0206, three versions); final stage by hand without diodes or fill
     - -1.440 (extracted, without antenna repair)
     - -8.487
     - -0.115 (ff)
     - not measured (GRT-0115, congestion left on the incremental route)
     - 0 after the ECO's route; antennas not repaired (107 nets)
     - 821,544 (final stage, no diodes or fill)
     - 019_incremental_eco
   * - runs/018 layout with its split nets renamed, full sign-off
     - 46efdec RTL, route and ECO stages of 4d88bf2, net names as be8165d
     - final layout and GDS by hand; sign-off run of every check (scratch output, not recorded)
     - +0.034 (final, extracted)
     - 0.000
     - +0.032 (ff)
     - 0 (as runs/018)
     - 0 (as runs/018)
     - 821,529 after the ECO's repair, before its diodes and fill
     - 019_incremental_eco
   * - ECO on the route stage's guides, first run, main build
     - 46efdec RTL, route stage of 4d88bf2, ECO of 62763f6
     - ECO's first detailed route clean (107 min); stopped in its first antenna round
     - -0.449 (first route, extracted in a scratch session)
     - 
     - +0.03 (ff)
     - none (no global route)
     - 0 after the first route; 1,286 when stopped in the antenna round
     - 
     - 020_eco_route_guides
   * - Rev B with held clock wires and its repair, scratch folder
     - rev B script of 0c4aa35 on the runs/018 final layout
     - rev B route, repair and final stage by hand; no GDS or sign-off
     - +0.034 (final, extracted)
     - 0.000
     - +0.032 (ff)
     - 
     - 0 (route and antenna rounds)
     - 827,698 (repair stage)
     - 020_eco_route_guides
   * - ECO with split chains along the guides, main build
     - 46efdec RTL, route stage of 4d88bf2, ECO of 9bbc758
     - ECO's first detailed route clean (113 min); stopped in its first antenna round
     - -0.48 (first route, extracted in a scratch session)
     - 
     - +0.03 (ff)
     - none (no global route)
     - 0 after the first route
     - 
     - 020_eco_route_guides
   * - ECO with each chain buffer taking the loads beyond it, main build
     - 46efdec RTL, route stage of 4d88bf2, ECO of e175ab6
     - ECO's first detailed route, stopped at two met1 shorts in its 53rd iteration (193 min)
     - +0.055 (repair, on estimates)
     - 0.000
     - +0.030 (ff, repair)
     - none (no global route)
     - 2 when stopped
     - 
     - 021_chain_loads_and_clock_repeaters
   * - Clock repeaters at the tree stage, scratch build
     - stitched placement of the main build, tree change not adopted
     - tree stage and repair; global route stopped at 13 gcell edges over (FLW-0023)
     - +0.291 (tree stage)
     - 
     - +0.028 (fast, tree stage)
     - 13 (final global route)
     - 
     - 
     - 021_chain_loads_and_clock_repeaters
   * - Rev B stages, GDS, views and sign-off, scratch folder
     - rev B script of 0c4aa35 on the runs/018 final layout with its split nets renamed
     - SIGNOFF FAIL ebla_xmc-revb, 27 passed, placement and electrical as rev A's, record not written
     - +0.034 (final, extracted)
     - 0.000
     - +0.032 (ff)
     - 
     - 0 (sign-off drc and routing pass)
     - 827,698 (repair stage)
     - 021_chain_loads_and_clock_repeaters
   * - ECO rounds in a stage of their own, main build
     - 46efdec RTL, route stage of 4d88bf2, ECO of ae230f1
     - first route 16 violations after 24 iterations (96 min); the separate rounds stage stopped with DRT-0206 in its fourth iteration
     - +0.055 (repair, on estimates)
     - 0.000
     - +0.030 (ff, repair)
     - none (no global route)
     - 16 after the first route
     -
     - 022_eco_violation_rounds
   * - ECO rounds in the routing session, main build
     - 46efdec RTL, route stage of 4d88bf2, ECO of 9ab8290
     - stopped in its second round (121 min), every violation in one spot west of lane 1's memory
     - +0.055 (repair, on estimates)
     - 0.000
     - +0.030 (ff, repair)
     - none (no global route)
     - 136 after round 1, 274 when stopped
     -
     - 022_eco_violation_rounds
   * - Clock nets through the global route's antenna repair, worktree build
     - stitched placement and tree of the main build, trials not adopted
     - global route stage with rip-up rounds after the repair; stopped with 2 clock nets below met3 after 8 rounds (FLW-0064)
     -
     -
     -
     - 0 (final route)
     -
     -
     - 022_eco_violation_rounds
   * - Spread of the cells round the violations, scratch sessions on the ECO's first route
     - ECO of 9008e98, rounds in a session of their own, taken out again
     - with diodes in the round DRT-1231 at once; without, stopped in round 3
     -
     -
     -
     - none (no global route)
     - 58 after round 1, 107 after round 2
     -
     - 022_eco_violation_rounds
   * - ECO on the route stage's kept wires, scratch trials
     - ECO of d1db305 and its trials (repair_antennas after the route, own diodes in a session of its own)
     - first route clean; repair_antennas rounds left 22 in the spot west of lane 1's memory; own diodes in a separate session: DRT-0206 on 97 nets
     - +0.055 (repair, on estimates)
     -
     - +0.030 (ff, repair)
     - none (no global route)
     - 0 after the first route, 22 after repair_antennas
     -
     - 023_eco_kept_wires
   * - ECO of d1db305, adopted into the main build, final and sign-off
     - 46efdec RTL, route stage of 4d88bf2, ECO of d1db305
     - GDS; sign-off FAIL on 113 open clock nets (routing, lvs, parasitics, drc min area), slack
     - -0.344
     - -6.318
     - -0.025
     - none (no global route)
     - 0
     -
     - 023_eco_kept_wires
   * - ECO of two passes with every rule net routed again, adopted, final and recorded sign-off
     - 46efdec RTL, route stage of 4d88bf2, ECO of 737f7b3
     - GDS, recorded sign-off, SIGNOFF OPEN (electrical open, 28 checks pass)
     - +0.020
     - 0.000
     - +0.031
     - none (no global route)
     - 0
     -
     - 023_eco_kept_wires
   * - Blocker change, first layout from an empty build
     - 5e32f01
     - global route; stopped in the detailed route
     - -2.538 (grt)
     - -35.350
     - +0.003 (grt)
     - none
     - not routed
     - 824,896 (grt)
     - 024_blocker_residual
   * - Blocker change with the error register in the subtractor, second layout from an empty build
     - 8ae806d
     - global route stage stopped (FLW-0023): its fresh final route left overflow 95 north of lane 1's memory
     - +0.049 (the stage's setup repair table)
     - 0.000
     - +0.030 (the stage's hold repair table)
     - 102 (first route), 95 (final route)
     - not routed
     - 799,222 (first global route)
     - 024_blocker_residual
   * - Reference less the envelope's mean, layout from an empty build
     - d796afd
     - detailed route, not converging (12,428 violations after ten iterations); ended
     - -0.239 (a fresh global route of the stage's database)
     - 
     - -0.145 (the stage report after antenna repair)
     - 10 (first route), 0 (final route)
     - 12,708 after six iterations (scratch diagnostic route)
     - 797,116 (first global route)
     - 026_register_block_south
   * - Held operands, die sized from the utilization
     - 1c643cb
     - place stage failed (FLW-0040), die over the outline
     - -2.462 (place)
     - 
     - 
     - not routed
     - not routed
     - 
     - 026_register_block_south
   * - Trials A to C: die fixed to the outline, register block in the gap
     - e738aa2 (C with uncommitted padding)
     - global route's first pass not ending (A, C); place failed (B, -1.798)
     - -0.355 (place, A and C)
     - -0.503
     - +0.024 (place, A)
     - not ended
     - not routed
     - 789,752 (place, C)
     - 026_register_block_south
   * - Trials D and E: register block south; E with the frame region
     - e8911fb, 8f87822
     - D place failed (-0.704); E global route's first pass not ending
     - +0.405 (cts, E)
     - 0.000
     - +0.031 (cts, E)
     - not ended
     - not routed
     - 816,141 (cts, E)
     - 026_register_block_south
   * - Trial F1: TX model taps in the TX column, register block in the gap, frame region
     - 8f87822 with the region change of 46f0810 (comments aside)
     - detailed route, not converging (8,879 violations after ten iterations); ended
     - -0.015 (grt stage report)
     - -0.015
     - +0.013 (grt, fast)
     - 1 (first route), 0 (final route)
     - 8,879 after ten iterations
     - 849,456 (grt)
     - 026_register_block_south
   * - Committed regions from the global placement, main build
     - 46f0810
     - global route stage; detailed route not started
     - -0.701 (grt stage report after antenna repair)
     - -214.197
     - -0.055 (grt, fast)
     - 3 (first route), 0 (final route)
     - not routed
     - 851,475 (grt)
     - 026_register_block_south
   * - Read-back selection with the taps in the TX group, build from an empty folder
     - fad330e
     - detailed route, not finished
     - -0.683 (grt stage report after antenna repair)
     - -2.016
     - -0.270 (grt, fast)
     - 1 (first route), 0 (final route)
     - 5,772 after nine iterations
     - 849,187 (grt)
     - 027_read_back_with_taps
