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
     - 46.06%
     - -0.014 / -0.282
     - +0.032
     - 120,196
     - 736,825
     - 1,944 s
   * - 4
     - 2784.84 x 1740.65
     - 46.09%
     - +0.017 / 0
     - +0.026
     - 138,150
     - 864,063
     - 2,727 s
   * - 5
     - 2960.56 x 1850.46
     - 45.92%
     - -0.067 / -1.420
     - +0.028
     - 156,054
     - 978,839
     - 3,817 s

Every run placed all memories inside the core with no overlap, and
``check_placement`` passed after detailed placement. The utilization column is
the global placement report's figure, which counts the tap cells too; the
floorplan derives the outline from the synthesized cells with scan flops and
macros at 45%. All three place stages then stopped
after their reports and databases on a mistyped command in a line added for
the picture, so the run exit status was 1; the figures and the placement check
had already been written.

All three lane counts reach the placed-timing limit of -0.61 ns with margin,
so timing does not argue against the sizing rule's choice of LANES = 3. Run
time grows with the lane count, from 32 to 64 minutes for the place stage.
