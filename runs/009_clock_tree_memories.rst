Clock tree: memories off the roots, register root buffer, delay ladder
=====================================================================

The tree of ``46efdec`` missed the specification's insertion limit and the
SDC's slew limit at the slow corner (``make clock-report --estimate`` on its
tree database, placement parasitics, ss_100C_1v60 with the SDC's 5% late
derate)::

   summary slow func: insertion 4.823 ns, skew 0.868 ns, slew 1.140 ns, clk 6889 sinks 4.680 ns
   skew 0.724 ns, reg_clk 757 sinks 4.823 ns skew 0.417 ns: FAIL (insertion 4.823 ns over 3.5 ns;
   skew 0.868 ns over 0.7 ns; 49 clock pins over the slew limit of 0.5 ns)

Diagnosis
---------

``report_checks -format full_clock_expanded`` on the latest sinks of each clock
showed three causes.

- The tree builder splits every root net that reaches a memory into a memory
  net and a register net (CTS-0011, "for macros", "for registers"). The
  register tree then starts one ``clkbuf_regs_*`` buffer later (0.40 ns), and
  the memory tree is delayed to match by a chain of ``delaybuf_*`` buffers:
  five of them, 1.15 ns, on the reg_clk root.
- The reg_clk balancing put a ``clkdlybuf4s50_2`` right after the port, driving
  the wire to the tree (0.140 pF): 1.75 ns of delay and 1.14 ns of slew at
  ``clkbuf_0_reg_clk/A``, the largest clock slew of the block.
- The free clk trunk took 0.78 to 0.96 ns, driving 0.37 pF with the 0.72 ns
  edge that the root buffer's wire from the port gives at the hub.

Trials
------

Each trial ran the tree stage alone on the stitched database of ``46efdec``
(``flow/cts.tcl``, 3 threads). Arrivals are ``report_clock_balance`` at the slow
corner, registers only, without the derate, in ns: least, mean and latest.

.. list-table::
   :header-rows: 1

   * - Trial
     - clk as built
     - clk after legalizing
     - reg_clk after legalizing
     - Result
   * - ``46efdec`` tree (runs/004)
     - 2.73, 3.82, 4.54
     - 3.78, 4.01, 4.48
     - 4.22, 4.41, 4.62
     - reference
   * - Memory pins taken off the roots and hung on the nearest register leaf
       of their own tree after the builder; a clock buffer at the reg_clk port
       with the delay cells ahead of it; delay cells from a ladder of four
       sizes; leaf target the latest clk arrival less 0.45 ns
     - 2.73, 3.48, 3.98
     - 3.41, 3.57, 3.97
     - 3.53, 3.72, 3.93
     - kept
   * - The same, with a repeater halfway between the clk root buffer and the
       hub
     - 2.84, 3.59, 4.09
     - 3.52, 3.69, 4.09
     - 3.70, 3.89, 4.10
     - kept: 0.11 ns more, but the hub pins meet the slew limit
   * - No trunk buffer after the unit gates
     - 3.15, 3.59, 4.37
     - 3.80, 3.96, 4.37
     - 4.00, 4.20, 4.40
     - dropped: the gates drive the long wires slowly
   * - Sink clusters of 30 within 100 um
     - 2.56, 3.46, 3.80
     - 3.22, 3.56, 4.16
     - 3.47, 3.59, 3.74
     - dropped: fewer, wider leaves; delay cells raised whole subtrees
   * - Sink clusters of 20 within 100 um
     - 2.73, 3.42, 3.85
     - 3.28, 3.51, 4.05
     - 3.47, 3.60, 3.77
     - dropped: the latest arrival rose past the default clusters'
   * - Clusters of 30 within 100 um, delay cells on the sinks of mixed nets
     - 2.56, 3.46, 3.80
     - 3.22, 3.50, 4.54
     - 3.47, 3.59, 3.74
     - dropped: a delay cell that drives several flops is slower than its
       light-load figure

In the cluster trials the leaf balancing had put delay cells ahead of tree
buffers that drive both registers and further buffers, so whole subtrees moved
later. Leaf balancing now adds no delay cell that would take a sink past the
latest arrival of the built tree (the ceiling), and on a net that feeds both
registers and buffers it delays only the registers.

The clock report on the tree database of the kept trial without the repeater
(placement parasitics)::

   summary slow func: insertion 4.172 ns, skew 0.592 ns, slew 0.716 ns, clk 6889 sinks 4.172 ns
   skew 0.592 ns, reg_clk 757 sinks 4.123 ns skew 0.420 ns: FAIL (insertion 4.172 ns over 3.5 ns;
   40 clock pins over the slew limit of 0.5 ns)
   summary fast func: insertion 1.510 ns, skew 0.256 ns, slew 0.321 ns, ... PASS

``report_check_types -max_slew`` on that database put the nine hub pins (the
eight gates' CLK and the free trunk's A) at 0.71 to 0.72 ns, and 31 builder
pins at 0.51 to 0.58 ns (the inputs of leaf buffers below a level-3 buffer
that drives twelve of them). The repeater takes the hub pins under the limit;
the builder's own nets are left to its ``-repair_clock_nets`` and to the routed
figures.

After the tree's timing repair (kept trial with the repeater, ``make cts``)::

   cts: slow setup WNS 0.161 ns, TNS 0.000 ns, hold WNS 0.233 ns
   cts: fast setup WNS 4.560 ns, TNS 0.000 ns, hold WNS 0.021 ns

Insertion stays over the specification's 3.5 ns: the latest registers are six
clock buffers and one gate below the port (0.4 ns each at the slow corner), and
the lanes' registers spread over 1.5 by 0.75 mm. Meeting it needs fewer levels
over a smaller spread, which the placement sets, and is left open.
