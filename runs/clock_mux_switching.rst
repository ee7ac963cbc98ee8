Clock mux switching
===================

The core clock mux (``u_core_clock``) was switched from ``clk_hi`` to
``clk_lo`` and back at 16 phase offsets between the two clocks, 0 to 1275 ps
in steps of 85 ps, so that the offsets cover one ``clk_lo`` period. The offset
is the time from a rising edge of ``clk_hi`` to the next rising edge of
``clk_lo`` at the ports. The testbench moves ``clk_lo`` by stretching one of
its levels, so the sources themselves never give a short pulse.

Each switch is judged from the core edge before the select changes until
eight cycles of the new clock after ``select_active`` follows it. The
shortest high and low pulse at the mux output must be at least half a
``clk_hi`` period (339 ps). After each switch the testbench reads back the
select, ``select_active``, both gate enable registers and a 32-bit register
clocked by the core clock, and checks four periods of the new clock.

Commands::

    make -f tests/Makefile clock_mux          # RTL
    make -f tests/Makefile clock_mux_gates    # cells of the routed netlist with the layout's delays

Results
-------

Shortest high / low pulse at the mux output in ps, for each offset and
direction. Every readback was intact in both runs (32 of 32 switches each).

======  ================  ================  ================  ================
Offset  To clk_lo, RTL    To clk_lo, gates  To clk_hi, RTL    To clk_hi, gates
======  ================  ================  ================  ================
0       339 / 339         344 / 330         339 / 339         344 / 330
85      339 / 339         348 / 330         339 / 339         344 / 330
170     339 / 339         344 / 334         339 / 339         344 / 330
255     339 / 339         348 / 330         339 / 339         344 / 330
340     339 / 339         344 / 334         339 / 339         344 / 330
425     339 / 339         348 / 330         339 / 339         344 / 330
510     339 / 339         344 / 334         339 / 339         344 / 330
595     339 / 339         348 / 330         339 / 339         344 / 330
680     339 / 339         344 / 334         339 / 339         344 / 330
765     339 / 339         344 / 330         339 / 339         344 / 330
850     339 / 339         344 / 334         339 / 339         344 / 330
935     339 / 339         345 / 330         339 / 339         344 / 330
1020    339 / 339         344 / 334         339 / 339         344 / 330
1105    339 / 339         348 / 330         339 / 339         344 / 330
1190    339 / 339         344 / 334         339 / 339         344 / 330
1275    339 / 339         348 / 330         339 / 339         344 / 330
======  ================  ================  ================  ================

In the RTL every pulse is a whole level of one source. The low level across
the changeover, from the last edge of the old clock to the first of the new,
lasts 3731 to 4326 ps towards ``clk_lo`` and 1437 to 2034 ps towards
``clk_hi``.

Gate-level run
--------------

The gate-level run takes the 37 cells of the mux from the routed netlist of
run R8, the final layout (flow inputs of commit 41c2bdf); an earlier run on R5
gave the same pulses within 4 ps. These are the
``u_core_clock`` cells and the port buffers, reset buffers, inverters and
gates that feed them from the ports and from ``u_sequencer.mux_select``. They
are written as a module with the RTL's ports, so the same testbench drives
them. The cell models are the kit's, and the delays come from an SDF written
by OpenSTA from the layout's SPEF at the slow corner, annotated at their
maximum values. The synchronizers' first stages run without setup and hold
checks, because they sample the other clock at any phase by design. No timing
check fired on any other cell.

The rise and fall delays of the clock path differ, so ``clk_hi`` leaves the
mux at 344 ps high and 330 ps low before any switch (the level of
``scan_clk`` at the output cell moves its delay by 3 ps). The gate-level run
therefore holds every pulse to the shortest steady ``clk_hi`` pulse, 330 ps,
and fails by itself if the path takes more than 10 ps off a pulse. No
switching pulse was shorter than the steady one. Core periods are checked
within 5 ps for the same reason.

Not run: the clock tree below the mux, the rest of the core and the fast
corner. The whole routed netlist was not simulated, because the switch needs
only the mux's cells and a whole-netlist run would add the tree's delays to
every edge equally.

Failing cases
-------------

With ``tests/faults/clock_mux_overlap.patch`` applied in a scratch copy (the
``clk_hi`` enable no longer waits for the ``clk_lo`` enable to close), the RTL
run fails::

    clk_lo to clk_hi offset  340 ps: shortest high 339 ps, shortest low 1 ps, changeover low 338 ps, readback intact
    clk_lo to clk_hi offset  595 ps: shortest high 339 ps, shortest low 83 ps, changeover low 83 ps, readback intact
    shortest high pulse 339 ps, shortest low pulse 1 ps (limit 339 ps)
    CLOCK MUX FAIL: 86 errors

Low pulses of 1 to 168 ps came through at 8 of the 16 offsets towards
``clk_hi``. The same fault planted in the cut netlist (the AND gate in front
of the ``clk_hi`` enable register given the synchronized select on both
inputs) failed the gate-level run with low pulses of 75 to 159 ps at 6
offsets and 330 ps at a seventh, against its 331 ps limit. With the
``clk_hi`` enable made to ignore the select, the RTL run failed on the
readback instead (``enables clk_hi 1, clk_lo 0``, 16 of 32 readbacks
differing).

Release 1.1 and 1.2 cells
-------------------------

Release 1.1 laid the base layers anew, and release 1.2 keeps them, so the
gate-level run was repeated on the mux's cells of that layout (``make -f
tests/Makefile clock_mux_gates`` with the routed netlist and SPEF of the
release 1.1 flow, whose mux cells and wires the ECO of release 1.2 does not
touch). It passed::

    steady clk_hi at the mux output: high 344 ps, low 331 ps
    shortest high pulse 344 ps, shortest low pulse 331 ps (limit 331 ps)
    readbacks differing: 0 of 32
    CLOCK MUX PASS

Every switch in both directions at the 16 offsets gave 344 to 348 ps high and
331 to 334 ps low, and no switching pulse was shorter than the steady one
(330 ps on release 1.0's cells). One timing check fired, a removal check of
the asynchronous set of ``high_enable_reg`` against its clock at 3.1 ns, where
the testbench releases ``core_reset_n`` 7 ps after a ``clk_hi`` edge. The
register's input already holds the preset value then, which is why the
release cannot upset it (sign-off's crossing list gives the same reason), and
no later check fired.

Release 2.0 cells
-----------------

Release 2.0 lays the block out anew, so the gate-level run was repeated on the
mux's cells of its routed netlist and SPEF (layout run S8 of
``runs/layout_2_0.rst``, ``make -f tests/Makefile clock_mux_gates``). It
passed::

    steady clk_hi at the mux output: high 343 ps, low 331 ps
    shortest high pulse 343 ps, shortest low pulse 331 ps (limit 331 ps)
    readbacks differing: 0 of 32
    CLOCK MUX PASS

Every switch in both directions at the 16 offsets gave 343 to 347 ps high and
331 to 335 ps low, so no switching pulse was shorter than the steady one. No
timing check fired in this run.

Two-unit derivative cells
-------------------------

``astoria_tae_u2`` has its own layout, so the gate-level run was repeated on
the mux's cells of its routed netlist and SPEF, with the derivative's design
file, first on layout run U1 (final DEF with the SHA-256 ``b38a8b174101``) and
again on run U5 (``4fc3525ceae3``), the derivative's layout now::

    make -f tests/Makefile clock_mux_gates DESIGN_JSON=$PWD/designs/astoria_tae_u2.json \
      FLOW=$PWD/build/astoria_tae_u2/flow TESTS_BUILD=$PWD/build/astoria_tae_u2/tests

On U1 the cut took 39 cells (36 with delays in the SDF, four synchronizer
first stages without timing checks) against release 2.0's 40, since the
router's buffers on the select path differ, and the run passed in 57 s. On
U5 it took 38 cells (35 with delays) and passed in 68 s, the SDF included,
with the same lines::

    steady clk_hi at the mux output: high 344 ps, low 330 ps
    shortest high pulse 344 ps, shortest low pulse 330 ps (limit 330 ps)
    readbacks differing: 0 of 32
    CLOCK MUX PASS

======================================  ==============  ==============  ==============
Result                                  Release 2.0     U1              U5
======================================  ==============  ==============  ==============
steady ``clk_hi`` high / low (ps)       343 / 331       344 / 330       344 / 330
switching pulses, high (ps)             343 to 347      344 to 348      344 to 348
switching pulses, low (ps)              331 to 335      330 to 334      330 to 334
changeover low towards ``clk_lo`` (ps)  3805 to 4402    3806 to 4403    3807 to 4404
changeover low towards ``clk_hi`` (ps)  1516 to 2111    1516 to 2111    1515 to 2110
readbacks differing                     0 of 32         0 of 32         0 of 32
======================================  ==============  ==============  ==============

No switching pulse was shorter than the steady one, and no timing check fired.
The steady low pulse is 1 ps shorter than on release 2.0's cells, from the
unequal rise and fall delays of the path (see Gate-level run), and the run
holds every pulse to it. As before, the tree below the mux and the fast
corner were not run.
