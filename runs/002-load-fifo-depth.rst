002: load FIFO depth
====================

``LOAD_FIFO_DEPTH`` may lie between 6 and 12, and was to be chosen so that a
tile comes nearest 24,000 cells. The tile was synthesized at 6, 8, 10 and
12 on copies of the package under ``build/flow/`` (``make sweep-fifo-depth``),
with the same libraries, constraints and settings as the tile's own run.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - area with the four banks (um2)
   * - 6
     - 11,320
     - 3,294
     - 4,556.0
   * - 8
     - 12,188
     - 3,576
     - 4,705.7
   * - 10
     - 13,048
     - 3,885
     - 4,855.4
   * - 12
     - 13,773
     - 4,165
     - 4,994.4

Every two entries add about 430 cells (two load ports of 64-bit slots). Depth
12 comes nearest 24,000, but even there the tile is some 10,000 cells short
of the plan: the RTL as written is about half the planned size, so the
utilization target sizes a tile of about 93 x 102 um rather than 98 x 104 um.
The package still says 8; the choice of 12 is left to the package's owner,
and the floorplan follows whichever depth is synthesized.

These counts are from RTL that was still being written; later runs of the
same depth (8) gave 11,938 to 12,235 cells.
