Placement density 0.30 and the clock hub east
=============================================

The pass of runs/006 left global routing overflow round the southern western
lane memory and in the channel north of it, where the clock hub stood. This
pass lowered the placer's target density from 0.35 to 0.30 and moved the hub
to 0.62 of the core's width, east of that channel. It ran on the RTL of
``2fa6a73`` (``make cts VARIANT=d30``, then the global route stage run on its own
on ``build/d30``), before the idle-power change of ``46efdec``.

::

   cts: slow setup WNS 0.359 ns, TNS 0.000 ns, hold WNS 0.146 ns
   cts: fast setup WNS 4.252 ns, TNS 0.000 ns, hold WNS 0.028 ns
   cts: 123696 cells, 800791 um2, utilization 51.74%
   grt: default rules on 76 clock nets
   Total          1935215        587345           30.35%             0 /  2 / 16
   grt: slow setup WNS -0.463 ns, TNS -2.448 ns, hold WNS 0.003 ns
   grt: fast setup WNS 4.235 ns, TNS 0.000 ns, hold WNS -0.053 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.35, hub in the channel (runs/006)
     - Density 0.30, hub east
   * - Overflow after 10 extra iterations
     - 991
     - 16
   * - Slow setup WNS at global route, before repair
     - -1.338 ns
     - -0.463 ns
   * - Fast hold WNS at global route, before repair
     - -0.274 ns
     - -0.053 ns
   * - Register arrivals after the tree, slow (clk, reg_clk)
     - 3.71 to 4.27, 3.93 to 4.66 ns
     - 3.79 to 4.43, 3.96 to 4.12 ns

The stage now allows no overflow before detailed routing again, with up to 40
extra iterations.

Repair on the routed estimates then ran, and antenna repair inserted 1,230
diodes, after which the incremental route stopped::

   [INFO GRT-0015] Inserted 1230 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The global route stage now only reports antennas, and diodes go in after
detailed routing, where each round reroutes only the nets that changed.
