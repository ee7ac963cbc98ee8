--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,8 +17,10 @@
 ``config.hex`` over the ring in their order, and then drives one line of
 ``samples.hex`` on each ``dfe_clk`` cycle. For each line listed in
 ``strobes.hex`` it raises ``slot_strobe`` for one core cycle at the first core
-edge after the ``dfe_clk`` edge that drives that line. ``timing_ready`` is
-held high throughout. After the last line ``sample_valid`` stays low and the
+edge after the ``dfe_clk`` edge that drives that line. At the ``dfe_clk``
+edge that takes a line of ``events.hex`` it starts that event, a register
+write over the ring or a ``dfe`` reset. ``timing_ready`` is held high
+throughout. After the last line ``sample_valid`` stays low and the
 testbench waits for the expected number of words. The last word is formed at
 most about 65,000 core cycles after the last line, so a wait of 100,000 core
 cycles covers every case. It then compares the words, in order, with
@@ -28,7 +30,8 @@
 case uses slots of only three or four symbols, with a slot strobe at the
 start of each, to keep a run short. The strobe is 40 samples ahead of symbol
 0's start (100 samples after it in ``strobe_late``), well inside the
-144-sample window.
+144-sample window. The cases with events lay out their slots one by one, and
+reach symbol 7 or 13 only where a check needs it.
 
 In mode B the writes set ``clock_select``, so the first strobe switches the
 core to ``clk_lo`` and bit 60 of every word is set. The testbench runs both
@@ -62,6 +65,12 @@
      - address and value pairs of ``STATUS``, ``TIMING``, ``FREQUENCY``,
        ``LAST_DELAY``, ``LAST_ERROR`` and ``SLOT`` after the run, ended by
        ``FFFFFFFF``
+   * - ``events.hex``
+     - one event a line (20 digits), where ``config.hex`` line 5 is not 0,
+       with bits 79:48 the line, 47:40 the kind, 39:32 the register address
+       and 31:0 the data. Kind 1 is a register write, and kind 2 a ``dfe``
+       reset that falls 1 ns after the edge and lasts data ``dfe_clk``
+       cycles.
    * - ``parameters.txt``
      - the channel and stream parameters, and the model's record of each
        reference symbol (slot, index, kept, half, hypothesis, delay, error,
@@ -83,7 +92,12 @@
      - number of strobes
    * - 4
      - butterfly units that the expectations assume (1 in every case)
-   * - 5 to 15
+   * - 5
+     - number of lines in ``events.hex``
+   * - 6
+     - 1 where the model counts 12 core cycles a line on ``clk_hi`` and 6 on
+       ``clk_lo``, 0 where it counts by the case's mode throughout
+   * - 7 to 15
      - zero
    * - 16 to 47
      - up to 16 register writes as address and data pairs, ended by address
@@ -116,8 +130,9 @@
 -----
 
 The model takes its capture and drop decisions at 1 butterfly unit, the
-block's default. No case but ``burst_1unit`` drops a symbol, so the others
-give the same words and registers at 2 and 3 units, only earlier.
+block's default. No case but ``burst_1unit`` and ``register_writes`` skips a
+symbol for want of a free half, so the others give the same words and
+registers at 2 and 3 units, only earlier.
 
 .. list-table::
    :header-rows: 1
@@ -222,6 +237,36 @@
      - 8,928
      - 8,928
      - 1
+   * - ``dfe_reset``
+     - A
+     - 3 of 4 symbols
+     - 2, 3
+     - 33.4
+     - 0.2
+     - 10
+     - 52,896
+     - 52,896
+     - 3
+   * - ``clock_switch``
+     - A, on both clocks
+     - 1 symbol, 2 of 14, 1 of 2
+     - 0, 13
+     - 21.6
+     - 0.2
+     - 10
+     - 136,192
+     - 136,192
+     - 4
+   * - ``register_writes``
+     - A, then B
+     - 1, 1, 8 and 12 symbols, 1 in mode B
+     - by writes
+     - 45.25
+     - 1.15
+     - 10
+     - 96,800
+     - 101,248
+     - 3
 
 ``mode_a`` is the basic case: the second reference symbol of each slot
 pairs with the first, so each word carries a fine frequency error. ``mode_b``
@@ -262,3 +307,49 @@
 for any symbol time between about 56,850 and 79,950 core cycles. The pass
 schedule alone takes 57,344 cycles at 1 unit, and the model's estimate is
 58,908.
+
+``dfe_reset`` holds five ``dfe`` resets, with reference symbols 2 and 3. A
+minimum reset of 3 ``dfe_clk`` cycles comes 10 samples after strobe 0, which
+is 40 samples ahead of symbol 0. In slot 1 a minimum reset falls at sample 20
+of symbol 0, and strobe 1 follows 100 samples after that symbol's start, and
+a second one 2,000 samples after the strobe lies in a symbol that is no
+reference. Strobe 2 comes 150 samples ahead of symbol 0 with a reset of 8
+cycles between them, which drops 11 samples and leaves the start 139 counted
+samples after the strobe. That reset also cuts the fill of slot 1's symbol 3,
+which is abandoned and counted as skipped, so the word for slot 2 carries
+symbol 2 alone. The last reset falls in the prefix of slot 2's symbol 2, which
+is therefore never decided, and the word for slot 3 carries symbol 3 alone
+(``STATUS`` 0x0004_0001). Each reset drops the lines from the second
+``dfe_clk`` edge after its fall to the fourth after its rise, as the RTL does.
+The interface allows up to the eighth edge after the rise, and every symbol
+start lies at least four counted samples from a window's edge with either
+count.
+
+``clock_switch`` switches the core clock at three strobes, 143 samples ahead
+of symbol 0's start, on it and 143 samples after it, with reference symbols 0
+and 13 in 14-symbol slots. Before each switch a symbol 13 is kept that is
+processed after it: ahead of the first strobe the index-13 symbol that
+follows the core reset, and later symbol 13 of each slot. None of them sets a
+channel estimate, so symbol 0 after a switch forms no phase pair and no word
+carries one. The writes of ``clock_select`` are events, and the last slot
+has ``REFERENCE`` 0x0001 so that its symbol 0 ends it. The samples stay at
+the mode A rate on both clocks, which the interface allows, because it takes
+any pattern of at most one sample a ``dfe_clk`` cycle and counts symbols in
+samples. The core side of the FIFO reads an entry a core cycle, and
+``clk_lo`` still gives six of them a sample, so only the engine's time in
+samples doubles on ``clk_lo``. The model counts 6 core cycles a line there.
+
+``register_writes`` writes during traffic. Its first strobe is moved by the
+testbench to 20 lines after symbol 0's start, where a core reset drops that
+start, and ``REFERENCE`` is written back to 0x00C0 after it. In slot 2,
+``PREFIX_7`` is lengthened from 288 to 320 at sample 292 of symbol 7, after
+its decision, so the symbol is decided once and its frequency error, with a
+phase pair and hypothesis +1, uses 320. Slot 3 sends symbol 7 with 320
+samples of prefix and shortens ``PREFIX_7`` to 288 at its sample 292, which
+decides it at the next sample, where both halves are held, so it is skipped
+and ends the slot. Later in slot 3, ``enable`` is set at sample 1,000 of
+symbol 9 and ``REFERENCE`` bit 10 at sample 1,000 of symbol 10, each then
+the slot's last reference symbol, and neither is decided. From 48,400
+samples after strobe 2, ``PREFIX_0`` and ``PREFIX_7`` are set to 320,
+``REFERENCE`` to 0x0001 and ``clock_select`` to ``clk_lo``, and symbol 0 of
+slot 4 arrives at the mode B rate with 320 samples of prefix.
