Global routing of the idle-power RTL
====================================

The RTL of ``46efdec`` (idle-power gates, review row P1) was built in the main
folder with the flow of ``d7b30b8``: placement density 0.30, clock hub east of
the western lane channel, layer adjustments 0.35, 0.30, 0.15 and 0.10 on met1
to met4, no overflow allowed, antenna diodes left to detailed routing
(``make grt NUM_THREADS=8``).

::

   place: slow setup WNS 0.029 ns, TNS 0.000 ns, hold WNS 0.296 ns
   place: fast setup WNS 3.860 ns, TNS 0.000 ns, hold WNS 0.031 ns
   cts: slow setup WNS 0.073 ns, TNS 0.000 ns, hold WNS 0.125 ns
   cts: fast setup WNS 4.498 ns, TNS 0.000 ns, hold WNS 0.023 ns
   Total          1947636        581078           29.84%             0 /  0 /  0
   grt: slow setup WNS -1.910 ns, TNS -1396.873 ns, hold WNS -0.521 ns
   grt: slow setup WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.115 ns
   grt: fast setup WNS 3.751 ns, TNS 0.000 ns, hold WNS 0.031 ns
   grt: 124700 cells, 822993 um2, utilization 52.19%
   [INFO ANT-0002] Found 466 net violations.

The router cleared its overflow in 18 extra iterations. Timing on the routed
estimates started at -1.910 ns of setup slack, and repair closed it: 1,260
setup endpoints and 117 hold endpoints were repaired. The stage took 772 s.
The guides still break the antenna rule on 466 nets (526 pins), for the rounds
after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Cells
   * - Placement
     - +0.029
     - +0.031
     - 122,051
   * - Tree and repair
     - +0.073
     - +0.023
     - 124,370
   * - Global routing and repair
     - +0.004
     - +0.031
     - 124,700

Register arrivals after the tree at the slow corner, placement parasitics:
clk 3.77 to 4.46 ns, reg_clk 4.20 to 4.59 ns. Not run yet: detailed routing,
the ECO stage, the final views, GDS and sign-off.
