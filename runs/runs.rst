Runs
====

Each row is one run of the flow or of synthesis alone. Slacks are at the
slow corner with 5% derates and the mode's uncertainty; before the clock tree
the clocks are ideal. Area is the cell area with macros, over the core where
a core exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS A / B (ps)
     - TNS A (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing, 1 unit
     - 72b5756
     - synthesis
     - -207 / not run
     - -86,401
     - not run
     - not run
     - not run
     - 44,045
   * - sizing, 2 units
     - 72b5756
     - synthesis
     - -169 / not run
     - not recorded
     - not run
     - not run
     - not run
     - 47,082
   * - sizing, 3 units
     - 72b5756
     - synthesis
     - -187 / not run
     - -128,891
     - not run
     - not run
     - not run
     - 50,387
   * - first placement, 1 unit
     - 3faed98
     - placement
     - +4.3 / +105.9
     - 0
     - not run
     - estimate: will route, worst spot 119%
     - not run
     - 46,183 (68.9%)
   * - R1, M5 straps 5.4 um
     - 5d735eb with changes (first-route record)
     - routing
     - +4.2 / +124.7
     - 0
     - +10.8 (shift, FF)
     - 0
     - 0 (router)
     - 46,291 placed
   * - R2, M5 straps 3.24 um
     - 49753cd without its root driver
     - routing
     - +41.7 / +120.7
     - 0
     - +11.9 (shift, FF); sign-off +5.3
     - 0
     - 0 (router)
     - 46,140 placed
   * - R3, root driver
     - 49753cd
     - routing
     - +30.1 / +125.4
     - 0
     - +13.0 (FF)
     - 0
     - 0 (router)
     - 46,140 placed
   * - early run, CI
     - 4ac0d53
     - placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - failed: scan ports without port delays in A and B
   * - R4, scan ports timed
     - 5b50a02
     - routing
     - +35.6 / +122.8
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router)
     - 46,231 placed; skew 81.2 ps
   * - R5, SRAM copies retuned
     - 4d0aaf4
     - routing, GDS
     - +30.1 / +144.3
     - 0
     - +11.5 (shift, FF)
     - 0
     - 0 (router)
     - 46,231 placed
   * - R6, grid with M7 straps
     - a87e4af on the frozen RTL
     - routing, GDS
     - +38.9 / +112.7
     - 0
     - +12.8 (shift, FF)
     - 0
     - 0 (router)
     - placed at 69.0%; skew 33.0 ps
   * - R7, RTL after the freeze
     - 0995cb8 and a87e4af
     - routing, ECO
     - -3.7 / +106.1; ECO -0.9
     - -9.9; ECO -2.3
     - +10.4 (FF); ECO +15.2
     - 0
     - 0 (router)
     - outline not held (die 321.030 x 215.460 um); port and mux 111.8 ps
   * - R8, frozen outline, branch behind the root driver, ECO stage
     - 41c2bdf
     - ECO, GDS
     - +12.0 / +128.8; ECO +23.5 / +125.6
     - 0
     - +9.3 (FF); ECO +15.5
     - 0
     - 0 (router)
     - 46,114 placed (69%); skew 34.8 ps
   * - R9, SRAM and pin-side gates, early SRAM branch, spares
     - 04f2f42
     - ECO, GDS
     - ECO +29.0 / +144.5
     - 0
     - ECO +15.1
     - 0
     - 0 (router)
     - 1,717 hold buffers; skew 24.2 ps
   * - R10, pin-side registers as packed vectors
     - d161098
     - ECO, GDS
     - ECO +12.8 / +133.2
     - 0
     - ECO +15.1
     - 0
     - 0 (router)
     - worst path from ``timing_ready``
   * - R11, output registers shared evenly (release 1.1)
     - 87c86cd
     - ECO, GDS
     - ECO +17.0 / +137.5
     - 0
     - ECO +14.9
     - 0
     - 0 (router)
     - 1,733 hold buffers; skew 30.3 ps
   * - R12, output branch aimed later
     - 87c86cd with changes, set aside
     - ECO, GDS
     - ECO +3.4 / +139.6
     - 0
     - ECO +15.1
     - 0
     - 0 (router)
     - worst path into ``timing_valid``
   * - E1, ECO trial: greater-or-equal prefix end on spares
     - c99ff4b with changes, set aside
     - functional ECO
     - ECO -637.9 / +137.5
     - -4,981
     - ECO +15.0
     - 0
     - 0 (router)
     - carry chain 40 to 70 um from the count registers
   * - E2, ECO trial: armed flag in the decision
     - c99ff4b with changes, set aside
     - functional ECO
     - ECO -48.5 / +137.5
     - -293
     - ECO +15.0
     - 0
     - 0 (router)
     - decision path through a spare AO22
   * - E3, ECO trial: armed flag in reference_symbol's selected bit
     - c99ff4b with changes, set aside
     - functional ECO
     - ECO -33.1 / +137.5
     - -146
     - ECO +15.0
     - 0
     - 0 (router)
     - selected REFERENCE bit through a spare detour
   * - E4, ECO trial: through enable, valid bits gated alone
     - c99ff4b with changes, set aside
     - functional ECO
     - ECO +3.3 / +137.5
     - 0
     - ECO +15.0
     - 0
     - 0 (router)
     - two new loads on ``mux_select``
   * - E5, ECO trial: one ``mux_select`` tap
     - c99ff4b with changes, set aside
     - functional ECO
     - ECO +14.4 / +137.5
     - 0
     - ECO +15.0
     - 0
     - 0 (router)
     - core reset into ``window_count``
   * - E6, functional ECO (release 1.2)
     - c99ff4b
     - functional ECO, GDS
     - ECO +17.1 / +137.5
     - 0
     - ECO +14.9
     - 0
     - 0 (router)
     - 19 spares, 54 nets rerouted, no cell added; sign-off +26.1 / +143.0, hold +11.4 (ad18c1d)
   * - S4, release 2.0: SRAM hold checks set aside in repair, nine macros' registers delayed
     - 39aa6b7's RTL, flow with changes, set aside
     - repair stage
     - repair +42.4 / +133.1
     - 0
     - repair +3.4
     - 0
     - 0 (router)
     - routed repair's round undone (DPL-0002); 2,027 hold buffers
   * - S5, second SRAM feeder, one macro delayed
     - flow with changes, set aside
     - repair stage, GDS
     - repair +26.3 / +123.5
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - sign-off +31.7 / hold +13.8; 1,751 hold buffers
   * - S7, no macro delayed
     - 39aa6b7
     - repair stage, GDS
     - repair +26.6 / +124.7
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - sign-off +29.2 / hold +13.4; 1,694 hold buffers
   * - S8, routed repair aimed at 30 ps (release 2.0)
     - aec14d2
     - repair stage, GDS
     - repair +31.0 / +124.7
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - sign-off +33.4 / +139.9, hold +13.4; 1,694 hold buffers; the eight runs of release 2.0 are in its layout record
   * - astoria_tae_u2 first synthesis, 2 units
     - 8bbf341
     - synthesis
     - -285 / not run
     - not recorded
     - not run
     - not run
     - not run
     - 45,498; outline 321.570 x 214.380 um from it
   * - U1, astoria_tae_u2 on release 2.0's flow
     - 8bbf341 with the level's build folder
     - repair stage, GDS
     - repair +32.4 / +139.4
     - 0
     - repair +15.0
     - 0
     - 0 (router)
     - sign-off +33.2 / +143.3, hold +12.4, 71.84 mW; 3,129 hold buffers; routed utilization 71.3%
   * - U1 region trials, unit registers held between the scratch macros
     - not committed
     - placement
     - -18.8 and -20.8 / not recorded
     - -719 and -901
     - not run
     - not run
     - not run
     - 10,112 and 14,546 buffers added by repair; set aside
   * - U2, chains reordered leaf by leaf behind the tree
     - not committed
     - repair stage, GDS
     - repair +9.0 / +152.9
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - 1,006 hold buffers (504 scan shift); a third hold buffer on timing_ready; set aside
   * - U3 and U4, U2 with the routing stage's hold repair off paths under 25 and 40 ps of setup
     - not committed
     - repair stage, GDS
     - repair +27.6 and +31.1 / +117.5 and +135.2
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - 1,006 and 1,003 hold buffers; sign-off s2 on U4 failed equivalence, rtl and the workload on the final netlist; set aside
   * - U5, U4 with the scan outputs' rewiring mended
     - c035884
     - repair stage, GDS
     - repair +31.4 / +126.3
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - sign-off s3 +31.3 / +128.6, hold +13.7, 71.79 mW; 1,057 hold buffers (524 scan shift); routed utilization 71.0%; the derivative's layout
   * - S9, astoria_tae on the RTL with the slot, ring response and FIFO reset mends
     - 1d95681
     - repair stage, GDS
     - repair +30.4 / +124.2
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - record run +33.4 / +125.3, hold +12.8, 69.56 mW; 1,386 hold buffers (1,069 scan shift, none on SRAM inputs); the tree stage again at 7201279 wrote the same DEF
   * - U6, the derivative on the same RTL, chain order through clock inverters
     - 7201279
     - repair stage, GDS
     - repair +31.5 / +105.9
     - 0
     - repair +15.2
     - 0
     - 0 (router)
     - record run s4 +36.5 / +106.3, hold +14.7, 71.27 mW; 681 hold buffers (318 scan shift, none on SRAM inputs); routed utilization 70.8%
   * - S10, astoria_tae on the RTL with the core reset indication mend
     - 191eafd
     - repair stage, GDS
     - repair +30.0 / +129.3
     - 0
     - repair +14.9
     - 0
     - 0 (router)
     - record run failed (faults group): core mux 111.3 ps in mode B at SS over 110; sign-off setup +28.7 under +29.9
   * - U7, the derivative on the same RTL
     - 191eafd
     - repair stage, GDS
     - repair +31.2 / +123.6
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - 91,917 synthesized cells (U6: 89,298); core mux 103.3 ps; record run stopped after 10 groups
   * - S11, S10's placement with the mux's path cells fixed in order
     - 913d996
     - repair stage, GDS
     - repair +33.9 / +131.2
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - core mux 104.4 / 103.5 ps at SS; record run on a clean clone: SIGNOFF PASS, setup +28.1 (under +29.9), hold +14.1, 69.94 mW
   * - U8, U7's placement with the same clock tree stage
     - 913d996
     - repair stage, GDS
     - repair +30.4 / +115.8
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - core mux 101.6 / 101.2 ps at SS; project checks of the routed layout pass; no sign-off run
   * - S12, S11's routed database through the changed repair stage
     - 22b0d29
     - repair stage, GDS
     - repair +37.0 / +131.2
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - one hold buffer taken out of timing_ready into replace_event; record run on a clean clone: SIGNOFF PASS, setup +42.2 / +138.5, hold +14.1, 69.94 mW
   * - U9, U8's routed database through the same stage
     - 22b0d29
     - repair stage, GDS
     - repair +35.8 / +115.8
     - 0
     - repair +15.1
     - 0
     - 0 (router)
     - no hold buffer under the margin; record run on a clean clone: SIGNOFF PASS, setup +32.1 / +117.4, hold +13.6, 71.31 mW

Routed rows give the flow's own slacks on its extraction, at SS for setup.
Records of runs that decided something: the sizing, first-placement,
first-route, scan-port and first sign-off records in this folder, the power
grid, score and fraction, closure and final sign-off records, the clock mux
switching, Gray pointer, placement trial, CI time and release records, the record of
release 1.1's power and area recovery, the record of release 1.2's functional ECO and release
2.0's what-if beside it, the records of release 2.0's layout and PREFIX promise, the record
of the derivative's layout, the record of the project's checks on bad inputs, and the record
of the slot accumulation, ring response and FIFO reset faults.
