Final whole sign-off
====================

``make signoff SIGNOFF_ARGS='--record -j 8'`` was run on a clean clone of
commit c0fe65f, with an empty HOME and ``build/`` a fresh link. The clone's
flow had built the layout from the sources (run R8: synthesis to the ECO
stage and the GDS; its route report equals the working copy's line for line),
and the sign-off command then ran every check in 96 minutes, while a CI run
shared the machine for the first 50 of them. Its figures
are in ``runs/signoff.csv``.

::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Groups
------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
            lines 98.244 % (at least 90), branches 98.003 % (at least 90)
    PASS  mutants      2 of 2 items passed
            all 26 of 30 caught, control 17 of 20 caught
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    17 of 17 items passed
    PASS  slack        63 of 63 items passed
            setup/mode_a/SS 0.0299 ns, twiddle[90] to the butterfly's im_im_high[22]
    PASS  clocks       27 of 27 items passed
            note: 65 listed registers are not held to the mean arrival
    PASS  electrical   19 of 19 items passed
    PASS  power        7 of 7 items passed
            total 167.2 mW on the run test=workload, mode mode_a, corner TT
    PASS  ir           2 of 2 items passed
            drop/VDD 0.92 % (at most 2), drop/VSS 0.80757 % (at most 2)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 146 of the die's 726 windows
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        3 of 3 items passed
            bench_symbol_cycles 58580 (at most 70000), bench_latency_cycles 64490
            (at most 80000), die_area_um2 69326 (at most 69326)
    PASS  faults       4 of 4 items passed

The other passing groups are size, structure, placement, grid, macros,
parasitics, corners, rtl, constrained, exceptions and sdc.

Slack by mode and corner
------------------------

Worst slack of each mode and corner in ps, from the run's timing reports.

======  ======  ======  =============================================  ======
Mode    Corner  Setup   Setup endpoint                                 Hold
======  ======  ======  =============================================  ======
mode_a  SS      +29.9   butterfly multiplier, im_im_high[22]           +39.1
mode_a  TT      +113.0  ``timing_word[59]`` from ``timing_ready``      +25.4
mode_a  FF      +151.9  ``timing_word[2]`` from ``timing_ready``       +14.6
mode_b  SS      +134.8  capture ``read_start``                         +39.1
mode_b  TT      +275.5  capture ``read_start``                         +25.4
mode_b  FF      +349.5  capture ``read_start``                         +14.6
shift   SS      +221.9  ``high_enable_reg``                            +39.1
shift   TT      +273.3  ``high_enable_reg``                            +25.4
shift   FF      +304.4  ``high_enable_reg``                            +14.6
======  ======  ======  =============================================  ======

Against the first whole run (layout of commit 4d0aaf4), setup in mode A is
7.0 ps lower (+29.9 against +36.9) and hold 3.7 ps higher (+14.6 against
+10.9). The twiddle-to-multiplier path of the butterfly, which the flow read at
+23.5 ps, binds setup now; the ECO stage aimed at 20 ps by the flow's
extraction, which sign-off reads about 6 ps better. Mode A keeps 4.4% of the
period.

The project's own checks
------------------------

After the command, ``make signoff`` ran the routed check, the scan shift
simulation (4,034 bits over 16 chains, 0 wrong), the clock reports, the
crossing reports, the SLVT share, equivalence and the block simulations.
Every one passed, and ``make signoff`` ended with exit 0 after 2 hours 16
minutes in all::

    check_route: pass (6 mode and corner rows)
    SCAN SHIFT PASS
    clock report at SS, TT and FF: result: pass (skew 34.8 ps at SS)
    gray_report: mode_a SS: 14 bounds, 162 endpoints with a path, 15 without, 0 over 600 ps,
      21 crossings into first stages, 0 not covered (the same for mode_a FF and mode_b)
    gray_report: shift SS: 5 bounds, 10 endpoints with a path, 0 without, 0 over 600 ps
    vt_share: SLVT 12.84% of 93924 standard cells, limit 32%: passes
    equivalence: build/flow/final.odb exit 0
    3 passed, 0 failed (clock mux, reset and burst simulations)

Release run
-----------

``signoff run --release`` refuses to run with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
release runs in a run of its own and compares its figures with this record.
The release run on commit 5265c9c passed, with its ``record`` group 17 of 17
(``runs/release.rst``).
