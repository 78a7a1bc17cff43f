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
