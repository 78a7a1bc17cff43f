Floorplan and placement at LANES = 3, 4 and 5
=============================================

Each lane count was floorplanned and placed once, to show that the floorplan
holds its memories legally at every LANES that the sizing rule can choose.
The netlists came from the synthesis trials on an RTL snapshot taken shortly
before commit ``d497074`` (the same units, before the last edits), with the
floorplan, power grid, scan and place scripts as they stood then. The three
runs went side by side, each with 8 threads.

.. list-table::
   :header-rows: 1

   * - LANES
     - Die (um)
     - Utilization at global placement
     - Setup WNS / TNS, ss (ns)
     - Hold WNS, ff (ns)
     - Cells after repair
     - Cell area after repair (um2)
     - Place stage time
   * - 3
     - 2604.98 x 1628.10
     - 44.97%
     - +0.119 / 0
     - +0.029
     - 120,685
     - 737,190
     - 1,964 s
   * - 4
     - 2784.84 x 1740.65
     - 45.00%
     - +0.203 / 0
     - +0.029
     - 138,712
     - 864,055
     - 2,697 s
   * - 5
     - 2960.56 x 1850.46
     - 44.82%
     - +0.056 / 0
     - +0.030
     - 156,637
     - 977,944
     - 3,870 s

These are the last of three rounds. The scan enable is released from its case
analysis for ``repair_design`` in these runs; in the first round repair
skipped that net and 7,704 pins on it had slews up to 184 ns. The second round
stopped after its reports on a mistyped command, which a script edited while
it ran had taken in. Between 6 and 18 pins a run still exceed the 0.5 ns slew
limit, by up to 0.12 ns. The floorplan check passed 55, 61 and 67 items on the
three global placement databases.

Every run placed all memories inside the core with no overlap, and
``check_placement`` passed after detailed placement. Utilization is counted
without taps, as the specification counts it; taps add about 1.1 points.

All three lane counts reach the placed-timing limit of -0.61 ns with margin,
so timing does not argue against the sizing rule's choice of LANES = 3. Run
time grows with the lane count, from 32 to 64 minutes for the place stage.
