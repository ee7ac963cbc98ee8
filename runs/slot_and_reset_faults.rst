Slot accumulation, ring response and FIFO reset faults
======================================================

Reading release 2.1's RTL against the specification and the interface
document found three faults that no testbench case reached. All three are in
the RTL that both levels share, so both levels were synthesized and laid out
again from the mended RTL by the committed flow. This record gives the cause
and the mend of each fault, the tests that show it, and the layout runs of
the mended RTL (S9 for ``astoria_tae``, U6 for ``astoria_tae_u2``).

Slot accumulation
-----------------

The sequencer cleared its slot measurement (processed and pair flags, delay,
error and hypothesis) only when it formed a word. A slot whose last reference
symbol was never decided, because ``enable`` was cleared or a ``dfe`` reset cut
the symbol in its prefix, left its measurement to the next slot's word: the
pair flag and the paired error survived a later unpaired symbol, and a word
formed by the skip marker took both loop updates from the earlier slot.

Capture now marks the first entry that each slot gives the sequencer, a kept
symbol or a skipped last symbol, and the sequencer starts the accumulation
there on both paths. A symbol opens a slot where a strobe was accepted since
the previous symbol start or where a strobe renumbers it, so the mark does not
rest on the slot number, which repeats at one slot per frame or after a
``SLOT`` write. The reference model had the same fault and now ties its
accumulator to a count of accepted strobes. Both case sets regenerate byte for
byte from it.

Ring response
-------------

While the core was in reset or its reset indication was not yet acknowledged,
the registers wrote error status and zero data in every cycle, also when the
acknowledge toggle already equalled the request. A core reset that came after
a read was performed, but before the ring node loaded the response, rewrote
the 34 response bits while the node could be loading them. Status and data
now change only in a cycle in which the acknowledge toggle changes. The ring
node's command, address and data change only with its request toggle and only
once the acknowledge has returned, so they were found free of the same fault.

Capture FIFO reset
------------------

Each side's reset request fell once the other side's hold was seen high.
After a first core reset the core still saw the ``dfe`` side's hold high for
about one ``dfe_clk`` cycle, so a second reset released within that time
cleared its new request after a few core cycles. The ``dfe`` side then caught
that pulse late, after the core had stopped holding, or not at all, and the
core read stale entries a second time. The strobe window closed before symbol
0's start and the slot's word was lost.

Each request is now acknowledged by a registered copy of the request that the
other side sees, held low in that side's own reset. A request falls on its
acknowledge and is raised again only after the acknowledge has fallen. A reset
that comes before then leaves a pending restart that holds the side. The
acknowledges follow requests, never holds, so two pending sides cannot wait
on each other. The crossing list and bounds name the acknowledge registers.

Tests
-----

Each test below was run on the RTL before the mends and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Fault
     - Before the mends
     - Mended
   * - ``ring_collision`` run: a paired symbol left without a word by
       ``enable`` cleared, then slot 3's symbol 0 alone
     - slot accumulation
     - word 4 ``0d0400bac6000d50`` (pair 1), expected ``0504011123000d50``
     - passes
   * - ``dfe_reset`` run: slot 3 forms no word, slot 4 processes nothing
     - slot accumulation
     - word 3 ``0405000cd3000858`` (processed 1, ``TA`` 2136), expected
       ``0005000cd3000642``
     - passes
   * - sequencer unit test: a slot without a word before an unpaired
       symbol, and before a skipped last symbol
     - slot accumulation
     - 4 of 1,220 checks fail
     - 1,220 pass
   * - ``ring_response``: a minimum core reset swept across the
       acknowledge's crossing in 0.25 ns steps
     - ring response
     - 273 of 297 points rewrite status and data with the toggle steady
     - 0 rewrites; 205 points answered OK with 0x4154_0001, 92 with error
       and 0
   * - ``core_reset`` run: two minimum core resets 34 ns apart before a
       slot's strobe
     - FIFO reset
     - 1 of 2 words received
     - passes
   * - ``fifo_reset``: capture alone, the second reset 20 to 120 ns after
       the first in 0.5 ns steps, with the Gray pointer monitor
     - FIFO reset
     - 15 of 201 spacings fail (33.5 to 43.0 ns): entries read twice, wide
       pointer jumps outside the hold
     - 0 of 201

The top-level runs fail in the same way at two units. The case of the first
row is not the one in which a whole slot forms no word: its slot 2 forms a
word after symbol 0, and it is the later measurement of symbol 1 that forms
none. The mechanism is the same, and the case kept every earlier check of
``register_writes``. In ``ring_response`` the node always captures a whole
response, since the simulation has no delays, so the check on the node's
response cannot see a mix of bits; the check that status and data hold while
the toggle is steady is the one that fails before the mend.

The sign-off faults ``late_capture_hold`` and ``lost_dfe_request`` and the bad
input ``gray_hold`` were written again on the new lines of the handshake. Each
was run on the Gray pointer run ``dfe_reset`` and still fails with
"outside the receiving side's hold". The first form of ``lost_dfe_request``
(its request never set) left the request unknown from power-up in the
simulator, which stopped both pointers, so the fault now sets the request to
0 where it would raise it.

Layout runs
-----------

Both levels ran the committed flow from synthesis to the routed repair on 8
threads. The derivative's clock tree stage first stopped with "chain 4 does
not end at its scan output": placement's repair had put an INVx4 and a
CKINVDCx20 on chain 4's link into ``capture_write_data0[47]``, and the chain
order traced scan paths through buffers and plain inverters only. It now
takes the kit's clock inverters too, and its 16 chains came out with 16,521
flops in 753 leaf runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (``astoria_tae``)
     - U6 (``astoria_tae_u2``)
   * - synthesized cells (flow)
     - 71,361 (release 2.0: 71,598 at sign-off)
     - 89,298 (release 2.1: 89,636)
   * - setup mode A at SS, routed repair
     - +30.4 ps
     - +31.5 ps
   * - setup mode B and shift at SS, routed repair
     - +124.2 and +238.9 ps
     - +105.9 and +238.0 ps
   * - hold at FF, routed repair
     - +15.1 ps
     - +15.2 ps
   * - overflow and router violations
     - 0 and 0
     - 0 and 0
   * - hold buffers (SRAM input, scan shift, functional)
     - 1,386 (0, 1,069, 317)
     - 681 (0, 318, 363)

Sign-off
--------

The first sign-off runs on S9 and U6 read the layouts with the logic, layout,
deck and timing groups only (``--only``), beside the flow of the other level
and a CI run. The one on S9 was stopped by the machine's out-of-memory
handler after 15 groups, and the one on U6 by hand after 13, to leave the
cores to a CI run. Neither failed a group, and neither wrote a report.

The record run was ``make signoff SIGNOFF_ARGS=--record`` at commit 220649f
in the working tree, with the build folder of S9 and U6, beside only
sign-off's power checks in mode B and a drawing of S9. Every stage's inputs
were unchanged but for S9's clock tree stage, whose stamp held the chain
order's script before commit 7201279. That stage ran again and wrote the same
DEF byte for byte, so the routing, the repair and the GDS were not run again.
The sign-off command ran at 10 jobs on ``astoria_tae`` and 6 on the
derivative, each followed by the project's checks of its routed layout,
which all passed::

    SIGNOFF PASS astoria_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS astoria_tae_u2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Mode B's power comes from sign-off's power check alone, with each level's
``mode_b`` run as the workload, on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (``astoria_tae``)
     - U6 (``astoria_tae_u2``)
   * - setup mode A, B and shift at SS
     - +33.4, +125.3 and +241.0 ps
     - +36.5, +106.3 and +239.4 ps
   * - hold at FF (worst mode)
     - +12.8 ps
     - +14.7 ps
   * - power at TT, mode A and mode B
     - 69.56 and 55.96 mW (release 2.0: 69.96 and 56.2)
     - 71.27 and 56.90 mW (release 2.1: 71.79 and 57.20)
   * - static IR drop, worst rail
     - 0.87%
     - 0.74%
   * - core tree at SS, mode A: port and mux, tree, insertion, skew
     - 101.3, 244.8, 346.0 and 23.9 ps
     - 101.9, 247.9, 349.8 and 17.7 ps
   * - crossing bounds, worst datapath
     - 455.0 ps at SS
     - 465.0 ps at SS
   * - coverage, lines and branches
     - 99.0% and 98.4%
     - 99.0% and 98.5%
   * - mutants, all and control
     - 27 of 30 and 17 of 20
     - 26 of 30 and 16 of 20
   * - bench, the runs' wall time
     - 87 s
     - 79 s

The sign-off run on U6 is run s4 of the derivative. The bench time is over
sign-off's 40 s aim at both levels. ``make bench`` alone on the quiet machine
took 86 s at commit 220649f and 79 s at release 2.0's commit c6a335b, which
took 38.7 s when it was released, so the machine was slower that day; the
mends' checks add 3% of simulated time. Branch coverage of ``astoria_tae``
fell from 98.5% to 98.4%, because the bench reaches neither an abandoned first
fill in capture nor an unpaired symbol after a paired one in the same slot.
The surviving mutants are those from before the mends: release 2.0's six, and
run s3's eight at two units.

A walk of S9's routed netlist from ``timing_ready`` found the kept AOI21
before ``timing_valid`` replaced by an AND2 and a NOR2 (``remap18977``,
``remap18978``), which the clock tree stage's setup repair wrote, so the port
meets two gates there. U6 keeps the AOI21, and both keep the AO21 before the
word registers' clock gate. Nothing in the flow holds the kept cells against
the repair. The walk was not made on release 2.0's S8.
