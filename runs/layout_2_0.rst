Layout of release 2.0
=====================

Release 2.0 is synthesized and laid out anew from its RTL (commit d6f0009) at
release 1.2's outline, pins and macro places. The runs below went from
synthesis to the routed database on 8 threads, each in 11 to 15 minutes, and
were judged from the tree stage's estimates, the routed flow reports, the
netlist census and, for the last three, sign-off's slack check. Flow figures
are the flow's own, on estimated wires before routing and on extracted wires
after it.

The timing-word input
---------------------

Synthesis of release 1.1's handshake put three or four gates between
``timing_ready`` and the early registers' D pins (an AND2 of the transfer,
an AO21, an OA332 or AO32 and an inverter), because it folded the port into
the registers' load enable. Writing the next word and valid bit for each value
of ``timing_ready`` was not enough: synthesis still inferred an enable and
merged the port into it. Release 2.0 puts the word registers on their own
clock gate and gives the port one kept cell before the gate's enable (AO21)
and one before the valid register's D (AOI21). A walk of the synthesized
netlist from the port finds exactly one gate before each:

::

    u_sequencer.u_word_clock_gate.u_cell/ENA  (AO21x1_ASAP7_75t_R, A1)
    u_sequencer.timing_valid/D                (AOI21x1_ASAP7_75t_R, A1)

The gate's enable has a setup of 54.5 ps at SS against a register's 14 to
32 ps, so the gate takes the place of the early branch's trunk: the feeder's
long wire ends at the gate, whose groups of 32 drive the word registers, and
the valid register hangs on its own buffer from the feeder. The branch's
latest register arrives at 280.4 ps at SS on estimated wires (budget 290),
and the gate's enable path met setup with 30.8 ps at the tree stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup A / SS
     - Hold / FF
     - Hold buffers
     - Outcome
   * - S1
     - first run: SRAM input nets held (dont_touch) in hold repair, taps
       grown per macro
     - tree +54.7
     - tree +14.5
     - not counted
     - the early branch arrived at 300.1 ps, over its 290 ps budget: the
       gate added a stage
   * - S2
     - the word gate as the branch's trunk; gates grown to ``ICGx8DC``
     - tree +31.0; routed on a copy of S1 +17.5
     - tree -1.2
     - not counted
     - branch 276.0 ps; the far capture macros stayed at 21 to 29 ps of
       offset; held nets blocked the hold repair of scan ``SI`` pins that
       share a pin-side register's output
   * - S3
     - the far macros' pin-side registers a buffer later (up to ``BUFx2``
       RVT)
     - tree +9.9
     - tree -36.2 (-75.2 at SS)
     - not counted
     - a ``BUFx2`` driving a macro's 138 registers put them 70 ps late;
       given up at the tree stage
   * - S4
     - hold checks at SRAM inputs set aside during each repair in place of
       held nets; delays of one ``BUFx4`` SLVT on nine macros
     - routed +42.4
     - routed +3.4
     - 2,027 (scan 1,524)
     - the routed repair's round was undone (DPL-0002, an odd gap that the
       decaps' even widths cannot fill), and the nine delays cost about 290
       scan hold buffers
   * - S5
     - a second SRAM feeder for the far macros' taps; delays only where hold
       at a macro's inputs stays under 18 ps; one filler of each master kept
       through the routed repair
     - routed +26.3; sign-off +31.7
     - routed +15.1; sign-off +13.8
     - 1,751
     - one macro delayed; 18 hold buffers over the bar
   * - S6
     - S5 with the kit's HB delay cells free to hold repair
     - routed +20.6 (mode B +99.8)
     - routed +15.0
     - 1,774
     - the repair took ``HB1xp67`` for nearly every end; given up
   * - S7
     - S5 with delays only under 15 ps (none taken)
     - routed +26.6; sign-off +29.2
     - routed +15.1; sign-off +13.4
     - 1,694
     - worst SRAM input 18.7 ps at FF without a delay; setup 0.7 ps short
   * - S8
     - S7 with the routed repair aimed at 30 ps of setup in place of 20
     - routed +31.0; sign-off +33.4
     - routed +15.1; sign-off +13.4
     - 1,694
     - the release layout

In S7 the worst path in mode A at SS ran from ``timing_ready`` into
``u_sequencer.replace_event`` on the ordinary tree, through three hold
buffers that the port's zero minimum delay needs, with 29.2 ps at sign-off
against the flow's 26.6. The routed repair stopped at its 20 ps aim; aimed at
30 ps, it moved that path to +33.4 ps at sign-off in S8. The next paths are
the capture FIFO's read pointer into ``read_word`` (+33.1 ps in S7) and
``timing_ready`` into ``word_queued`` (+38.9 ps).

Hold buffers
------------

The bar is release 1.1's 1,733, with none on an SRAM input. Three different
attempts missed it before S7 met it: delaying the pin-side registers of every
macro short of a 35 ps offset (S4, 2,027), a second feeder and a delay on one
macro only (S5, 1,751), and the HB delay cells (S6, 1,774). The delays cost
scan hold buffers because a delayed register's ``SI`` is fed from a register
on the ordinary tree. S7 and S8 need no delay, since the second feeder
brought the far macros within their minimum. Census of S8's routed netlist
(``scripts/netlist_census.py``):

=============  ========  =========
Class          Buffers   Endpoints
=============  ========  =========
SRAM inputs    0         0
scan shift     1,258     978
functional     436       754
total          1,694     1,732
=============  ========  =========

They were inserted 1,001 at the tree stage, 678 at the routing stage and 15
by the routed repair.

SRAM clock offset
-----------------

In S8 the taps of the six far capture macros (``p0_a0_b0`` to ``b2``,
``p0_a1_b0`` to ``b2``) and of ``p1_a0_b0`` and ``p1_a1_b0`` hang on the
second feeder with a ``BUFx16f``, and their gates grew to ``ICGx6p67DC`` or
``ICGx8DC``. On estimated wires the offsets at FF ran from 27.2 ps
(``p0_a0_b0``) to 54.5 ps. On the routed database the clock report passes at
FF and TT: every macro's offset is at or above its minimum, and the worst
SRAM input has 18.7 ps of hold at FF in the flow (``p0_a1_b0``).

Spares and decaps
-----------------

The placement stage made 56 spare clusters, 30 over the band and 26 in the
channels, 1,176 cells in all (21 a cluster with its ties). The floorplan check
reads the worst register 24.9 um from its nearest cluster and 25.0 um from
its nearest spare flop after placement.

The tree stage placed 44,725 decaps, 3,510 of them beside clock cells, in
11,766 um2, 71.9% of the 16,356 um2 free in the rows. The routed repair's
placement pushed five decaps aside for its 15 hold buffers, moving four and
removing one, and none of their sites came free again, so 44,720 stand where
the tree stage put them and the routed layout holds 44,724 (11,766 um2, 17.6%
of the core). The floorplan check on the routed DEF reads a utilization of
69.0% without them, under its 70% bar. The kit's timing and power views hold
no decap cell, so sign-off's power leaves them out.

Not run
-------

The routed repair's setup aim was not tried between 20 and 30 ps. A chain
order that follows the tree's leaves, which would cut the scan hold buffers,
was not tried.
