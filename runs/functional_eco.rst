Functional ECO of release 1.2
=============================

Release 1.2 fixes four functional faults of release 1.1 (E1 to E4, in the
specification, section Releases) in metal only, on the base layers of
release 1.1's routed database as ``make gds`` builds it. This record gives the
faults as the patched testbench shows them on release 1.1's RTL, the logic
change, the mapping onto spare cells with the runs that decided it, and the
layout that came out.

The faults on release 1.1's RTL
-------------------------------

Each check went into an existing run of the patched testbench, which keeps its
twelve runs and their names (``eco/tb.patch``). Three runs take new cases,
which the patched model generates when ``make eco-sources`` copies the sources
(``eco/model.patch``). The cases can carry events: a ring write or a ``dfe``
reset started at a given line.

==================  ==================  ===================  =============================================
Run                 Case before         Case now             Checks
==================  ==================  ===================  =============================================
``dfe_reset``       ``mode_a``          ``dfe_reset``        E1 (a), (b) and (c), the old reset 2,000
                                                             samples after strobe 1, and a reset in a
                                                             reference symbol's prefix
``clock_switch``    ``mode_b``          ``clock_switch``     E2 at switching strobes -143, 0 and +143
                                                             samples from symbol 0 in 14-symbol slots,
                                                             with REFERENCE 0x2001, and the old switch,
                                                             gap and held-word checks
``ring_collision``  ``no_reference``    ``register_writes``  E4 lengthened and shortened, the E3 write
                                                             after a decision, late ``enable`` and
                                                             ``REFERENCE`` writes, the mode switch with
                                                             both prefix writes inside the window, and
                                                             the old core reset, collisions and sweep
==================  ==================  ===================  =============================================

On release 1.1's RTL under the patched testbench (sign-off's fault
``release_1_1_rtl`` in the record run of commit ad18c1d, whose bench logs hold
every run), nine runs passed and the three runs above failed, each at its
first check::

    fail run/test=clock_switch: BENCH FAIL: timing word 1 is 0c00000ccd0002b2 (slot 0, TA 690, FO 3277, hypothesis 00, processed 1, pair 1, clock 0), expected 04000000000002b2 (slot 0, TA 690, FO 0, hypothesis 00, processed 1, pair 0, clock 0)
    fail run/test=dfe_reset: BENCH FAIL: 0 of 3 timing words received, none for slots 1 2 3
    fail run/test=ring_collision: BENCH FAIL: timing word 0 is 05030040000002d4 (slot 3, TA 724, FO 16384, hypothesis 01, processed 1, pair 0, clock 0), expected 0d0300490a0002d4 (slot 3, TA 724, FO 18698, hypothesis 01, processed 1, pair 1, clock 0)

Variant cases made each sub-check fail alone on release 1.1's RTL: E1 (a)
(``timing word for slot 2 received where the word for slot 1 was
expected``), E1 (b) (``1 of 2 timing words received``), E1 (c) (``2 of 3
timing words received``), E2 at -143, 0 and +143 (a phase pair across the
switch, FO stepping by 3,277, 3,262 and 3,245), and E4 lengthened (the word
of slot 3 formed after symbol 6 alone, and one skip too many). Sign-off keeps
the whole case as the fault ``release_1_1_rtl``.

The faults showed as the plan gives them, except in size. E2's wrong ``FO``
step is 3,277 units, not up to 7,650, because the case's stream carries a true
offset of 0.2 subcarrier across the switch and the pair measures it. E3's
error with L = 320 is 546 units, not about 475: the 16hL term gives 475 and
the divisor 4096 + L the rest. The E3 outcome, the late writes and the mode
switch are right on release 1.1, so those checks pass there. Each was made to
fail on a planted fault instead (a naive greater-or-equal fix, an armed flag
dropped only on a decision, expectations with ``PREFIX`` held at the decision,
the ``PREFIX_0`` write moved after the next symbol 0's decision, which gave
512 in TA, and an armed flag kept through a hold).

The block drops fewer samples in a ``dfe`` reset than the interface's bound:
a minimum pulse drops 6 (the samples at the second ``dfe_clk`` edge after the
fall up to the fourth after the rise), not 11. Case (c) therefore uses an
8-cycle pulse for its 11 dropped samples, and the interface document now
states the drop. ``make_cases`` refuses a case whose symbol start lies within
four counted samples of a window edge.

The testbench was first written for the greater-or-equal prefix end of trial
1 below. On the final RTL, whose prefix end stays an equality, it failed
``ring_collision`` at the shortened ``PREFIX_7`` (``timing word for slot 5
received where the word for slot 4 was expected``). The model now follows the
interface document's final text, where that write is outside the write window
and leaves the symbol undecided, as in release 1.1, so the check holds the
ruled outcome and passes on release 1.1 as well.

Expected outputs that changed in existing runs, each because the run has a new
case: ``dfe_reset`` (words 0C01000C9C000216, 0402000C9C00042C,
0403000C9C000642 and STATUS 0x0004_0001, against release 1.1's mode A
words; slot 1's symbol 3 is abandoned by reset (c) and slot 2's symbol 2 is
never decided), ``clock_switch`` (four words compared exactly, with no pair,
where release 1.1's run masked ``FO``, bit 59 and bit 60), and
``ring_collision`` (words and STATUS of the new case, where it had none).
A core reset that falls while the core runs on ``clk_lo`` clears
``timing_word`` at the fourth ``clk_hi`` edge rather than the third, because
the ``clk_lo`` gate drains its high phase into the root first. Release 1.1's
testbench never reset the core on ``clk_lo``, and the patched one allows the
later edge, which the interface's "second core edge" covers.

The logic change
----------------

The RTL patch (``eco/rtl.patch``) changes ``tae_capture``, ``tae_sequencer``
and the top's wiring between them. The patched RTL was synthesized as release
1.1's was, and its registers compared with release 1.1's netlist by name:
besides the four new registers (``prefix_armed``, ``half_stale[1:0]`` and
``select_seen``), the next-state functions of ``symbol_active``,
``sample_index``, ``window_open``, ``window_count``, ``reference_symbol`` and
``estimate_valid[1:0]`` change. The difference was then mapped by hand onto
release 1.1's netlist, one readable assignment a spare, in
``eco/functional_eco.tcl``.

- E1: the clear term of ``sample_index`` and ``window_open`` (AO21
  ``_114665_``) takes a start that no hold dropped and the core reset in place
  of the hold, and the inverter that gave ``symbol_active`` and
  ``window_count`` the inverted hold (``rebuffer18445``) takes the core reset.
  No gate loses its function, so none had to be tied.
- E1 and E4: ``prefix_armed`` is set by a start that no hold dropped and
  cleared by a hold or as the prefix end passes, decided or not. Its next
  value enters ``reference_symbol`` beside ``enable``, so a symbol is decided
  at most once and never after a hold cut it.
- E2: ``select_seen`` follows the clock mux select, both ``half_stale`` flags
  are set when it differs, and a keep clears its half's flag. The sequencer's
  two ``estimate_valid`` bits take the end of a phase pass only from a half
  that is not stale. ``estimate_slot`` and ``estimate_index`` keep the
  ungated end, as the RTL has it.
- E3 is ruled, with no logic: the interface document (section Conflicts)
  gives a ``PREFIX`` write window that software times from the strobe.

The mapping, run by run
-----------------------

Each trial edited a copy of release 1.1's ``final.odb``, routed the touched
nets alone and timed the result on extracted wires at SS and FF
(``eco/report.tcl``). The flow's own figure for release 1.1 is +17.0 ps of
setup in mode A at SS, which sign-off reads as +27.1 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapping
     - Spares
     - Setup A SS
     - Worst path and cause
   * - 1
     - E4 as the plan gives it: ``sample_index >= PREFIX``, a majority carry chain over clusters 8, 18, 28 and 27
     - 47
     - -637.9 ps
     - ``sample_index[1]`` through a 9-stage carry chain to ``prefix_armed``; the count and prefix registers sit 40 to 70 um from the nearest spares, and their QN pins and inverters took 430 ps to get there
   * - 2
     - equality kept, ``prefix_armed`` into the decision's OR3
     - 22
     - -48.5 ps
     - ``prefix_end`` through a spare AO22 and back into the decision, to ``fill_position``
   * - 3
     - ``prefix_armed`` into ``reference_symbol`` through its selected-bit input
     - 19
     - -33.1 ps
     - ``current_index`` through the selected REFERENCE bit and a spare detour; ``estimate_slot`` -13.3 ps, from a heavier ``queue_half`` load
   * - 4
     - through the ``enable`` input; only the two valid bits take the gated phase-pass end
     - 19
     - +3.3 ps
     - ``mux_select``, whose QN carried two new wires, into the clock mux's synchronizer
   * - 5
     - one ``mux_select`` tap in cluster 29
     - 19
     - +14.4 ps
     - core reset into ``window_count``, through the inverter ``_021167_`` with two more loads
   * - 6
     - the hold inverter ``rebuffer18445`` takes the core reset
     - 19
     - +17.1 ps
     - ``timing_word``, as in release 1.1

Trial 3 also found a fault of the mapping: ``remap17757``, which looked like
``estimate_valid[1]``'s gate, also writes ``estimate_slot`` and
``estimate_index``, so gating it changed them too. Trial 4 gates the valid
bits' own cells. The equivalence check below would have failed on trial 3.

The greater-or-equal compare of trial 1 cannot meet timing from the spare
clusters, which all lie in the cell band between the macro tiers while the
count and prefix registers were placed in the north channel beside
``u_capture``'s other control. E4 keeps the equality compare, with the armed
flag, which fixes the second decision after a lengthening write and keeps a
late ``enable`` or ``REFERENCE`` bit from deciding anything. A write that shortens the prefix of a symbol
in its prefix, which then has no prefix end, is ruled out by the write window
of E3. The greater-or-equal compare is listed open for a release that lays the
base layers anew, with E3's prefix length carried with the symbol.

The spares used
---------------

Written by ``make eco`` into ``build/eco/spares_used.txt``:

=======  ============  =======  =================================  ======================
Cluster  Spare         Cell     Role                               Net
=======  ============  =======  =================================  ======================
18       spare_18_10   AO22x1   half_stale[0] cleared              eco_stale0_clear
18       spare_18_6    NOR2x1   half_stale[0] next                 eco_stale0_next
19       spare_19_0    INVx2    phase pass end, inverted           eco_estimate_set_n
28       spare_28_11   SDFHx1   prefix_armed                       eco_armed_n
28       spare_28_6    NOR2x1   prefix end passes                  eco_prefix_passes
28       spare_28_7    NOR2x1   armed kept                         eco_armed_kept
28       spare_28_10   AO22x1   prefix_armed next                  eco_armed_next
28       spare_28_4    NAND2x1  enabled and armed, inverted        eco_enable_armed_n
28       spare_28_12   SDFHx1   half_stale[0]                      eco_stale0_n
28       spare_28_8    AOI22x1  head half stale                    eco_head_stale
29       spare_29_1    INVx2    mux_select, true                   eco_mux_select
29       spare_29_11   SDFHx1   select_seen                        eco_select_seen_n
29       spare_29_0    INVx2    select_seen, true                  eco_select_seen
29       spare_29_8    AOI22x1  select unchanged                   eco_change_n
29       spare_29_12   SDFHx1   half_stale[1]                      eco_stale1_n
29       spare_29_10   AO22x1   half_stale[1] cleared              eco_stale1_clear
29       spare_29_6    NOR2x1   half_stale[1] next                 eco_stale1_next
29       spare_29_7    NOR2x1   estimate set                       eco_estimate_set
29       spare_29_4    NAND2x1  estimate set, antenna 1, inverted  eco_estimate_set1_n
=======  ============  =======  =================================  ======================

By kind: 4 flops, 3 AO22, 2 AOI22, 6 NOR2, 2 NAND2 and 2 inverters. The
flops are clocked from the leaf nets ``clknet_leaf_85`` (cluster 28, the leaf
of ``half_held`` and ``fill_half``) and ``clknet_leaf_89`` (cluster 29, the
leaf of ``mux_select``), and join chains 10 and 11 ahead of
``u_capture.fill_half``, ``u_capture.symbol_half`` and
``u_sequencer.gap_matched``. Chain 10 grows from 924 to 926 flops and chain 11
from 925 to 927, so their inversions stay as they were.

The layout
----------

``make eco`` reached the layout below in about a minute before the timing
report, which takes about four. Of the 54 touched nets, 4 only lost pins and
keep their wire less the branches to those pins (``net6096``, the capture
hold, 78 of 86 wire statements kept, its M6 and M7 trunk among them), and 50
were routed alone on M2 to M5 with every other wire held, in 7 s at 8 threads,
with 0 router violations.

::

    untouched nets identical 88116
    changed masks M1 V1 M2 V2 M3 V3 M4 V4 M5
    held layers V5 M6 V6 M7 V7 M8 V8 M9
    compare_wiring: PASS

====================  ===========  ===========
Figure                Release 1.1  Release 1.2
====================  ===========  ===========
Setup, mode A, SS     +17.0 ps     +17.1 ps
Setup, mode B, SS     +137.5 ps    +137.5 ps
Setup, shift, SS      +227.0 ps    +227.0 ps
Hold, mode A, FF      +15.0 ps     +15.0 ps
Hold, mode B, FF      +14.9 ps     +14.9 ps
Hold, shift, FF       +15.0 ps     +15.0 ps
Router violations     0            0
====================  ===========  ===========

The wire comparison counts M1 as changed because the new and removed via
landings are M1 shapes. An XOR of the merged geometry of the two GDS files
(``make eco-masks``, ``scripts/gds_xor.py``) shows M1 unchanged, since those
landings lie inside the cells' own M1 pins, so eight masks change::

    gds_xor: M1 (19/0) unchanged, 0 pieces, 0.0000 um2
    gds_xor: V1 (21/0) changed, 221 pieces, 0.0716 um2
    gds_xor: M2 (20/0) changed, 329 pieces, 1.7489 um2
    gds_xor: V2 (25/0) changed, 465 pieces, 0.1507 um2
    gds_xor: M3 (30/0) changed, 358 pieces, 2.3045 um2
    gds_xor: V3 (35/0) changed, 318 pieces, 0.1374 um2
    gds_xor: M4 (40/0) changed, 335 pieces, 11.3703 um2
    gds_xor: V4 (45/0) changed, 436 pieces, 0.2511 um2
    gds_xor: M5 (50/0) changed, 187 pieces, 10.8233 um2
    gds_xor: V5 (55/0) unchanged, 0 pieces, 0.0000 um2

and V6 to M9 unchanged as well.

These are the flow's figures on extracted wires (``build/eco/reports``).
The hold at FF is met without a new cell. The checks of the ECO's layout:
the scan shift simulation of the ECO's netlist (4,030 bits over 16 chains,
0 wrong), the floorplan check with the joined spares on the chains, the clock
report at SS, TT and FF, the crossing report in every mode, and eqcheck of the
layout against the patched RTL, all passed. Sign-off's figures are in the
record of the release.

Sign-off
--------

``make signoff`` with ``--record`` on a clean clone of commit ad18c1d built
release 1.1 from the sources, applied the ECO and ran the ECO's configuration
(95 minutes in all on 10 cores, beside other work)::

    PASS  bench        19 of 19 items passed
    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS astoria_tae: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held the base layers, pins, pin order, outline, ports and the
clock tree (but for the four spare flops' new sinks) and the layers V5 to M9,
with 0 cells added, removed, resized or moved and 54 nets rerouted. Every
project check after it passed: the routed timing check, the scan shift
simulation, the floorplan and chain check, the clock report at SS, TT and FF,
the crossing report, the SLVT share, equivalence of the ECO's layout with the
patched RTL, and the clock mux, reset, burst, Gray pointer and SRAM clock runs
on the patched sources. ``make eco-masks`` came after that commit and was run
on the same layout in the working tree. The clean clone's ECO wrote the same
DEF as the working tree's, byte for byte (sha256 0c888fe911c3447f...), so the
stage repeats at its pinned eight threads.

==========================  ==============  ==============
Sign-off figure             Release 1.1     Release 1.2
==========================  ==============  ==============
Setup, mode A, SS           +27.1 ps        +26.1 ps
Setup, mode B, SS           (flow +137.5)   +143.0 ps
Hold, FF                    +11.4 ps        +11.4 ps
Power, mode A, TT           70.13 mW        70.15 mW
Power, mode B, TT           not run         56.3 mW
Static IR drop              0.91%           0.91%
Lines / branches covered    98.1% / 97.9%   99.0% / 98.5%
Mutants, all / control      27/30, 16/20    27/30, 17/20
==========================  ==============  ==============

Setup in mode A at SS is 1.0 ps below release 1.1's, on the same path
(``timing_ready`` into ``u_sequencer.timing_word[2]``) with the same data
delays to the picosecond. Sign-off counts the interface's input delay from
the core tree's arrival at the registers, and that reference arrived 1.5 ps
later, at 334.8 ps against 333.3 ps, once the spare flops had joined two leaf
nets and those nets were routed again. Power in mode B comes from sign-off's
power check alone, with the ``mode_b`` run as the workload, on the same
layout. The six surviving mutants are release 1.1's six that the bench does
not catch (``tests/mutants/README.rst``), and none lies in the ECO's logic;
mutants planted by hand in it were caught (``prefix_armed`` kept through a
hold, by the fifth ``dfe`` reset; ``half_stale`` never cleared, by
``mode_b``). The testbench's runs took 46 s in the record run and 43 s alone
on a loaded machine, over the 40 s that sign-off aims at.

What-if on release 2.0's spares
-------------------------------

Release 2.0 carries the prefix length with the symbol in its RTL, and its spare
clusters follow the logic into the channels. A what-if ECO on a copy of its
routed database (layout run S8 of ``runs/layout_2_0.rst``), never released,
asks whether the spares could now carry a change like trial 1: a 9-bit
greater-or-equal compare ``sample_index[8:0] >= symbol_prefix[8:0]`` from the
capture unit's count and latched-prefix registers into a spare flop whose
output stays open. ``make whatif-eco`` runs the edit (``eco/whatif_compare.tcl``
on the general procedures of ``eco/edit.tcl``), the trim, the routing of the
touched nets, the splice, the read-back and the timing on extracted wires.

The compare is the carry out of count + ~prefix + 1, built as a carry select so
that its longest path has seven stages where a ripple has nine. Bits 0 to 5 run
as one chain in cluster 28, the cluster nearest the count registers (13.6 to
19.7 um), and bits 6 to 8 run twice in cluster 52, the channel cluster nearest
the prefix registers (4.3 to 6.9 um), once for each carry into them; an AO22
picks the result into the flop ``spare_52_15``. Each stage works on its carry's
own polarity, since the majority of the complements is the complement of the
majority, so the AO22, AOI22 and OAI22 spares serve as carry stages beside the
MAJx2, and the chain crosses between clusters once. Each register's true value
comes from the inverter that its QN already drives, and ``symbol_prefix[1]``,
which drives none, takes a spare INVx2. The flop holds count < prefix, so its
open QN is the compare. It takes its clock from the leaf net of the tree that
clocks ``sample_index`` and joins no scan chain, which is why the floorplan
check would refuse this layout.

It takes 20 spares (1 flop, 4 MAJx2, 2 AOI22, 2 OAI22, 2 AO22, 4 NAND2, 4 NOR2
and 1 inverter). Six of the prefix registers' QN nets carry wire on M6 or M7 in
release 2.0, so the 53 touched nets were routed on M2 to M7 with V7 to M9 held.
The router took 9.6 s on 8 threads with no violation, and the 88,004 other nets
are byte-identical to the layout's::

    eco: 53 touched nets routed on M2-M7, 0 violations, 9.613 s
    changed masks M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    held layers V7 M8 V8 M9
    compare_wiring: PASS

Beside trial 1 on release 1.1's layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Spares
     - Setup A SS
     - Worst path
   * - 1
     - release 1.1, clusters in the band only
     - 47
     - -637.9 ps
     - ``sample_index[1]`` through a 9-stage carry chain, 40 to 70 um from
       the nearest spares
   * - what-if
     - release 2.0, channel clusters
     - 20
     - +63.1 ps
     - ``symbol_prefix[1]`` through the spare inverter, 30 um to cluster
       28, and the carry select into ``spare_52_15``

Hold on the new path is +57.5 ps in mode A at FF, and the layout's own worst
slacks stay the flow's (+31.0 ps setup in mode A at SS, +15.1 ps hold at FF).
Before the routed database existed, three structures were estimated on the
tree stage's database: two ripples gave -5.5 and -15.7 ps and the carry select
+77.8 ps, which routing brought to +63.1 ps. A scratch evaluation of the flop's
input over all 262,144 input pairs gave no wrong value; it was not kept in the
repository. No equivalence check, sign-off, scan simulation or clock report
was run on the what-if, since it is not released.

Not done
--------

- The what-if's touched nets use M6 and M7, so its change would take twelve
  masks; routing only the six prefix nets that already use them there was not
  tried.
