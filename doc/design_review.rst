Astoria-TAE design review
=========================

The plan was reviewed before design work by reading it against the
requirements. Each finding was shown with a concrete case worked by hand,
and the specification was changed to fix it. A second reading of the revised
plan against the requirements gave rows 12 to 17. Nothing was run in either
review. Rows 18 and later come from reading the finished design, and each
failing case was run on the design as it stood before the fix. The last two columns name the test or run that covers each fix and
say whether it is in the repository at this revision and passes. A later change to the
architecture is reviewed in the same way and adds its rows here. Rows 21 to 24 come from
reading the plan of release 1.1 against the requirements, by reading only. Rows 25 to 29 come
from reading the plan of release 1.2 (the functional ECO of faults E1 to E4, listed in the
specification, section Releases) against the requirements, by reading only. Rows 30 to 33 come
from reading the plan of release 2.0 against the requirements and against release 1.2's RTL,
interface document and run records, by reading only. Rows 34 to 38 come from reading the plan
of release 2.1, the derivative ``astoria_tae_u2`` at two butterfly units (specification,
section Releases), against the requirements and against release 2.0's layout, checks and
hand-off, by reading only.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 20 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - 1
     - In-place IFFT write-back. Reading two banks a cycle puts a block's
       second pair one cycle late, and without a write mask a word is
       written only when all four butterflies are done. The write then lands
       at R+12, on a read cycle, or at R+13, past the 12-cycle limit. At 1
       unit the last butterfly ends at R+14.
     - serious
     - Whole blocks are read and written on alternate cycles, with the write
       permute in the pin-side register, so L is 11 at 2 and 3 units. The
       1-unit build uses two multiply stages and one adder stage and keeps L
       at 11.
     - assertions in ``u_fft`` (write-back within 12 cycles) and
       ``u_buffers`` (no read and write of one macro in a cycle),
       ``tests/unit/fft``
     - yes
   * - 2
     - Ring handshake after a reset of one side. A core reset in mid-request
       cleared the core's copy of the toggle, so a ``clock_select`` write
       already reported as failed ran after the release. A ring reset alone
       made the core run a request that nobody sent.
     - serious
     - A request pending at a core reset is answered with error, and its late
       acknowledge is ignored. At the release the core loads its acknowledge
       toggle with the synchronized request toggle. The ring reset is
       handled as in row 15.
     - ``test=core_reset``, ``test=ring_reset``
     - yes
   * - 3
     - East port during a clock switch. From A to B at phase 0 the core has
       no edge from 678 to 2,712 ps, so a one-cycle strobe is lost, and a
       receiver with ``timing_ready`` high takes the held word two or three
       times.
     - serious
     - The select reaches the mux only in the cycle after a strobe.
       ``timing_valid`` is low until eight cycles of the new clock have
       passed, and the strobe and ``timing_ready`` are ignored in that gap.
       The interface states when the neighbours change clock.
     - ``tests/clock_mux``, ``test=clock_switch``
     - yes
   * - 4
     - Shift timing of the mux's own registers. The shift constraints must
       declare ``clk_hi`` for them, and with 300 ps of uncertainty a
       falling-to-rising synchronizer path has 39 ps against 80 to 140 ps of
       clock-to-output and setup.
     - moderate
     - Only rising-edge synchronizers, with the clock gate's latch changing
       the enable while its source is low. Case analysis holds both gate
       enable registers at 0 in shift.
     - ``signoff run``, slack in ``shift`` at SS and FF
     - yes
   * - 5
     - Capture FIFO reset across sides. A 2.7 ns core reset is over before
       the ``dfe`` side sees it. The core reads five stale words, the write
       pointer then jumps by three Gray bits, and about sixteen wrong
       samples enter the symbol.
     - moderate
     - A minimum pulse of three cycles of the domain's slowest clock, and the
       FIFO reset handshake of row 14.
     - ``test=core_reset``, ``test=dfe_reset``
     - yes
   * - 6
     - Stored estimates after a reset or a mode switch. The phase term uses
       an estimate that is unknown after power-up, of unknown age after a
       core reset, and on the other subcarrier grid after a switch.
     - moderate
     - Each antenna's estimate has a valid bit, cleared by a core reset and
       by a clock switch. While it is clear, no phase term is taken.
     - ``test=core_reset``, ``test=clock_switch``, ``tests/reset``
     - yes
   * - 7
     - Drop rule at 1 unit. Judged at the symbol's end, symbol k+2 of a
       burst counts as captured although no half was free for its first 161
       samples.
     - moderate
     - Capture decides at the first sample after the prefix, and skips and
       counts the whole symbol.
     - ``tests/burst``
     - yes
   * - 8
     - Phase pairs of uneven spacing. With a symbol skipped, pairs one and
       two symbols apart are summed, which overstates the frequency error
       1.5 times and halves the unambiguous range.
     - moderate
     - Each kept symbol carries its index, and only a pair exactly one
       symbol apart gives a phase term.
     - ``tests/burst``
     - yes
   * - 9
     - Long prefix. Symbol 0 in mode A (352 samples) and symbols 0 and 7 in
       mode B (320) have longer prefixes, so a fixed 288 captures a
       symbol-0 reference 64 samples early and biases the timing loop.
     - minor
     - A prefix register for each symbol index.
     - ``test=symbol0``, ``test=mode_b``
     - yes
   * - 10
     - Core clock insertion. Clock pins under the south tier put 84 um of
       unbuffered wire before the mux, and the mux chain alone is 158 ps in
       RVT at SS, so insertion is at least about 397 ps against 380.
     - moderate
     - A gap at the centre of each tier with ``u_core_clock`` above the clock
       pins, 110 ps for port and mux and 270 ps for the tree, and LVT or
       SLVT clock cells.
     - ``scripts/clock_report.tcl``
     - yes
   * - 11
     - Scan chain ends. The ring-domain flops sit at the north edge, about
       212 um from chain ends at the south pins.
     - minor
     - Ring and ``dfe`` chains start and end at their own units.
     - ``tests/scan``
     - yes
   * - 12
     - Frequency phase taken at hypothesis 0 when another hypothesis wins.
       With a one-bin offset the hypothesis-0 products carry a
       pseudo-random phase, so the frequency error is noise.
     - serious
     - After the decision, a phase pass for each antenna correlates again at
       the winning shift, writes the estimate and accumulates the phase.
       The rotation that a whole-bin offset gives over the prefix is
       removed before the frequency error is formed.
     - ``test=offset_bin``
     - yes
   * - 13
     - No rule tied the slot strobe to symbol 0. A strobe 20 ns after symbol
       0's start leaves that symbol at index 13 of the old slot and
       renumbers the whole slot.
     - serious
     - The symbol whose start lies within 144 samples before or after the
       strobe is symbol 0. The index is settled before the prefix ends,
       because no prefix is shorter than 288 samples.
     - ``test=strobe_late``, ``test=symbol0``
     - yes
   * - 14
     - A reset of one domain alone hung the capture FIFO or left its
       pointers out of step, because the shortest core pulse can fall
       between two ``dfe_clk`` edges.
     - serious
     - A four-phase handshake. Each side holds a request from its reset
       until the other side acknowledges with its in-reset flag, and either
       request holds both sides, so any pulse restarts both pointers once.
     - ``test=core_reset``, ``test=dfe_reset``, ``tests/reset``
     - yes
   * - 15
     - A ring reset during a request made the core perform accesses that
       nobody sent.
     - serious
     - The ring reset is synchronized into the core, which starts no access
       and copies the request toggle into its acknowledge. The ring side
       resets its toggle to 0 and sends a new request only once the
       synchronized acknowledge matches it.
     - ``test=ring_reset``
     - yes
   * - 16
     - A core reset could leave the block and the frame timer on different
       clocks, so the strobe and the timing word were timed on one clock
       and taken on the other.
     - serious
     - A core reset selects ``clk_hi`` at once. The frame timer and the
       receiver are on ``clk_hi`` before the release, and the east port is
       idle until eight ``clk_hi`` cycles after it, when the mux has
       settled.
     - ``test=core_reset``, ``tests/clock_mux``
     - yes
   * - 17
     - The insertion budget left 8 ps for the timing-word output path. Its
       data must leave by 678 - 270 - 20 = 388 ps after the port edge,
       against a 380 ps insertion limit.
     - moderate
     - The tree is budgeted from the output path. The timing-word and
       ``timing_valid`` registers sit at the east pins and are clocked at
       about 290 ps, the others at about 350 ps, within the 60 ps skew. The
       specification's budget table states it.
     - ``scripts/clock_report.tcl``, ``signoff run`` port timing; the
       early registers are listed as clocked apart in the sign-off
       configuration
     - yes
   * - 18
     - Hypothesis scores on unlike scales. A score scaled the IFFT peak by
       the IFFT's exponent only, so with antenna 1 21 dB below antenna 0
       (forward exponents 8 and 4) and an offset of 0.54 subcarrier, the
       weak antenna outvoted the strong one and hypothesis 0 won in place
       of +1. The frozen RTL gave that word in ``test=unequal_gain``.
     - serious
     - The score counts both exponents, ``(P >> 8) << 2 (E_f + E_i)``, so
       each antenna's score is its unscaled peak power over 256.
     - ``test=unequal_gain``, ``tests/unit/sequencer_test.py``
     - yes
   * - 19
     - Lean of the fraction. A parabola through three powers of the
       sinc-shaped profile is exact only at 0 and 1/2 sample, and a path
       at 0.36 sample came out 19/64 sample early, in the model and in the
       RTL.
     - moderate
     - The fraction counts the boundaries of a table that the ratio of the
       larger neighbour's power to the peak's reaches, which rounds a
       single path's delay to 1/64 sample. The specification promises 2/64
       for a single path without noise.
     - ``tests/unit/fraction_test.py`` (1,030 delays, worst 1/64),
       ``tests/unit/detector_test.py``
     - yes
   * - 20
     - Seven mutants survive the bench: buffers 8 (macro 6's capture
       priority), detector 18 (``start`` inverted while idle) and 25 (one
       bit of the window offset), and sequencer 21 (correlator drain), 92
       and 106 (correlator and detector clocks always on) and 108 (the
       ``SCALE`` match of ``negative``).
     - minor
     - None in the design, which is not changed for a mutant. Read against
       the RTL, each changes logic that no input sequence reaches. A proof
       of each mutated copy against the RTL was tried and ended with no
       answer, so each stays listed.
     - ``tests/mutants``, ``make mutant-proofs`` (fails: no answer)
     - no

   * - 21
     - SRAM clock offset at the hold corner. A write to a scratch macro at
       FF: the pin-side register's clock-to-output and wire plus the SRAM's
       early clock must cover the 50 ps hold, 8 ps uncertainty and the
       derate below the common point. The SRAM view is typical only, so its
       50 ps holds at FF while the offset, built from cells, shrinks, and one
       figure budgeted at SS falls short at FF, putting hold buffers back on
       up to 3,312 pins.
     - serious
     - The offset is derived as a minimum at FF and TT and reported for each
       macro at SS, TT and FF (specification, section "SRAM clock offset").
     - the clock report's SRAM group at SS, TT and FF on the extracted route
       (``make clock-report-route``); sign-off hold at FF; the hold buffers
       counted by class before and after (``scripts/netlist_census.py``,
       run record "Release 1.1: power and area at the SRAM pins")
     - yes
   * - 22
     - Gated groups lose the synchronous reset. A core reset in mid-slot
       reaches the sequencer's loop-filter state, but with no load during
       reset the gate stays closed, so the reset value is never clocked in
       and the next timing word starts from stale or unknown state.
     - serious
     - A gated group that resets synchronously is enabled by its load enable
       or the unit's pipelined reset. The groups gated in release 1.1, the
       macros' address and data registers, have no reset, and no group with
       a reset was gated.
     - ``test=core_reset`` with the SRAM clock monitor (a reset in traffic);
       the four-state power-up simulation ``tests/reset``
     - yes
   * - 23
     - Combinational gate enables cost setup. The gate's enable must settle
       earlier than a register's D by the gate's lead and setup, so a group
       loaded on a long compare or a capture write crossing the band can
       become the worst path and lose the 1.0 margin.
     - serious
     - A group is gated only where its enable path, timed to the gate in
       mode A at SS, keeps the 1.0 margin; otherwise the enable comes from a
       register or the mux stays. Only the macros' address and data groups
       were gated; the SRAM gates take a register.
     - sign-off setup in mode A at SS; ``make path-classes``, with the gate
       enables as a class of their own
     - yes
   * - 24
     - A gate that passes extra edges is invisible. An enable stuck high or
       wired to the wrong term changes no output, since ``ce_in`` still
       decides each access, yet four such capture gates take the block from
       about 77 to about 92 mW, over the goal, and only the last sign-off run
       would show it.
     - serious
     - A project simulation watches every macro around the unchanged
       testbench: outside shift each rising edge at a macro clock pin has
       ``ce_in`` high, and each cycle with ``pin_enable`` high gives exactly
       one edge; it reports each macro's edge count and runs in CI.
     - ``tests/sram_clock`` (``make -f tests/Makefile sram_clock``), seen to
       fail on the sign-off fault ``sram_gate_stuck_enable`` and the
       bad-input case ``sram_gate``; sign-off power
     - yes
   * - 25
     - E1 fixed in the window alone. Symbol 0 starts at sample 0, a minimum
       ``dfe`` reset falls at sample 20 and the strobe comes at sample 100.
       The hold also clears the symbol's start and sample count, so no early
       symbol is seen at the strobe and symbol 0 keeps index 13. With 11
       samples dropped, a start 150 port samples after the strobe counts as
       139 and becomes symbol 0, against the interface's 146.
     - serious
     - The window and the symbol's start and count survive a ``dfe`` hold,
       only the core reset clears them, a symbol cut by a hold is never
       decided (``prefix_armed``), and the interface document states that
       dropped samples do not count toward the window.
     - the ``dfe_reset`` run of the patched testbench: a reset between the
       strobe and symbol 0, one between symbol 0's start and the strobe, and
       a start 150 port samples after the strobe with 11 samples dropped
     - yes
   * - 26
     - E2's "captured after the switch" is a race. Symbol 13 of slot n is
       decided about 4,100 samples before the switch, but its last sample
       reaches the core about 1,200 cycles after it, so a tag set when it
       enters the sequencer's queue marks it new and the ``FO`` step returns.
     - serious
     - Judged at the decision: each capture half has a stale flag
       (``half_stale``), set for both halves when capture sees the clock
       select change and cleared when a symbol is kept into the half, and
       the sequencer sets a channel estimate only from a half whose flag is
       clear.
     - the ``clock_switch`` run of the patched testbench, with 14-symbol
       slots and the switching strobe at -143, 0 and +143 samples from
       symbol 0
     - yes
   * - 27
     - E4's greater-or-equal compare with a decide-once flag set only by a
       decision decides late. ``enable`` set while the last reference symbol
       is at sample 1,000 gives a decision at sample 1,001, a skip count and
       a word that must not exist, where release 1.1 and the interface give
       none. A late ``REFERENCE`` bit does the same.
     - serious
     - The flag (``prefix_armed``) is cleared as the prefix end passes, for
       every symbol, decided or not, and a decision needs it. The prefix end
       stays the sample whose count equals ``PREFIX``: a greater-or-equal
       compare on spare gates missed setup by 637.9 ps, so a write that
       shortens a prefix in progress is ruled out by the write window.
     - the ``ring_collision`` run of the patched testbench: late ``enable``
       and ``REFERENCE`` writes give no decision, no skip count and no word
     - yes
   * - 28
     - The testbench has no room. It holds the twelve runs that sign-off
       takes, and an extra testbench is neither simulated on the netlist nor
       run at a release, so four new runs would leave the ECO's routed
       netlist untested on them.
     - serious
     - The new checks go into existing runs of the patched testbench (E1
       into ``dfe_reset``, E2 into ``clock_switch``, E3 and E4 into one run
       of writes while symbols are in work), each changed expected output
       listed with its reason.
     - sign-off's testbench and gate simulation on the ECO's configuration,
       and its fault ``release_1_1_rtl``, which runs the patched testbench
       on release 1.1's RTL
     - yes
   * - 29
     - An E3 interlock answering error loses the write. The ring master
       resends only a retry, and no register shows a symbol in work, so a
       mode switch's ``PREFIX_0`` write refused during slot n leaves symbol 0
       of slot n+1 decided at 352 instead of 320, and a 2,048-unit timing
       error in the loop.
     - serious
     - No interlock: E3 gets a programming rule in the interface document
       (section Conflicts), a ``PREFIX`` write window that software times
       from the strobe, 48,000 to 61,000 samples for a mode switch.
     - a run of the patched testbench that switches mode with both prefix
       writes inside the window
     - yes
   * - 30
     - The hold targets conflict. Release 1.0's +14.6 ps at FF needs the
       margin of the repair on extracted wires raised from 15 to about
       19 ps, because sign-off reads hold 3.6 ps below the flow. Every end
       that release 1.1 padded to 15.0 ps (951 scan SI pins and the
       functional ends) and every unpadded end between 15 and 19 ps would
       take more buffers, well past 1,733, and the SRAM inputs at 16.5 ps
       would take buffers against the aim of none.
     - serious
     - Hold at FF stays at least release 1.2's +11.4 ps, with at most 1,733
       hold buffers. The SRAM inputs are left out of both hold repairs and
       the repair on extracted wires, their offset is derived at FF with the
       3.6 ps extraction gap in its margin, and the capture macros farthest
       from the root get a faster tap.
     - sign-off hold at FF; the netlist census of hold buffers by class
       (``scripts/netlist_census.py``); the clock report's SRAM group
       against each macro's minimum at FF and TT
     - yes
   * - 31
     - Decaps break the flow and its checks. Filling every gap takes the
       floorplan check's utilization from about 68.7% to near 99%, over its
       70% bar. The kit's decaps are spacer cells, so the repair on
       extracted wires, which removes spacers before it refills, would
       delete them and put fillers in their place, and decaps placed after
       routing can break the spacing to wires. No timing or power view of
       the kit models them, so no leakage figure exists.
     - moderate
     - Decaps go in after the clock tree and before global routing, beside
       clock cells first, in a share of the free area derived to leave room
       for the repairs that follow. The repair on extracted wires removes
       and refills fillers only. The floorplan check counts decaps with the
       fillers and reports their area apart, and the run record states that
       power leaves them out.
     - the floorplan check on the placed and the routed database
       (``make check-floorplan``, ``make check-floorplan-route``); the decap
       count in the final database; sign-off routing and drc
     - yes
   * - 32
     - "Each check fails on release 1.2's RTL" cannot hold. A ``PREFIX_7``
       write before the symbol's index settles, or after its phase pass,
       gives the same outcome in both releases. A write within a few
       samples of the settle point or the prefix end lands on either side,
       depending on the asynchronous ring edge.
     - moderate
     - One write in each region of a symbol's life, each several samples
       clear of the settle point and the prefix end. The checks of the two
       regions where the promises of the releases differ fail on release
       1.2's RTL, and the others are shown to fail on a planted fault.
     - the rewritten testbench on release 1.2's RTL, with each check's
       result listed (sign-off fault ``release_1_2_rtl``), and on a prefix
       latched at the symbol's start (sign-off fault
       ``prefix_latched_at_start``); the testbench's run time
     - yes
   * - 33
     - The what-if ECO cannot run as written. Release 1.2's mapping names
       release 1.1's cells and clusters (``_114665_``, ``rebuffer18445``,
       ``spare_28_11``), which a new synthesis does not keep, and release
       2.0's RTL already holds the compare, so the run stops on an error or
       times something else. It also had no bar to pass.
     - minor
     - A new mapping on release 2.0's names: a 9-bit greater-or-equal
       compare from the count and latched-prefix registers through the
       nearest clusters into a spare flop with an open output, routed and
       spliced by the ECO scripts, which passes with setup of at least 0 in
       mode A at SS.
     - the timing report of that run (``make whatif-eco``), in the run
       record of the functional ECO
     - yes
   * - 34
     - Derivative outline and the aspect rule. Kept at ``astoria_tae``'s core
       width of 317.034 um, the derivative's 45,498.2 um2 of cells and
       macros at 66% need a core 217.4 um tall, an aspect of 1.458, which the
       floorplan check rejects against 1.5 within 0.02.
     - serious
     - A 1.5:1 core at 66% of the derivative's first synthesis, 321.570 x
       214.380 um in whole rows and sites, frozen as the derivative's own
       outline beside ``astoria_tae``'s. The floorplan check holds the aspect
       at 1.5 for both levels, each against its own outline.
     - the floorplan check on the derivative's routed DEF with its own
       outline (``make LEVEL=astoria_tae_u2 check-floorplan-route``)
     - yes, passed on layout run U1 at aspect 1.500 and utilization 71.3%,
       and on run U5 at 71.0%. The placed DEF had failed the former band of 66% within 4 points at
       70.6%, and the check now takes 62% to 72%.
   * - 35
     - Hand-off views under two cell names. The design's top stays
       ``astoria_tae``, so the derivative's netlist, DEF and SPEF name that
       cell, while views written as ``astoria_tae_u2`` would name another. A
       top level that links the netlist against such an abstract and timing
       views finds no cell for its instance, and views of both levels written
       into ``build/handoff`` replace each other, since each file carries the
       cell name.
     - serious
     - Every view of the derivative keeps the cell name ``astoria_tae`` and
       goes to a folder of its own, ``build/astoria_tae_u2/handoff``, whose
       ``README.txt`` names the level and its define. A top level takes every
       view from one folder (integration notes, section Two-unit derivative).
     - the placement trial on the derivative's views (``make
       LEVEL=astoria_tae_u2 trial TRIAL_CORNERS="SS FF"``), run record
       "Placement trial at a top level", section Two-unit derivative
     - yes, passed at SS and FF on the views of layout runs U1 and U5, with
       271 of 271 signal pins reached and every path to and from the
       block's pins met
   * - 36
     - CI leaves the derivative's layout untested. CI built and checked
       ``astoria_tae``'s layout alone, so a change that breaks only the
       derivative, such as a macro moved off its tier in the derivative's
       layout, passes CI and is first seen at a release sign-off.
     - moderate
     - CI builds the derivative in its own build folder beside
       ``astoria_tae``: the flow through detailed routing and the routed
       repair, the early sign-off run, the floorplan and chain check, the
       route check, the scan shift test, equivalence, the derivative's bench
       on the two-unit cases and the project's simulations at two units.
     - the ``u2`` parts of CI (``ci.mk``)
     - yes: CI of commit bcd5bfa ran every ``u2`` part and passed (CI
       record). On layout run U5, the derivative's layout now, the flow and
       repair, the floorplan check on the routed DEF, the route check, the
       scan shift test (2,001 bits over 16 chains), equivalence and sign-off
       run s3 with its bench passed, and so did the project's simulations
       at two units. The bad input ``floorplan_u2`` moves a north-tier SRAM
       onto the south tier in the derivative's placed layout alone, and the
       floorplan check fails on it (``u_estimate_0.u_macro is MX, the south
       tier allows R0 MY``).
   * - 37
     - The project's simulations run one unit. They compiled the design's
       files without defines, so with the derivative's design file the
       reset, burst, Gray pointer and SRAM clock runs elaborate one unit. Ten
       of the twelve two-unit cases give the same words at one unit, only
       later, so most of these runs would pass on the wrong build.
     - moderate
     - The simulations take the defines from the design file, and a unit
       count check (``tests/units``) fails where the elaborated
       ``BUTTERFLY_UNITS`` differs from the design file's count or from
       line 4 of the case's ``config.hex``.
     - bad input ``unit_count`` (``tests/bad_inputs.sh``): the burst with the
       derivative's design file stripped of its define, and the sign-off faults
       ``u2_without_define``, ``u2_one_unit_cases``,
       ``u2_burst_case_one_unit`` and ``fft_one_unit``
     - yes. ``unit_count`` failed with "unit count: design 1, case 2", and
       sign-off run s1 caught all four faults.
   * - 38
     - The two-unit cases stand outside the project's folder and its
       self-test. A change of the model or an edit that alters a two-unit
       expected word goes unseen, and a clean clone has no two-unit cases to
       run.
     - minor
     - ``model.make_cases`` writes both sets from the same stimuli in one
       run, the two-unit set into ``tests/cases/u2``, and the self-test
       regenerates both sets and compares them byte for byte.
     - bad input ``u2_cases``: one changed byte of
       ``u2/burst_2unit/expected.hex`` in a copy of the case folders
     - yes. The self-test failed on it, in its case run and in its
       regeneration ("u2/burst_2unit/expected.hex differs from a fresh
       generation").

The reviews found no fault in the bank map (every radix-4 block of every pass
in four banks), the memory capacities, the six ping-pong passes ending in the
capture half, or the 12 core cycles a sample in both modes. The processing
and latency totals meet their limits, the mux gives no pulse shorter than
half a ``clk_hi`` period, and the capture FIFO never fills. The 600 ps
crossing bounds hold over paths of at most about 300 um, and the read path
takes at most about 553 ps of 678 at SS. The pin counts of each edge, the
floorplan sums and the cell estimates were also checked.
