CI time
=======

CI (``.ci/run`` on a clean clone, which runs ``make ci``) is aimed at 30
minutes on the 15-core, 47 GB machine. One earlier run took 75 minutes. This
record gives the time of each part of CI at commit ae29bbe, first with the
parts run one after another as ``make ci`` ran them then, and then with the
parts side by side as ``ci.mk`` runs them now.

Parts one after another
-----------------------

Each part of ``make ci`` was run by itself in turn on a clean clone of commit
ae29bbe, in the order of the old ``ci`` target. The load averages are the
one-minute figures at the start and end of each part. The thread counts are
the most that a part asks for: the flow's ``threads`` setting (8), the
sign-off command's core count (all 15 without ``-j``), ``EQUIV_THREADS`` (8),
the crossing report's 4 and the simulator's one.

.. list-table::
   :header-rows: 1

   * - Part
     - Seconds
     - Threads
     - Load at start
     - Load at end
   * - model self-check
     - 6
     - 1
     - 0.12
     - 0.19
   * - sign-off ``lock,design,bench``
     - 42
     - 15
     - 0.19
     - 1.71
   * - sign-off ``coverage``
     - 43
     - 15
     - 1.71
     - 2.61
   * - sign-off ``mutants``
     - 817
     - 15
     - 2.61
     - 26.95
   * - unit and block simulations
     - 196
     - 1 (Verilator builds 4)
     - 26.95
     - 26.16
   * - flow to placement, floorplan and chain check
     - 318
     - 8
     - 26.16
     - 24.87
   * - early sign-off on the placed DEF
     - 931
     - 15
     - 24.87
     - 28.42
   * - clock tree, routing and GDS
     - 2,367
     - 8 (GDS merge 1)
     - 28.42
     - 19.11
   * - routed check
     - 2
     - 1
     - 19.11
     - 19.10
   * - scan shift simulation
     - 8
     - 1
     - 19.10
     - 18.61
   * - clock reports, SS, TT and FF in turn
     - 622
     - 8
     - 18.61
     - 22.46
   * - crossing reports, three modes in turn
     - 854
     - 4
     - 22.46
     - 17.22
   * - SLVT share
     - 2
     - 1
     - 17.22
     - 17.22
   * - equivalence of the routed netlist
     - 55
     - 8
     - 17.22
     - 17.24
   * - total
     - 6,263
     -
     -
     -

The machine was not idle. From the mutant runs on, the load stayed between
17 and 28 on 15 cores. Other users' sign-off runs, layout runs and proofs ran
beside it, and the used memory reached 43 GB, so every figure after the first
three parts is longer than on a quiet machine. The serial CI would take less
than these 104 minutes on an idle machine.

Most of the time is in the layout. The clock tree took 1,111 s, routing
1,069 s and the GDS merge 184 s (from the times of the stage logs), and
placement took 262 s of the flow's 318. The early sign-off spent 6 minutes in
nine single-thread timing sessions and 9 more in three audit sessions, the
crossing reports 3 to 6 minutes a mode and the clock reports about
3.5 minutes a corner. The mutants took 817 s, mostly in 53 bench runs of
about 12 s each and 69 proofs beside them. The simulations, the bench and
coverage groups and the equivalence proof took under 6 minutes together.
Every part ran alone, and the longest of them (the clock tree, routing and the
reports) ran one session at a time, so most of the 15 cores were left to other
users.

Parts side by side
------------------

``ci.mk`` runs each part in a make of its own, with its log in ``build/ci``,
and starts a part as soon as the parts it reads from are done:

- the flow through detailed routing, then the GDS, the routed check, the
  scan shift simulation and the clock reports, one at a time;
- the early sign-off, as soon as the placed DEF exists, at 3 cores;
- the sign-off groups ``lock,design,bench``, ``coverage`` and ``mutants``
  in turn at 3 cores, and beside them the model self-check and the unit and
  block simulations;
- once the block is routed, the crossing reports and the SLVT share;
- once the block is routed and the sign-off groups and simulations are done,
  the equivalence proof at 3 threads.

A failed part prints the end of its log and fails CI, and the parts that do not
need its result still run. The parts that rebuild flow stages all run in one
line, so no two makes rewrite the flow's stamps at once, and every part writes
into a folder of its own.

The restructured CI was run by ``.ci/run`` on a clean clone of commit
ae29bbe with ``ci.mk`` applied, an empty home folder and the build folder
outside the clone. It passed in 35 minutes 15 seconds of wall time (2,115 s in
``make ci``), against 104 minutes for the same parts one after another. The
offsets are seconds from the start of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - End
     - Seconds
   * - model self-check
     - 0
     - 9
     - 9
   * - unit and block simulations
     - 9
     - 141
     - 132
   * - sign-off ``lock,design,bench``
     - 0
     - 77
     - 77
   * - sign-off ``coverage``
     - 77
     - 188
     - 111
   * - sign-off ``mutants``
     - 188
     - 1,141
     - 953
   * - flow to placement, floorplan and chain check
     - 0
     - 236
     - 236
   * - clock tree and routing
     - 236
     - 1,388
     - 1,152
   * - early sign-off on the placed DEF
     - 236
     - 1,396
     - 1,160
   * - equivalence of the routed netlist
     - 1,388
     - 1,448
     - 60
   * - GDS merge
     - 1,388
     - 1,559
     - 171
   * - routed check
     - 1,559
     - 1,561
     - 2
   * - scan shift simulation
     - 1,561
     - 1,566
     - 5
   * - clock reports, SS, TT and FF in turn
     - 1,566
     - 2,030
     - 464
   * - crossing reports, three modes in turn
     - 1,388
     - 2,113
     - 725
   * - SLVT share
     - 2,113
     - 2,115
     - 2

The load was lower than in the serial run, but the machine was not idle
either. The one-minute load average lay between 6 and 22 (sampled every
30 seconds, highest at the start of the clock tree), and other users held
between 4 and 28 GB of memory. The parts of this CI held at most 11.3 GB
together (their resident sets summed), while the clock tree ran beside the
early sign-off and the mutants, and the machine never had less than 14.7 GB
available.

The layout sets the time. The flow through routing ends at 1,388 s, and the
crossing reports after it take another 725 s, three sessions in turn, while
the GDS merge, the routed check, the scan simulation and the clock reports
beside them end at 2,030 s. The sign-off groups end at 1,141 s and the early
sign-off at 1,396 s, both at 3 cores, so neither adds to the time. To meet the
30 minutes, the time after routing must shrink. The three crossing modes side
by side would take about 300 s instead of 725 s, but they ask for 12 threads
beside the clock reports' 8, more than the 15 cores hold at the pinned
counts. That is not done, and the 30 minutes are not met on this run.

Final layout
------------

A third run of ``.ci/run`` on a clean clone of commit c0fe65f, with an empty
HOME, took 52 minutes 39 seconds and passed. It adds the ECO stage after
routing, and the crossing report now runs each mode at SS and FF, six
sessions in turn. A whole sign-off run at 8 cores shared the machine for the
whole of it.

=====================  =======  =====  =======
Part                   Start    End    Result
=====================  =======  =====  =======
model check            0        11     passed
bench                  0        75     passed
coverage               75       197    passed
mutants                197      1131   passed
unit simulations       11       180    passed
flow to placement      0        230    passed
routing and ECO        230      1708   passed
early sign-off         230      1278   passed
equivalence            1708     1768   passed
GDS                    1708     1867   passed
routed check           1867     1870   passed
scan simulation        1870     1877   passed
clock reports          1877     2345   passed
crossing reports       1708     3156   passed
SLVT share             3156     3159   passed
=====================  =======  =====  =======

The crossing reports were the longest part after routing (1,448 s for six
sessions), so they set the end. After this run the three modes of each
corner were set to run side by side at 4 threads each; ``make gray-report``
alone on the same layout then took 595 s, and still failed on a planted
clock group. CI was not run again with that change, so the 30 minutes stay
unmet; on this run's figures CI would end at about 2,350 s, when the clock
reports end, or 39 minutes.

CI at commit 56df207
--------------------

The CI of commit 56df207, the first with the crossing report's modes side by
side, passed in 2,515 s (41.9 minutes), as reported for the stop at which it
ran; no other run was going then, since a stop ends all runs. That is close to the 39 minutes estimated above; the part
times of that run were not kept, so which part ended it is not known. The 30
minutes stay unmet.

CI at commit da47e3f
--------------------

``.ci/run`` on a clean clone of commit da47e3f, with an empty HOME and
``build/`` a fresh folder, passed in 1,048 s (17.5 minutes) on 2026-12-22. For
its last ten minutes a sign-off run of the fault group (4 cores) and the
bad-input cases shared the machine. Seconds from the start:

=====================  =======  =====  =======
Part                   Start    End    Result
=====================  =======  =====  =======
model self-check       1        4      passed
bench                  1        33     passed
coverage               33       95     passed
mutants                95       678    passed
unit and block sims    4        80     passed
flow to placement      1        90     passed
routing and ECO        90       732    passed
early sign-off         90       624    passed
equivalence            732      764    passed
GDS                    732      811    passed
routed check           811      812    passed
scan simulation        812      814    passed
clock reports          814      1048   passed
crossing reports       732      1028   passed
SLVT share             1028     1030   passed
=====================  =======  =====  =======

The layout is the one of the commits above; the parts ran faster on this day
than at earlier stops on the same kind of machine (the flow to placement in
90 s, against 318 s in the first record above), for reasons not looked into. The 30
minutes are met on this run. The commits after da47e3f add the Gray pointer
monitor to the unit part (four runs, about 20 s), which ends long before the
layout parts.

The CI of commit 3c458af, the first with the Gray pointer monitor in the unit
part, passed in 988 s (16.5 minutes) on a clean clone with an empty HOME, with
the placement trial running beside it for its last three minutes. The unit
part ended at 82 s and the clock reports at 988 s, as above.

Release 1.1
-----------

The CI of commit 4b47a1a, with release 1.1's layout, the SRAM clock monitor in
the unit part and the mutants check proving its equivalent mutants, passed in
974 s (16.2 minutes) on a clean clone with an empty HOME. The parts ended at
(seconds from the start): unit 134 (the SRAM clock monitor's five runs among
them), mutants 680, routing with the ECO stage about 683, equivalence 27 s
after it, and the clock reports last, at 974. The first try, at commit baf5016,
failed its unit part (the transform unit test did not compile the new clock
gate) and its flow part (the floorplan check called the spare flops
unchained); 4b47a1a mends both.

Release 1.2
-----------

CI of release 1.2 adds the ECO on release 1.1's routed database after the GDS
part, runs the routed checks, the floorplan and chain check and the
equivalence check on the ECO's layout, and runs the sign-off groups and the
block simulations on the patched sources, which it copies once before the
parts start. At commit 18a0ca8 its ECO part failed: it ran beside the GDS
part and both read the flow's stamps, so one make's stamp file vanished under
the other (``mv: cannot stat 'build/flow/stamps/synth.sha.new'``). Commit
920dbf6 starts the ECO part after the GDS part, and its CI passed in 1,749 s
(29.1 minutes) on a clean clone, beside release 1.2's record run.

The CI of commit 69f4a3e, the release commit of 1.2, passed in 1,553 s (25.9
minutes) on a clean clone with an empty HOME, beside the release run. The
parts ended at (seconds from the start): unit 198, the ECO's block
simulations 299, mutants 895, routing with the repair stage 861, GDS 948, the
ECO 1,229, equivalence of its layout 1,267, the crossing report 1,553 and the
clock reports 1,536. The ECO part takes about 280 s, most of it the timing
report on extracted wires.

Release 2.0
-----------

CI of release 2.0 builds and checks release 2.0's own layout: no ECO part,
and the sign-off groups and block simulations run on the sources as they
stand. The CI of commit 3146ab4 passed in 1,494 s (24.9 minutes) on a clean
clone with an empty HOME, beside release 2.0's record run. The parts ended at
(seconds from the start): model check 8, bench 48, coverage 132, unit 186, the
flow to placement 113, the early sign-off run 826, mutants 1,013, routing with
the repair stage 1,095, equivalence 1,130, GDS 1,176, the floorplan check
1,214, the crossing report 1,417 and the clock reports 1,494. Routing with the
repair stage took 982 s beside the record run, which ran the same flow at the
same time.

The CI of commit 6324063, which adds release 2.0's record and README to
3146ab4, passed in 1,118 s (18.6 minutes) on a clean clone with an empty HOME,
with no other run beside it.

The CI of commit 6b76ae6, which adds release 2.0's release run to the
records, passed in 983 s (16.4 minutes) on a clean clone with an empty HOME,
with no other run beside it.

Release 2.1
-----------

CI of release 2.1 builds and checks both levels side by side: ``astoria_tae``
as in release 2.0, and the derivative ``astoria_tae_u2`` in its own build
folder with its bench on the two-unit cases, its block simulations at two
units, its flow through routing and the repair stage with its early run, the
route check, the scan shift test, the floorplan and chain check and
equivalence. Each flow takes 8 threads.

The CI of commit 2460576 failed in 1,257 s: the derivative's unit part also
ran the unit tests, which do not depend on the level, in the folders of
``astoria_tae``'s unit part at the same time, and its correlator run failed
on the shared files. The derivative's part now runs its block simulations
alone (commit 6128cdf).

The CI of commit bcd5bfa passed in 1,176 s (19.6 minutes) on a clean clone
with an empty HOME, with a layout run of the derivative beside it for most of
its time. The parts ended at (seconds from the start): the derivative's bench
41 and simulations 111, the flows to placement 107 and 126, the early sign-off
runs 657 and 791, mutants 817, routing with the repair stage 838 and 971, the
derivative's equivalence 1,012 and floorplan check 1,015, the crossing report
1,119 and the clock reports 1,176. ``astoria_tae``'s clock reports set the
end; the derivative's layout parts end 161 s earlier.

A CI run of a later commit that carried layout run U4's flow change (the
derivative's chains taken leaf by leaf behind the clock tree), which did not
land, failed in 1,725 s: the derivative's equivalence part ended without an
answer (exit 2) after 447 s, while every other part passed. Sign-off's
equivalence check found the same layout unequal to the RTL, and the change
was taken out (``runs/layout_2_1.rst``).

The CI of commit bde71ba, which carries layout run U5's flow (the same chain
order with the scan outputs' rewiring mended), passed in 1,477 s (24.6
minutes) on a clean clone with an empty HOME, beside the record run of
release 2.1, whose sign-off of ``astoria_tae`` at 10 jobs shared the machine
for all of it. The parts ended at (seconds from the start): the derivative's
bench 61 and simulations 180, the flows to placement 196 and 225, the early
sign-off runs 826 and 1,003, mutants 973, routing with the repair stage 1,082
and 1,223, the derivative's equivalence 1,271 and floorplan check 1,275, the
crossing report 1,411 and the clock reports 1,477. ``astoria_tae``'s clock
reports set the end again; the derivative's layout parts end 202 s earlier,
although its route part, whose tree stage now runs the chain order, took 998
s against 886 for ``astoria_tae``'s. The 30-minute aim is met.

The CI of commit a3bf2bf, the mended RTL of both levels with its bench
checks, passed in 3,770 s (62.8 minutes) on a clean clone with an empty HOME,
over the 30-minute aim. It shared the machine for most of its time with the
sign-off command's logic, layout and timing groups on layouts S9 and U6 (6
jobs each) and, for 15 minutes, with a second run of ``astoria_tae``'s tree
stage, and the machine's out-of-memory handler stopped one of those sign-off
runs. The routing parts took 2,530 and 2,798 s against about 1,000 s beside
the record run, mutants 1,994 s, and ``astoria_tae``'s clock reports again
set the end. The run says nothing of the time on a quiet machine, which was
not measured for this commit.

The CI of commit 8508e9c, which adds the record run of the mended RTL and
changes no source, passed in 2,259 s (37.6 minutes) on a clean clone with an
empty HOME, alone on the machine, over the 30-minute aim. The routing parts
took 1,394 and 1,650 s, mutants 1,296 s and the bench 98 s, and
``astoria_tae``'s clock reports set the end at 2,258 s. The same machine ran
release 2.0's bench in 79 s that day against 38.7 s when it was released, so
the machine was slower than for the earlier records. The stop's record of
commit 220649f gives 2,467 s without its parts.

The CI of commit bcfae14, whose repair stage takes out hold buffers that
extracted wires do not need, passed in 2,912 s (48.5 minutes) on a clean
clone with an empty HOME, over the 30-minute aim. It shared the machine with
the derivative's sign-off run (6 jobs) throughout, and its processes were
marked first for the out-of-memory handler, since a CI run started beside
two sign-off runs an hour earlier had run the machine out of memory and the
handler had stopped one of them. The routing parts took 1,809 and 2,096 s,
mutants 1,462 s. Its flows, from synthesis on, wrote the routed DEF of S12
and of U9 byte for byte.
