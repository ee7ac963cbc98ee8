The PREFIX promise of release 2.0
=================================

Release 2.0 latches each symbol's ``PREFIX`` value when its index settles, in
the core cycle after its count reaches 144, and carries it to the
frequency-error pass (interface document, sections Slot strobe, Conflicts and
Changes in release 2.0). The model follows it (``model/capture.py``, the
symbol's ``prefix``), and the testbench's run ``ring_collision`` checks it on
the case ``register_writes``, which was laid out anew.

Writes in the four regions
--------------------------

Each write lands, as the model applies it, at the counted sample given, at
least 12 counted samples from any settle point (144) or prefix end;
``make_cases`` refuses a write closer than that and lists every write
against the symbols of its index in the case's ``parameters.txt``.

.. list-table::
   :header-rows: 1

   * - Region
     - Write
     - Symbol and count at the write
     - Word
   * - A, before the settle point
     - ``PREFIX_13`` 288 to 320
     - slot 1's first index-13 symbol, count 64
     - 0
   * - A
     - ``PREFIX_0`` 352 to 320
     - slot 2's symbol 0, count 64
     - 3
   * - B, settle point to prefix end
     - ``PREFIX_13`` 320 to 288
     - slot 1's second index-13 symbol, count 304 (it took 320)
     - 1
   * - B
     - ``PREFIX_7`` 288 to 320, the mode switch
     - slot 3's symbol 7, count 224
     - 7
   * - C, decision to phase pass
     - ``PREFIX_1`` 320 to 288
     - slot 3's symbol 1, count 1,504; its error uses 320
     - 5
   * - C
     - ``PREFIX_4`` 288 to 320
     - slot 3's symbol 4, count 1,504; its error uses 288
     - 6
   * - D, after the phase pass
     - ``PREFIX_0`` 320 to 352
     - slot 2's symbol 0, then slot 3's symbol 0, renumbered by a late strobe
     - 4
   * - D
     - ``PREFIX_0`` 352 to 320, the mode switch
     - slot 3's symbol 0, then slot 4's symbol 0 in mode B
     - 8

The run keeps release 1.2's checks: the late ``enable`` and ``REFERENCE``
writes decide nothing (words 5 and 6 carry no extra word), the core reset at
a symbol start, the collisions and the register sweep. The mode switch writes
``PREFIX_7`` at count 220 of slot 3's symbol 7, after its settle point, and
``PREFIX_0``, ``REFERENCE`` and ``clock_select`` before strobe 3. Word 8
(150502244F0018A0) steps ``TA`` by 724 like every other word, so symbol 0 of
slot 4 was decided at 320 and no 2,048-unit error entered the loop. On a
mismatch the testbench names the check that the word covers.

Expected outputs that changed
-----------------------------

- ``register_writes`` (run ``ring_collision``): 9 words and ``STATUS``
  0x0009_0001, against release 1.2's 2 words and 0x0005_0000, since the case
  now holds the eight region writes. On release 1.2's own case the new model
  gives ``FO`` 18,835 for 18,698 in slot 3's word, one more word
  (0D040093280005A8) and ``STATUS`` 0x0005_0001, as the interface document's
  changes list.
- ``dfe_reset``: three words change ``FO`` (0C01000CD4000216,
  0402000CD400042C, 0403000CD4000642, were ...C9C...), with ``STATUS``
  unchanged, because the case was laid out in slots of three symbols for run
  time and slot 0's pair became symbols 1 and 2. The same five resets keep
  their roles.
- The nine locked cases and ``clock_switch`` regenerate byte for byte
  (``python3 -m model.selftest``: 11 passed).

Faults
------

On release 1.2's capture and prefix handling (sign-off fault
``release_1_2_rtl``) ``ring_collision`` fails at word 1::

    BENCH FAIL: timing word 1 is 05020080000005a8 (slot 2, TA 1448, FO 32768, ...),
    expected 05020080000007a8 (slot 2, TA 1960, ...); word 1 checks slot 1's second
    index-13 symbol, PREFIX_13 shortened below the count before its prefix end (B)

Cases that keep one of the B and C writes alone show each failing at its own
word: B shortening at word 1 (release 1.2 leaves the symbol undecided), B
lengthening at word 7 (release 1.2 decides at 320, and slot 3's word is formed
as skipped), and C at words 5 and 6 (``FO`` 90,495 for 90,357 and 109,042 for
109,178, as release 1.2 reads the written value at the phase pass).

The regions A and D give the same outcome in both releases. A prefix latched
in the cycle after the symbol's start (sign-off fault
``prefix_latched_at_start``) fails ``ring_collision`` at word 0 (``TA`` 1236
for 724), and ``clock_switch`` too, whose third strobe renumbers a symbol 143
samples after its start. Cases with one write alone show the other A write
and both D writes failing (words 3, 4 and 8).

Run time
--------

Sign-off's bench figure is the sum of the simulator's processor time on a
shared machine, where the same run varied by up to 40%.

==============  ==========  ==========  ============  ============
Run             Before, us  Before, s   After, us     After, s
==============  ==========  ==========  ============  ============
workload        377         3.25        377           2.56
mode_b          743         4.71        743           4.38
offset_bin      377         3.51        377           2.58
symbol0         342         3.57        342           2.33
strobe_late     377         2.69        377           2.58
clock_switch    1,204       7.97        1,204         7.36
core_reset      377         2.65        377           2.70
dfe_reset       480         3.27        373           2.69
ring_reset      226         1.41        226           2.94
ring_collision  917         5.81        710           5.12
ready_low       380         2.84        380           2.68
early_path      127         0.95        127           0.84
total           5,927       42.6        5,613         38.7
==============  ==========  ==========  ============  ============

"Before" is release 1.2's testbench on release 1.2's RTL, run in the same
hour. The simulated time fell 5.3% (``dfe_reset`` in slots of three symbols,
``ring_collision``'s case 70,592 samples long against 96,800), and toggling
``clk_lo`` in ``clk_hi``'s own process cut the cost of a simulated cycle by
about 7%. A second run gave 37.8 s and one under a load spike 48.6 s, so the
40 s aim is met without a safe margin. The runs that set the total are fixed
by locked stimuli or end on processing at ``clk_lo``.

Coverage, mutants and monitors
------------------------------

Coverage is 99.108% of lines (2,222 of 2,242) and 98.511% of branches (1,191
of 1,209). The new logic leaves one line unreached, a fill cut by an early
symbol start, since every 2.0 case keeps each symbol's prefix. The mutant
draw catches 27 of 30 and 17 of 20 of the control draw; the six survivors
are release 1.1's six (``tests/mutants/README.rst``), and no mutant fell in
the new prefix latch. The four-state reset run, the Gray pointer monitor and
the SRAM clock monitor pass.

Weaknesses
----------

- The D checks fail on the planted fault only through a symbol that a late
  strobe renumbers after its start. Nothing in release 2.0 reads ``PREFIX``
  after the latch, so no small fault was found that lets a later write change
  the symbol itself.
- The ring's write latency is the model's four lines; the 12-sample margin
  was not measured on the RTL.
- Only the first failing word of a run shows; the single-check results come
  from variant cases that are not kept in the repository.
