Runs
====

Each row is one run of the flow or of synthesis alone. Slacks are at the
slow corner with 5% derates and the mode's uncertainty; before the clock tree
the clocks are ideal. Area is the cell area with macros, over the core where
a core exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS A / B (ps)
     - TNS A (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing, 1 unit
     - 72b5756
     - synthesis
     - -207 / not run
     - -86,401
     - not run
     - not run
     - not run
     - 44,045
   * - sizing, 2 units
     - 72b5756
     - synthesis
     - -169 / not run
     - not recorded
     - not run
     - not run
     - not run
     - 47,082
   * - sizing, 3 units
     - 72b5756
     - synthesis
     - -187 / not run
     - -128,891
     - not run
     - not run
     - not run
     - 50,387
   * - first placement, 1 unit
     - 3faed98
     - placement
     - +4.3 / +105.9
     - 0
     - not run
     - estimate: will route, worst spot 119%
     - not run
     - 46,183 (68.9%)

Records of runs that decided something: the sizing record and the
first-placement record in this folder.
