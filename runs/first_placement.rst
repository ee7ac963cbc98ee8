First placement
===============

The whole block at one butterfly unit was synthesized, floorplanned at 66%
utilization in a 1.5:1 core of 317.1 x 211.4 um, given its grid, swapped to
scan flops (14,138 of them, with the clock mux's eight synchronizer flops
left plain) and placed with timing repair, in modes A and B at the slow
corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - cells (taps excluded)
     - 75,980
     - 83,892
   * - SLVT share
     - 12.4%
     - 8.8%
   * - utilization
     - 66.0% (sizing)
     - 68.9%
   * - worst setup slack, mode A
     - not comparable (no layout)
     - +4.3 ps
   * - worst setup slack, mode B
     - not comparable
     - +105.9 ps

The placed timing meets the target of the first pass (at least -34 ps in
mode A and -68 ps in mode B). The margin is thin and rests on ideal clocks.
The worst stages hold 480 to 530 ps of logic in 14 to 20 gate levels, and
wire adds only 20 to 50 ps, so logic depth and not distance limits them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
   * - butterfly add stage, products to sums
     - +4.3
   * - sequencer, queue index to the corrected phase
     - +6.0
   * - detector partial products
     - +6 to +17
   * - twiddle to the first multiply stage
     - +7.1
   * - correlator partial products
     - +13 to +27
   * - detector and sequencer compares
     - +15 to +22

Repair alone took a trial placement from 26% to 43% SLVT, so the placement
stage moves the SLVT cells with the most slack to LVT until the share is
under 32%, then repairs again without SLVT.

The routability estimate says the block will route: 2% of the die asks for
more than the router fills with ease, at worst 119% near (57, 209) um. Global
and detailed routing were not run.

What was not checked: hold (no tree yet), the scan chains (stitched later),
and the early sign-off's exceptions check, which failed to run because a
constraints file was missing at that commit.
