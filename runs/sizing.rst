Sizing at the first synthesis
=============================

The number of butterfly units was set from the synthesized cell count of the
whole block, with registers kept as written, at the slow corner and the
678 ps clock of mode A. The planned size is about 82,000 instances.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLY_UNITS``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst slack at synthesis (ps)
   * - 1
     - 79,888
     - 14,401
     - 44,045
     - -207
   * - 2
     - 103,668
     - 17,142
     - 47,082
     - -169
   * - 3
     - 128,184
     - 19,800
     - 50,387
     - -187

One unit comes nearest the planned size, so ``BUTTERFLY_UNITS`` is 1. The
units came out larger than the plan's estimates: each added butterfly unit
with its twiddle lookups about 24,000 cells against a planned 14,000, the
buffers 14,200 against 12,000, the correlator 10,000 against 4,000 and the
detector 13,500 against 10,000.

At 1 unit a reference symbol takes about 58,900 engine cycles, longer than
the 52,608-cycle symbol, so capture skips a reference symbol when both
halves are held, and the word of slot ``n+1`` comes about 59,000 to 65,000
cycles after slot ``n``'s last reference sample. The requirements allow
80,000 at 1 unit. The locked goals on ``bench_symbol_cycles`` (40,000) and
``bench_latency_cycles`` (48,000) are the 2-unit figures, so at the setting
that the count chose they are listed as pending with their measured values.

The worst paths at synthesis ran from the transform's mode register through
a fanout of about 190 into the twiddle angle registers. The transform was
then reworked to three twiddle multipliers a butterfly, as planned, with its
angle computation pipelined.

After that rework (commit d9a212b) synthesis gave 75,866 cells at 1 unit and
94,051 at 2 units, so 1 unit stays nearest the planned size.

The first counts were taken with the RTL of commit 72b5756 and the constraints of
mode A, using the project's synthesis script.

The derivative at two units
---------------------------

``astoria_tae_u2`` is the same RTL with ``BUTTERFLY_UNITS`` = 2 from its design
file. Its first synthesis (commit 8bbf341, mode A constraints, the project's
synthesis script) is recorded beside the figures of ``astoria_tae`` from the
same sources. The netlist of ``astoria_tae`` is byte for byte the one that
release 2.0 signed off.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst slack at synthesis (ps)
   * - ``astoria_tae`` (1 unit)
     - 71,622
     - 14,197
     - 43,112
     - -153
   * - ``astoria_tae_u2`` (2 units)
     - 89,660
     - 16,527
     - 45,498
     - -285

The second unit with its three twiddle ports adds 18,038 cells and 2,386 um2.
The synthesis estimate of the layout misses the 678 ps clock by 31 ps on a
twiddle lookup of the fourth port, which placement mends (+56.1 ps at
placement, layout run U1 of the derivative's layout record).

The outline follows release 1.0's rule from this synthesis: 66% utilization of
the synthesized cells and macros in a 1.5:1 core, the height a whole number of
0.270 um rows and the width a whole number of 0.054 um sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``astoria_tae``
     - ``astoria_tae_u2``
   * - Core area at 66%
     - 67,024 um2 (release 1.0's synthesis)
     - 45,498.2 / 0.66 = 68,936.7 um2
   * - Core
     - 317.034 x 211.410 um (783 rows)
     - 321.570 x 214.380 um (794 rows, 5,955 sites)
   * - Aspect
     - 1.4996
     - 1.5000
   * - Die, with the 2.16 um margin
     - 321.354 x 215.730 um (69,326 um2)
     - 325.890 x 218.700 um (71,272 um2)

The derivative's cells came out smaller than the plan's estimate of about
2,700 um2 added, so its core is 4.5 um wider and 3.0 um taller than
``astoria_tae``'s, against the plan's 10 and 6 um.
