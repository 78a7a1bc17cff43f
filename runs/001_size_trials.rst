Synthesis at LANES = 3, 4 and 5
===============================

The lane count is set from the cell count of the first synthesis, counted as
the sign-off size check counts it (``logic_cells``, buffers and ties aside).
The three netlists were made with ``flow/synth.tcl`` from the RTL of commit
``d497074``, then counted with ``signoff run ... --only size``.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic_cells
     - synth_cells
     - registers
     - cell and macro area (um2)
     - Yosys time
   * - 3
     - 71,849
     - 75,044
     - 7,630
     - 1,806,685
     - 76 s
   * - 4
     - 83,001
     - 86,661
     - 9,007
     - 2,080,000
     - 76 s
   * - 5
     - 93,193
     - 97,297
     - 10,386
     - 2,340,000
     - 87 s

Every count lies far above the specification's estimate of about 38,000 cells,
so LANES = 3 comes nearest and is the top's default. A lane adds about 11,000
cells, and the TX envelope alone takes about 13,000.

Cause. The mapping is the ABC delay script of ``flow/synth.tcl`` against the
slow-corner Liberty, with Booth multipliers and Kogge-Stone adders, because the
arithmetic must fit 9.2 ns a stage. On an earlier snapshot of the RTL at
LANES = 4, area-oriented ABC scripts gave 63,000 to 71,000 logic cells but
about -1.6 ns of slack before placement, so they were not taken. The count is
dominated by small two-input gates from the multipliers and prefix adders.

Open. The locked limit states a planned size of 76,000 cells, twice the
specification's estimate. The size check passes against it (limit 114,000);
the difference stands in the pending list.
