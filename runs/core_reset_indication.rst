Core reset indication fault
===========================

Reading the mended RTL against the specification's Ring handshake and the
interface document's Resets section found one more fault that no testbench
case reached, in the RTL that both levels share. This record gives its cause
and mend, the test that shows it, and the layout runs of the mended RTL: S10
and U7 by the flow as it was, S11 and U8 after the flow change that S10
called for, and S12 and U9 after the repair stage change that S11's sign-off
called for.

Cause and mend
--------------

The core's reset indication was set by the core's local reset and held until
the core saw the ring node's acknowledge. Nothing waited for that acknowledge
to fall after the previous indication. After a core reset the core still sees
the node's acknowledge for up to about three ``ring_clk`` cycles, and a second
reset in that time raised an indication that fell as soon as the local reset
ended, a pulse of about 6 ns, and copy mode ended with it. The node then
caught the pulse late or not at all. A write consumed after the second fall
was performed by the core and then answered error where the node caught the
pulse, or performed and answered OK where it never saw the second reset.

The indication now falls on the acknowledge and is raised again only once the
core has seen that acknowledge low. A reset that comes while the acknowledge
is still high leaves a pending indication that keeps the core in copy mode
until then. A reset while the indication is high needs no new one, since the
node sees it from then until after the release. The pending indication waits
only on a fall that follows a low indication, so it cannot hang. This is the
handshake that the capture FIFO's reset uses.

A reset that waits is seen later by the node. In the RTL without delays the
node sees it from at most the seventh ``ring_clk`` edge after the fall and
stops seeing it at most ten edges after the fall, against four and seven for
a reset that finds the acknowledge low. These counts follow from the
handshake's stages, and a sweep kept outside the tree with a first reset of
60 ns reached them. The interface document's figures add
one edge for each synchronizer crossing on the ring side: the fifth and ninth
edges for the start, and ten and thirteen edges after the fall (or five after
the rise) for the stop. A reset waits where it falls no later than one
``ring_clk`` edge after the node stops seeing the previous core reset.

Test
----

The block simulation ``ring_reset`` (``make -f tests/Makefile ring_reset``)
drives the ring node and the registers alone. Two core resets of 4.07 ns fall
70 to 120 ns apart in 0.5 ns steps, the first at four phases against
``ring_clk`` and the core clock at two start offsets for each spacing. One
write of ``SEQUENCE`` is consumed at each ring edge from the second fall to
three edges after the node stops seeing the reset, and ``SEQUENCE`` is read
back once both resets are over. Each answer is checked against the table in
the interface document's Resets section, and the node's first and last edges
of seeing each reset against the figures there.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers before the mend
     - Mended
   * - ``ring_reset``
     - fails 3,601 of 7,450 runs: 129 writes answered error took effect,
       and in 3,472 runs the node never saw the second reset
     - passes 8,500 runs at 808 points: 3,232 answered OK, 2,926 error at
       once, 2,342 error in a later slot; node's worst start and stop 6 and
       9 edges after the second fall (every second reset waited), 4 and 7
       for the first
   * - ``ring_response``, ``reset``, ``fifo_reset`` and the other project
       simulations
     - pass
     - pass

Every second reset of this sweep falls within the previous one's
acknowledge, so the sweep reaches no second reset that finds the
acknowledge low, and none that falls while the first indication is still
up. The simulations carry no synchronizer delay, so the edge that the
interface document's figures allow for each crossing is not exercised, and
mode B, other ``ring_clk`` periods and a request consumed before the second
fall are not swept. A sweep kept outside the tree, with a first reset of
60 ns, gave the RTL's worst of seven and ten edges. The top-level
testbench's ring error windows take the later figures where a core reset
falls inside the previous one's window; its bench cases keep their two
resets 34 ns apart, within the first indication, so none of them waits.

Layout runs
-----------

Both levels ran the committed flow of commit 191eafd from synthesis to the
routed repair on 8 threads, as runs S10 (``astoria_tae``) and U7
(``astoria_tae_u2``). Both routed with no overflow and no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - S10 (``astoria_tae``)
     - U7 (``astoria_tae_u2``)
   * - synthesized cells (flow)
     - 71,345 (S9: 71,361)
     - 91,917 (U6: 89,298)
   * - setup mode A, B and shift at SS, routed repair
     - +30.0, +129.3 and +235.5 ps
     - +31.2, +123.6 and +235.6 ps
   * - hold at FF, routed repair
     - +14.9 ps
     - +15.1 ps
   * - core mux at SS (port to root), modes A and B
     - 106.6 and 111.3 ps (S9: 101.3 and 101.2)
     - 103.3 and 103.1 ps

The derivative's synthesis gave 2,619 more cells than U6's for a change of
one register and a few gates, all of them unnamed combinational cells
(full adders and AO cells among them); the cause was not traced.

The record run ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
191eafd, with an empty HOME and the build folder of S10 and U7 (no stage ran
again), ended at the first level with::

    SIGNOFF FAIL astoria_tae (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The faults group runs the project's clock report on the layout before it
plants its late timing-word fault, and that report missed the core mux's
110 ps share in mode B at SS (111.3 ps). The same report among the project's
checks after the run failed in the same way, and every other one passed.
Sign-off also gave S10 a setup slack of +28.7 ps in mode A at SS, under the
+29.9 ps target; power was 70.07 mW against the 70.1 mW bar and hold
+14.5 ps at FF. The run on U7 was stopped after 10 groups, none failed,
since the flow change below replaces U7.

Arrivals along the mux in mode B at SS on the extracted route:

.. list-table::
   :header-rows: 1

   * - Pin
     - S9
     - S10
   * - ``clk_lo`` port buffer, output
     - 51.1 ps
     - 54.1 ps
   * - low gate, GCLK
     - 65.3 ps
     - 70.7 ps
   * - OR, output
     - 81.8 ps
     - 90.8 ps
   * - test select, output (root)
     - 101.2 ps
     - 111.3 ps

In S10 the legalizer, which got every mux cell at one point, put the OR
6.6 um east of the low gate and the test select 5.9 um back west of the OR,
where S9 had all four within 2 um. The gate and the OR each drove that wire
(+2.4 and +3.5 ps on their delays), and the port buffer sat 1 um further up
the gap (+3.0 ps).

Mux placement
-------------

The clock tree stage now sets the two gates and the OR between them on the
first row above the south gap's placement blockage, centred on the clock
pins, and the test select above the OR, and fixes the four before the other
root cells and the glue are legalized round them. Its first form chose the
lowest row above the band's edge, which lies partly under the blockage, and
set each cell's orientation after its place, which moved a flipped cell down
a row. The stage's legality check stopped both runs. Both levels ran the changed stage from their S10 and U7 placements, which
it does not change, as S11 and U8.

.. list-table::
   :header-rows: 1

   * - Figure
     - S11 (``astoria_tae``)
     - U8 (``astoria_tae_u2``)
   * - setup mode A, B and shift at SS, routed repair
     - +33.9, +131.2 and +226.9 ps
     - +30.4, +115.8 and +228.9 ps
   * - hold at FF, routed repair
     - +15.1 ps
     - +15.1 ps
   * - overflow and router violations
     - 0 and 0
     - 0 and 0
   * - core mux at SS (port to root), modes A and B
     - 104.4 and 103.5 ps
     - 101.6 and 101.2 ps
   * - core tree at SS, mode A: tree, insertion and skew
     - 245.3, 349.7 and 27.1 ps
     - 254.1, 355.7 and 27.1 ps
   * - spares: clusters, worst register to a cluster
     - 57, 24.9 um
     - 66, 24.6 um
   * - decaps, routed utilization without them
     - 45,160 in 11,903 um2 (17.8% of the core), 68.8%
     - 39,327 in 9,981 um2 (14.5% of the core), 71.3%

Checks and sign-off of S11 and U8
---------------------------------

``make LEVEL=astoria_tae signoff-level SIGNOFF_ARGS=--record`` on a clean
clone of 913d996, with an empty HOME and the build folder of S11 (no stage
ran again), ended on 2026-12-25 with::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and wrote ``astoria_tae``'s rows of ``runs/signoff.csv``. Sign-off's figures:
setup +28.1 ps in mode A, +138.5 ps in mode B and +229.4 ps in shift at SS,
hold +14.1 ps at FF, power 69.94 mW in mode A at TT, static IR drop 0.93%,
coverage 99.0% of lines and 98.45% of branches, mutants 27 of 30 and 17 of 20
(the same six survivors), bench 78 s. **Setup in mode A misses the +29.9 ps
target** by 1.8 ps; the flow's own repair measured +33.9 ps (see Repair
stage change below for the path). The run's
own project checks were stopped; the same checks were run beside it on the
same layout files and all passed: route check, floorplan and spares, scan
shift, clock report at SS, TT and FF, path classes, crossing report (every
bound met), SLVT share (16.1%) and equivalence of the routed netlist with the
RTL. The project's simulations, which read the RTL alone, passed in the run on
S10, of the same RTL.

The project's route check, floorplan and spares check, scan shift
simulation, clock report at SS, TT and FF and equivalence of the routed
netlist with the RTL all passed on U8. U8 had no sign-off run, since the
change below replaced it.

Repair stage change
-------------------

Sign-off's worst setup path of S11 in mode A at SS runs from ``timing_ready``
into ``replace_event`` through two hold buffers that the clock tree stage put
after the input's NAND2 on estimated wires:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow (routed repair)
     - Sign-off
   * - input reference (mean register clock arrival)
     - 333.4 ps
     - 337.4 ps
   * - port to D, two hold buffers among it (26.8 and 27.2 ps)
     - 201.3 ps
     - 203.3 ps
   * - clock of ``replace_event``
     - 288.3 ps
     - 289.8 ps
   * - slack
     - +33.9 ps
     - +28.1 ps

Sign-off's extraction gives the clock tree's deep branches, which set the
mean arrival that the port budgets count from, about 4 ps more than the
flow's, and the sequencer's registers sit on a branch 48 ps ahead of that
mean, so the input's path lost 5.8 ps between the two. On extracted wires
the hold at FF through the buffers was 37.7 ps with both, against the 15 ps
that the repairs keep: one of them was not needed.

The repair stage now takes out the first hold buffer of a chain that stands
on a path under its setup margin where the hold through it keeps 5 ps over
the hold margin without the buffer's delay at FF, routes the changed net and
then repairs as before, aiming at 36 ps of setup in place of 30, since
sign-off has read the worst path from 5.8 ps below the flow (S11) to 5.0 ps
above it (U6). Both levels ran the changed stage of commit 22b0d29 from
their S11 and U8 routed databases, which it does not change, as S12 and U9.
Commit bcfae14 has the step read the extracted wires by ``write_spef`` and
``read_spef`` and the buffer's delay from the rise and fall arrival
properties, as OpenROAD names them; run again, the stage wrote S12's and
U9's DEF and netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - S12 (``astoria_tae``)
     - U9 (``astoria_tae_u2``)
   * - hold buffers taken out
     - 1 (``hold18790``: setup 33.9 ps, hold 35.7 ps less 11.5 ps)
     - none under the margin
   * - setup mode A, B and shift at SS, routed repair
     - +37.0, +131.2 and +226.9 ps (S11: +33.9, +131.2, +226.9)
     - +35.8, +115.8 and +228.9 ps (U8: +30.4, +115.8, +228.9)
   * - worst path in mode A, routed repair
     - inside butterfly unit 0 (twiddle into a product register)
     - ``timing_ready`` into the word registers' clock gate
   * - hold at FF, routed repair
     - +15.1 ps
     - +15.1 ps
   * - overflow and router violations
     - 0 and 0
     - 0 and 0
   * - hold buffers: scan shift, functional, SRAM inputs
     - 1,089, 349, 0 (S11: 1,088, 350, 0)
     - 458, 351, 0 (as U8)

Sign-off of S12 and U9
----------------------

``make LEVEL=astoria_tae signoff-level SIGNOFF_ARGS=--record`` on a clean
clone of 22b0d29, with an empty HOME and the build folder of S12 (no stage
ran again), ended on 2026-12-25 with::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every project check after it passed. The derivative's run of the same
command on a clean clone of its own was stopped in its sign-off when the
machine ran out of memory, after a CI run was started beside the two; the
project checks that the command runs after the sign-off passed on U9, and
``signoff run signoff/astoria_tae_u2.toml -j 6 --record`` on the same clone
and build folder, with an empty HOME, ended with::

    SIGNOFF PASS astoria_tae_u2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Mode B power comes from sign-off's power check alone on the same layouts,
with the configuration's power mode and workload set to mode B.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - S12 (S11)
     - U9 (U6)
   * - setup mode A, B and shift at SS
     - +42.2, +138.5 and +229.4 ps (+28.1, +138.5, +229.4)
     - +32.1, +117.4 and +232.4 ps (+36.5, +106.3, +239.4)
   * - worst path in mode A
     - butterfly unit 0, twiddle into a product register
     - ``timing_ready`` into the word registers' clock gate
   * - hold at FF
     - +14.1 ps (+14.1)
     - +13.6 ps (+14.7)
   * - power at TT, mode A and mode B
     - 69.94 and 56.16 mW (69.94, mode B not run)
     - 71.31 and 56.95 mW (71.27, 56.90)
   * - static IR drop, worst rail
     - 0.93% (0.93%)
     - 0.84% (0.74%)
   * - coverage, lines and branches
     - 99.03% and 98.45% (the same)
     - 98.99% and 98.53% (99.0%, 98.5%)
   * - mutants, all and control
     - 27 of 30 and 17 of 20 (the same six survivors)
     - 26 of 30 and 16 of 20 (the same counts)
   * - bench, the runs' wall time
     - 74 s (78 s)
     - 74 s (79 s)

The project's checks of S12 after the run: route check, scan shift over 16
chains, floorplan and spares (57 clusters, worst register 24.9 um), clock
report at SS, TT and FF (core mux 104.4 and 103.5 ps at SS, as S11), path
classes at SS and FF (worst SRAM input hold 17.6 ps at FF), crossing report
(worst 432.5 ps at SS), SLVT share (16.1%), equivalence of the routed netlist
with the RTL and the project's simulations. On U9 the same checks passed:
66 clusters, worst register 24.6 um, core mux 101.6 and 101.2 ps, worst SRAM
input hold 20.6 ps at FF, crossings 444.6 ps at SS, SLVT 24.12%.

