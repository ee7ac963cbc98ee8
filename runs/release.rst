Releases
========

Release 2.1
-----------

Release 2.1 adds the derivative ``astoria_tae_u2`` at two butterfly units and
keeps ``astoria_tae`` as release 2.0 built it. Its record is the commit that
adds the derivative's rows to ``runs/signoff.csv``. On a clean clone of
commit c035884, with ``build/`` a link to an empty folder and an empty HOME,
``make signoff SIGNOFF_ARGS=--record`` built both levels' flows side by side
from the sources, then signed off each level in turn (``astoria_tae`` at 10
jobs, the derivative at 6) and ran the project's checks of its routed
layout: the routed timing, the scan chains, the floorplan and spares, the
clock reports at SS, TT and FF, the worst paths by class, the crossing
reports, the SLVT share, equivalence with the RTL and the project's
simulations at the level's unit count. It exited 0 after 188 minutes, beside
the CI run of commit bde71ba for its first 25, and the sign-off ended::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS astoria_tae_u2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both routed DEFs equal byte for byte those that the working tree built
(``astoria_tae``'s also release 2.0's; the derivative's is layout run U5 of
``runs/layout_2_1.rst``). ``astoria_tae``'s rows in ``runs/signoff.csv`` came
out unchanged, and the derivative's fifteen rows were added: setup +31.3 ps,
hold +13.7 ps, 71.79 mW, 34,100 cycles a reference symbol and 34,116 of
latency, 89,636 synthesized cells and a die of 71,272 um2. The commits
between c035884 and the record's commit change documents and records only.

The runs under the release bars on a clean clone of the landed commit have
not been made.

Release 2.0
-----------

Release 2.0 is commit 3dcef32, the commit that records its sign-off in
``runs/signoff.csv``. On a clean clone of commit 6ccf88c, with ``build/`` a
fresh link to an empty folder and an empty HOME, ``make signoff
SIGNOFF_ARGS="--record -j 10"`` built the layout from the sources (run S8 of
``runs/layout_2_0.rst``), ran the whole sign-off, and then the project's checks
of the routed layout: the routed timing, the scan chains (4,011 bits over 16
chains), the floorplan and spares, the clock reports at SS, TT and FF, the
worst paths by class, the crossing reports, the SLVT share (18.9%),
equivalence with the RTL (EQUIVALENT) and the unit, reset, burst, clock mux,
Gray pointer and SRAM clock simulations. It exited 0 after 88 minutes, beside
the CI run of commit 3146ab4, and the sign-off ended::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its routed DEF equals byte for byte the one that the working tree built. The
commits between 6ccf88c and 3dcef32 change documents and records only, and
3146ab4's CI passed in 24.9 minutes (``runs/ci_time.rst``).

The run under the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit c6a335b landed with its own CI passed (1,136 s on a clean clone). On
a clean clone of it, with ``build/`` a fresh link to an empty folder, an
empty HOME and ``tb/pending`` empty, ``make signoff SIGNOFF_ARGS="--release
-j 10"`` built the layout from the sources (``make gds``; its routed DEF is
byte for byte the record run's and the working tree's), then ran::

    signoff run signoff/astoria_tae.toml --release -j 10 --out build/signoff/release

and then the project's checks of the routed layout, all of which passed. It
started at 08:51 UTC on 2026-12-23 and exited 0 at 10:07 UTC (76 minutes).
The sign-off ended::

    SIGNOFF PASS astoria_tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... power_mw=69.955 period_ns=0.678 setup_slack_ns=0.03342 hold_slack_ns=0.013362 ...

Its record group passed 17 of 17 against ``runs/signoff.csv`` and its faults
group 9 of 9, ``release_1_2_rtl`` and ``prefix_latched_at_start`` among them.
The group lines, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  crossings    17 of 17 items passed, 162 s
    PASS  bench        19 of 19 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 934 s
    PASS  electrical   19 of 19 items passed, 934 s
    PASS  slack        63 of 63 items passed, 937 s
    PASS  corners      14 of 14 items passed, 937 s
    PASS  macros       7 of 7 items passed, 1354 s
    PASS  power        7 of 7 items passed, 1490 s
    PASS  constrained  26 of 26 items passed, 1492 s
    PASS  clocks       27 of 27 items passed, 1493 s
    PASS  exceptions   3 of 3 items passed, 1493 s
    PASS  sdc          36 of 36 items passed, 1493 s
    PASS  rtl          7 of 7 items passed, 1546 s
    PASS  routing      5 of 5 items passed, 1606 s
    PASS  ir           2 of 2 items passed, 1816 s
    PASS  gatesim      24 of 24 items passed, 2104 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2298 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 790 s
    PASS  record       17 of 17 items passed, 0 s

The bench group's 215 s is the group's time with its compile, beside the
other groups on ten threads; the twelve runs' own time is recorded in
``runs/prefix_promise.rst``. The hand-off views, the placement
trial and the what-if ECO were not run again in this clone; they are the
runs that the README names, on the same routed DEF.

Release 1.2
-----------

Version 1.2 of ``astoria_tae`` is commit 69f4a3e, the commit that records
release 1.2's sign-off in ``runs/signoff.csv``; its own CI passed in 25.9
minutes on a clean clone with an empty HOME (``runs/ci_time.rst``). On a clean
clone of that commit, with ``build/`` a fresh link to an empty folder, ``make
gds eco eco-gds eco-synth`` built release 1.1's layout from the sources and
applied the ECO, and then::

    signoff run signoff/astoria_tae_eco1.toml --release -j 8 --out build/signoff/release

ran every check under the release bars, with ``tb/pending`` empty, and ended
at 02:20 UTC on 2026-12-23 with exit 0 (88 minutes in all, beside the CI run)
and::

    SIGNOFF PASS astoria_tae: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... power_mw=70.146 ... setup_slack_ns=0.026127 hold_slack_ns=0.011427 ...

Its record group passed 17 of 17 against ``runs/signoff.csv``, its frozen
group 15 of 15 against release 1.1's DEF, and its faults group 6 of 6,
``release_1_1_rtl`` among them. The group lines, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 78 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  bench        19 of 19 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  frozen       15 of 15 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 454 s
    PASS  crossings    17 of 17 items passed, 509 s
    PASS  power        7 of 7 items passed, 1174 s
    PASS  parasitics   3 of 3 items passed, 1319 s
    PASS  grid         7 of 7 items passed, 1319 s
    PASS  electrical   19 of 19 items passed, 1319 s
    PASS  slack        63 of 63 items passed, 1324 s
    PASS  corners      14 of 14 items passed, 1324 s
    PASS  macros       7 of 7 items passed, 2093 s
    PASS  ir           2 of 2 items passed, 2179 s
    PASS  rtl          7 of 7 items passed, 2293 s
    PASS  constrained  26 of 26 items passed, 2890 s
    PASS  clocks       27 of 27 items passed, 2890 s
    PASS  exceptions   3 of 3 items passed, 2891 s
    PASS  sdc          36 of 36 items passed, 2891 s
    PASS  routing      5 of 5 items passed, 3203 s
    PASS  drc          3 of 3 items passed, 3440 s
    PASS  gatesim      24 of 24 items passed, 3507 s
    PASS  mutants      2 of 2 items passed, 3541 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 530 s
    PASS  record       17 of 17 items passed, 0 s


Release 1.1
-----------

Version 1.1 of ``astoria_tae`` is commit a4d87fc. On a clean clone of that
commit, with ``build/`` a fresh link to an empty folder and an empty HOME,
``make gds`` built the layout from the sources in 834 s and reproduced run R11
(+17.0 ps of setup in mode A at SS and +15.0 ps of hold at FF after the ECO
stage), and then::

    signoff run signoff/astoria_tae.toml --release -j 11

ran every check under the release bars, with ``tb/pending`` empty, and ended
at 19:23 UTC on 2026-12-22 with exit 0 and::

    SIGNOFF PASS astoria_tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... power_mw=70.132 period_ns=0.678 setup_slack_ns=0.027133 hold_slack_ns=0.011427 ...

Its record group passed 17 of 17 against ``runs/signoff.csv``, its faults
group 7 of 7, and its mutants group by the bench alone (27 of 30 and 16 of
20). The group lines, in the order they ended (seconds since the run began)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  bench        19 of 19 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  crossings    17 of 17 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 444 s
    PASS  power        7 of 7 items passed, 1183 s
    PASS  slack        63 of 63 items passed, 1326 s
    PASS  clocks       27 of 27 items passed, 2098 s
    PASS  ir           2 of 2 items passed, 2198 s
    PASS  gatesim      24 of 24 items passed, 2212 s
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2436 s
    PASS  faults       7 of 7 items passed, 774 s
    PASS  record       17 of 17 items passed, 0 s

A CI run on a clean clone of the commit after it (baf5016, documents only)
failed two of the project's own checks: the transform unit test, which did
not compile the new clock gate, and the floorplan check, which called the 60
spare flops unchained. Commit 4b47a1a mends both without touching the RTL,
constraints or layout scripts, so the layout and sign-off of release 1.1 are
unchanged. Release 1.0, commit 5265c9c, can still be built from its own
commit.

Release 1.0
-----------

Version 1.0 of ``astoria_tae`` is commit 5265c9c.

The release run
~~~~~~~~~~~~~~~

On a clean clone of commit 5265c9c, with ``build/`` a fresh link to an empty
folder and an empty HOME, the layout was built from the sources with
``make gds`` (12 minutes: synthesis, floorplan, power grid, placement, clock
trees, routing, the ECO stage and the GDS merge), and then::

    signoff run signoff/astoria_tae.toml --release -j 11

ran every check under the release bars in 38 minutes (10:48 to 11:26 UTC on
2026-12-22), with ``make handoff`` running beside it for its first six
minutes. ``signoff/pending`` was empty. The command ended with exit 0 and::

    SIGNOFF PASS astoria_tae: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The flow of that clone reproduced run R8 (``runs/runs.rst``) to the tenth of
a picosecond: +12.0 ps of setup in mode A at SS and +9.3 ps of hold at FF after
routing, +23.5 ps and +15.5 ps after the ECO stage, no global-route overflow and
no router violation.

Groups
~~~~~~

Excerpt of the run's output (sign-off command 1.6d); each line gives the
group's verdict, its items and the seconds since the run began when it
ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  structure    6 of 6 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        19 of 19 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  crossings    17 of 17 items passed, 198 s
    PASS  placement    4 of 4 items passed, 360 s
    PASS  lvs          7 of 7 items passed, 443 s
    PASS  grid         7 of 7 items passed, 638 s
    PASS  macros       7 of 7 items passed, 856 s
    PASS  electrical   19 of 19 items passed, 941 s
    PASS  parasitics   3 of 3 items passed, 944 s
    PASS  slack        63 of 63 items passed, 947 s
    PASS  corners      14 of 14 items passed, 947 s
    PASS  power        7 of 7 items passed, 956 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  ir           2 of 2 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1420 s
    PASS  routing      5 of 5 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1484 s
    PASS  clocks       27 of 27 items passed, 1515 s
    PASS  constrained  26 of 26 items passed, 1515 s
    PASS  exceptions   3 of 3 items passed, 1515 s
    PASS  sdc          36 of 36 items passed, 1515 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 741 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_cycles=58580 bench_latency_cycles=64490 synth_cells=74788
      die_area_um2=69326 core_area_um2=67024 cell_area_um2=13078 wire_length_um=9.2637e+05
      power_mw=167.16 period_ns=0.678 setup_slack_ns=0.0299 hold_slack_ns=0.014626
      timed_endpoints=1.0947e+05 exceptions=40 excepted_endpoints=668 max_delays_ns=0.6

The ``record`` group compared the figures with the final sign-off record
(``runs/signoff.csv``, ``runs/final_signoff.rst``) and found all 17 within
its bars; the figures above equal that record's to the digits printed.

Notes the run printed, in short:

- equiv and rtl compare with ``scan_enable`` and ``scan_mode`` at 0, and leave
  the 16 ``scan_out`` outputs out; the scan chains are flushed by the
  project's scan shift simulation instead. rtl rests 1,017 of its 45,997
  compare points on 20,000 random cycles, not on a full proof.
- crossings takes the scan inputs as 0 and leaves Gray coding, pulse widths
  and data stability to the bench; ``core_reset_n`` is listed with a reason
  and not verified.
- lvs and drc take ``fakeram_256x128`` as its LEF pins; the kit has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins. The DRC
  deck ran on 146 of the die's 726 windows, and 121,077 markers in the 16
  rules that stock blocks break too were not judged.
- slack, power and IR drop of paths and power that touch the SRAMs are
  estimates, since their views are typical only; IR drop is static with ideal
  supplies on the 15 M9 pin shapes of each rail; activity comes from a run
  without cell delays, so glitch power is left out.
- mutants lists the seven survivors that ``tests/mutants/README.rst``
  describes; the mutant bars are met.
- clocks does not hold the 65 early timing-word registers to the mean
  arrival.

What the release run did not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run is the sign-off command alone. The project's own checks
after it in ``make signoff`` (the routed check, the scan shift simulation,
the clock reports, the crossing reports, the SLVT share, equivalence and the
block simulations) were not run in this clone; they last ran on the same
layout in the final sign-off run (``runs/final_signoff.rst``) and run in CI.
The placement trial was run again after the release run, in the same clone on
its views, and gave the recorded port slacks (``runs/placement_trial.rst``). The pin table
that ``make handoff`` wrote here equals the one in ``doc/integration.rst``.

Earlier release runs
~~~~~~~~~~~~~~~~~~~~

Two earlier runs of ``signoff run signoff/astoria_tae.toml --release -j 11``,
on clean clones of commits 56df207 and 5e5e119, each ended with the same
verdict line, ``SIGNOFF PASS astoria_tae: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``. Their logs and reports were in a build folder that
is no longer on the machine, so no excerpt of them is kept; the run above
replaces them. The commits after 5e5e119 up to 5265c9c change documents only.

After the release
~~~~~~~~~~~~~~~~~

Commits after version 1.0 add the Gray pointer monitor and a fifth sign-off
fault, ``late_capture_hold`` (``runs/gray_pointers.rst``). The fault group run
alone at commit e18bedc passed 5 of 5; the whole sign-off was not run again
after them, and the layout, constraints and hand-off scripts are unchanged.
