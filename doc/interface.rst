Astoria-TAE interface
=====================

Astoria-TAE takes the samples of two antennas from the front end on its west
edge and the slot strobe from the frame timer on its east edge. Once a slot it
returns a timing word to the timing-word receiver, also on the east edge. It
is configured and read over the register ring on its north edge, and its
clocks, resets and scan ports are on the south edge. Every port is sampled or
launched on the rising edge of its clock, and every output comes from a
register.

Ports
-----

The core clock at the ports is ``clk_hi`` in mode A and ``clk_lo`` in mode B.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget
   * - ``sample_data``
     - 64
     - in
     - west
     - ``dfe_clk``
     - input delay 3.7 ns
   * - ``sample_valid``
     - 1
     - in
     - west
     - ``dfe_clk``
     - input delay 3.7 ns
   * - ``sample_symbol_start``
     - 1
     - in
     - west
     - ``dfe_clk``
     - input delay 3.7 ns
   * - ``slot_strobe``
     - 1
     - in
     - east
     - core
     - input delay 340 ps (A), 680 ps (B)
   * - ``timing_ready``
     - 1
     - in
     - east
     - core
     - input delay 340 ps (A), 680 ps (B)
   * - ``timing_word``
     - 64
     - out
     - east
     - core
     - output delay 270 ps (A), 540 ps (B)
   * - ``timing_valid``
     - 1
     - out
     - east
     - core
     - output delay 270 ps (A), 540 ps (B)
   * - ``ring_in``
     - 48
     - in
     - north
     - ``ring_clk``
     - input delay 10 ns
   * - ``ring_out``
     - 48
     - out
     - north
     - ``ring_clk``
     - output delay 10 ns
   * - ``clk_hi``
     - 1
     - in
     - south
     -
     - period 678 ps
   * - ``clk_lo``
     - 1
     - in
     - south
     -
     - period 1356 ps, ``clk_hi`` divided by 2
   * - ``dfe_clk``
     - 1
     - in
     - south
     -
     - period 8.138 ns
   * - ``ring_clk``
     - 1
     - in
     - south
     -
     - period 20 ns
   * - ``scan_clk``
     - 1
     - in
     - south
     -
     - period 10 ns
   * - ``core_reset_n``
     - 1
     - in
     - south
     - asynchronous
     - see Resets
   * - ``dfe_reset_n``
     - 1
     - in
     - south
     - asynchronous
     - see Resets
   * - ``ring_reset_n``
     - 1
     - in
     - south
     - asynchronous
     - see Resets
   * - ``scan_mode``
     - 1
     - in
     - south
     - static
     - held for the whole test
   * - ``scan_enable``
     - 1
     - in
     - south
     - ``scan_clk``
     - input delay 4 ns (shift)
   * - ``scan_in``
     - 16
     - in
     - south
     - ``scan_clk``
     - input delay 4 ns (shift); 100 ps on its chain's clock (A, B), idle
   * - ``scan_out``
     - 16
     - out
     - south
     - ``scan_clk``
     - output delay 4 ns (shift); 100 ps on its chain's clock (A, B), not read

An input delay is the time from the edge at the block's own clock port to the
input's arrival. An output delay is the time that the receiver needs before
the next edge. The minimum of both is 0 ps, for hold. The functional budgets
apply in ``mode_a`` and ``mode_b``. Every port is driven by a BUFx4 cell and
loaded with 10 fF. In mode B the east ports are timed on ``clk_lo``, which
the frame timer and the receiver take from the same source as the block.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Use
   * - ``BUTTERFLY_UNITS``
     - 1
     - 1 to 3
     - number of butterfly units, which sets the processing time
   * - ``RING_NODE``
     - 1
     - 0 to 63
     - node number of the block on the register ring

Samples
-------

.. list-table:: Sample word
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - antenna 0, I
   * - 31:16
     - antenna 0, Q
   * - 47:32
     - antenna 1, I
   * - 63:48
     - antenna 1, Q

Each part is a 16-bit two's complement value. A sample is taken at every
rising edge of ``dfe_clk`` at which ``sample_valid`` is high, and the block
never stalls the front end. In mode A the front end asserts ``sample_valid``
in every cycle (122.88 Msps), and in mode B in one cycle of every two
(61.44 Msps). Any other pattern of at most one sample a cycle is taken as
well, because symbols are counted in samples, not cycles.

``sample_symbol_start`` is high with the first prefix sample of each symbol
and is ignored while ``sample_valid`` is low. A symbol is the prefix that the
``PREFIX`` register of its index gives, followed by 4096 samples, and the next
symbol starts with the sample after it. Of each reference symbol that capture
keeps, the 4096 samples after the prefix are taken.

Slot strobe
-----------

``slot_strobe`` is high for one core cycle at the start of each slot. A strobe
that the block accepts advances the slot number (register ``SLOT``) and
numbers the symbols of the new slot.

The symbol whose start lies within 144 samples before or after the strobe is
symbol 0 of the new slot. The window is counted in samples as the core side
of the capture FIFO reads them, a fraction of a sample after they pass the
port, so at the ports it is exact to within one sample. A start at most 143
samples from the strobe always gives symbol 0, and one 146 or more samples
away never does. Samples are counted at the port with the start included, so
a start that is the first sample after the strobe, or the last before it,
lies one sample from it. The index is settled before the prefix ends. Later symbols
take indices 1 to 13, and any symbol after index 13 keeps 13 until the next
strobe.

After a core reset the index is 13 until the first accepted strobe. A
``dfe`` reset leaves the numbering as it is. A symbol start that is dropped
in that reset does not advance the index, so the later symbols of the slot
are numbered one lower until the next strobe. Where the dropped start is
symbol 0's, the later symbols continue from the previous symbol's index (13
after a slot of 14 symbols).

From release 1.2, the strobe window and the sample count of the symbol in
progress are kept through a ``dfe`` reset, and both count only the samples
that the core side reads. Samples dropped in the reset do not count. A
strobe accepted before the reset still makes the next symbol that starts
within 144 counted samples symbol 0, and a symbol that started before the
reset is still renumbered by a strobe that comes within 144 counted samples
of its start. For example, a start 150 samples after the strobe at the ports,
with 11 samples dropped between them, lies 139 counted samples after it and
is symbol 0. In release 1.1 the reset cleared the window and the count, so
such a symbol kept the next index, or 13.

A symbol's index is settled once its count from the symbol's start (0 for the
start sample, counting only the samples that the core side reads) has passed
the strobe window, in the core cycle after the count reaches 144, because no
strobe can renumber the symbol after that. The settle point lies at most 145
counted samples after the start. There the symbol takes the ``PREFIX`` value
of the index that it then holds, once, and its prefix ends at the sample
whose count equals that value. Every symbol has exactly one prefix end,
because no prefix is shorter than 288 samples, and a reference symbol is
decided there. A write to ``PREFIX_l`` therefore applies from the next symbol
of index ``l`` whose index settles after it, and no write decides a symbol
twice or leaves it undecided. A symbol that loses samples in a ``dfe`` reset
before its prefix ends is numbered as usual but never decided, captured or
counted as skipped.

Timing word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``TA``, timing state in 1/64 sample, signed
   * - 47:24
     - ``FO``, frequency state in 1/65536 subcarrier, signed
   * - 55:48
     - number of the slot that the word is for (``n+1``)
   * - 57:56
     - winning hypothesis of slot ``n``'s last processed symbol (00 for 0,
       01 for +1, 11 for -1, and 00 if none was processed)
   * - 58
     - a reference symbol was processed in slot ``n``
   * - 59
     - a phase pair was measured in slot ``n``
   * - 60
     - core clock in use when the word was formed (0 ``clk_hi``,
       1 ``clk_lo``)
   * - 63:61
     - zero

A reference symbol whose index is the highest set in ``REFERENCE`` at its
prefix end is the slot's last, and a word for slot ``n+1`` is formed once it
has been processed or skipped, within the latency limit of the specification
(section Processing schedule). A slot in which no such symbol is decided, with
``enable`` clear for example, gives no word, and each further such symbol of
the slot forms a further word for slot ``n+1``.

A word is transferred at each rising core edge at which ``timing_valid`` and
``timing_ready`` are both high. ``timing_valid`` does not depend on
``timing_ready``. Once it is high, it stays high with ``timing_word``
unchanged until the word is taken, except in a clock switch gap and at a core
reset. ``timing_ready`` may be high before a word is presented. While
``timing_valid`` is low, ``timing_word`` holds the last word loaded (0 after
a core reset) and carries no meaning. How words wait for a slow receiver is
given under Conflicts.

Register ring
-------------

.. list-table:: Flit
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - command
   * - 45:40
     - node
   * - 39:32
     - address
   * - 31:0
     - data

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Command
     - Fields
   * - 00
     - idle
     - the others are ignored
   * - 01
     - read
     - node of the target, register address
   * - 10
     - write
     - node of the target, register address, write data
   * - 11
     - response
     - node of the responding node, address ``{status[1:0],
       request address[5:0]}``, read data (0 for a write or an error)

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Status
     - Cause
   * - 00
     - OK
     - the access was performed
   * - 01
     - error
     - the core is in reset, bits 7:6 of the request address are not 0, or
       no register is at the address
   * - 10
     - retry
     - another request to this node is pending, or after a ring reset the
       core has not yet acknowledged the node's reset state
   * - 11
     - not used
     -

The node registers ``ring_in`` at every ``ring_clk`` edge, and every flit
leaves on ``ring_out`` one cycle later. Idle flits, responses and requests
for other nodes leave unchanged. A read or write whose node field equals
``RING_NODE`` is consumed. Retry and core-reset errors are answered at once,
in the request's own slot. Any other request is passed to the core, and the
slot leaves as all zeros. Its response is ready at most eight ``ring_clk``
cycles after the request while the core clock runs, and it replaces the first
idle flit that arrives from then on, so traffic through the node is never
delayed. A request is pending from the edge that consumes it to the edge that
sends its response. Errors for a bad address come through the core like any
other response.

Registers
---------

Registers are 32 bits wide and addressed by the 8-bit ring address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENTITY``
     - RO
     - 0x4154_0001
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``enable``, [1] ``clock_select`` (0 ``clk_hi``, 1 ``clk_lo``)
   * - 0x02
     - ``REFERENCE``
     - RW
     - 0x0000_000C
     - [13:0] reference symbol mask, bit ``l`` for symbol index ``l``
   * - 0x03
     - ``SEQUENCE``
     - RW
     - 0x0000_0000
     - [9:0] sequence identity ``n_ID``
   * - 0x04
     - ``SLOT``
     - RW
     - 0x0000_1400
     - [7:0] current slot number, [15:8] slots per frame
   * - 0x05
     - ``DETECT``
     - RW
     - 0x0000_4040
     - [7:0] threshold ``T``, [15:8] window ``W``
   * - 0x06
     - ``LOOP``
     - RW
     - 0x0000_0202
     - [3:0] timing gain shift ``G_t``, [11:8] frequency gain shift ``G_f``
   * - 0x07
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [15:0] skipped reference symbols, [23:16] processed reference
       symbols, [31:24] timing words replaced while waiting
   * - 0x08
     - ``TIMING``
     - RW
     - 0x0000_0000
     - [23:0] timing state ``TA``
   * - 0x09
     - ``FREQUENCY``
     - RW
     - 0x0000_0000
     - [23:0] frequency state ``FO``
   * - 0x0A
     - ``LAST_DELAY``
     - RO
     - 0x0000_0000
     - [23:0] delay of the last processed symbol in 1/64 sample, signed
   * - 0x0B
     - ``LAST_ERROR``
     - RO
     - 0x0000_0000
     - [23:0] frequency error of the last processed symbol in 1/65536
       subcarrier, signed
   * - 0x0C
     - ``CYCLES``
     - RO
     - 0x0000_0000
     - [15:0] core cycles from the engine's start on the last processed
       symbol to the release of its half
   * - 0x10 to 0x1D
     - ``PREFIX_0`` to ``PREFIX_13``
     - RW
     - 0x0000_0160 for ``PREFIX_0``, 0x0000_0120 for the others
     - [8:0] prefix length of symbol index ``l`` in samples

Unused bits read 0, and writes to them are ignored. A read of an address
without a register returns error with data 0, and a write to it has no
effect. A write to a read-only register is answered OK and has no effect.
Reads have no side effects.

``TIMING`` and ``FREQUENCY`` read sign-extended to 32 bits, and a write
presets the state from bits 23:0. ``LAST_DELAY`` and ``LAST_ERROR`` read 0
in bits 31:24. The three ``STATUS`` counters wrap, and ``CYCLES`` saturates
at 0xFFFF.

A write to ``SLOT`` sets the current slot number and the slots per frame. At
each accepted strobe the slot number advances by one, or returns to 0 where
the next value would equal the slots per frame, so a number above it counts
on to 255 and wraps to 0. Symbols that are already
numbered keep their slot number.

Each symbol takes its ``PREFIX`` value at its settle point (see Slot strobe),
and a kept symbol carries that value to its frequency error. ``enable`` and
``REFERENCE`` are read at each symbol's prefix end, where a reference symbol
is decided. With ``enable`` clear no symbol is captured or skipped.
``clock_select`` takes effect at the next accepted strobe (see Clock switch).
The prefix registers reset to the mode A lengths, and software writes 320 to
``PREFIX_0`` and ``PREFIX_7`` for mode B (see Conflicts for the order of a
mode switch). Prefixes shorter than 288 samples are not supported.

Clock switch
------------

Software writes ``CONTROL.clock_select``, and the block changes clock at the
next accepted strobe. With that strobe sampled at core edge ``S``, the new
select reaches the clock mux at edge ``S+1`` if it differs from the clock in
use. A strobe that leaves the select unchanged starts no gap.

From edge ``S+1`` on, ``timing_valid`` is low, and ``slot_strobe`` and
``timing_ready`` are ignored. A transfer at edge ``S+1`` itself still takes
place, because the word was presented in the cycle before. The gap ends no
earlier than eight cycles of the new clock after the block's mux has changed
over, and ``timing_valid`` then rises again if a word waits. Words formed in
the gap wait as usual. The east ports are timed on the old clock up to edge
``S+1`` and on the new clock after the gap.

The switch clears the valid bits of both stored channel estimates, so the
first reference symbol after it gives no phase pair. From release 1.2, a
symbol that capture kept before the switch, up to edge ``S+1``, is processed
as usual but sets no channel estimate, even where its phase passes run after
the switch. The first symbol kept after the switch therefore pairs with
nothing, and sets the estimates for the next. In release 1.1 a symbol kept
before the switch and processed after it set the estimate again, and the next
symbol formed a phase pair across the two clocks. Capture loses no sample in
the gap, because the FIFO holds 16.

Resets
------

Each domain has its own reset port, asserted asynchronously and released on
the domain's clock. A pulse must last at least three cycles of the domain's
slowest clock, and that domain's clock must run during it. At power-up the
three resets are asserted together and may be released in any order. Under
``scan_mode`` they have no effect.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum pulse
     - Clock that runs during the pulse
   * - ``core_reset_n``
     - 4.07 ns
     - ``clk_hi``
   * - ``dfe_reset_n``
     - 24.4 ns
     - ``dfe_clk``
   * - ``ring_reset_n``
     - 60 ns
     - ``ring_clk``

A core reset selects ``clk_hi`` at once. Edges below are counted after the
reset port falls or rises, on the clock named.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports of its domain
     - Other ports
   * - core
     - ``timing_valid`` low and ``timing_word`` 0 from the second core edge
       after the fall, counted on ``clk_lo`` in mode B. Presented and queued words are lost. ``slot_strobe``
       and ``timing_ready`` are ignored until the core leaves reset, at most
       five ``clk_hi`` edges after the rise. Every register returns to its
       reset value.
     - A ring request is answered with error and is not performed (see the
       windows below). Samples are dropped from the fall to the eighth
       ``dfe_clk`` edge after the rise, and the symbol index is 13 until the
       next accepted strobe.
   * - ``dfe``
     - The samples taken from the second ``dfe_clk`` edge after the fall to
       the fourth after the rise are dropped. Where the fall comes within
       eight ``dfe_clk`` cycles of the previous ``dfe`` reset's rise, those on
       the fifth and sixth edges after the rise may be dropped too.
     - A reference symbol in capture is abandoned, counted as skipped, and
       its half is freed. If it was the slot's last reference symbol, the
       slot's word is formed as for a skipped one. Symbol numbering goes on
       as given under Slot strobe. The ring and east ports are not affected.
   * - ring
     - ``ring_out`` is all zeros from the second ``ring_clk`` edge after the
       fall until the node leaves reset, at most five edges after the rise.
       Flits that arrive in that time are lost. A request pending at the fall
       gets no response, and a write among them may or may not have been
       performed.
     - Configuration and status are kept. The east and west ports are not
       affected.

The ring node sees a core reset from at most the fifth ``ring_clk`` edge
after the fall. A reset that falls no later than one edge after the node
stops seeing the previous core reset waits until the core sees the node's
acknowledge of that one fall, and is seen from at most the ninth edge. The
node stops seeing a core reset at most ten edges after the fall, or thirteen
where it waited, or five edges after the rise, or six edges after
``ring_reset_n`` rises, where the ring domain is still in reset then,
whichever is later. Ring requests are answered as follows:

.. list-table::
   :header-rows: 1

   * - Request consumed
     - Answer
   * - before the fall
     - OK if the node has the core's answer before it sees the reset,
       otherwise error in the first idle slot, whether or not the core
       performed it. The reset clears any write.
   * - after the fall, before the node sees the reset
     - error in the first idle slot, not performed
   * - while the node sees the reset
     - error at once, not performed
   * - after the node stops seeing the reset
     - performed

No port accepts a transfer while the logic behind it is in reset. Samples are
dropped, the strobe and ``timing_ready`` are ignored, ring requests are
answered with error, and flits through a node in reset are lost. Every
functional output is known from the second edge of its domain's clock after
the reset is asserted.

Changes in release 1.2
----------------------

Release 1.2 changes four promises of release 1.1, each given in full above:

.. list-table::
   :header-rows: 1

   * - Promise
     - Release 1.1
     - Release 1.2
   * - Strobe window and symbol count over a ``dfe`` reset (Slot strobe)
     - Cleared by the reset
     - Kept, counting only the samples read
   * - Prefix end (Slot strobe, Conflicts)
     - Where the count equals ``PREFIX``, again after a lengthening write
     - At most once a symbol
   * - Channel estimate of a symbol kept before a clock switch (Clock switch)
     - Set after the switch
     - Not set
   * - ``PREFIX`` writes while a symbol is in its prefix or in process
       (Conflicts)
     - No rule stated
     - A write window that software times from the strobe

Changes in release 2.0
----------------------

Release 2.0 changes release 1.2's promise for ``PREFIX`` writes, given in full
under Slot strobe and Conflicts:

.. list-table::
   :header-rows: 1

   * - Promise
     - Release 1.2
     - Release 2.0
   * - ``PREFIX`` value that a symbol uses (Slot strobe)
     - The value held at each sample up to the prefix end, and the value
       held when the symbol's phase passes run for its frequency error
     - The value held at the symbol's settle point, for both
   * - A write that shortens ``PREFIX_l`` below the count of a symbol in its
       prefix (Conflicts)
     - The symbol is not decided
     - The symbol is decided at the prefix that it took
   * - ``PREFIX`` writes while a symbol is in its prefix or in process
       (Conflicts)
     - A write window that software times from the strobe
     - No rule. A mode switch writes the prefixes after symbol 7 of the last
       slot in the old mode has settled and before the next strobe.

The promises for ``enable`` and ``REFERENCE`` are those of release 1.2.

Of the testbench's expected outputs, those of the case ``register_writes``
change with the promise. On release 1.2's case the word for slot 3 carries
``FO`` 18,835 in place of 18,698 (0D030049930002D4 for 0D0300490A0002D4),
because slot 2's symbol 7 keeps the 288 that it took before ``PREFIX_7`` was
lengthened. Slot 3's symbol 7, whose ``PREFIX_7`` is shortened below its
count, is decided and skipped with both halves held, which forms a word for
slot 4 (0D040093280005A8) and gives ``STATUS`` 0x0005_0001 in place of
0x0005_0000. Release 2.0's case places a lengthening and a shortening write
before a symbol's settle point, between its settle point and its prefix end,
between its decision and its frequency error, and after its frequency error,
and the mode switch in the order above.

Test
----

``scan_mode`` selects ``scan_clk`` for every domain through the test
overrides and holds the synchronized resets released. It is 0 in ``mode_a``
and ``mode_b``, and so is ``scan_enable``. With both high, sixteen chains
shift on ``scan_clk``, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``,
and each chain lies inside one domain. In the RTL ``scan_in`` is unused and
``scan_out`` is tied low. The chains are built at scan insertion.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A second request for this node while one is pending
     - The second is answered at once, in its own slot, with retry. The
       pending one is not affected.
   * - A request for this node while the core is in reset
     - Answered at once with error and not performed, in the windows given
       under Resets.
   * - A request for this node after a ring reset, before the core has
       acknowledged the node's reset state
     - Answered at once with retry. With a pulse of the minimum width the
       acknowledge arrives before the release, so the first request after
       the release is performed.
   * - Both an error and a retry apply
     - Error.
   * - A ring write and an internal update of the same register in one cycle
     - The ring write wins. This applies to ``TIMING`` and ``FREQUENCY``
       against the loop update, and to the slot number in ``SLOT`` against
       the strobe increment. In different cycles they apply in order.
   * - A ring read and an internal update in one cycle
     - The read returns the value before the update.
   * - A write to ``clock_select`` and an accepted strobe
     - The select that is passed at edge ``S+1`` is the value held before
       that edge. A write performed at ``S+1`` or later waits for the next
       strobe.
   * - Writes to ``enable`` or ``REFERENCE`` and a symbol
     - The value held at the symbol's prefix end applies. A later write never
       decides the symbol and applies from the next symbol.
   * - A write to ``PREFIX_l`` and a symbol of index ``l``
     - The value held at the symbol's settle point applies, to its prefix end
       and to its frequency error. A later write applies from the next symbol
       of index ``l`` whose index settles after it. Software may write at any
       time, and no write decides a symbol twice or leaves it undecided.
   * - Writes to ``SEQUENCE``, ``DETECT`` or ``LOOP`` during processing
     - The order is free. Each step of the engine uses the value held when
       it runs, so a symbol in process may see the old value in some steps
       and the new one in later steps.
   * - Capture writes and the engine
     - Never the same half. Capture fills one half while the engine holds
       the other, and ``u_buffers`` asserts it.
   * - Two engine clients on one lane
     - Never. Only one client is active at a time, and ``u_buffers`` asserts
       it.
   * - A reference symbol's decision with no free half
     - The whole symbol is skipped and counted in ``STATUS[15:0]``. The
       slot's word is formed as usual.
   * - ``timing_ready`` low when the next slot's word is formed
     - The presented word stays until it is taken, and the new word waits in
       a one-deep queue. A third word replaces the queued one and counts in
       ``STATUS[31:24]``. At the edge that takes the presented word, the
       queued one takes its place, and ``timing_valid`` stays high.
   * - A clock switch against ``slot_strobe`` and ``timing_ready``
     - Both are ignored in the gap, and ``timing_valid`` is low. The
       presented word stays and is presented again after the gap.
   * - A strobe during a core reset or a gap
     - Ignored. The slot number does not advance.

   * - A slot strobe against a symbol start
     - The symbol that starts within 144 samples of the strobe is symbol 0,
       as given under Slot strobe.
   * - Samples during a ``dfe`` or core reset
     - Dropped, as given under Resets.

For a mode switch, software writes ``PREFIX_0`` and ``PREFIX_7`` after symbol
7 of the last slot in the old mode has settled and before the strobe that
starts the first slot in the new mode, together with ``clock_select``.
Symbol 7 then keeps the old prefix, and symbol 0 of the next slot takes the
new one.

Rules for the neighbours
------------------------

The frame timer drives ``slot_strobe`` high for one core cycle at the start
of each slot, within 143 samples of symbol 0's start at the ports. It changes
its clock at the same slot boundary as the block. It keeps the old clock up
to edge ``S+1`` and runs on the new clock no later than eight cycles of that
clock after the block's mux has changed over. After a core reset it is on
``clk_hi`` before ``core_reset_n`` is released, and it holds ``slot_strobe``
low until eight ``clk_hi`` cycles after the release.

The timing-word receiver drives ``timing_ready`` from a register on the core
clock. It changes its clock at the same slot boundary and in the same time as
the frame timer. In mode B it keeps ``clk_lo`` up to the second ``clk_lo``
edge after the fall of ``core_reset_n``. After a core reset it is on
``clk_hi`` before ``core_reset_n`` is released. Its ``timing_ready`` may take any value until a
word is presented.

Software writes the new clock to the block and to both neighbours within the
same slot. The front end delivers samples at the mode's rate and keeps the
symbol lengths that the ``PREFIX`` registers give. The ring master resends a
request that was answered with retry, or with error during a core reset, and
sends nothing through the node while the block's ring domain is in reset.
