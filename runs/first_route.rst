First routes
============

Three routes of the full-size block at one butterfly unit, each from synthesis
to GDS on 8 threads in about 15 minutes, decided the power grid's M5 pitch and
the start of the core clock tree. Each run differs from the one before in one
input only. Slacks are the flow's own, on its extraction, at SS and FF with the
modes' uncertainty; the sign-off figures of the last two are given apart.

Run R1: M5 straps at 5.4 um
---------------------------

Inputs: commit 5d735eb with the clock port buffers placed among the mux cells
that they drive (the placement of commit 49753cd, without its root driver).

- Placement: setup +63.2 ps (A), +141.9 ps (B); SLVT 20.8% of 83,981 cells;
  69% utilization.
- Routing: no overflow, no router violation. Setup at SS +4.2 ps (A),
  +124.7 ps (B); hold at FF +12.6 ps (A, B), +10.8 ps (shift).
- The same grid on the route of commit beeec6e read 2.02% static drop on VDD
  in sign-off's ir check, over its 2% bar, at a clock buffer.

Run R2: M5 straps at 3.24 um
----------------------------

Inputs: as R1 with ``strap5_pitch`` 3.24.

- Placement: setup +0.9 ps (A), +116.9 ps (B); SLVT 11.4% of 82,751 cells;
  69% utilization. Setup repair stopped where its further steps cost more
  area than they gained, 50 ps short of its margin.
- Routing: no overflow, no router violation. Setup at SS +41.7 ps (A),
  +120.7 ps (B); hold at FF +12.1 ps (A, B), +11.9 ps (shift).
- Clock report after routing at SS: port and mux 110.9 ps (A) and 113.0 ps
  (B), over the 110 ps share; tree 220.5 ps, insertion 331.3 ps, skew 32.6 ps.
- ``signoff run --only slack,electrical,ir``: all passed. Worst setup
  +51.9 ps (``mode_a``, SS), worst hold +5.3 ps (``shift``, FF, from
  ``scan_in[6]``); static drop 0.90% (VDD) and 1.26% (VSS); every port
  buffered, no slew or capacitance limit broken.

The flow reads the shift hold of ``scan_in[6]`` 6.6 ps better than sign-off
does. The flow's hold margin of 15 ps covers that gap, with little to spare.

In a session on R2's routed database, swapping cells on the path from the
clock ports to the tree's root moved the root's arrival at SS as follows (A
and B, ps): as built 110.9 and 113.0; root buffer BUFx12 108.0 and 110.2,
BUFx8 107.0 and 109.2, BUFx4 106.2 and 108.4; clock gates ICGx3 112.2 and
114.2, ICGx4 113.5 and 115.5; OR2x4 115.5 and 117.7; port buffers BUFx16f
114.3 and 116.5, BUFx24 120.3 and 122.6. The mux's last cell was slowed by the
root buffer's 2.3 fF input, so a small buffer beside it gives the most.

Run R3: a small root driver (commit 49753cd)
--------------------------------------------

Inputs: as R2 with a BUFx4 beside the mux's last cell, ahead of the tree's
root buffer.

- Placement as R2.
- Routing: no overflow, no router violation. Setup at SS +30.1 ps (A),
  +125.4 ps (B); hold at FF +13.0 ps.
- Clock report after routing at SS: port and mux 105.1 ps (A) and 105.0 ps
  (B), tree 246.4 ps, insertion 351.5 ps, skew 31.0 ps, output registers
  260.3 ps at the latest; all within their limits at SS, TT and FF.

Run R4: scan ports timed in the functional modes (commit 5b50a02)
------------------------------------------------------------------

Inputs: as R3 with the scan ports' functional budgets (see the record on
scan ports in this folder), which moved the placement.

- Placement: setup +61.9 ps (A), +113.8 ps (B); SLVT 18.5% of 83,421 cells.
- Routing: no overflow, no router violation. Setup at SS +35.6 ps (A),
  +122.8 ps (B); hold at FF +12.0 ps.
- Clock report after routing at SS: port and mux 103.2 and 102.7 ps, tree
  250.3 ps, insertion 353.5 ps, skew 81.2 ps: a miss against 60 ps. The
  registers spread over about 35 ps; six SRAM clock pins on the east side
  arrived 60 to 90 ps before the latest registers. Their copies of the leaf
  buffers had been tuned to the leaves before the tree was evened out, and
  evening it out moved the leaves.

Run R5: SRAM copies tuned again after the evening out (commit 4d0aaf4)
----------------------------------------------------------------------

Inputs: as R4 with each SRAM copy tuned a second time to its leaf as the
tree stands after the evening out (largest miss 7.9 ps on estimated wires).

- Placement as R4.
- Routing: no overflow, no router violation. Setup at SS +30.1 ps (A),
  +144.3 ps (B); hold at FF +12.3 ps (A, B), +11.5 ps (shift).
- Clock report after routing: at SS port and mux 104.4 and 102.8 ps, tree
  260.1 ps, insertion 364.5 ps, skew 57.2 ps, output registers 257.1 ps at the
  latest; at TT skew 43.2 ps. Both ends of the skew are now SRAM clock pins,
  so the copies' choice of size and feed, a few ps apart on estimated wires,
  sets what margin is left.
- SLVT 18.2% of 92,856 cells.

R5 is the flow of the whole sign-off run recorded in the sign-off record in
this folder.
