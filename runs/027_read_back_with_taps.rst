Run 027: the taps' read-back selection in the TX group
=====================================================

The detailed route of trial F1 (runs/026) did not converge, and most of its
violations lay in a 50 um strip on the border between the register block's
gap and the TX column, where the TX model taps and the selection that reads
them back met from both sides. The selection now joins the TX group with the
taps (``fad330e``). This record follows a build of that commit from an empty
folder: synthesis to global route at 8 threads, detailed routing at 12.

The rule
--------

``sort_into_groups`` in ``flow/regions.tcl`` moves a logic cell of the
register block, or a free cell that drives one, to the TX group when at
least half of its signal inputs are driven by members of the TX group, and
repeats until no cell moves. On this build's netlist (74,777 cells after
synthesis, the RTL of ``1c643cb``)::

   regions: 617 cells that read tx and feed registers join tx
   regions: tx          22003 cells,   150240 um2 in a box of   400256 um2 at (713 610) (1113 1610), 0.38
   regions: registers    1019 cells,    10177 um2 in a box of   109102 um2 at (520 610) (713 1175), 0.09

A scratch count of the nets between the two groups on the same netlist read
32 nets from the TX group into the register block (224 directly and 259
through inverters that the tap select shares, before the move) and 118 the
other way.

Global placement
----------------

::

   global_place: slow setup WNS -39.337 ns, TNS -71916.147 ns, hold WNS 0.151 ns
   global_place: fast setup WNS -2.379 ns, TNS -445.586 ns, hold WNS -0.002 ns
   global_place: 109986 cells, 573748 um2, utilization 46.15%

The figures before repair are not a judgement of timing. A scratch script
binned the cell area by the 50 um bin of each cell's centre; the border's
bins (x 700 to 800 um, y 750 to 1,000 um) held 0.33 to 0.46. Three congestion iterations of the global
router (scratch script: the flow's layer adjustments, the trunk rule taken
off every clock net) left a total overflow of 86, against 105 for F1.

Place stage
-----------

::

   place: slow setup WNS 0.069 ns, TNS 0.000 ns, hold WNS 0.305 ns
   place: fast setup WNS 4.496 ns, TNS 0.000 ns, hold WNS 0.051 ns
   place: 121514 cells, 788058 um2, utilization 51.34%

The place stage ran 53 minutes, most of it in design repair, which added
about 10,200 buffers. Cell density after it, 50 um bins, north first
(the register block's box ends at x 713 um)::

   y\x    600   650   700   750   800   850
   1000  0.26  0.29  0.43  0.49  0.53  0.59
    950  0.20  0.23  0.48  0.63  0.60  0.55
    900  0.16  0.17  0.59  0.85  0.77  0.64
    850  0.32  0.26  0.60  0.72  0.71  0.67
    800  0.13  0.39  0.91  0.88  0.68  0.61
    750  0.18  0.38  0.56  0.71  0.60  0.73

The border is still the densest part of the TX column, in a smaller spot
(0.85 to 0.91 in three bins, against a strip of 0.76 to 0.91 in F1). The
window x 700 to 800 um, y 800 to 950 um holds 10,957 um2 of cells in 15,000:
5,868 um2 of unnamed logic (the tap select's and the read-back's AOI and
OAI gates), 2,424 um2 of scan flops (1,550 um2 of them TX model taps),
about 2,670 um2 of design repair buffers, and 487 um2 of the register
block's write data registers, which drive the taps.

Tree stage
----------

::

   cts: slow setup WNS 0.127 ns, TNS 0.000 ns, hold WNS 0.271 ns
   cts: fast setup WNS 5.217 ns, TNS 0.000 ns, hold WNS 0.032 ns
   cts: 122404 cells, 809838 um2, utilization 51.87%
   tree (after repair): clk      slow    7029    2.587    2.834    3.113    0.526
   tree (after repair): reg_clk  slow     757    2.781    2.895    2.987    0.206

The congestion probe on the tree stage's database left a total overflow of
1,047 (F1: 706). Its report's entries, summed in 200 um bins:

.. list-table::
   :header-rows: 1

   * - Bin (x, y of its corner, um)
     - This build
     - F1 (runs/026)
   * - (600, 800), the border
     - 32
     - 176
   * - (1000, 600)
     - 224
     - 89
   * - (1400, 600)
     - 153
     - 102
   * - (1600, 600)
     - 108
     - 121

The border's bin fell to a fifth. The band north of lane 1's memory (the
memory spans x 1,124 to 1,604 um and y 259 to 656 um) rose: of the 363
entries in x 1,000 to 1,800 um, y 600 to 800 um, 246 are vertical. The
nets they name are mostly design repair buffers' nets, and those traced run
east and west past lane 1's memory: ``u_tx.env`` bits from the TX column's
south end (x 1,085 um) to the reference former's ``deviation_held``
registers (x 1,950 to 2,130 um, y 390 to 440 um), ``u_blk.estimate`` bits
from the west band to the subtractor's ``received_less_q`` registers
(x 2,440 to 2,540 um), and the subtractor's write pointer to the RX memory's
address registers at the west edge; their repeaters sit on both sides of
the memory, at x 1,086 to 1,110 um and at x 1,614 um. These units and their
memories are where the plan's floorplan puts them, and F1 had the same
traffic; the probe's figures move from build to build (runs/026), so the
rise is not yet known to come from the change.

Global route
------------

The first route took the trunk rule off seven clock nets, one after each
40 extra iterations (``tx_clk_m1``, the register block's file clock driver
and middle, the register clock's trunk and its branch to the register
block, the blocker extractor's frame gate branch and a west free cluster's
driver), and then ended::

   grt: first route, overflow 1
   grt: slow setup WNS -1.140 ns, TNS -13.039 ns, hold WNS -0.169 ns
   grt: fast setup WNS 4.486 ns, TNS 0.000 ns, hold WNS -0.106 ns

against overflow 1, -1.233 ns and TNS -784.1 ns for F1's first route.

Its repair on the routed estimates: design repair found 3,596 slew and 10
capacitance violations, resized 3,310 cells and added 704 buffers on 591
nets; timing repair took the 520 endpoints with setup violations to +0.003
ns (removed 22 buffers, added 15, resized 41), and hold repair 60 endpoints
with 7 buffers to +0.030 ns. F1's repair ended at -0.016 ns on one endpoint
with 47 hold buffers.

The fresh route after repair ended with no overflow (limit 0), and five
antenna rounds followed: 2,069, 1,209, 215, 144, 40, 33, 4, 3 and 1
violations found along the way; 1,020, 81, 9, 1 and 0 jumpers; 3,743, 274,
64, 3 and 1 diodes. The stage took 14,688 s, most of it in the first
route's seven rounds and the design repair. Its report::

   grt: slow setup WNS -0.683 ns, TNS -2.016 ns, hold WNS -0.589 ns
   grt: fast setup WNS 4.107 ns, TNS 0.000 ns, hold WNS -0.270 ns
   grt: 127262 cells, 849187 um2, utilization 52.82%

The report is of the estimates after the antenna rounds, which on earlier
layouts read far worse than a fresh global route of the same database
(runs/026); the paths behind this build's hold figure were not read.

.. image:: ../doc/img/ebla_xmc_grt_027.png
   :width: 600
   :alt: Global route congestion of the fad330e build

The global route stage's picture with the routing congestion map. The
hottest spots lie in the TX column's south end beside the register block's
gap, round x 700 to 950 um and y 650 to 900 um, and in the band round lane
1's memory, north and east of it.

Detailed route
--------------

The route stage (12 threads) started on the global route stage's database.
Violations after each iteration, as far as this record goes (about 11
minutes an iteration)::

   83,489  62,623  58,985  25,390  14,321  10,047  8,008  6,980  5,772

F1's, for comparison (runs/026)::

   82,707  63,735  60,995  27,649  16,213  12,744  10,539  9,717  9,197  8,879

After nine iterations the count is 63% of F1's (5,772 against 9,197) and
fell by 13% and then 17% in the last two iterations. Where the violations lie was not read:
the stage writes its report only at its end.

What is left
------------

- The detailed route of this build, and after it the ECO, final and GDS
  stages, rev B, the sign-off of both revisions, the own checks and the
  idle power of the current RTL.
- The congestion north of lane 1's memory: the nets from the west band and
  the TX column's south end to the reference former and the subtractor, and
  from the subtractor to the RX memory, pass that memory, and their
  repeaters stand on both sides of it.
- The border of the register block's gap and the TX column is still the
  densest part of the column after the place stage (0.85 to 0.91 in three
  50 um bins), now from the tap select, the read-back, the taps, their write
  data and design repair buffers.
- The hold figure of the global route stage's report (-0.589 ns slow,
  -0.270 ns fast) was not traced.
