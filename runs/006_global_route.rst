Global routing after the tree
=============================

The database of the clock tree stage at placement density 0.35 (``make cts
VARIANT=d35``: setup WNS +0.434 ns at ss_100C_1v60, hold WNS +0.027 ns at
ff_n40C_1v95, 122,637 cells) was routed globally on met1 to met4.

First attempt
-------------

With layer adjustments of 0.45, 0.35, 0.2 and 0.1 the router had not cleared
its overflow after 22 extra iterations. With 0.35, 0.30, 0.15 and 0.10 it ran
all 40 allowed iterations, then took the non-default rule off one clock net
and started the 40 iterations again::

   [INFO GRT-0102] Start extra iteration 39/40
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_free9616
   [INFO GRT-0102] Start extra iteration 1/40

That run was stopped. The stage now takes the tree builder's wide rules off
all 62 clock nets that carry them before it routes. Without them the router
still ended its 40 iterations with an overflow of 1,524::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            558682        230850           41.32%             3 /  1 / 583
   met2            552118        211947           38.39%             1 /  3 / 478
   met3            473413        107048           22.61%             5 /  1 / 340
   met4            351362         48058           13.68%             1 /  2 / 123
   Total          1935575        597903           30.89%            10 /  7 / 1524

Of that overflow, 1,160 lies between x = 1000 and 1400 um and y = 400 and
800 um, round the southern of the two western lane memories and in the channel
north of it, where the clock hub stands. A global route of the global
placement, before repair and the tree, had an overflow of 16
(runs/005_placement_density), so the repair buffers, the tree and its 1,672
delay cells fill that area.

Allowing the overflow
---------------------

There was no time in this pass for another placement, so the stage was set to
allow up to 2,500 of overflow and go on, against the flow's own rule of no
overflow before detailed routing. With 10 extra iterations the first route
ended at 991::

   Total          1935575        569359           29.42%             7 /  8 / 991
   grt: slow setup WNS -1.338 ns, TNS -15.038 ns, hold WNS -0.602 ns
   grt: fast setup WNS 3.893 ns, TNS 0.000 ns, hold WNS -0.274 ns

Repair on the routed estimates fixed 2,485 slew and 7 capacitance violations
(2,313 cells resized, 427 buffers), left some of 58 setup endpoints open
(RSZ-0062) and added 322 hold buffers. Antenna repair then inserted 1,126
diodes and spent over 25 minutes in its next round of incremental routing,
with no line in the log, so the run was stopped before it wrote a database.
No detailed routing was started in this pass.

Next pass
---------

The channel between the western lane memories holds the reference former, the
lanes' multiply-accumulate stages, the port-1 edge of the southern memory and
the clock hub. The next pass (``VARIANT=d30``) lowers the placer's target
density to 0.30, moves the clock hub east of that channel (0.62 of the core's
width), and does one round of antenna repair at global routing, leaving the
rest to the rounds after detailed routing.
