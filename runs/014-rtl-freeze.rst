014: RTL freeze
===============

The RTL is frozen at commit 206bc4d, the last commit that changed ``rtl/``.
Runs 011 and 013 signed both levels off from it, the column bench passes all
twelve runs on it with 100% of lines and branches at both levels, and the
mutants of both levels are caught within their bars. No run since has asked
for an RTL change.

The outline frozen with it:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - from
   * - tile
     - 96.192 x 103.680
     - 56.0% of the core at the floorplan, from the synthesized cells with
       their scan twins and the four banks (60.2% once routed and repaired,
       listed as a miss)
   * - column
     - 123.264 x 921.600
     - the 23.04 um spine of run 012, eight tiles with 11.52 um channels and
       5.76 um at each end, and the 4.03 um strip of ``arr_`` port buffers

After freeze an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in a run record.
