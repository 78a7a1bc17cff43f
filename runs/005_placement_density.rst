Placement density and global routing
====================================

The placement of runs/003 packed every standard cell into one band across the
middle of the core, at the global placer's target density of 0.50, and left
the north and south bands between the lane memories almost empty. The clock
tree and repair on that placement (``make cts``, setup WNS +0.075 ns, hold
-0.002 ns) went to global routing with layer adjustments of 0.45, 0.35, 0.2
and 0.1 on met1 to met4::

   met1       Horizontal     897998        462796          48.46%
   met2       Vertical       835374        507030          39.31%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 22/100

The router spent about 30 s on each extra iteration and disabled the clock
nets' non-default rules one by one to make room (GRT-0273). It had not cleared
the overflow after 22 iterations, so the run was stopped.

Cells fill only 19% of the free core area (12.7% of the core, with the
memories taking 32%), so the band is a choice of the placer and not a lack of
room. The global placer's target density went from 0.50 to 0.35. The same
netlist then spread over most of the free area, and a global route of the
global placement (no repair, no tree, ten extra iterations allowed) ended with
an overflow of 16 in 1 min 7 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            465649        181607           39.00%             1 /  0 /  2
   met2            507030        166736           32.88%             0 /  1 /  6
   met3            465495        121735           26.15%             1 /  0 /  7
   met4            351362         51567           14.68%             0 /  1 /  1
   Total          1789536        521645           29.15%             2 /  2 / 16

That is a trend on an unrepaired database, not the routed result, which
follows in the run table.
