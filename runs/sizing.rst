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
