Placement trial at a top level
==============================

The block was placed, powered, routed and timed inside a small top level made
from its hand-off views alone, as the chip's top-level owner will do it: the
LEF abstract, the Liberty view of each mode at SS, TT and FF, the constraints
of each mode and the GDS, all read from ``build/handoff``. The views are the
final ones, written by ``make handoff`` from the routed database of run R8 in
the Runs table (flow inputs of commit 41c2bdf), and their LEF abstract blocks
M1 to M7 only. ``make trial`` runs the trial on the views in the folder that
``HANDOFF`` names, with the corners in ``TRIAL_CORNERS`` (SS unless told). The
run below is ``make trial TRIAL_CORNERS="SS TT FF"`` on the working tree of
the commit that adds this record's present form (trees and hold repair in
every mode), with the views in ``build/handoff``; it exited 0. The views were later written again with each corner's nominal
process, temperature and supply in their headers (commit 5e5e119), and the
same trial on those views, in a clean clone of that commit, gave the same
port slack table line for line. ``make trial TRIAL_CORNERS="SS TT FF"`` ran
once more in the clean clone that built release 1.0, then at commit 3c458af,
whose layout, hand-off and trial scripts equal those of 5265c9c, on the views
that ``make handoff`` wrote there: it exited
0 in 193 s, the views' comparison and the block check passed, and its slack at
SS equals the table below in every row. The scripts are in
``integration/trial``.

Release 1.1
-----------

``make trial TRIAL_CORNERS="SS TT FF"`` ran again on the views that
``make handoff`` wrote from the release 1.1 layout (run R11, commit 87c86cd's
flow) in ``build/handoff``: it exited 0 in 343 s. The views' comparison found
273 pins with 321 shapes in both the LEF and the GDS and no difference, the
block check reached 271 of 271 signal pins and found every M9 supply shape
under a top strap, and the top routed with no overflow and no router
violation. Every path to and from the block's pins meets setup and hold at
the top in every group, mode and corner: the smallest top slacks are 153.0 ps
of setup (east inputs, mode A, SS) and 11.7 ps of hold (scan outputs, shift,
FF). The table below is release 1.0's; the release 1.1 run's rows at SS are
these (ps):

=========  =====  ============  ===============  ==============
Group      Mode   Check         Top              Block
=========  =====  ============  ===============  ==============
east in    A      setup / hold  153.0 / 164.7    21.9 / 72.8
east out   A      setup / hold  173.4 / 272.9    151.3 / 78.9
north out  A      setup / hold  19600.9 / 103.0  9664.7 / 137.2
east in    B      setup / hold  591.5 / 382.7    339.4 / 72.3
east out   B      setup / hold  1049.5 / 53.3    539.3 / 78.9
scan in    shift  setup / hold  9233.2 / 210.3   5452.3 / 50.5
scan out   shift  setup / hold  9268.0 / 58.3    5262.5 / 130.3
=========  =====  ============  ===============  ==============

.. image:: images/placement_trial.png
   :width: 560

The routed top (drawn by ``make trial-image``, top grid and fillers hidden):
the block in the middle with the M8 and M9 supply pins of its abstract, the
top's registers at its four pin groups, and the top's ports on the die edge.

Top level
---------

``astoria_top_trial`` holds one ``astoria_tae`` (``u_block``) and, for each
block port, a register or a buffer of its own. Every top port has the name of
the block port that its register feeds or takes, so the block's budgets apply
to the top's ports unchanged. The top was synthesized on the block's
``mode_a`` view at SS, to 531 cells with 262 registers.

.. list-table::
   :header-rows: 1

   * - Block ports
     - Top logic
     - Clock of the top's registers
   * - ``sample_data``, ``sample_valid``, ``sample_symbol_start``
     - one register each
     - ``dfe_clk``
   * - ``slot_strobe``, ``timing_ready``, ``timing_word``, ``timing_valid``
     - one register each
     - ``clk_hi`` or ``clk_lo``, by the top port ``core_select``
   * - ``ring_in``, ``ring_out``
     - one register each
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``, ``scan_enable``
     - one register each
     - ``scan_clk``
   * - ``core_reset_n``, ``dfe_reset_n``, ``ring_reset_n``, ``scan_mode``
     - one BUFx4 each
     - none
   * - the five clocks
     - wired from the top ports, trees built by the router
     -

The top's constraints of each mode are taken from the block's hand-off
constraints of that mode. These are first read on the block's netlist and
written again by the timer (``block_sdc.tcl``), so that any form of the
hand-off file gives the same plain lines, and ``top_sdc.py`` keeps from them
the clocks with their uncertainty, the derates, the loads and driving cells,
and every port budget, put on the top port of the same name without its
reference pin. Case values on block
ports go to the block instance's pins. The lines on the block's inner pins are
left out (14 ``set_max_delay`` and 14 ``set_false_path`` in each functional
mode). ``core_select`` is held at 1 where the east budgets are on ``clk_lo``,
and the two core clocks are declared exclusive, because the synthesized clock
mux keeps a path from either clock whatever the select.

Floorplan and supply
--------------------

The die is 460.080 x 336.960 um with a 2.16 um core margin. The block is
placed unchanged at (69.120, 60.480) um in R0, which leaves about 60 um on
every side. Its origin is a multiple of 1.728 um in x and 2.16 um in y, so it
sits on a site and a row, and every one of its M4, M5 and M7 pins lies on a
track of the top. Rows stop 4.32 um short of the block, and the top's ports
are placed on the die edge facing the block edge that they serve.

The top grid repeats the block's: M1 and M2 rails, then M5, M6, M7, M8 and M9
straps of the block's widths and pitches. The M8 and M9 offsets (20.029 um and
7.069 um from the core) are computed from the block's supply pins, so the top's
straps lie on them. pdngen cuts every strap at the block, so a strap of the
top is drawn over each of the block's 30 M9 supply pin shapes, from edge to
edge of the block, overlapping the cut ends beyond it. The 20 M8 pin shapes
join the M9 ones inside the block.

``check_block.tcl`` reads the routed DEF and requires every M9 supply pin
shape under a top strap of its own net, no top supply shape on a pin of the
other net or on an obstruction of the block, and the grid check of OpenROAD
(``check_power_grid``) to pass on both nets.

Routing
-------

Clock trees were built on the ``mode_a`` and ``mode_b`` constraints together,
and setup and hold repaired in both modes at SS and FF, each scene with the
block's view of its mode and corner (``cts.tcl``), so that the hold buffers of
one mode are weighed against the setup of the other on the east ports. Shift
follows in a session of its own (``hold.tcl``), which builds the tree of
``scan_clk`` (no functional mode defines that clock) and repairs hold at SS
and FF. A session links the block to the first view that it reads and passes
by the arcs that only a later view has (the timer says so in a warning), which
is why shift, whose view holds the scan inputs against ``scan_clk``, is not
loaded beside the functional modes. The hold repair's cap on buffers is
lifted, since the top's own ports spend most of them (see below); it inserted
1,987 hold buffers in the functional modes and 224 in shift. Signals were then
routed on M2 to M7.

``compare_views.py`` and ``check_block.tcl`` both pass on the final views::

  compare_views: astoria_tae, 273 LEF pins with 321 shapes, 273 GDS pins with 321 shapes, 0 differences
  check_block: 271 of 271 signal pins reached
  check_block: supply VDD on M9, 15 of 15 pin shapes under a top strap
  check_block: supply VSS on M9, 15 of 15 pin shapes under a top strap
  check_block: pass

.. list-table::
   :header-rows: 1

   * - Result
     - Earlier views
     - Final views
   * - global routing overflow
     - 0
     - 0
   * - router violations
     - 30 (M9 shorts)
     - 0
   * - signal pins of the block reached
     - 271 of 271
     - 271 of 271
   * - M9 supply pin shapes under a top strap
     - 15 of 15 (VDD), 15 of 15 (VSS)
     - 15 of 15 (VDD), 15 of 15 (VSS)
   * - supply check
     - fail
     - pass
   * - routed wire
     - 23,659 um
     - 24,404 um

The earlier hand-off views had a LEF abstract that also blocked M8 and M9 over
the whole outline. Each of the 30 top M9 straps across the block was then a
short against that obstruction, and the grid check found the block's supply
pins cut off. A copy of that LEF without the two obstruction lines passed both
checks, and every other result stayed within 0.1 ps. The final abstract
blocks M1 to M7 only.

Port timing
-----------

Each port group was timed at the top from the top's registers to the block
pins, and from the block pins to the top's registers, on the block's Liberty
view of the mode and corner with the top's extracted wires and propagated
clocks. Only paths launched and captured on the clocks of the group's budgets
count. The block's own slack of the same budgets was timed on the hand-off
DEF and SPEF with the hand-off constraints (``block_timing.tcl``). Slacks are
in ps at SS. Groups that are not timed at the top in a mode are left out:
the scan ports in the functional modes and the functional ports in shift,
whose top registers run on another clock there.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Check
     - Top
     - Block
     - Top less block
   * - west inputs
     - A
     - setup / hold
     - 7241.2 / 138.1
     - 3667.1 / 64.4
     - +3574.1 / +73.7
   * - east inputs
     - A
     - setup / hold
     - 123.0 / 166.5
     - 28.6 / 61.6
     - +94.4 / +104.9
   * - east outputs
     - A
     - setup / hold
     - 186.5 / 272.3
     - 158.5 / 78.0
     - +28.0 / +194.3
   * - north inputs
     - A
     - setup / hold
     - 18514.8 / 166.5
     - 8661.9 / 65.8
     - +9852.9 / +100.7
   * - north outputs
     - A
     - setup / hold
     - 19537.2 / 90.9
     - 9602.2 / 130.1
     - +9935.0 / -39.2
   * - west inputs
     - B
     - setup / hold
     - 7221.2 / 138.1
     - 3647.1 / 64.4
     - +3574.1 / +73.7
   * - east inputs
     - B
     - setup / hold
     - 560.5 / 385.5
     - 347.2 / 62.2
     - +213.3 / +323.3
   * - east outputs
     - B
     - setup / hold
     - 1063.6 / 51.8
     - 547.7 / 79.3
     - +515.9 / -27.5
   * - north inputs
     - B
     - setup / hold
     - 18494.8 / 166.5
     - 8641.9 / 65.8
     - +9852.9 / +100.7
   * - north outputs
     - B
     - setup / hold
     - 19517.2 / 90.9
     - 9582.2 / 130.1
     - +9935.0 / -39.2
   * - scan inputs
     - shift
     - setup / hold
     - 9387.6 / 114.9
     - 5435.5 / 90.9
     - +3952.1 / +24.0
   * - scan outputs
     - shift
     - setup / hold
     - 8928.4 / 361.7
     - 5203.5 / 151.0
     - +3724.9 / +210.7
   * - ``scan_enable``
     - shift
     - setup / hold
     - 8296.1 / 115.6
     - 4330.7 / 96.7
     - +3965.4 / +18.9

Setup at the top is better than the block's own in every group, by most of
the budget: the block's budgets assume a source or receiver that takes the
input or output delay, while the trial's registers sit beside the pins.

Hold is met at the top in every group, mode and corner. The worst top slack
of each mode over the three corners, in ps:

=========================  ======  ======  ======
Group                      SS      TT      FF
=========================  ======  ======  ======
east inputs, mode B        385.5   244.5   161.6
east outputs, mode B       51.8    33.7    22.4
north outputs, modes A, B  90.9    68.9    55.6
scan inputs, shift         114.9   56.6    16.0
``scan_enable``, shift     115.6   57.2    19.6
=========================  ======  ======  ======

A negative difference in the last column means that the top's path holds
less than the block's own timing of the budget assumes; no top slack is
negative. The earlier run of this trial built the trees and repaired hold on
the ``mode_a`` constraints alone, and then missed hold at the top on the east
inputs in mode B (-92.5 ps at SS) and on the scan inputs (-146.0 ps) and
``scan_enable`` (-116.4 ps) in shift, at every corner: the block's views of
those modes hold the inputs until the block's own registers are clocked, and
``scan_clk`` had no tree at the top. Hold repair in each mode is what a top
level needs; the integration notes give the insertion that a top tree must
match at each clock pin in each mode.

The top's own ports carry the block's budgets without their reference pin, so
the top tree's insertion counts against them, and their paths are not the
block's. In mode A at SS the top's inputs ``timing_ready`` and
``slot_strobe`` miss setup into the top's registers by 103.9 and 102.5 ps,
after hold buffers put there for FF; in shift the functional ports' budgets
stand against ``scan_clk`` and miss by up to 4,719.9 ps; the top's
``timing_word`` outputs meet their 270 ps output delay in mode A at SS by
46.5 ps. These figures belong to the trial's own ports, not to the block, and
``make trial`` does not judge them.

Hand-off views
--------------

The hand-off LEF and GDS agree (``compare_views.py``, KLayout's Python): the
outline is 321.354 x 215.730 um at the origin, with 273 pins and 321 shapes in
each. The comparison takes the outline from the GDS boundary and each pin's
rectangles, by layer, from the GDS pin shapes (datatype 251, named by their
net property or label). A copy of the LEF with ``clk_hi`` moved by 48 nm and
the height set to 216 um gave three differences and exit 1, as it must.

No fault is left in the final views. The LEF fault of the earlier views is
gone, and the views are written without the ``BUFx4`` driving cell in their
input arcs. What the views cannot tell a top level, the clock insertion it
has to match at each clock pin in each mode, is given in the integration
notes, section Clocks.

Run time
--------

``make trial TRIAL_CORNERS="SS TT FF"`` took about 9 to 10 minutes on 4
threads beside a whole sign-off run. Synthesis, floorplan, placement, the trees with repair in
the functional modes, the shift session and routing take about two minutes
together, the top's timing a few seconds a mode and corner, the block's own
about 5 s a corner and the picture about 10 s. OpenROAD's grid check in
``check_block.tcl`` takes most of the rest, about 5 minutes.

Not run
-------

- Budgets of the top's own ports against its registers' clock arrival.
- Fillers: the top is mostly empty, and some 2.6 million fillers slowed
  every later step, so none are placed.
- A GDS of the top, its DRC and LVS, antenna checks and IR analysis of the
  top grid.
- Orientation MX and other block locations.

Release 2.0
-----------

``make trial`` ran at SS on the views that ``make handoff`` wrote from release
2.0's layout (run S8 of ``runs/layout_2_0.rst``) and exited 0 in 200 s. The
views' comparison found 273 pins with 321 shapes in both the LEF and the GDS
and no difference, the block check reached 271 of 271 signal pins and found
every M9 supply shape under a top strap, and the top routed with no overflow
and no router violation. Every path to and from the block's pins that the top
times meets setup and hold at SS; the smallest top slacks are 166.3 ps of
setup (east inputs, mode A) and 50.4 ps of hold (east outputs, mode B). The
hand-off abstract's pins and size equal release 1.2's (``make dropin`` with
release 1.2's abstract, written by ``flow/handoff.tcl`` from its routed
database)::

    compare_lef_pins: pass (273 pins with 321 shapes and the size 321.354 x 215.73 um equal)

The trial did not run at TT and FF for release 2.0.

Two-unit derivative
-------------------

The trial ran on the hand-off views of ``astoria_tae_u2``, written by ``make
LEVEL=astoria_tae_u2 handoff`` from the derivative's routed layout, first
layout run U1 (final DEF with the SHA-256 ``b38a8b174101``) and again run U5
(``4fc3525ceae3``), the derivative's layout now, into
``build/astoria_tae_u2/handoff``
(run record "Hand-off views of the two-unit derivative"). The top links the
derivative's netlist, abstract and Liberty views under the one cell name
``astoria_tae``, so the trial's scripts are unchanged, and only its picture
carries the level's suffix::

    make LEVEL=astoria_tae_u2 trial TRIAL_CORNERS="SS FF"

On U1 it exited 0 in 193 s on 4 threads, and on U5 in 207 s, each with the
trial in ``build/astoria_tae_u2/trial`` and these lines on U5 as on U1::

    compare_views: astoria_tae, 273 LEF pins with 321 shapes, 273 GDS pins with 321 shapes, 0 differences
    route: global routing overflow 0
    route: router violations 0
    check_block: 271 of 271 signal pins reached
    check_block: supply VDD on M9, 15 of 15 pin shapes under a top strap
    check_block: supply VSS on M9, 15 of 15 pin shapes under a top strap
    check_block: pass
    compare_slack: pass

The block sits at (69.120, 60.480) um in R0 in the same 460.080 x 336.960 um
die, which leaves 65.1 um on its east side and 57.8 um on its north. The grid
offsets came out as for ``astoria_tae`` (M8 20.029 um, M9 7.069 um), since the
first supply shapes lie at the same place, and 30 top straps were drawn across
the block. The top kept its 531 synthesized cells. Hold repair inserted 2,081
buffers in the functional modes and 406 in shift on U1's views (2,093 and 391
on U5's, 2,014 and 341 on release 2.0's), and the top routed 24,504 um of
wire (24,542 on U5's).

Every path to and from the block's pins that the top times meets setup and
hold in every group, mode and corner. The rows below are the tightest at the
top, against the same rows of the release 2.0 run at SS (ps):

==============  =====  ======  ======  ==================  ==================  ==================
Group           Mode   Check   Corner  Top / block, U5     Top / block, U1     Top / block, 2.0
==============  =====  ======  ======  ==================  ==================  ==================
east outputs    A      setup   SS      150.3 / 149.5       52.3 / 49.2         166.4 / 140.7
east inputs     A      setup   SS      148.4 / 32.3        150.9 / 33.3        166.3 / 36.4
east outputs    B      hold    SS      68.7 / 66.1         71.7 / 67.3         50.4 / 87.5
scan outputs    shift  hold    SS      68.9 / 148.5        59.8 / 138.5        79.4 / 126.6
scan outputs    shift  hold    FF      9.6 / 68.1          8.4 / 70.1          not run
east outputs    B      hold    FF      26.2 / 13.5         26.4 / 15.9         not run
east inputs     A      hold    FF      35.9 / 30.6         33.2 / 33.9         not run
==============  =====  ======  ======  ==================  ==================  ==================

On U1's views the east outputs in mode A at SS were the derivative's thinnest
row: the block's own slack of the 270 ps output budget was 49.2 ps, against
140.7 ps on release 2.0's views, and the top kept only 3.1 ps more. On U5's
views the block keeps 149.5 ps there, so that row is no longer thin; which
of U5's changes to the repair gave the 100 ps was not looked into. The scan
outputs in shift at FF hold by 9.6 ps at the top on U5's views (8.4 on U1's),
58.5 ps less than the block's own timing of the budget. That figure depends on the top's
``scan_clk`` tree and hold repair, and the trial did not look into it. Both
rows pass, but a top level whose ``timing_word`` receiver is clocked later, or
whose scan path is faster, has less to spend on the derivative than on
``astoria_tae``.

.. image:: images/placement_trial_u2.png
   :width: 560

Not run for the derivative: the trial at TT, orientation MX, and the items
listed under Not run above.
