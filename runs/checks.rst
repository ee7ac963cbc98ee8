The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input with a planted
fault, and had to fail for that fault. ``make bad-inputs`` runs the cases of
``tests/bad_inputs.sh`` on the routed layout of the flow. The run recorded
here is ``make bad-inputs`` at commit e18bedc on the layout that a clean clone
of commit 5265c9c built (the layout of run R8 and of release 1.0), and it
caught all thirteen cases (``bad_inputs: 13 caught, 0 missed``). An earlier
run on the flow of commit 4d0aaf4 (run R5) caught the eight cases that existed
then.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Seen
   * - SLVT share (``scripts/vt_share.py``)
     - every RVT cell of the routed DEF drawn as its SLVT twin
     - fails: SLVT 77.58% of 93,924 cells, limit 32%
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - one south-tier SRAM turned on its side in the placed DEF
     - fails: the macro is R90, the south tier allows R0 and MY (and its
       partner, halo and keep-out findings follow)
   * - supply grid in the floorplan check
     - the M6-to-M7 supply vias of the placed DEF drawn with an M6 pad 1.4 um
       tall
     - fails: VDD M6 shapes over 0.640 um wide: 1,131
   * - scan chains in the floorplan check
     - chain 0's last flop replaced in the chain list by a synchronizer's
       first stage
     - fails: chain 0 ends on the synchronizer first stage (and that flop
       is in two chains, the replaced one in none)
   * - routed check (``scripts/check_route.py``)
     - a route summary with three router violations
     - fails: router violations 3
   * - crossing bound report (``scripts/gray_report.tcl``)
     - mode A's constraints without the bound on the capture FIFO's Gray
       write pointer
     - fails: the write pointer's first stage takes ``dfe_clk`` without a
       crossing bound
   * - crossing bound report, clock groups
     - mode A's constraints with ``set_clock_groups -asynchronous`` on
       ``clk_hi`` and ``dfe_clk``
     - fails: the command sets ``clk_hi`` and ``dfe_clk`` apart
   * - scan shift simulation (``tests/scan``)
     - the chain list claims that chain 0 does not invert
     - fails: 212 of 4,034 bits wrong
   * - clock mux switching simulation (``tests/clock_mux``)
     - each source's enable no longer waits until the other source is off
     - fails: 86 errors, low pulses down to 1 ps against 339 ps
   * - four-state reset simulation (``tests/reset``)
     - the sequencer's reset no longer clears ``timing_valid``
     - fails: 152 errors, ``timing_valid`` unknown
   * - clock report (``scripts/clock_report.tcl``)
     - not planted: the layout of run R2 (see the first-route record) had
       the mux 0.9 and 3.0 ps over its share
     - fails: port and mux 110.9 ps (A) and 113.0 ps (B) over 110 ps
   * - Gray pointer monitor (``tests/gray``), first rule
     - the capture FIFO's write pointer crosses into the core in binary (the
       sign-off fault ``binary_write_pointer``)
     - fails: ``sent 00010 after 00001, 2 bits in one cycle`` (39,730
       errors in the core reset case); the testbench alone passes on it
   * - Gray pointer monitor, second rule
     - the FIFO's core side starts its hold from the registered copy of the
       dfe side's hold, one cycle after a restarted write pointer can reach
       it
     - fails: ``write_pointer received 00000 after 01010 outside the
       receiving side's hold`` (dfe reset case); the testbench alone passes
       on it
   * - pin marks on the layout picture (``scripts/pin_overlay.py``)
     - a picture of 800 x 600 pixels, not drawn over the die
     - fails: the picture (800 x 600) is not drawn over the die
   * - equivalence (``make equivalence``)
     - the placed netlist with one AND gate changed to an OR gate
     - no proof (exit 2), which fails the check; see ``tools/README.rst``
   * - ECO trim (``eco/trim_def.py``)
     - the kept pins of the capture hold with one of them 20 um away from
       where the wire reaches it (``tests/bad_inputs.sh eco_trim``)
     - fails: the trimmed wire of net6096 no longer joins its pins
   * - ECO wiring and masks (``eco/compare_wiring.py``)
     - the ECO's layout held to release 1.1's V4 and M5, which its wiring
       changes (``eco_masks``)
     - fails: compare_wiring: FAIL, held layers changed
   * - ECO masks by GDS geometry (``scripts/gds_xor.py``)
     - the ECO's GDS held to release 1.1's M2 (``eco_gds``)
     - fails: gds_xor: FAIL M2 changed
   * - patched testbench (sign-off fault ``release_1_1_rtl``)
     - release 1.1's RTL under the testbench of release 1.2
     - fails: the ``dfe_reset``, ``clock_switch`` and ``ring_collision``
       runs (``runs/functional_eco.rst``)

Not run on a bad input in this record: the FFT, correlator, detector and
sequencer unit tests, and the four-symbol burst run, which is the top-level
bench that sign-off's mutant runs exercise.
