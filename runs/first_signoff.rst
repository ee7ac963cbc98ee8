First whole sign-off run
========================

``signoff run signoff/astoria_tae.toml -j 10 --record`` on the routed database
of run R5 (flow of commit 4d0aaf4; see the first-route record), in ``mode_a``,
``mode_b`` and ``shift`` at SS, TT and FF. Verdict::

    SIGNOFF FAIL astoria_tae (not signed off): 25 passed; failed: drc, clocks;
    open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 65 minutes. Two earlier whole runs on the layouts of commits
49753cd and 5b50a02 were stopped part way, because the layout changed under
them (their passing groups are not counted here). ``runs/signoff.csv`` holds
the main figures of this run, as ``--record`` wrote them.

Timing, by mode and corner
--------------------------

Worst slack in ns; hold at SS and TT is listed as sign-off reports it.

======  ======  =========  =========  =============================================
Mode    Corner  Setup      Hold       Worst hold path
======  ======  =========  =========  =============================================
mode_a  SS      +0.0369    +0.0354    ``u_detector.sample_word[33]`` to ``[37]/SI``
mode_a  TT      +0.1145    +0.0232    butterfly ``entry[84]`` to ``entry[75]``
mode_a  FF      +0.1513    +0.0109    ``u_buffers.pin_data[0][91]`` to SRAM ``wd_in``
mode_b  SS      +0.1566    +0.0354    as ``mode_a``
mode_b  TT      +0.2988    +0.0232    as ``mode_a``
mode_b  FF      +0.3767    +0.0109    as ``mode_a``
shift   SS      +0.2426    +0.0354    as ``mode_a``
shift   TT      +0.2860    +0.0232    as ``mode_a``
shift   FF      +0.3130    +0.0109    as ``mode_a``
======  ======  =========  =========  =============================================

The worst setup path in ``mode_a`` at SS runs from the ``timing_ready`` port
into the timing-word registers, which the early branch clocks ahead of the
rest (its 340 ps input budget counts from the mean arrival). All 63
slack items passed, with recovery, removal, pulse width and minimum period.
The SRAM paths are estimates, since the macro has a typical view only.

Electrical, power and IR
------------------------

::

    PASS  electrical   19 of 19 items passed
          slew/mode_a/SS: 0 pins over; worst 0.2511 ns (at most 0.32)
          capacitance/mode_a/SS: 0 pins over; worst 6.735 fF (at most 23.04)
          port_buffers: 0 ports meet logic with no buffer or pad between
    PASS  power        167.6 mW on test=workload, mode_a, TT (macros 137.2 mW)
    PASS  ir           drop/VDD 0.960 % (at most 2), 6.72 mV at a clock leaf buffer
                       drop/VSS 1.001 % (at most 2), 7.01 mV at a clock leaf buffer

DRC and LVS
-----------

::

    FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 451 of 'Max. vertical width of M6 : 640nm' at (128.82, 112.91) ...
          fail rule/V7.M7.EN.1: 72 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
          note: the deck ran on 146 of the die's 726 windows
    PASS  lvs          7 of 7 items passed (no LVS deck for the kit: the GDS's metal and
                       vias traced to the cells' pins)
    PASS  routing      0 of 99091 signal nets open, 0 shorts, 0 violations

Diagnosis of the DRC failure: each marker of M6.W.2 is an M6 shape 54 nm wide
and 1.536 um tall, at x positions 3.24 um apart, under an M8 supply strap. The
grid joins the M8 straps (1.6 um wide) to the M5 straps through a via stack,
whose M6 and M7 landing pads take the height of the M8 strap: 1.536 um across
M6's direction against a 640 nm maximum. The V7 enclosure markers lie in the
same stacks. The stack shape does not depend on the M5 pitch, so the earlier
5.4 um grid has the same fault. The fix is a grid change (via arrays of at
most a few rows, or M7 straps between M6 and M8) and a new route; it is open.

Clocks
------

::

    FAIL  clocks       23 of 27 items passed
          fail port_skew/mode_a/SS/clk_hi: 0.073581 ns (at most 0.0339),
               u_sequencer.timing_word[63]/CLK at 0.2364, mean 0.31; 65 of 97 port registers over

The 65 registers are the timing-word and ``timing_valid`` registers, which the
design clocks about 60 ps early on a branch of their own (specification,
insertion budget; review row 17). The configuration now lists them under
``[[timing.offset]]`` with that reason. ``signoff run --only clocks`` on the
same layout after that change::

    PASS  clocks       27 of 27 items passed
          note: 65 listed registers are not held to the mean arrival

Other groups
------------

Passed: lock, size, structure, design, bench (19 items), coverage (lines
98.1%, branches 98.0%), mutants (26 of 30, 17 of 20 in control logic), gatesim
(24 items, synthesized and final netlists from three random starts and all
ones), equiv, rtl, crossings (17), placement (utilization 70.4%), macros,
grid, parasitics, corners, constrained, exceptions, sdc. Open: goals, the two
rows in ``signoff/pending``.
