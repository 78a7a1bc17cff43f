Clock tree structure
====================

The trees were first built with the tree builder's own structure on the placed
database of commit ``bed6089`` (``clock_tree_synthesis`` with clkbuf_4, 8 and
16, sink clustering, placement parasitics, slow corner ss_100C_1v60 with
maximum RC). Arrivals are rising clock edges at every register and memory clock
pin, counted from the clock edge at the port.

Stock tree
----------

::

   tree (tree as built): clk      slow    6873    3.624    4.800    5.710    2.086
   tree (tree as built): reg_clk  slow     757    1.402    1.967    2.104    0.701

The builder puts the five unit clock gates and the four clock pins of the
always-running memories on one tree, which spans the die from the blocker
memory in the west to the lane gates in the east. That tree is six levels deep
before any gate. The builder also moves each gate to the middle of its loads
(the TX gate to x = 766 um, the lane 2 gate to x = 2073 um), and then delays the
free branches by up to 53 buffers to match the gated ones. The free registers
ended 15 to 19 levels below the port. With ``-no_insertion_delay`` the free
registers arrived at 2.3 to 3.3 ns and the gated ones at 4.5 to 5.4 ns.

Hub and trunks
--------------

The clock stage now builds the top of the clk tree itself
(``build_clock_top``): a clock buffer by the port drives the five gates and a
trunk buffer for the free sinks, all at a hub in the middle of the core, and
each gate drives a trunk buffer of its own. The builder makes one tree below
each trunk (``-clk_nets``). A gate that drove its subtree directly had
1.47 ns of delay and 1.22 ns of slew, because the subtree starts up to a
millimetre from the hub, so the trunks stay. The builder skips a net that a
clock buffer already drives (CTS-0105), so the trunks are plain buffer_16
cells until the tree is built and clkbuf_16 after.

Early leaves are then delayed at the input of their leaf buffer, one delay cell
a round, until their mean arrival is within 0.12 ns of a target. The memory
clock pins sit one or two levels above their unit's registers and the reg_clk
tree is shallower, so most of the delay goes there. The target is the mean
arrival of the free clk tree (3.95 ns), the latest of the trees. A first
target of 3.55 ns left the free tree 0.4 ns late and the skew at 0.79 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree, slow corner, placement parasitics
     - clk arrivals (ns)
     - reg_clk arrivals (ns)
     - Delay cells
   * - Stock, gates moved by the builder
     - 3.62 to 5.71
     - 1.40 to 2.10
     - 53 (builder)
   * - Hub and trunks, as built
     - 2.87 to 4.15
     - 1.59 to 2.17
     - none
   * - Target 3.55 ns, after legalizing
     - 3.36 to 4.15
     - 3.48 to 4.03
     - 5 at the reg_clk root, 548 at leaves
   * - Target 3.95 ns, after legalizing
     - 3.73 to 4.34
     - 3.87 to 4.56
     - 5 at the reg_clk root, 1,672 at leaves
   * - Target 3.95 ns, after timing repair
     - 3.71 to 4.32
     - 3.82 to 4.93
     - same

The register figures are from ``report_clock_balance`` (registers only). The
specification's limits are 3.5 ns of insertion and 0.7 ns of skew at the slow
corner, over every flop and memory clock pin of both clocks. Neither is met
here: the free clk tree alone needs about 4.1 ns to reach the blocker and
subtractor registers and the frame counter, and the AXI input registers of the
register block sit 0.5 ns after the rest of reg_clk. The figures after routing
come from the own clock report (``make clock-report``) on the final database.
