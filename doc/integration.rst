Ebla-XMC integration
====================

``ebla_xmc`` is placed in the chip as one hard block of 2606.36 x 1628.95 um.
It contains the six SRAMs of the design and its own clock tree, routes its
signals on met1 to met4, and joins the chip's met5 grid through horizontal
met5 straps that run across its whole width. It ships in two revisions. Rev A
has the TX stream pins on the north edge. Rev B moves the 33 TX stream pins
(``tx_data[31:0]`` and ``tx_valid``) to the north half of the west edge and is
made by a script on rev A's routed database that keeps every other pin, the
SRAMs and the clock tree where they are.

**Neither revision is signed off.** The latest layout is the final layout
of runs/023 (RTL of ``46efdec``) as rev A, and rev B made from it by
``make revb``. Its RTL is older than the current one, whose blocker
extractor and LMS changed (the specification's Blocker extractor), so it is
not for use in the chip; a layout of the current RTL is being built. Its
pins, outline, supply and clocks follow the same scripts and are not
expected to move. The recorded sign-off run of each revision says SIGNOFF OPEN.
Every check that applies passes except ``electrical``, which finds 30 pins
over the 0.5 ns slew limit at ss_100C_1v60 (worst 0.925 ns) and 6 at
tt_025C_1v80 in both modes, most of them on clock nets. Rev B carries rev A's
slew misses over unchanged. Both revisions meet setup and hold at every corner
in both modes, with a worst setup slack of +0.020 ns at ss_100C_1v60 and a
worst hold slack of +0.031 ns at ff_n40C_1v95. The clock tree misses the
specification's insertion and skew limits at the slow corner (`Clocks`_). The
figures below are of that layout unless they name another run.

Outline and layers
------------------

The die is 2606.36 x 1628.95 um with its origin at the lower left corner, and
the core spans 10.12 to 2596.24 um in x and 13.60 to 1610.24 um in y. Signals
and clocks route on met1 to met4 only, and met5 carries the block's supply
straps. The SRAMs are placed in a west column (TX delay, blocker buffer and
RX delay, from north to south) and in two rows of lane memories east of it,
as the specification describes under Floorplan.

The abstract view obstructs each layer that the block uses, met1 to met5,
over the whole outline. You therefore can't route over the block, and your
met5 grid joins it only at the strap pins given under `Supply`_.

Pins
----

The tables give the centre of each pin along its edge, in um from the die's
lower left corner. North and south pins are on met2 at a pitch of 2.76 um,
each 0.14 um wide and 0.49 um deep. West and east pins are on met3 at a pitch
of 2.72 um, each 0.30 um wide and 0.80 um deep. Every bus runs in index
order. The positions were read from the terminals of the routed databases of
runs/014. The floorplan and power grid scripts have not changed since that
build, so the current flow places the same pins, but no routed database of
the current flow has been read.

Rev A
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - North
     - ``tx_valid``
     - met2
     - x 723.35
   * - North
     - ``tx_data[31:0]``, bit 31 at the west end
     - met2
     - x 726.11 to 811.67
   * - West
     - ``rx_data[31:0]``, bit 0 at the south end
     - met3
     - y 477.70 to 562.02
   * - West
     - ``agc_gain[3:0]``, bit 0 at the south end
     - met3
     - y 564.74 to 572.90
   * - West
     - ``rx_valid``
     - met3
     - y 575.62
   * - East
     - ``out_data[31:0]``, bit 0 at the south end
     - met3
     - y 789.82 to 874.14
   * - East
     - ``out_valid``
     - met3
     - y 876.86
   * - South
     - ``scan_in[9:0]``, bit 9 at the west end
     - met2
     - x 1111.13 to 1135.97
   * - South
     - ``scan_en``, ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, in this
       order from west to east
     - met2
     - x 1138.73, 1141.49, 1144.25, 1147.01, 1149.77
   * - South
     - ``s_axil_awaddr[15:0]``, bit 15 at the west end
     - met2
     - x 1152.53 to 1193.93
   * - South
     - ``s_axil_awvalid``, ``s_axil_awready``
     - met2
     - x 1196.69, 1199.45
   * - South
     - ``s_axil_wdata[31:0]``, bit 31 at the west end
     - met2
     - x 1202.21 to 1287.77
   * - South
     - ``s_axil_wstrb[3:0]``, bit 3 at the west end
     - met2
     - x 1290.53 to 1298.81
   * - South
     - ``s_axil_wvalid``, ``s_axil_wready``
     - met2
     - x 1301.57, 1304.33
   * - South
     - ``s_axil_bresp[1:0]``, bit 1 at the west end
     - met2
     - x 1307.09 to 1309.85
   * - South
     - ``s_axil_bvalid``, ``s_axil_bready``
     - met2
     - x 1312.61, 1315.37
   * - South
     - ``s_axil_araddr[15:0]``, bit 15 at the west end
     - met2
     - x 1318.13 to 1359.53
   * - South
     - ``s_axil_arvalid``, ``s_axil_arready``
     - met2
     - x 1362.29, 1365.05
   * - South
     - ``s_axil_rdata[31:0]``, bit 31 at the west end
     - met2
     - x 1367.81 to 1453.37
   * - South
     - ``s_axil_rresp[1:0]``, bit 1 at the west end
     - met2
     - x 1456.13 to 1458.89
   * - South
     - ``s_axil_rvalid``, ``s_axil_rready``, ``irq``
     - met2
     - x 1461.65, 1464.41, 1467.17
   * - South
     - ``scan_out[9:0]``, bit 9 at the west end
     - met2
     - x 1469.93 to 1494.77

Rev B
~~~~~

Rev B has no pin on the north edge. Its TX pins sit in the band between the
TX and blocker memories on the west edge (1018.20 to 1175.06 um, runs/014).
The other 210 pins have the same layer and position as in rev A, which the
two databases of runs/014 confirm pin by pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - West
     - ``tx_valid``
     - met3
     - y 1140.02
   * - West
     - ``tx_data[31:0]``, bit 0 at the south end
     - met3
     - y 1052.98 to 1137.30
   * - West
     - ``rx_data``, ``agc_gain``, ``rx_valid``
     - met3
     - as in rev A
   * - East and south
     - every pin
     - as in rev A
     - as in rev A

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - 81.92 MHz (12.207 ns)
     - 20 MHz (50 ns)
   * - ``reg_clk``
     - 40.96 MHz (24.414 ns)
     - 20 MHz (50 ns)

Both clocks must come from one source, with every rising edge of ``reg_clk``
on a rising edge of ``clk``. The block has no synchronizer between them,
because they come from one source, and paths between them are timed as
synchronous with one core cycle. The
edges at the ``clk`` and ``reg_clk`` ports may be at most 0.3 ns apart in
either direction, at every corner. The block closes that offset as extra
uncertainty on every path between the clocks, so your clock tree must hold
it. The two ports are neighbours on the south edge (x 1144.25 and
1147.01 um).

The specification limits the insertion delay from a clock port to any sink to
3.5 ns and the skew to 0.7 ns, over both clocks at ss_100C_1v60 with the 5%
late derate. The clock report counts from the edge at the port and includes
the delay of the SDC's buf_4 port driver.

The figures below were measured by ``make clock-report`` on the extraction of
rev A's final layout. Rev B keeps rev A's tree unchanged (sign-off
``frozen``), but its own clock report on this layout has not been recorded.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, ``clk``
     - Insertion, ``reg_clk``
     - Skew, both clocks
     - Clock pins over 0.5 ns of slew
   * - ss_100C_1v60
     - 3.684 ns, **over 3.5 ns**
     - 2.954 ns
     - 0.896 ns, **over 0.7 ns**
     - 24 (largest 0.925 ns)
   * - tt_025C_1v80
     - 2.034 ns
     - not recorded
     - 0.509 ns
     - 4 (largest 0.619 ns)
   * - ff_n40C_1v95
     - 1.342 ns
     - not recorded
     - 0.330 ns
     - 0

The tree has 6 to 8 stages from a clock port to a sink. The sign-off
``clocks`` check passes on both revisions (16 of 16 items), so the slew at
the sinks' clock pins is within 150 ps at tt_025C_1v80 and the port
registers are within 0.5 ns of the mean arrival. It prints no figures for a
pass.

Port timing
-----------

Every input goes to a flop with no logic ahead of it, except the AXI valid and
ready inputs and bits 15:10 of ``s_axil_awaddr`` and ``s_axil_araddr``, which
the register block's state machine reads directly (interface description,
Ports). The SDC gives the time that the chip may take, as input and output
delays. They count from the mean arrival of the clock at the block's registers
(the SDC takes a register clock pin at the mean arrival as reference pin), not
from the clock port. Minimum delays are 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Rev A, max delay
     - Rev B, max delay
   * - ``rx_data``, ``rx_valid``, ``agc_gain``, ``rst_n``
     - ``clk``
     - input 4.3 ns
     - input 4.3 ns
   * - ``tx_data``, ``tx_valid``
     - ``clk``
     - input 4.9 ns
     - input 6.1 ns
   * - ``out_data``, ``out_valid``
     - ``clk``
     - output 5.5 ns
     - output 6.7 ns
   * - AXI4-Lite inputs and ``reg_rst_n``, AXI4-Lite outputs and ``irq``
     - ``reg_clk``
     - 11.0 ns
     - 11.0 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``
     - ``clk`` (``scan_en`` also ``reg_clk``)
     - input 4.3 ns, output 5.5 ns
     - as rev A
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``reg_clk``
     - input 4.3 ns, output 5.5 ns
     - as rev A

In scan shift mode every port has 10 ns. The block was timed with a buf_4
driving each input and 20 fF on each output.

Against its own 6.1 and 6.7 ns, rev B reads +2.019 ns of TX input setup at
ss_100C_1v60, +0.711 ns of TX input hold at ff_n40C_1v95, +3.318 ns of output
setup and +0.221 ns of output hold, extracted, and its worst setup and hold
elsewhere are rev A's. The sign-off command judges rev B's ports against rev
A's entries of the locked limits, because those come first in its
configuration. Rev B's 6.1 and 6.7 ns are held instead by the report script of
the rev B final stage, which stops when the SDC gives any TX input or stream
output less.

Resets
------

Both resets are active low and synchronous to their own clock. The block has
no reset synchronizer, so you must assert and release each reset
synchronously to its own clock, within its input delay above. The minimum
lengths count edges of a running clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Clears the core. The registers keep their values. The clearing sweep
       of the lane memories follows, at most 264 core cycles.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - Returns the registers to their defaults, so the core enters bypass at
       its next frame, and drops every AXI transfer in flight.

Either reset may be asserted alone. The outcome at each crossing between the
clocks, and at the AXI port while each reset is held, is given in the
interface description (Resets, and Crossings between the clocks).

Supply
------

The block has one supply, ``VPWR``, and one ground, ``VGND``. Met1 rails and
met4 straps of the block are joined to horizontal met5 straps, which are the
supply pins. Each strap is 3.2 um wide and runs the full width of the die,
from x 0 to 2606.36 um, so you can join it at either edge or across the
block. The straps repeat every 54.4 um for each net, with a VPWR strap 3.4 um
above each VGND strap. Your met5 grid must follow these tracks over the
block. The positions were read from the met5 shapes of both nets in the
databases of runs/014 and are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre of the first and last strap (y, um)
     - Pitch
   * - ``VGND``
     - 30
     - 27.20 and 1604.80
     - 54.4 um
   * - ``VPWR``
     - 29
     - 33.80 and 1557.00
     - 54.4 um

The sign-off ``ir`` check passes on both revisions, against the
specification's 3% of each rail, but its figures for this layout were not
recorded. On the runs/018 layout it read 1.10 mV (0.06%) of static drop on
VPWR and 0.99 mV (0.05%) on VGND at tt_025C_1v80 (runs/019). The analysis fed
each net at every met5 strap, as if the chip grid held every strap at the
supply voltage. The drop of your own grid comes on top. The specification gave
the whole 3% to this level, so no share was kept for the chip grid, and your
budget must cover the sum of your grid's drop and the block's. The analysis is
static and leaves out dynamic drop and current density in the straps. Neither
has been measured.

Power and estimates
-------------------

The sign-off power check gave 117.16 mW for rev A and 117.21 mW for rev B at
tt_025C_1v80 on the sustained workload at the 12.207 ns clock (recorded
sign-off runs, runs/023), and the IR analysis ran at that power. Sign-off adds
the specification's assumed 5 mW for each SRAM (30 mW for the six) in both
checks. The real SRAM power has not been measured.

In bypass rev A's standard cells drew 11.26 mW against 94.75 mW at full load
(11.9%, limit 15%) at tt_025C_1v80 on the typical SPEF (``make idle-power``).
The SRAMs are left out of that ratio. Rev B's idle power on this layout has
not been recorded.

The SRAMs have typical views only (TT_1p8V_25C). The block is timed at every
corner with those views, and the SDC derates their cell delays by 10% in each
direction. The memory arcs in the slow and fast views, and the slack of every path
through a memory, are therefore estimates. The flow also reads
run-time copies of the SRAM views that hold the memories' address and mask
pins to the design's 0.5 ns slew limit in place of the kit's 0.04 ns, which
no cell meets at the slow corner.

Views
-----

``make handoff`` writes rev A's views to ``build/ebla_xmc/handoff`` and
``make revb-handoff`` writes rev B's to ``build/ebla_xmc_revb/handoff``. Each
Liberty view is written by ``flow/handoff.tcl`` in an OpenROAD session of its
own, which reads the final database, that corner's cell library and SPEF,
the SRAMs' typical views and the functional SDC with its
``set_driving_cell`` line removed. The port drivers are taken out because the
timing model counts a driving cell into every arc, and your own drivers take
their place. The slow session also writes the abstract and copies the other
views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``ebla_xmc.gds``
     - Streamed by KLayout from the final DEF, with the GDS of the standard
       cells and of both SRAM macros, top cell ``ebla_xmc``
   * - Abstract
     - ``ebla_xmc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       pins as in `Pins`_ and `Supply`_, met1 to met5 obstructed over the
       outline
   * - Timing, slow
     - ``ebla_xmc_slow.lib``
     - ``write_timing_model`` at ss_100C_1v60 with the slow SPEF, library
       ``ebla_xmc_slow``
   * - Timing, typical
     - ``ebla_xmc_typ.lib``
     - ``write_timing_model`` at tt_025C_1v80 with the typical SPEF
   * - Timing, fast
     - ``ebla_xmc_fast.lib``
     - ``write_timing_model`` at ff_n40C_1v95 with the fast SPEF
   * - Netlist
     - ``ebla_xmc.v``
     - The final netlist, without fill, decap and tap cells and without
       supply connections
   * - Parasitics
     - ``ebla_xmc_slow.spef``, ``ebla_xmc_typ.spef``, ``ebla_xmc_fast.spef``
     - OpenRCX on the final layout with the kit's max, nominal and min rules
   * - Constraints
     - ``ebla_xmc_func.sdc``, ``ebla_xmc_shift.sdc``
     - Copies of the functional and scan shift SDC. Rev B's functional SDC
       is written by make from rev A's and ``eco/func_sdc.patch``

Note these points when you read the SDC in your own timing:

- It adds the 0.7 ns skew budget to setup uncertainty and leaves the clocks
  ideal unless ``::clock_tree_built`` is 1 before it is read. Set it to 1
  for the routed block.
- It sources the sign-off command's SDC helpers (``/opt/signoff/sdc.tcl``)
  to find the reference pin of the port delays, so that file must be there
  when you read it.
- It still holds the buf_4 driver and 20 fF load with which the block was
  timed. Replace them with your own drivers and loads.

``make revb-handoff`` runs the same three sessions on rev B's final database
and then puts rev B's functional SDC in place of rev A's copy.

``make handoff`` and ``make revb-handoff`` wrote the views of the runs/023
layout and of rev B on it (runs/023). No view has been read into a
chip-level tool.

Rebuilding
----------

You need the tools that the README lists under Using it. A stage runs again
only when the content of its inputs changes, so a target starts wherever the
build folder stands.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make handoff``
     - Rev A from synthesis to GDS, then its views
   * - ``make signoff``
     - ``make handoff``, the sign-off command on rev A and the block's own
       checks
   * - ``make revb``
     - Rev B's database, netlist, SPEF and GDS in ``build/ebla_xmc_revb``,
       from rev A's final database, built first if needed
   * - ``make revb-handoff``
     - ``make revb``, then rev B's views
   * - ``make revb-signoff``
     - ``make revb-handoff``, the sign-off command on rev B, the change count
       against rev A and rev B's own checks

Detailed routing and the ECO run on ``ROUTE_THREADS`` (12), and rev B's
script on ``REVB_THREADS`` (4), because the router's result depends on its
thread count. Keep these values to reproduce a layout. Rev A's stages took about two and a half hours in
runs/011, and the views, sign-off and own checks about 41 minutes more.

Rev B may add or move at most 1,200 instances of rev A's layout. On the
layout handed off it added 140 and moved 66, 206 in all.

Open
----

- Slew at ss_100C_1v60 and tt_025C_1v80, in both revisions. Most of the
  pins over the limit are clock pins, and the worst signal pins (0.839 ns)
  are inputs of buffers that the ECO added to split over-limit nets.
- The clock tree's insertion and skew at the slow corner (`Clocks`_).
- The layout was not built from a clean checkout. Its ECO stage was adopted
  from a run of the same scripts in a scratch folder.
- Rev B's own checks (clock report, scan shift, four-state simulation and
  idle power) have not been recorded on this layout.
- SRAM timing at the slow and fast corners and SRAM power are estimates.
- The IR drop leaves out the chip grid, dynamic drop and current density.
- No hand-off view has been checked in a chip-level tool.
