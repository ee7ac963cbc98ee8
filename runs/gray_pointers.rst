Gray pointers and crossing bounds on the final route
====================================================

The crossing report (``make gray-report``, ``scripts/gray_report.tcl``) was
run on the final routed database (run R8, flow inputs of commit 41c2bdf) with
its extracted SPEF, in ``mode_a``, ``mode_b`` and ``shift``, each at SS and
at FF in a session of its own. It reads every ``set_max_delay 600
-ignore_clock_latency`` of the mode's constraints, times the worst path to
each endpoint of each bound against 600 ps of datapath delay, checks that
every synchronizer first stage reached from another clock is covered by such
a bound, and fails on a ``set_clock_groups`` command that sets the clocks of
a crossing apart. The constraints hold no ``set_clock_groups``, so no
asynchronous clock group covers any crossing.

The capture FIFO's Gray pointers are the bounds ``crossings_dfe.tcl:7``
(write pointer, ``dfe_clk`` to the core, five bits) and ``crossings_dfe.tcl:13``
(read pointer, the core to ``dfe_clk``, five bits). The other bounds are the
FIFO's request and hold levels and its words, the ring handshake toggles,
reset levels and held words, the clock select and the mux enables, and the
reset ports. The tables give each bound's worst path at each corner, taken
from the per-endpoint rows of the reports by ``scripts/gray_summary.py``.

In ``mode_a`` and ``mode_b`` 15 endpoints of ``crossings_ring.tcl:25`` (the
ring node's response word, bits 32 to 47 and ``response_ready``) have no path
from the core's status and read-data registers that the bound names: they
are loaded from the ring side, and the bound's ``-to`` list takes every
``response`` bit. No bound is over 600 ps at either corner. The worst path of
all is a FIFO word into ``read_start`` at 445.3 ps (SS, ``mode_a``), 132 ps
inside its bound.

mode_a
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bound
     - Bits
     - SS delay / slack (ps)
     - FF delay / slack (ps)
     - Worst path
   * - crossings_clk_lo.tcl:7
     - 1
     - 208.3 / 355.0
     - 116.8 / 468.3
     - u_sequencer.mux_select/QN to u_core_clock.u_low_sync.stage1_reg[1]/D
   * - crossings_clk_lo_enable.tcl:8
     - 1
     - 83.7 / 495.7
     - 41.9 / 548.5
     - u_core_clock.high_enable_reg/QN to u_core_clock.u_low_sync.stage1_reg[0]/D
   * - crossings_dfe.tcl:7
     - 5
     - 228.3 / 342.8
     - 105.0 / 480.2
     - u_capture.write_gray[4]/QN to u_capture.u_write_pointer_sync.stage1_reg[4]/D
   * - crossings_dfe.tcl:13
     - 5
     - 179.8 / 382.9
     - 82.6 / 498.9
     - u_capture.read_gray[3]/QN to u_capture.u_read_pointer_sync.stage1_reg[3]/D
   * - crossings_dfe.tcl:19
     - 2
     - 221.3 / 350.6
     - 103.3 / 481.6
     - u_capture.dfe_hold_reg/QN to u_capture.u_dfe_handshake_sync.stage1_reg[0]/D
   * - crossings_dfe.tcl:25
     - 2
     - 165.6 / 388.9
     - 75.5 / 503.7
     - u_capture.core_request_reg/QN to u_capture.u_core_handshake_sync.stage1_reg[1]/D
   * - crossings_dfe.tcl:31
     - 65
     - 445.3 / 131.8
     - 239.8 / 349.3
     - u_capture.fifo_storage[64]/QN to u_capture.read_start/D
   * - crossings_ring.tcl:7
     - 3
     - 244.0 / 338.5
     - 122.4 / 454.2
     - u_ring_node.request_toggle/QN to u_registers.u_ring_sync.stage1_reg[2]/D
   * - crossings_ring.tcl:13
     - 2
     - 135.4 / 423.7
     - 63.3 / 517.5
     - u_registers.core_ack_toggle/QN to u_ring_node.u_core_sync.stage1_reg[1]/D
   * - crossings_ring.tcl:19
     - 34
     - 436.1 / 146.0
     - 227.2 / 363.6
     - u_ring_node.address[1]/QN to u_registers.access_error/D
   * - crossings_ring.tcl:25
     - 34
     - 184.9 / 375.7
     - 86.6 / 494.5
     - u_registers.core_read_data[2]/QN to u_ring_node.response[2]/D
   * - ports_south.tcl:4
     - 4
     - 276.2 / 355.4
     - 141.4 / 475.3
     - core_reset_n to u_core_reset_sync.stage1_reg/RESETN
   * - ports_south.tcl:9
     - 2
     - 43.6 / 579.0
     - 21.3 / 590.0
     - dfe_reset_n to u_dfe_reset_sync.stage1_reg/RESETN
   * - ports_south.tcl:14
     - 2
     - 38.6 / 582.3
     - 18.9 / 591.5
     - ring_reset_n to u_ring_reset_sync.stage1_reg/RESETN

- SS: ``gray_report: mode_a SS: 14 bounds, 162 endpoints with a path, 15 without, 0 over 600 ps, 21 crossings into first stages, 0 not covered``
- SS: Clock groups: no set_clock_groups command in the constraints, so no clock group covers a crossing
- FF: ``gray_report: mode_a FF: 14 bounds, 162 endpoints with a path, 15 without, 0 over 600 ps, 21 crossings into first stages, 0 not covered``
- FF: Clock groups: no set_clock_groups command in the constraints, so no clock group covers a crossing

mode_b
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bound
     - Bits
     - SS delay / slack (ps)
     - FF delay / slack (ps)
     - Worst path
   * - crossings_clk_hi.tcl:7
     - 1
     - 208.2 / 355.1
     - 116.6 / 468.5
     - u_sequencer.mux_select/QN to u_core_clock.u_high_sync.stage1_reg[1]/D
   * - crossings_clk_hi_enable.tcl:8
     - 1
     - 135.3 / 442.7
     - 61.5 / 528.3
     - u_core_clock.low_enable_reg/QN to u_core_clock.u_high_sync.stage1_reg[0]/D
   * - crossings_dfe.tcl:7
     - 5
     - 228.3 / 342.8
     - 105.0 / 480.2
     - u_capture.write_gray[4]/QN to u_capture.u_write_pointer_sync.stage1_reg[4]/D
   * - crossings_dfe.tcl:13
     - 5
     - 179.8 / 382.9
     - 82.6 / 498.9
     - u_capture.read_gray[3]/QN to u_capture.u_read_pointer_sync.stage1_reg[3]/D
   * - crossings_dfe.tcl:19
     - 2
     - 221.3 / 350.6
     - 103.3 / 481.6
     - u_capture.dfe_hold_reg/QN to u_capture.u_dfe_handshake_sync.stage1_reg[0]/D
   * - crossings_dfe.tcl:25
     - 2
     - 165.6 / 388.9
     - 75.5 / 503.7
     - u_capture.core_request_reg/QN to u_capture.u_core_handshake_sync.stage1_reg[1]/D
   * - crossings_dfe.tcl:31
     - 65
     - 445.3 / 131.8
     - 239.8 / 349.3
     - u_capture.fifo_storage[64]/QN to u_capture.read_start/D
   * - crossings_ring.tcl:7
     - 3
     - 244.0 / 338.5
     - 122.4 / 454.2
     - u_ring_node.request_toggle/QN to u_registers.u_ring_sync.stage1_reg[2]/D
   * - crossings_ring.tcl:13
     - 2
     - 135.4 / 423.7
     - 63.3 / 517.5
     - u_registers.core_ack_toggle/QN to u_ring_node.u_core_sync.stage1_reg[1]/D
   * - crossings_ring.tcl:19
     - 34
     - 436.1 / 146.0
     - 227.2 / 363.6
     - u_ring_node.address[1]/QN to u_registers.access_error/D
   * - crossings_ring.tcl:25
     - 34
     - 184.9 / 375.7
     - 86.6 / 494.5
     - u_registers.core_read_data[2]/QN to u_ring_node.response[2]/D
   * - ports_south.tcl:4
     - 4
     - 276.2 / 355.4
     - 141.4 / 475.3
     - core_reset_n to u_core_reset_sync.stage1_reg/RESETN
   * - ports_south.tcl:9
     - 2
     - 43.6 / 579.0
     - 21.3 / 590.0
     - dfe_reset_n to u_dfe_reset_sync.stage1_reg/RESETN
   * - ports_south.tcl:14
     - 2
     - 38.6 / 582.3
     - 18.9 / 591.5
     - ring_reset_n to u_ring_reset_sync.stage1_reg/RESETN

- SS: ``gray_report: mode_b SS: 14 bounds, 162 endpoints with a path, 15 without, 0 over 600 ps, 21 crossings into first stages, 0 not covered``
- SS: Clock groups: no set_clock_groups command in the constraints, so no clock group covers a crossing
- FF: ``gray_report: mode_b FF: 14 bounds, 162 endpoints with a path, 15 without, 0 over 600 ps, 21 crossings into first stages, 0 not covered``
- FF: Clock groups: no set_clock_groups command in the constraints, so no clock group covers a crossing

shift
~~~~~

.. list-table::
   :header-rows: 1

   * - Bound
     - Bits
     - SS delay / slack (ps)
     - FF delay / slack (ps)
     - Worst path
   * - crossings_clk_hi.tcl:7
     - 1
     - 208.2 / 355.1
     - 116.6 / 468.5
     - u_sequencer.mux_select/QN to u_core_clock.u_high_sync.stage1_reg[1]/D
   * - crossings_clk_lo.tcl:7
     - 1
     - 208.3 / 355.0
     - 116.8 / 468.3
     - u_sequencer.mux_select/QN to u_core_clock.u_low_sync.stage1_reg[1]/D
   * - ports_south.tcl:4
     - 4
     - 276.2 / 355.4
     - 141.4 / 475.3
     - core_reset_n to u_core_reset_sync.stage1_reg/RESETN
   * - ports_south.tcl:9
     - 2
     - 43.6 / 579.0
     - 21.3 / 590.0
     - dfe_reset_n to u_dfe_reset_sync.stage1_reg/RESETN
   * - ports_south.tcl:14
     - 2
     - 38.6 / 582.3
     - 18.9 / 591.5
     - ring_reset_n to u_ring_reset_sync.stage1_reg/RESETN

- SS: ``gray_report: shift SS: 5 bounds, 10 endpoints with a path, 0 without, 0 over 600 ps, 2 crossings into first stages, 0 not covered``
- SS: Clock groups: no set_clock_groups command in the constraints, so no clock group covers a crossing
- FF: ``gray_report: shift FF: 5 bounds, 10 endpoints with a path, 0 without, 0 over 600 ps, 2 crossings into first stages, 0 not covered``
- FF: Clock groups: no set_clock_groups command in the constraints, so no clock group covers a crossing

Not run: the TT corner, and the crossings of ``scan_clk`` in the functional
modes, which case analysis holds still.

Gray coding in simulation
-------------------------

The report above bounds each pointer bit's delay; it does not see whether the
pointers are Gray coded. ``make -f tests/Makefile gray`` (``tests/gray``, added
after release 1.0) runs the top-level testbench unchanged inside a monitor
that watches both capture FIFO pointers, each at its synchronizer's input on
the sending clock and at its output on the receiving clock: the sent code may
change one bit a cycle, or restart at zero in the cycle after the sending side
held its half of the FIFO, and a change of several bits may reach the
receiving side only while that side holds its half. A run fails if a pointer
never moves, or if a reset case restarts no pointer under the hold.

Run on the RTL of commit 5265c9c, without delays (seed 1):

======================  ===========  ========  ==================  ======
Case                    Pointer      Steps     Restarts / received Errors
                                               under hold
======================  ===========  ========  ==================  ======
``workload``            write, read  39,744    0 / 0               0
``clock_switch``        write, read  39,648    0 / 0               0
``core_reset``          write        39,735    3 / 2               0
``core_reset``          read         39,727    3 / 2               0
``dfe_reset``           write, read  39,738    1 / 1               0
======================  ===========  ========  ==================  ======

Two planted faults each fail it while the testbench alone passes on them
(``runs/checks.rst``): the write pointer sent in binary, and a core side whose
hold starts a cycle after the restarted write pointer can reach it. The second
is also the sign-off fault ``late_capture_hold``: ``signoff run
signoff/astoria_tae.toml --only faults`` at commit e18bedc, on the layout that
a clean clone of commit 5265c9c built, gave ``PASS faults 5 of 5 items
passed``, with ``late_capture_hold`` caught (the command exited with 2 and
printed "outside the receiving side's hold"). Not run: the netlist, any
delay, and metastability, which a simulation without delays cannot show.
