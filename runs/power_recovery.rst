Release 1.1: power and area at the SRAM pins
============================================

Release 1.0 drew 167.2 mW in mode A at TT on the workload, and most of it went
to SRAM clock pins that took every core edge. Release 1.1 gates each macro's
clock and its address and data registers, clocks each macro early against its
pin-side registers so that its inputs need no hold buffers, stops the routed
repair from padding ends that already meet hold, and adds spare cells.

Baseline
--------

The baseline is release 1.0's layout, rebuilt from commit c812838 in a clone
of its own (``make gds``; it reproduced run R8 to the tenth of a picosecond:
+23.5 ps of setup in mode A at SS and +15.5 ps of hold at FF after the ECO
stage), and timed and priced by
``signoff run signoff/astoria_tae.toml --only power,slack``, which gave
``power_mw=167.16``, ``setup_slack_ns=0.0299`` and ``hold_slack_ns=0.014626``,
the release figures. Power by kind comes from that run's per-instance table
(``scripts/power_breakdown.py``), the hold buffers and the hold-value muxes
from the routed netlist (``scripts/netlist_census.py``), and the duty of
``ce_in`` from the SRAM clock monitor (``tests/sram_clock``) on the workload,
whose core clock runs 556,334 cycles.

.. list-table:: Power of release 1.0, mode A, TT, workload
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - SRAM clock pins (1.345 pJ an edge, both edges, every cycle)
     - 24
     - 95.2
   * - SRAM other pins
     - 24
     - 0.5
   * - SRAM leakage
     - 24
     - 3.1
   * - SRAM arrays (1.6 mW each, added by the limits)
     - 24
     - 38.4
   * - registers
     - 14,174
     - 15.2
   * - clock tree
     - 545
     - 7.4
   * - combinational
     - 68,984
     - 7.2
   * - hold buffers
     - 10,216
     - 0.2
   * - block
     -
     - 167.2

By unit, the registers of ``u_buffers`` draw 6.8 mW (3,901 registers, of
which the 3,264 address and data registers draw 5.4 mW), ``u_fft`` 3.2 mW,
``u_sequencer`` 2.4, ``u_capture`` 1.7 and ``u_registers`` 0.6.

``ce_in`` is high in 1.24% of core cycles for each capture macro (6,912
accesses), 0.41% for each estimate macro (2,304) and 24.9% for each scratch
macro (about 138,400), as the plan states.

The census corrects the plan's reading of the hold buffers. Of the 10,216,
1,774 lie in front of 1,095 SRAM inputs, 2,055 in front of 1,646 scan ``SI``
pins, and 6,387 elsewhere. Of those, 5,659 sit inside registers' own
hold-value loops (from a register's ``QN`` through the inverter and the mux back
to its ``D``), mostly placed by the hold repair behind the clock tree, which
padded 6,219 buffers onto 3,547 ends. There are 12,042 ``AO32x1`` cells, as the
plan says; 4,702 of them are hold-value muxes in the strict sense (into a
register's ``D`` with the same register's ``QN`` back through one inverter),
5,985 counting buffers on the loop, and cells of every kind in that role number
9,276.

The ECO stage of release 1.0 found 15 ends under its 15 ps hold margin and
inserted 2,146 buffers. The router's repair pads by default every end that
meets the margin narrowly too, and on the extracted route about a thousand scan
and SRAM input paths lay just above it. Of the new buffers, 1,019 drive scan
``SI`` pins, 342 drive SRAM inputs, 23 drive register ``D`` pins and 762 drive
further new buffers. The repair now pads only the ends that miss the margin.

Runs
----

Each run is the whole flow from synthesis to GDS; slacks are the flow's own
after the ECO stage, on extracted wires, setup in mode A at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Cells
   * - R8 (release 1.0)
     - the baseline
     - +23.5
     - +15.5
     - 10,216
     - 93,948
   * - R9
     - SRAM, address and data gates, the early SRAM branch, spare cells, hold
       padding only at ends that miss
     - +29.0
     - +15.1
     - 1,717
     - 81,955
   * - R10
     - address and data registers as packed vectors
     - +12.8
     - +15.1
     - not counted
     - not counted
   * - R11
     - output registers shared evenly among their group buffers
     - +17.0
     - +14.9
     - 1,733
     - 82,341
   * - R12
     - output branch aimed at 298 ps, group buffers sized with the trunk
     - +3.4
     - +15.1
     - not counted
     - not counted

R9 met the power goal with room (sign-off's power check: 69.85 mW), but its
address and data registers were arrays with each element on its own gated
clock, which sign-off's mutant prover could not model (run record's section on
mutants below), so R10 wrote them as packed vectors. The function and the
bench figures are unchanged, but synthesis gave another netlist, and the worst
path became the input from ``timing_ready`` into the early timing-word
registers: 12.8 ps against R9's 29.0. In R10 the 65 early registers hung on
group buffers of 32, 32 and 1, and the lone register ran ahead of the others;
R11 shares them evenly (22, 22 and 21), which brings the branch within 5.4 ps
on the route and the slack to 17.0 ps. R12 aimed the branch later, since the
tree step's estimates read it 13.5 ps later than the route, but another input
path, into ``timing_valid``, then lost more than the branch gave, so R12 was
set aside and R11's flow kept. The release 1.1 layout is R11's.

Hold buffers
------------

.. list-table:: Hold buffers by path class, routed netlists
   :header-rows: 1

   * - Class
     - R8 (release 1.0)
     - R11 (release 1.1)
   * - SRAM inputs
     - 1,774 on 1,095 pins
     - 52 on 52 pins
   * - scan shift (``SI``)
     - 2,055 on 1,646 pins
     - 1,235 on 951 pins
   * - functional
     - 6,387, of which 5,659 in registers' own hold-value loops
     - 446, none in a hold-value loop
   * - total
     - 10,216
     - 1,733

The aim of no hold buffer on the SRAM inputs is not quite met: 52 inputs of
the capture macros farthest from the root, whose offsets are the smallest
(18 to 30 ps at FF), kept one buffer each from the hold repair, which works
with a 15 ps margin on estimated wires before routing. Cells that take back their own
register's output number 6,122 (9,276 in release 1.0).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d8063cd
(build folder empty, HOME empty) rebuilt the layout, which reproduced R11 to
the tenth of a picosecond, and ended::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=70.132 period_ns=0.678 setup_slack_ns=0.027133 hold_slack_ns=0.011427 ...

The project's checks after it passed: the routed timing check, the scan shift
simulation on the routed netlist with the gates in (4,034 bits over 16
chains), the clock reports at SS, TT and FF, the crossing reports, the SLVT
share (14.6%), equivalence (exit 0) and the five own simulations, the SRAM
clock monitor among them. Sign-off's faults group caught all seven planted
faults, ``sram_gate_stuck_enable`` and ``lost_dfe_request`` among them.

.. list-table:: Power of release 1.1, mode A, TT, workload
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - SRAM dynamic (clock pins at the workload's duty, and other pins)
     - 24
     - 5.1
   * - SRAM leakage
     - 24
     - 3.1
   * - SRAM arrays
     - 24
     - 38.4
   * - registers
     - 14,234
     - 10.2
   * - combinational
     - 65,242
     - 7.7
   * - clock tree
     - 611
     - 5.4
   * - clock gates
     - 77
     - 0.1
   * - hold buffers and spares
     - 2,153
     - 0.1
   * - block
     -
     - 70.1

The SRAM clock pins fall from 95.2 mW to about 4.8 mW (5.0% of the edges), the registers from
15.2 to 10.2 mW (the address and data registers no longer clock every cycle)
and the clock tree from 7.4 to 5.4 mW. The plan's estimate was about 77 mW.

Setup in mode A at SS is +27.1 ps and hold at FF +11.4 ps, both below release
1.0's +29.9 and +14.6; the README lists both with their causes. The worst
hold path runs from ``u_buffers.pin_data`` to a scan input in the transform,
in mode A at FF; the flow read +15.0 ps there after the ECO stage.

Not run for release 1.1: the clock mux simulation on the routed cells (the
mux's RTL and placement scripts are unchanged) and the mutant proofs, which
ended with no answer in release 1.0.
