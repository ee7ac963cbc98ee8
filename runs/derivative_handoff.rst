Hand-off views of the two-unit derivative
=========================================

``astoria_tae_u2`` is handed off from its routed layout by the same target as
``astoria_tae``, with the level chosen on the command line::

    make LEVEL=astoria_tae_u2 handoff

The views go into ``build/astoria_tae_u2/handoff`` and keep the cell name
``astoria_tae``. Each corner's timing views are written in a session of its
own at SS, TT and FF, on 4 threads. The pin table goes into the integration
notes between markers of the derivative's own (section Two-unit
derivative), so the table of ``astoria_tae`` stays as its own hand-off wrote
it. The derivative's ``README.txt`` names its level and its define.

Result
------

The views were first written from layout run U1 (final DEF with the SHA-256
``b38a8b174101``), and written again from run U5 (``4fc3525ceae3``), the
derivative's layout now. The times below are U1's; the check lines, drops and
slacks are U5's, and U1's differ where the table says so.

The U1 run exited 0 in 407 s (6 min 47 s), with no other layout session on the
machine. An earlier run of the same command beside a sign-off run of the
derivative took 9 min 18 s up to its last step, against 8 min 28 s for
``astoria_tae``'s hand-off of release 2.0::

    check_sdc: build/astoria_tae_u2/handoff/astoria_tae_mode_a.sdc reads on its own in sta
    check_sdc: build/astoria_tae_u2/handoff/astoria_tae_mode_b.sdc reads on its own in sta
    check_sdc: build/astoria_tae_u2/handoff/astoria_tae_shift.sdc reads on its own in sta
    check_abstract: build/astoria_tae_u2/handoff/astoria_tae.lef equals the DEF and GDS: outline 325.89 x 218.7 um, 273 pins with 321 rectangles, supplies VDD VSS on M8 and M9, obstructions over the die on M1 to M7
    pin_table: 271 pins written to build/astoria_tae_u2/handoff/pin_order.csv and doc/integration.rst
    ir_map: VDD worst drop 8.90 mV (1.27 % of 0.7 V) at clkbuf_3_3__f__019603_ (238.36, 139.05), average 2.03 mV over 350766 pins
    ir_map: VSS worst drop 8.63 mV (1.23 % of 0.7 V) at clkbuf_leaf_1__019659_ (88.07, 84.24), average 2.04 mV over 350766 pins

U1's drops were 8.83 and 8.62 mV.

The timing reports of the views give these worst slacks on the routed
database and its SPEF (ps, setup / hold):

======  ==============  ==============  ==============  ==============
Corner  Mode A, U5      Mode B, U5      Shift, U5       Mode A, U1
======  ==============  ==============  ==============  ==============
SS      32.3 / 34.0     126.3 / 34.0    233.7 / 34.0    33.3 / 30.5
TT      107.5 / 20.8    266.7 / 20.8    280.8 / 20.8    109.5 / 22.5
FF      148.5 / 15.1    325.8 / 15.1    309.4 / 15.1    147.9 / 15.0
======  ==============  ==============  ==============  ==============

The power report of the hand-off analysis (activity 0.1 on every net, mode A
at TT) gives 164 mW on U1 and U5, against 154 mW for ``astoria_tae``.

Pins against astoria_tae
------------------------

The abstract is no drop-in for ``astoria_tae``'s, and the drop-in check says
so. ``scripts/compare_lef_pins.py`` with ``astoria_tae``'s abstract of
release 2.0 as the reference exits 1 with 274 differences: the size and each
of the 273 pins, none missing and none new::

    compare_lef_pins: FAIL size (325.89, 218.7) differs from (321.354, 215.73)
    compare_lef_pins: FAIL pin VDD differs in direction, use or shapes
    compare_lef_pins: FAIL pin VSS differs in direction, use or shapes
    compare_lef_pins: FAIL pin clk_hi differs in direction, use or shapes
    compare_lef_pins: FAIL 274 differences

It does not tell a moved shape from a changed direction, so the pins were
also compared by edge and layer. ``make LEVEL=astoria_tae_u2 pin-offsets``
reads the derivative's DEF and compares it with ``astoria_tae``'s
``pin_order.csv`` (``REFERENCE_PINS``, ``build/handoff/pin_order.csv`` unless
told). It passed::

    pin_table: west edge, M4, 66 pins, y 90.636 to 128.076 um, shifted +1.488 um from the reference
    pin_table: north edge, M5, 48 pins, x 158.460 to 167.484 um, shifted +2.256 um from the reference
    pin_table: north edge, M7, 48 pins, x 158.480 to 167.504 um, shifted +2.304 um from the reference
    pin_table: north edge, the layers interleave in another order, first at ring_in[0]
    pin_table: east edge, M4, 67 pins, y 90.348 to 128.364 um, shifted +1.488 um from the reference
    pin_table: south edge, M5, 42 pins, x 159.036 to 166.908 um, shifted +2.256 um from the reference
    pin_table: pass, the 271 pins equal those of build/handoff/pin_order.csv in edge, layer, order on each layer, direction and size

On U5's views the comparison printed the same lines and passed again.

A separate reading of both abstracts found the same directions and uses on
all 273 pins, the same shape sizes on every signal pin, and 25 shapes on each
supply pin in both. Only the size and the offsets differ.

Each group moves by half the change in its edge's length, rounded to its
layer's pitch: 1.485 um up on the west and east edges (1.488 on M4's
0.048 um pitch) and 2.268 um east on the north and south edges (2.256 on M5's
0.048 um, 2.304 on M7's 0.064 um). The north edge's two layers therefore move
apart by 48 nm. In ``astoria_tae`` each ``ring_in[i]`` lies 28 nm east of
``ring_out[i]``, and in the derivative 20 nm west of it, so an ordering of
the north pins across both layers differs, while the order on each layer is
the same. The comparison reports this and passes, because a top level routes
to each pin on its own layer.

The comparison was seen to fail on a copy of ``astoria_tae``'s table with
``sample_data[0]`` and ``sample_data[1]`` swapped and ``timing_valid`` moved
to M6::

    pin_table: differs: west edge, M4: pins or order differ
    pin_table: differs: east edge, M4: pins or order differ
    pin_table: differs: east edge, M6: pins or order differ
    pin_table: fail, 3 differences from build/h_integ/bad_pin_order.csv

and it fails with "cannot compare" where the reference table is missing. The
same planted fault is the bad input ``pin_offsets`` (``tests/bad_inputs.sh
pin_offsets``, after both levels' ``make handoff``), which was caught::

    bad_inputs: pin_offsets: caught (pin_table: fail, 3 differences from .../bad_pin_order.csv)

Hazards
-------

The hand-off target depends on the flow's GDS and netlist, and the flow's
stamps hash its settings. The settings file changed after the derivative's
layout was built, so a plain ``make LEVEL=astoria_tae_u2 handoff`` would have
run the derivative's flow again from synthesis. The runs above held the
layout as it stands with make's ``-o``::

    make LEVEL=astoria_tae_u2 handoff -o build/astoria_tae_u2/flow/final.gds -o build/astoria_tae_u2/flow/final.v

Once the layout is rebuilt with the present settings, the plain command
applies again. U5's views were written by the plain command, since U5 was built
with the settings of its commit.

astoria_tae unchanged
---------------------

``make handoff`` for ``astoria_tae`` ran with the changed target and script
into a scratch folder (``HANDOFF`` set on the command line, the flow held
with ``-o`` as above) and exited 0 in 6 min 23 s. Every view equals release
2.0's in ``build/handoff`` byte for byte (GDS, DEF, odb, SPEF, abstract,
both netlists, the three constraint files, the nine timing views,
``pin_order.csv`` and ``README.txt``), as do the timing and power reports.
The IR reports differ only in the folder names and run times that they
print. Its pin table in the integration notes was written again with the
same text.

Not checked
-----------

- The derivative's views against a flat timing of a top level.
- The orientation MX.
