Placement of the LANES = 3 design
=================================

The design of commit ``d497074`` (RTL) was synthesized, floorplanned, given its
power grid and scan flops, and placed with the flow of commit ``bed6089``
(``make place NUM_THREADS=8``). Timing uses both corners in one session:
ss_100C_1v60 with maximum RC for setup and ff_n40C_1v95 with minimum RC for
hold, 5% derates, 10% on the memories, and the 0.7 ns skew budget added to
the 0.35 ns setup uncertainty.

First attempt
-------------

The first run of the place stage stopped at once::

   [INFO RSZ-0042] Inserted 15 tie sky130_fd_sc_hd__conb_1 instances.
   [ERROR EST-0104] inconsistent parasitics state
   Error: place.tcl, 25 EST-0104

``buffer_ports`` fails this way when it follows ``repair_tie_fanout``. A
session that only estimated parasitics passed, and one with ``buffer_ports``
ahead of ``repair_tie_fanout`` passed too, so the port buffers now come first.

Result
------

::

   place: slow setup WNS 0.030 ns, TNS 0.000 ns, hold WNS 0.303 ns
   place: fast setup WNS 3.820 ns, TNS 0.000 ns, hold WNS 0.029 ns
   place: 118899 cells, 732610 um2, utilization 50.09%
   place: setup WNS 0.030 ns within the limit of -0.61 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair and detailed placement
   * - Die (um)
     - 2601.76 x 1626.15
     - same
   * - Utilization
     - 44.99% by the specification's count (floorplan report), 46.07% in the placement report with taps
     - 50.09%
   * - Cells (with taps)
     - 110,691
     - 118,899
   * - Setup WNS, ss_100C_1v60
     - not meaningful (ideal high-fanout nets)
     - +0.030 ns, TNS 0
   * - Hold WNS, ff_n40C_1v95
     - not meaningful
     - +0.029 ns
   * - Run time
     - 107 s
     - 1,826 s

``repair_timing`` started from 3,153 failing endpoints and a WNS of -0.145 ns
and ended with 13 resized cells and 43 hold buffers. The worst setup endpoints
are the blocker's mixer operand registers (+0.03 ns) and the TX window's scan
enables (+0.15 ns); the register clock has 0.98 ns to spare.

What is left
------------

- About 200 pins exceed the 0.5 ns slew limit, most by under 0.1 ns and one net
  by 1.04 ns, mainly in lanes 1 and 2 and the register block. Eight pins exceed
  a capacitance limit, seven of them ``dout1`` of lane 1's memory (0.04 pF
  against 0.03 pF). Repair after the clock tree must clear both.
- The picture shows the logic packed into the central channel and the bands
  north and south of the lane memories nearly empty. The update paths are
  meant to run round each memory in those bands, so placement density and the
  lanes' regions are the first things to look at before routing.
- This run read a version of the timing script that released ``scan_en``
  from its case analysis for the whole place stage, so repair buffered the
  scan enable net. Commit ``bed6089`` holds the scan enable at 0 throughout,
  with which repair skips that net (slews up to 184 ns in a trial), and the
  next commit releases it for ``repair_design`` only. The committed flow has
  therefore not yet reproduced these figures; rerunning the place stage is
  the first step of the next session.
