Astoria-TAE specification
=========================

Astoria-TAE estimates the downlink timing and carrier frequency of a
non-terrestrial 5G handset from the reference symbols of each slot, and
issues the next slot's uplink timing advance and frequency precompensation as
one 64-bit timing word. It is one flat hardened block, ``astoria_tae``, in
ASAP7, with 24 single-port SRAM macros (``fakeram_256x128``). A derivative
level, ``astoria_tae_u2``, is the same RTL built with two butterfly units in
place of one (see Units).

The core runs from ``clk_hi`` (1474.56 MHz) in mode A, with 30 kHz
subcarriers at 122.88 Msps, and from ``clk_lo`` (737.28 MHz) in mode B, with
15 kHz subcarriers at 61.44 Msps. Both modes use a 4096-point transform, and
a symbol of 4384 samples (4096 plus a 288-sample prefix) lasts 52,608 core
cycles in both, because the core clock is 12 times the sample rate.

The block is not partitioned. About 82,000 instances fit one sign-off level,
and a partition boundary would split the 60 ps core skew and the 380 ps
insertion budget between two trees.

Units
-----

The sizing parameter ``BUTTERFLY_UNITS`` sets the number of butterfly units.
It was planned at 2 and is accepted from 1 to 3. The RTL's default is 1, the
setting whose synthesized cell count at sizing (about 76,000) lay nearest the
planned 82,000 instances, against about 94,000 at 2 units. Two levels are
built from the same RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Set by
     - Cells
     - Registers
     - Area (um2, macros included)
   * - ``astoria_tae``
     - 1
     - the RTL's default, ``design.json`` defines nothing
     - 71,622
     - 14,197
     - 43,112
   * - ``astoria_tae_u2``
     - 2
     - ``BUTTERFLY_UNITS`` = 2 in ``designs/astoria_tae_u2.json``
     - 89,660
     - 16,527
     - 45,498.2

Cells, registers and area are those of synthesis from release 2.1's sources
with the constraints of mode A. The netlist of ``astoria_tae`` is
byte for byte the one that release 2.0 signed off. The derivative's define is
given once, in its design file, and synthesis, the flow, equivalence,
sign-off and every project simulation take it from there. The project's
simulations fail where the elaborated unit count differs from the design
file's, and those that run cases also where it differs from the count that
the case set assumes (line 4 of ``config.hex``), because most cases give the
same words at either count. Without the define, the RTL builds and simulates
as ``astoria_tae``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock
     - Function
   * - capture
     - ``tae_capture``
     - ``u_capture``
     - dfe, core
     - dual-clock FIFO, symbol numbering, prefix removal, reference-symbol
       gating, drop decision, packing of four samples to a word
   * - buffers
     - ``tae_buffers``
     - ``u_buffers``
     - core
     - 24 SRAM wrappers, pin-side registers, four read and four write lanes,
       buffer select, client arbitration
   * - transform
     - ``tae_fft``
     - ``u_fft``
     - core
     - pass sequencer, address generator, bank permute, block floating point
   * - butterfly
     - ``tae_butterfly``
     - ``u_fft.u_butterfly[i]``
     - core
     - radix-4 butterfly with three complex twiddle multipliers
   * - twiddles
     - ``tae_twiddle_rom``
     - ``u_fft.u_twiddle``
     - core
     - one-eighth-wave table with symmetry logic
   * - correlator
     - ``tae_correlator``
     - ``u_correlator``
     - core
     - Gold sequence generator, conjugate multiply, integer-bin shift,
       channel estimate update and phase accumulation
   * - detector
     - ``tae_detector``
     - ``u_detector``
     - core
     - delay-profile power, peak, first path, fractional interpolation,
       phase angle
   * - sequencer
     - ``tae_sequencer``
     - ``u_sequencer``
     - core
     - slot schedule, engine commands, loop filters, timing word, clock switch
   * - ring node
     - ``tae_ring_node``
     - ``u_ring_node``
     - ring
     - ring pass-through, request and response handshake
   * - registers
     - ``tae_registers``
     - ``u_registers``
     - core
     - configuration and status registers, core side of the ring handshake
   * - clocking
     - ``tae_clock_mux``, ``tae_test_clock_mux``, ``tae_reset_sync``
     - ``u_core_clock``, ``u_dfe_clock``, ``u_ring_clock``,
       ``u_core_reset_sync``, ``u_dfe_reset_sync``, ``u_ring_reset_sync``
     - all
     - glitch-free core clock mux with test override, test override of the
       other roots, reset synchronizers

Leaf wrappers are ``tae_sram`` (around ``fakeram_256x128``),
``tae_clock_gate`` (around an ``ICGx*`` cell, test enable on
``scan_enable``) and ``tae_sync`` (two-flop synchronizer). The transform, the
correlator and the detector each run behind a ``tae_clock_gate`` that the
sequencer enables while the unit has work, and during a reset.

Memories
--------

Every SRAM is a 256-word by 128-bit single-port macro. A word holds four
complex samples of 16-bit I and Q, lane ``m`` in bits ``32m+31:32m``, with I
in the lower half of each lane. Three buffers of four banks each are built
from them, and bank ``b`` of every buffer belongs to read lane ``b`` and write
lane ``b``.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros
     - Instances in ``u_buffers``
     - Contents
   * - capture
     - 16
     - ``u_capture_p{0,1}_a{0,1}_b{0..3}``
     - half ``p``, antenna ``a``, bank ``b``: 4096 samples of one symbol
   * - scratch
     - 4
     - ``u_scratch_b{0..3}``
     - 4096 samples of one transform
   * - estimate
     - 4
     - ``u_estimate_{0..3}``
     - previous channel estimate, 2048 resource elements an antenna

Capture halves and the scratch store a 4096-sample array by position ``p``
(12 bits, six base-4 digits ``d5..d0``). Word ``w = p >> 2`` holds positions
``4w`` to ``4w+3`` in lanes 0 to 3. The word is placed in bank
``(d5+d4+d3+d2+d1) mod 4`` at address ``w >> 2``. The four positions that
differ in any one digit therefore lie in four different banks, so every
radix-4 block of every pass reads and writes four banks at once. Capture
writes through the same map.

The estimate buffer holds antenna ``a``'s estimate for resource element
``i`` at word ``512a + (i mod 512)``, lane ``i >> 9``, and uses the plain
interleave bank ``w mod 4`` and address ``w >> 2``. The phase pass reads and
writes it one word at a time (see Processing schedule).

Read and write lanes
~~~~~~~~~~~~~~~~~~~~

A client presents a read request on lane ``b`` (buffer, address) in cycle
``C``. The pin-side register of the addressed macro takes it at edge
``C+1``, the macro reads at edge ``C+2`` (the read edge ``R``), and the data
is registered after the lane's buffer select at the channel mouth at edge
``C+3`` (``R+1``). A write request presented in cycle ``C`` is taken by the
pin-side register at ``C+1`` and written at edge ``C+2``. The buffer select
encodes capture half ``p`` and antenna ``a`` as ``2p+a``, the scratch as 4
and the estimate as 5.

The transform, the correlator and the detector are clients of the lanes.
Only one of them is active at a time, and an idle client drives no request,
so ``u_buffers`` combines the clients' requests by OR and asserts that no two
are active on one lane. Capture has a write port of its own into the capture
macros of its fill half. The sequencer never lets a client address the half
that capture is filling, and ``u_buffers`` asserts it. No macro is read and
written in the same cycle, which ``u_buffers`` also asserts.

Arithmetic
----------

The reference model in ``model/`` is bit-exact with the RTL, and this section
gives the rules that both follow. Values are two's complement. ``x >>> s`` is
an arithmetic shift (rounding toward minus infinity), ``sat16`` clamps to
[-32768, 32767], and ``trunc(a/b)`` rounds a quotient toward zero.

Transform passes
~~~~~~~~~~~~~~~~

Every pass of the forward transform (FFT) and the inverse transform (IFFT)
has the same form. It acts on one base-4 digit ``q`` of the position. For
each group of four positions ``p_m = base + m * 4^q`` (``m`` = 0 to 3) the
butterfly multiplies each input by its twiddle, ``t_m = x_m * W(e_m)``, takes
the four-point transform and writes output ``k`` back to ``p_k``:

.. list-table::
   :header-rows: 1

   * - Output
     - FFT
     - IFFT
   * - ``y0``
     - ``t0 + t1 + t2 + t3``
     - ``t0 + t1 + t2 + t3``
   * - ``y1``
     - ``t0 - j t1 - t2 + j t3``
     - ``t0 + j t1 - t2 - j t3``
   * - ``y2``
     - ``t0 - t1 + t2 - t3``
     - ``t0 - t1 + t2 - t3``
   * - ``y3``
     - ``t0 + j t1 - t2 - j t3``
     - ``t0 - j t1 - t2 + j t3``

The FFT is a decimation in time with natural-order input in a capture half.
Its passes ``s`` = 0 to 5 act on digits 5, 4, 3, 2, 1, 0, with
``e = m * j * 4^(5-s)``, where ``m`` is digit ``5-s`` of ``p`` and ``j`` is
``p >> 2(6-s)``, the ``s`` digits above it, in reversed digit order. Pass 0
has ``e = 0``. The spectrum bin ``n`` ends at position ``digitrev(n)``, the
base-4 digit reversal of the 12-bit index.

The IFFT is a decimation in time with digit-reversed input in the scratch,
which is exactly the layout that the correlator writes. Its passes ``s`` = 0
to 5 act on digits 0 to 5, with ``e = m * j * 4^(5-s)``, where ``m`` is digit
``s`` of ``p`` and ``j = p mod 4^s``. Delay ``t`` ends at position ``t``.

Input 0 of every butterfly has ``e = 0`` in both transforms, so only inputs 1
to 3 are multiplied.

Twiddles and multiply
~~~~~~~~~~~~~~~~~~~~~

``W(e)`` for the FFT is ``C(e) - j S(e)`` and for the IFFT ``C(e) + j S(e)``,
in units of 1/16384. The table holds ``c[i] = floor(16384 cos(2 pi i / 4096)
+ 0.5)`` and ``s[i] = floor(16384 sin(2 pi i / 4096) + 0.5)`` for ``i`` = 0
to 512, and ``C`` and ``S`` follow from it by symmetry, with ``e mod 4096``
split into octant and offset:

.. list-table::
   :header-rows: 1

   * - ``e`` in
     - ``C(e)``
     - ``S(e)``
   * - [0, 512]
     - ``c[e]``
     - ``s[e]``
   * - (512, 1024]
     - ``s[1024-e]``
     - ``c[1024-e]``
   * - (1024, 2048)
     - ``-C(2048-e)``
     - ``S(2048-e)``
   * - [2048, 4096)
     - ``C(e-2048)`` negated
     - ``S(e-2048)`` negated

The twiddle multiply is ``t_re = (x_re w_re - x_im w_im + 8192) >>> 14`` and
``t_im = (x_re w_im + x_im w_re + 8192) >>> 14``. With ``e = 0`` it passes
``x`` unchanged.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each pass takes ``b``, the bit length of the OR of the magnitudes of every I
and Q value of its input (so an input of -32768 gives 16), and shifts by
``S = max(0, b - 12)``. A sum is written as ``sat16((y + r) >>> S)``, with
``r = 2^(S-1)`` for ``S`` above 0 and 0 otherwise. The bound
``|y| < 4 sqrt(2) 2^b`` keeps the result in 16 bits but for the rounding of
an extreme value, which ``sat16`` takes. Each pass ORs the magnitudes of what
it writes, for the next pass. Capture supplies the OR for the first FFT pass,
and the correlator for the first IFFT pass. The sum of the shifts of a
transform is its exponent ``E``.

Reference sequence and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference occupies the even bins. Resource element ``i`` (0 to 2047) is
bin ``2i`` and carries
``r(i) = (1 - 2c(2i)) / sqrt(2) + j (1 - 2c(2i+1)) / sqrt(2)``. The sequence
``c(n)`` is the length-31 Gold sequence of 3GPP TS 38.211, clause 5.2.1
(pseudo-random sequence generation), with ``Nc = 1600``. It is initialized
as for the CSI reference signal of clause 7.4.1.5.2, by
``c_init = (2^10 (14 n_s + l + 1)(2 n_ID + 1) + n_ID) mod 2^31``, with the
slot number ``n_s``, the symbol index ``l`` and the sequence identity
``n_ID`` of register ``SEQUENCE``.

With ``a = 1 - 2c(2i)`` and ``b = 1 - 2c(2i+1)``, the correlator forms the
estimate for bin ``n = 2i`` under hypothesis ``h`` (-1, 0 or +1) as

``H_re = sat16((a X_re + b X_im) >>> 1)``,
``H_im = sat16((a X_im - b X_re) >>> 1)``,

where ``X`` is FFT bin ``(n + h) mod 4096`` of the antenna. A hypothesis pass
writes ``H`` to scratch position ``digitrev(n)`` for every even ``n``. The
odd bins are zero, and their words (word address bit 8 set) are not written.
The first IFFT pass reads them as zero instead.

Delay profile and first path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because only even bins are occupied, the delay profile repeats every 2048
samples, and the detector reads delays 0 to 2047 only, as
``P(t) = re^2 + im^2`` (32 bits, unsigned). The peak is the lowest ``t`` with
the largest ``P``. With the window ``W`` and threshold ``T`` of register
``DETECT``, and indices taken modulo 2048:

1. The first path is the first ``t`` in ``peak - W`` to ``peak`` with
   ``256 P(t) >= T P(peak)``.
2. While ``t`` is not the peak and ``P(t+1) > P(t)``, ``t`` advances by one.
3. With ``s = +1`` where ``P(t+1) >= P(t-1)`` and ``s = -1`` otherwise, the
   ratio is ``r = min(floor(65536 P(t+s) / P(t)), 65535)``. The fraction is
   ``s k``, where ``k`` (0 to 32) is the number of boundaries ``B_j`` in the
   table below with ``r >= B_j``, or 0 where ``P(t)`` is 0.

The delay in 1/64 of a sample is ``64 t' + fraction``, with ``t' = t`` below
1024 and ``t - 2048`` otherwise.

A single path at ``x/64`` sample past ``t`` toward ``t+s`` (``x`` from 0 to
32) appears in the profile as the periodic sinc of the 2048 occupied bins.
Its magnitudes at ``t+s`` and ``t`` are in the ratio ``x / (64 - x)``, to
within one part in a million, so ``r`` is ``65536 (x / (64 - x))^2``. The
boundary ``B_j`` is that ratio at ``x = j + 1/2``, rounded, which makes ``k``
the delay rounded to the nearest 1/64 sample. ``B_0`` is taken at ``x = 1``
instead. Within one unit of a sample the two neighbours differ only by the
rounding of the profile, which can pick the wrong side, so such a delay is
given a fraction of 0. A parabola through the three powers is not used,
because it is exact only at 0 and 1/2 sample and is off by up to 19/64
sample between them.

.. list-table:: Fraction boundaries, ``B_j = round(65536 (x / (64 - x))^2)``
   :header-rows: 1

   * - ``j``
     - ``B_j``
   * - 0 to 7
     - 17, 38, 108, 219, 375, 579, 837, 1155
   * - 8 to 15
     - 1537, 1991, 2524, 3145, 3861, 4683, 5623, 6694
   * - 16 to 23
     - 7908, 9282, 10834, 12584, 14555, 16772, 19264, 22065
   * - 24 to 31
     - 25213, 28750, 32727, 37201, 42239, 47917, 54324, 61565

Delay accuracy
~~~~~~~~~~~~~~

For a single path at any sub-sample delay, without noise and without a
frequency offset other than a whole number of subcarriers, and with received
samples of 1,650 to 2,400 RMS (the level of the test cases), the delay is
within 2 units of 1/64 sample of the true delay. The bound follows from the
delay's own unit, not from the timing advance, whose granularity is far
coarser. The fraction is rounded to that unit, which costs up to half a
unit, or up to one unit in the band of 0 around a sample, and the bound
leaves a further unit for the rounding of the profile in the transforms.

Nothing is promised for noise, for a residual frequency offset of a fraction
of a subcarrier, for a signal far below that level or clipped at the input,
or for two paths within a few samples of each other, whose sincs add. This
includes a first path on the skirt of a stronger one.

Hypothesis decision
~~~~~~~~~~~~~~~~~~~

For each antenna ``a`` and hypothesis ``h`` the score is
``(P(peak) >> 8) << 2 (E_f + E_i)``, saturated at ``2^64 - 1``, with ``E_f``
the exponent of the antenna's FFT and ``E_i`` that of the hypothesis's IFFT.
But for rounding, the profile is the unscaled one divided by
``2^(E_f + E_i)``, so the score is the unscaled peak power over 256, and the
two antennas' scores are on one scale whatever their gains. The two scores are
added in 65 bits, without saturation. The winning hypothesis has the largest
sum, and a tie is taken in the order 0, -1, +1. The delay is that of the
antenna with the larger score at the winning hypothesis, or of antenna 0 on a
tie.

The score never reaches the saturation. A symbol of 4096 samples with I and Q
within 16 bits has an energy of at most ``2^43``, so its unscaled FFT has an
energy of at most ``2^55`` and the estimates, which halve the power of each
bin, at most ``2^54``. The peak is a sum of at most 2048 estimates, whose
magnitude is at most ``sqrt(2048 * 2^54) = 2^32.5`` by the Cauchy-Schwarz
inequality. A peak power is therefore at most ``2^65``, a score at most
``2^57`` and a sum at most ``2^58``, which leaves the 64-bit score seven bits
for the rounding of the passes. Each exponent is at most 24, so ``E_f + E_i``
takes 6 bits.

Channel estimate and phase
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the decision, one phase pass per antenna correlates again at the
winning shift and writes every ``H`` into the estimate buffer. Where the
stored estimate is valid and was taken exactly one symbol earlier, the pass
also accumulates
``A = sum (Hc >>> 6) * conj(Hp >>> 6)`` over the 2048 elements, with ``Hc``
the new and ``Hp`` the stored value. One symbol earlier means the previous
index in the same slot, or index 13 of the previous slot for index 0, where
the previous slot's number is the one that advances to the current one.

The two antennas' sums are added, and the detector takes their angle by a
vectoring CORDIC in 1/65536 of a turn:

1. Both parts are shifted right arithmetically by
   ``max(0, bitlength(max(|re|, |im|)) - 20)``.
2. Where ``re`` is negative, both parts are negated and the angle starts at
   32768, otherwise at 0.
3. For ``i`` = 0 to 15, where ``im >= 0``: ``re += im >>> i``,
   ``im -= re_old >>> i``, ``z += A[i]``; otherwise ``re -= im >>> i``,
   ``im += re_old >>> i``, ``z -= A[i]``, with
   ``A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)``.
4. The phase ``phi`` is ``z`` in 16 bits, taken as a signed value.

The frequency error in 1/65536 of a subcarrier, for winning hypothesis ``h``
and the prefix length ``L`` that the symbol latched in capture (see Capture),
is ``65536 h + delta`` with
``delta = trunc(phi' 4096 / (4096 + L))`` and
``phi' = phi - 16 h L`` wrapped to a signed 16-bit value. The term
``16 h L`` removes the rotation that a whole-bin offset gives over the prefix.
Without a phase pair ``delta`` is 0.

Loop filters and timing word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing state ``TA`` and the frequency state ``FO`` are 24-bit signed
values that saturate. After the slot's last reference symbol the sequencer
updates ``TA += delay >>> G_t`` and ``FO += error >>> G_f``, with the delay
of the slot's last processed reference symbol, the gains of register
``LOOP``, and the frequency error of the latest symbol of the slot that had a
phase pair, or of the last processed symbol where none had one. A slot in
which no symbol was processed updates nothing, and its word carries
hypothesis 00.

The measurements belong to one slot. Capture marks the first entry that a
slot gives the sequencer, a kept symbol or a skipped last symbol, and the
sequencer starts the slot's accumulation there. A symbol opens a slot where a
strobe was accepted since the previous symbol start, or where a strobe
renumbers it. Slot numbers repeat, so the mark does not rest on them. A slot
that forms no word therefore leaves nothing to the next slot's word. A kept
symbol whose fill is abandoned passes its mark on to the next entry of its
slot unless it was the slot's last.

.. list-table:: Timing word
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``TA``, timing state in 1/64 sample
   * - 47:24
     - ``FO``, frequency state in 1/65536 subcarrier
   * - 55:48
     - slot number of the slot that the word is for (``n+1``)
   * - 57:56
     - winning hypothesis (00 for 0, 01 for +1, 11 for -1)
   * - 58
     - a reference symbol was processed in slot ``n``
   * - 59
     - a phase pair was measured in slot ``n``
   * - 60
     - core clock in use (0 ``clk_hi``, 1 ``clk_lo``)
   * - 63:61
     - zero

Processing schedule
-------------------

While capture fills one half, the engine works on the other. For each kept
reference symbol the sequencer runs, in order:

1. The FFT of antenna 0 and then antenna 1. Each pass reads one of the
   antenna's capture half and the scratch and writes the other, and the sixth
   pass ends in the capture half.
2. For antenna 0 and then 1, and for hypotheses -1, 0 and +1: a hypothesis
   pass of the correlator into the scratch, the IFFT in place on the scratch,
   and a detection.
3. The hypothesis decision.
4. A phase pass for each antenna at the winning shift, and the phase angle.
5. Release of the half to capture.

After the symbol with the highest index set in ``REFERENCE``, or once capture
has skipped it, the sequencer runs both loop filters and presents the timing
word for slot ``n+1``. A skip of that symbol is acted on once every symbol
kept before it is done.

.. list-table:: Cycles at each setting
   :header-rows: 1

   * - Step
     - 2 units
     - 3 units
     - 1 unit
   * - two FFTs
     - 6,300
     - 4,300
     - 12,500
   * - six correlations, IFFTs and detections
     - 25,800
     - 25,800
     - 44,300
   * - two phase passes and decisions
     - 2,100
     - 2,100
     - 2,100
   * - one reference symbol
     - 34,200 (limit 40,000)
     - 32,200
     - 58,900
   * - slot ``n`` last sample to timing word
     - 34,300 (limit 48,000)
     - 32,300
     - 59,000 (limit 80,000)

The table gives the schedule's estimates. On the testbench ``astoria_tae_u2``
takes 34,100 core cycles a reference symbol and 34,116 from the slot's last
reference sample to the timing word, and ``astoria_tae`` 58,580 and 64,490
(the integration notes, section Two-unit derivative).

A hypothesis pass reads one capture word and writes one scratch word a
cycle. Output word ``W`` holds bins ``k0 + 1024m`` in lane ``m``, with
``k0 = digitrev5(W)``, and needs input word ``digitrev5((k0 + h) mod 1024)``
with its lanes rotated by the carry of ``k0 + h``. Only the 512 words with an
even ``k0`` carry resource elements, so a pass takes 512 cycles. The phase
pass takes two cycles a word, one reading the capture word and one reading
the estimate word, because both would otherwise need the same lane. A
detection takes 512 cycles for the peak, up to ``W + 4`` for the first path
and about 40 for the fraction.

Capture decides at the first sample after a reference symbol's prefix. If
neither half is free then, the whole symbol is skipped and counted in
``STATUS``. At 1 unit a symbol takes longer than a symbol period, and a
kept symbol waits for the engine while the one before it is processed, so
every third reference symbol of a burst is skipped. At 2 units a symbol
takes less than a symbol period, so a half is always free at a decision and
no reference symbol is skipped. Each kept symbol carries its slot number,
symbol index and prefix length.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

A block is four words (four banks) that feed four butterflies. In the FFT,
reads and writes go to different buffers, so a block can be read every
``4 / BUTTERFLY_UNITS`` cycles and each pass takes ``1024 / BUTTERFLY_UNITS``
cycles plus the pipeline. The IFFT runs in place on the scratch, so reads and
writes alternate by cycle. A block is written back ``L`` cycles after its
read edge, at the addresses that it was read from. A word is written only
once all four butterflies of its block are done, because the macro has no
write mask.

At 2 units, in cycles after the read edge ``R`` of a block:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - ``R+1``
     - read data registered after the buffer select, at the channel mouth
   * - ``R+2``
     - lane transport and bank permute; the first butterfly pair enters the
       units
   * - ``R+3``
     - the second pair enters the units
   * - ``R+4`` to ``R+6``
     - twiddle multiply of the second pair (three stages)
   * - ``R+7``, ``R+8``
     - radix-4 adders
   * - ``R+9``
     - block-floating-point shift and rounding
   * - ``R+10``
     - write permute into the registers at the macro pins
   * - ``R+11``
     - write edge of the whole block

``L`` is 11, which is odd, so a write never meets a read. At 3 units the
IFFT is limited by the scratch banks to two butterflies a cycle and keeps the
2-unit schedule, with one unit idle during the IFFT.

At 1 unit the four butterflies of a block enter the one unit at ``R+2`` to
``R+5``. With the 2-unit pipeline the last would be written at ``R+13``.
Blocks are read every four cycles, so ``L`` must also avoid multiples of 4,
and the last butterfly may spend at most six cycles from entry to write. The
1-unit build therefore uses two multiply stages and one adder stage, a shape
that the unit takes from its parameters:

.. list-table::
   :header-rows: 1

   * - Edge
     - 1-unit stage
   * - ``R+5``
     - the fourth butterfly enters the unit
   * - ``R+6``, ``R+7``
     - twiddle multiply (two stages)
   * - ``R+8``
     - radix-4 adders (one stage)
   * - ``R+9``
     - block-floating-point shift and rounding
   * - ``R+10``
     - write permute into the registers at the macro pins
   * - ``R+11``
     - write edge

``L`` is then 11 at every setting. An assertion in ``u_fft`` checks on every
block that it is written back within 12 cycles of its read edge, and one in
``u_buffers`` that no macro is read and written in one cycle.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_hi``
     - ``clk_hi``
     - 678 ps
     - core in mode A
   * - ``clk_lo``
     - ``clk_lo``
     - 1356 ps
     - core in mode B, the PLL divided by 2
   * - ``dfe_clk``
     - ``dfe_clk``
     - 8.138 ns
     - capture FIFO write side, asynchronous
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns
     - ring node, asynchronous
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every domain in shift

``u_core_clock`` is the core root. Each source has an enable register,
synchronized by two rising-edge flops on its own clock. A source is enabled
only while the select asks for it and the other source's enable is off, and
each source passes an instantiated clock gate whose latch changes the enable
only while the source is low. The two gated clocks are ORed, and
``scan_mode`` selects ``scan_clk`` after that. No register of the mux uses a
falling edge, so every path among its registers is a full cycle of its own
clock. The mux's own registers are reset asynchronously by ``core_reset_n``
to the ``clk_hi`` setting, so a core reset selects ``clk_hi`` at once. A
runt pulse can reach the core root while the reset switches away from
``clk_lo``, and every core register is held in reset then.
``u_dfe_clock`` and ``u_ring_clock`` only select ``scan_clk`` under
``scan_mode``.

The select is bit ``clock_select`` of register ``CONTROL``. The sequencer
passes it to the mux only in the cycle after a slot strobe, holds
``timing_valid`` low from then until eight cycles of the new clock have
passed, and ignores ``slot_strobe`` and ``timing_ready`` in that gap. A
switch clears the valid bits of both stored estimates. The frame timer and
the timing-word receiver change their own clock at the same slot boundary,
as the interface document states.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Core clock
     - Held by case analysis
   * - ``mode_a``
     - 0
     - 0
     - ``clk_hi``
     - the ``clk_lo`` gate's enable register at 0
   * - ``mode_b``
     - 0
     - 0
     - ``clk_lo``
     - the ``clk_hi`` gate's enable register at 0
   * - ``shift``
     - 1
     - timed on ``scan_clk``
     - ``scan_clk``
     - ``scan_mode`` at 1, both gate enable registers at 0

Case analysis holds a disabled gate's enable at 0 and never an enabled one at
1, because the timer passes no edge through a clock gate whose enable is held
at 1. The shift constraints still declare ``clk_hi`` and ``clk_lo``, which
clock the mux's own registers.

Clock gates
~~~~~~~~~~~

Every clock gate is an instantiated ``tae_clock_gate`` whose test enable is
``scan_enable``, so every gated register and macro is clocked in shift. A gate
passes the edge that follows a cycle in which its enable was high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Enable
     - Clocks
   * - ``u_fft_clock_gate``, ``u_correlator_clock_gate``,
       ``u_detector_clock_gate``
     - 3
     - the engine's run flag from the sequencer
     - each engine's registers
   * - ``u_buffers.g_pins[i].u_sram_gate``
     - 24
     - ``pin_enable[i]``, a register
     - macro ``i``'s clock pin
   * - ``u_buffers.g_pins[i].u_address_gate``
     - 24
     - any hit on macro ``i`` (read, write or capture write)
     - ``pin_address[i]``, 8 bits
   * - ``u_buffers.g_pins[i].u_data_gate``
     - 24
     - a write or capture write hit on macro ``i``
     - ``pin_data[i]``, 128 bits
   * - ``u_sequencer.u_word_clock_gate``
     - 1
     - the sequencer's reset, a word formed while none is presented, or a
       transfer (``timing_valid`` and ``timing_ready``)
     - ``timing_word``, 64 bits

The macro samples ``pin_enable[i]`` as ``ce_in`` on the edge that its gate
passes, so a macro sees an edge only in a cycle in which it reads or writes.
A macro without an edge keeps ``rd_out`` from its last read, and the lane
registers take ``rd_out`` only in the cycle after a read, so the gate changes
no output. ``pin_enable`` is 0 under reset, which stops every macro clock.
The address and data registers load on every edge that reaches them, with
capture write taking priority over an engine write and an engine write over a
read, so they have no hold-value mux. ``pin_enable`` and ``pin_write`` stay on
the ungated core clock. The address and data registers have no reset. The
timing-word registers reset through their gate, whose enable includes the
sequencer's pipelined reset.

Other register groups with a common load enable keep their hold-value muxes.
The release 1.0 power report gives the largest ungated groups as the
sequencer's 1,372 registers (2.4 mW with their muxes) and capture's 2,006
(1.7 mW), each under 2% of that release's 167 mW. A gate on them would put a
combinational enable ahead of a gate in mode A, where the 1.0 margin is
30 ps, so they were not gated. The timing-word registers are gated for the
timing of ``timing_ready``, not for power (see Timing-word registers).

Timing-word registers
~~~~~~~~~~~~~~~~~~~~~

``timing_ready`` arrives 340 ps after the core edge in mode A, half of the
678 ps cycle, so the synthesized netlist puts exactly one cell inside the block
between it and the D input of ``timing_valid``, and one between it and the
enable of the word registers' clock gate. Each of the two cells is an instance
of ``tae_ready_gate``, which synthesis keeps:

.. list-table::
   :header-rows: 1

   * - Instance in ``u_sequencer``
     - Cell
     - Function
     - Drives
   * - ``u_word_ready_gate``
     - ``AO21x1``
     - ``timing_ready`` and ``timing_valid``, or the reset or a word formed
       while none is presented
     - the enable of ``u_word_clock_gate``
   * - ``u_valid_ready_gate``
     - ``AOI21x1``
     - a word presented, queued or formed, outside a reset and the switch
       gap, unless ``timing_ready`` takes the presented word with nothing
       behind it
     - D of ``timing_valid``

The other inputs of both cells, and the D inputs of the 64 word registers,
come from registers. The port also reaches the registers that track the
presented and queued words (``word_present``, ``word_queued`` and
``replace_event``), through three cells in the synthesized netlist of
``astoria_tae`` and up to four in the derivative's. At a transfer the word registers take the queued word, or
else a word formed in that cycle, or else keep their value. While no word is
presented they take the formed word. In releases 1.1 and 1.2 the word
registers loaded on every edge through a select on ``timing_ready``, and
synthesis put three or four gates between that port and their D inputs, which
cost setup in mode A (+26.1 ps against release 1.0's +29.9).

The 65 registers sit at the east pins on an early branch of the core tree. A
feeder buffer (``BUFx16f`` SLVT) beside a driver of the core tree sends the
clock across the core to ``u_word_clock_gate``, placed at the word registers'
centre, which drives one ``BUFx8`` for each group of at most 32 word
registers, with the registers shared evenly among the groups. The gate takes
the place of a trunk buffer, so it adds no stage to the branch.
``timing_valid`` has a separate group buffer on the feeder's net. It is
therefore clocked one gate delay ahead of the word registers and just after
the gate's clock pin, where the gate captures its enable, so the two ends of
``timing_ready`` are clocked at about the same time.

The feeder sits on the latest net of the core tree from which the registers
still arrive within 285 ps at SS, which leaves a few picoseconds of the 290 ps
budget for the timing repair that follows. The gate's size, ``ICGx2`` to
``ICGx8DC`` in SLVT, then sets the branch as late as that target allows, or
as early as it can where no size reaches it.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Each macro's clock pin is clocked ahead of its earliest pin-side register by
an offset ``O``, so that its 50 ps hold is met without hold buffers. The SRAM
gates are fed by a branch of their own that leaves the core tree at the root
driver: a feeder buffer beside the root driver, and for each macro a tap
buffer beside the feeder, a relay buffer (``BUFx16f``) halfway along when the
gate lies more than 80 um away, and the gate itself at the macro's clock pin.
``O`` is measured between late arrivals at the register's and the macro's
clock pins.

The tree step aims each macro at an offset of at least 35 ps at FF on its
estimated wires. Each tap starts as a ``BUFx4`` and each gate as an
``ICGx4``, both SLVT, and in each round the macros still under the aim take
one step: the tap grows through ``BUFx6f``, ``BUFx8``, ``BUFx12f`` and
``BUFx16f``, then moves to a second feeder beside the first that carries only
such taps and so switches faster, and last the macro's gate grows through
``ICGx5``, ``ICGx6p67DC`` and ``ICGx8DC``. Only the macros far from the root,
which need it, load the feeders with a large tap. The gate grows last because
at FF it drives the macro's 25 fF clock pin with the slowest edge of the
branch. The second feeder is built only when a tap moves to it. A macro that
stays under the aim with the largest tap and gate keeps them, and its offset
is judged against ``O_min`` below.

Hold repair leaves the SRAM inputs out. While the hold repair of the tree
stage, that of the routing stage and the repair on extracted wires run, the
hold checks at the macro inputs are set aside in every mode, and they are
restored after each, so no hold buffer is placed on an SRAM input and their
hold rests on ``O`` alone, while sign-off and the reports still time them.
Behind the tree, a macro whose worst input still has less than 15 ps of hold
at FF on the estimated wires has its pin-side registers clocked one
``BUFx4`` later, from a buffer on each of their leaf nets that drives them
alone. In release 2.0's layout no macro needed it.

At a macro input, the hold slack is

``0.95 (R + D) - 1.05 S - 50 - 8 + 0.10 C``

with ``R`` and ``S`` the nominal clock arrivals at the register and at the
macro, ``C`` their common part up to the root driver, ``D`` the data path
from the register's clock pin to the macro pin (clock to QN, the inverter
that every pin-side register drives, since SDFH has no Q, and the wire along
the pin channel), 8 ps the hold uncertainty and 5% the derates. With
``O = 1.05 (R - S)``, the offset that leaves a slack of ``M`` is

``O_min = 58 + M + 0.10 (R - C) - 0.95 D``.

The SRAM view is typical only, so its 50 ps hold stands at every corner, while
``O``, ``R``, ``C`` and ``D`` are built from cells and wires and shrink at FF.
The minimum is therefore derived at FF and TT, for each macro from its own
shortest data path, with ``M`` = 15 ps. Sign-off's hold target at FF is
+11.4 ps, release 1.2's figure, and sign-off's extraction reads hold 3.6 ps
below the flow's, so a slack of 15 ps in the flow keeps the macro inputs at or
above the target. ``D`` is at least the SDFHx1 RVT clock to QN (33 ps at FF,
47 at TT) and the inverter, and the wire along the pin channel adds to it,
most at the macros whose registers lie far along the channel, so ``O_min``
differs from macro to macro. With the smallest ``D`` that the cells allow and
``R - C`` of 120 ps, ``O_min`` would be 46 ps at FF. The clock report computes
each macro's ``O_min`` as the offset at which the worst hold slack at its
inputs would be ``M``, and judges ``O`` against it at FF and TT; at SS it
reports them. The figures of each release, macro by macro, are in its run
record.

The upper edge of 250 ps keeps every macro input's setup, one register to the
pin, and each SRAM gate's enable, which has the period less the offset and
the gate's lead, a few hundred picoseconds in hand at SS. The clock report
lists the SRAM clock pins as a group of their own, with each macro's offset,
at SS, TT and FF. The 60 ps skew budget applies to the registers alone. The
read path from ``rd_out`` to the lane register gains the offset.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - capture pointers
     - dfe, core
     - core, dfe
     - Gray pointer into a synchronizer
   * - capture words
     - dfe FIFO storage
     - core read register
     - held stable by the FIFO
   * - FIFO reset handshake
     - dfe, core
     - core, dfe
     - level into a synchronizer
   * - ring request and acknowledge
     - ring, core
     - core, ring
     - toggle into a synchronizer
   * - ring address, data and response
     - ring and core holding registers
     - core, ring
     - held stable by the handshake
   * - ring reset and core reset indications
     - ring, core
     - core, ring
     - level into a synchronizer
   * - clock select
     - core
     - ``clk_hi``, ``clk_lo``
     - synchronizer
   * - mux enables
     - ``clk_hi``, ``clk_lo``
     - ``clk_lo``, ``clk_hi``
     - synchronizer
   * - resets
     - ports
     - reset synchronizers
     - reset

Every crossing is bounded by ``set_max_delay 600 -ignore_clock_latency`` with
``set_false_path -hold`` on its named pins, in every mode in which its two
ends are on different clocks. In shift every domain runs on ``scan_clk``, and
in each functional mode one of the clock select's synchronizers is on the
core's own clock, so those paths keep ordinary setup and hold checks and no
false path falls inside one clock. The Gray pointer report holds every
bounded crossing to 600 ps of datapath in each mode, and a crossing's wires
and logic are the same in every mode. No clock group is declared, because a
group would override the bounds.

Capture
-------

The FIFO holds 16 entries of a 64-bit sample word and its symbol-start flag,
written on every ``dfe_clk`` edge with ``sample_valid`` high. Its pointers
cross as Gray codes. It never fills, because the core reads an entry a cycle
and samples arrive every 12 core cycles.

The core side numbers symbols. A symbol whose start lies within 144 samples
before or after a slot strobe is symbol 0 of the new slot. The strobe is
remembered for 144 samples, and a symbol that started up to 144 samples
before it is renumbered. Every other symbol takes the next index, which
stays at 13 after 13. The window and the symbol's sample count count the
samples read. A ``dfe`` hold leaves both as they are, so dropped samples do
not count, and only the core reset clears them.

A symbol's index is settled once its count has passed the strobe window,
because no strobe can renumber it after that. This is the core cycle after
the count reaches 144, at most 145 counted samples after the start. In that
cycle the symbol latches the ``PREFIX`` value of its index, once, and its
prefix end is the sample whose count equals the latched value. No prefix is
shorter than 288 samples, so each symbol that keeps its samples has one
prefix end. A ``PREFIX_l`` write therefore applies from the next symbol of
index ``l`` whose index settles after the write, and no write can decide a
symbol twice or leave it undecided. ``enable`` and the symbol's ``REFERENCE``
bit are taken at the prefix end, so a later write decides nothing and applies
from the next symbol. A ``dfe`` hold clears the latch, so a symbol that loses
samples before its prefix end is numbered as usual but never decided.

The prefix length of each symbol index comes from the ``PREFIX`` registers
(symbol 0 of each slot in mode A has 352 samples, symbols 0 and 7 in mode B
have 320, and the others 288). At the first sample after the prefix of a
symbol whose index is set in ``REFERENCE``, with ``enable`` set, capture takes
a half that the engine does not hold, half 0 where both are free. If there
is none, the symbol is skipped and counted. A symbol carries the slot number
that is current when it is numbered. A kept symbol's 4096 samples are packed
four to a word and written to both antennas' macros of the half, and the
magnitude OR of each antenna is kept for the first FFT pass. When the last
word is written, the half passes to the sequencer with its slot number, symbol
index and ORs. The sequencer hands it back when the symbol is done.

The latched prefix length goes with the kept symbol in a register of its
half, and the sequencer takes the frequency error's ``L`` from the half of the
symbol in work, not from ``PREFIX``. A ``PREFIX`` write while a symbol is
in process therefore leaves its error unchanged.

Each half also carries a stale flag, set for both halves when capture sees
the clock mux select change and cleared when a symbol is kept into the half.
The sequencer sets a channel estimate only from a half whose flag is clear,
so a symbol kept before a clock switch and processed after it forms no
estimate, and the next symbol finds no estimate to pair with.

.. list-table:: Registers of the prefix and the stale flags
   :header-rows: 1

   * - Register
     - Bits
     - Set
     - Cleared
   * - ``prefix_pending``
     - 1
     - at a symbol start that no hold drops
     - when the index settles, or by a ``dfe`` hold
   * - ``prefix_latched``
     - 1
     - when the index settles
     - at the next symbol start, or by a ``dfe`` hold
   * - ``symbol_prefix``
     - 9
     - the ``PREFIX`` value of the settled index, loaded as
       ``prefix_latched`` is set
     -
   * - ``half_prefix[1:0]``
     - 2 x 9
     - ``symbol_prefix``, loaded into the chosen half when a symbol is kept
     -
   * - ``half_stale[1:0]``
     - 2
     - both, when the select differs from ``select_seen``
     - the chosen half's, when a symbol is kept; the core reset
   * - ``select_seen``
     - 1
     - follows the clock mux select, one cycle late
     -

Resets
------

Each domain has its own port (``core_reset_n``, ``dfe_reset_n``,
``ring_reset_n``), asserted asynchronously and released through
``tae_reset_sync`` on that domain's clock. The minimum pulse is three cycles
of the domain's slowest clock (4.07 ns for the core, 24.4 ns for dfe, 60 ns
for the ring). Every register other than the clock mux's own and the reset
synchronizers resets synchronously, and the synchronized reset reaches each
unit through one local pipeline register. Under ``scan_mode`` the
synchronized resets are held released.

A reset of one domain creates or loses no transfer in another, and no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - core
     - Registers, counters, loop states and both estimate valid bits cleared;
       ``clock_select`` at ``clk_hi``; ``timing_valid`` low
     - The ring node answers requests with an error status until the core
       is out of reset; the capture FIFO restarts on both sides
   * - dfe
     - FIFO write side cleared
     - The core side of the FIFO restarts with it; a symbol in capture is
       abandoned and its half freed
   * - ring
     - Ring node cleared; ``ring_out`` idle
     - The core starts no access while the ring is in reset; configuration
       is kept

Capture FIFO reset
~~~~~~~~~~~~~~~~~~

Each side X of the FIFO keeps a request ``req_X`` to the other side and
acknowledges the other side's request with ``ack_X``, a register that copies
the synchronized request it sees and is held low while X's own domain is in
reset. The handshake has four phases. ``req_X`` is raised by X's domain reset
once the synchronized ``ack`` of the other side is low, and falls after the
release once that ``ack`` is seen high. A reset that comes while the ``ack``
of X's last request is still high leaves a pending restart, and ``req_X`` is
raised again once that ``ack`` has fallen, so a stale acknowledge never ends a
request. A reset while ``req_X`` is high needs no new request, since the
other side holds its pointer at 0 from its first sight of the request to its
last. ``hold_X`` is the OR of X's domain reset, the pending restart, ``req_X``
and the synchronized ``req`` of the other side, and holds X's side of the FIFO
in reset. Each acknowledge follows only a request, never a hold, so two
pending sides cannot wait on each other. A pulse of any length, at any
spacing from the one before, restarts both pointers at least once after its
release, and a reset of both sides at power-up, released in any order,
releases both.

Ring handshake
~~~~~~~~~~~~~~

The ring node holds a request's command, address and data and flips its
request toggle. ``u_registers`` sees the synchronized toggle differ from its
acknowledge toggle, performs the access, holds the status and read data, and
flips the acknowledge toggle. The ring node sees the synchronized
acknowledge equal to its request and sends the response.

A core reset sets a core-reset indication to the ring node and holds it until
the ring node has acknowledged it. The node's acknowledge is a register that
copies the synchronized indication, and is held low while the ring domain is
in reset. The indication falls after the release once the acknowledge is
seen high, and is raised again only once it has been seen low, so a stale
acknowledge never ends an indication. A core reset that comes while the
acknowledge of the last indication is still high leaves a pending
indication, raised once that acknowledge has fallen, and the node then sees
the reset up to four ``ring_clk`` edges later than otherwise (see Resets in
the interface document). A reset while the indication is high needs no new
one, since the node sees it from then until after the release. The ring node
answers any pending request and any new one with an error status while the
indication is seen, and ignores the acknowledge edge that may follow. From
the reset until the ring node has acknowledged its indication, the core
copies the synchronized request toggle into its acknowledge toggle and
performs nothing. Status and
read data change only in a cycle in which the acknowledge toggle changes, to
error and 0 where the copy changes it, so a response that the core has
already answered holds while the ring node loads it. A core
reset shorter than a ``ring_clk`` cycle therefore still ends with no stale
request performed and none answered twice.

A reference symbol that a ``dfe`` reset abandons while capture fills it is
counted as skipped, its half is freed, and capture reports the decision again
with the symbol not kept, so that the slot's word is formed as for a skipped
symbol.

A ring reset sets the ring node's request toggle to 0, and the synchronized
ring reset holds ``u_registers`` idle, copying the request toggle into its
acknowledge toggle. After the release the ring node sends a new request only
once the synchronized acknowledge equals its toggle, so no request is
performed that was not sent.

Floorplan
---------

The macros take 24 x 16.72 x 84 um, or 33,710 um2. With about 10,700 um2 of
cells after synthesis, 66% utilization gives a core of 67,280 um2, or about
318 x 212 um at 1.5:1. The outline is fixed at the first full pass from the
synthesized area.

The macros stand upright (16.72 x 84 um, pins on one long edge on M4) in two
tiers of twelve, along the north and south edges. They are paired face to
face around an 11 um pin channel, and pairs abut back to back. Each tier has
a gap of about 10 um at its centre. The north tier holds lane 0 and estimate
0 west of its gap and estimate 1 and lane 1 east of it. The south tier holds
lane 2 and estimate 2, then lane 3 and estimate 3, in the same way. Each
channel holds its macros' pin-side registers. The buffer select and read
register of each lane sit at the channel mouths, and the SRAM clock pins lie
on the channel side.

The band between the tiers, about 44 um high, holds the transform,
butterflies, twiddles, correlator and detector at its centre. Capture sits in
the west column beside the sample pins, and the sequencer in the east column
beside the timing word. The ring pins enter through the north gap to the ring
node at the band's north edge. The clock, reset and scan pins sit in the
south gap, and ``u_core_clock`` sits directly above them at the band's south
edge, so the tree root is at the centre of the core. Its two clock gates and
the OR between them take the first row above the gap, with the test select
above the OR, and are fixed there before the other cells are legalized, since
a few microns of detour inside the mux cost several ps of its 110 ps share.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Figure
   * - core insertion
     - port wire and mux at most 110 ps, tree at most 270 ps
     - 380 ps
   * - read path
     - 218 ps access derated 10%, lane select, mouth register setup, 20 ps
       uncertainty, 5% derate on the rest
     - at most about 553 ps of 678
   * - timing-word output
     - 678 - 270 output delay - 20 uncertainty = 388 ps after the port edge;
       the output registers sit at the east pins and are clocked early
     - clock at the output registers about 290 ps
   * - crossings
     - path of at most about 300 um against 600 ps
     - 600 ps

The mux chain alone is over 150 ps in RVT at the slow corner, so the mux and
the tree use LVT or SLVT cells.

Power grid
~~~~~~~~~~

The block takes its supplies on M9 and M8 straps, which are its supply pins.
Below them each rail runs through straps of its own on every layer, and each
via joins two straps of one net that cross.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Via to the layer below
   * - M9
     - vertical
     - 1.6
     - 21.6
     - 14 x 14 cuts at 0.114 um
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - 21 x 7 cuts at 0.078 um
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 4 x 7 cuts at 0.078 um
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - one column of cuts
   * - M5
     - vertical
     - 0.12
     - 3.24
     - stacked to M2
   * - M2, M1
     - horizontal
     - 0.018
     - every row
     - one cut a strap

M6 and M7 allow no shape wider than 640 nm across the layer's direction. A
via stack from M5 straight to a 1.6 um M8 strap would leave pads 1.536 um
tall on M6, so the stack is broken up into M6 and M7 straps, whose widths
(0.288 and 0.544 um) are within the limit, and every pad is no larger than
the two straps it joins. The floorplan check measures every supply shape on
M6 and M7 against the limit.

The limit is 2% of 0.7 V, or 14 mV, on each rail. With every SRAM at
1.6 mW (38.4 mW) and the logic at 30.4 mW of the workload, the block draws
about 98 mA, or 1.5 uA/um2 over the core. The SRAM tiers draw more than
that locally, so the derivation takes 3.6 uA/um2, the whole workload power
of 168 mW at TT over the core, as the density. With the routing layers'
resistance (M5 0.62, M6 0.38, M7 0.40 and M8 0.34 ohm a square, 8.2 ohm a
V6 or V7 cut) the worst drop of each level, fed from both ends, is:

.. list-table::
   :header-rows: 1

   * - Level
     - Load of one strap
     - Drop
   * - M8 and M9
     - 21.6 x 21.6 um, 1.7 mA
     - 1.0 mV
   * - M7, 10.8 um between M8 straps
     - 10.8 x 21.6 um, 0.84 mA
     - 1.7 mV
   * - M6, 10.8 um between M7 straps
     - 5.4 x 10.8 um, 0.21 mA
     - 0.4 mV
   * - M5, 5.4 um between M6 straps
     - 3.24 x 5.4 um, 63 uA
     - 0.2 mV
   * - V6 and V7 arrays
     - 28 and 147 cuts
     - under 0.1 mV

The levels above M5 take about 3.4 mV, which leaves about 10 mV for the M1 and M2 rails between M5 straps, where a
strong clock buffer draws its current from 1.6 um of rail on each side. The
rails set the drop. At a 5.4 um M5 pitch sign-off read 2.02% on VDD, and at
3.24 um it read 1.0% on each rail, so M5 stays at 3.24 um. With M7 at a
21.6 um pitch its drop would double to 3.3 mV. The M7 straps take about 10%
of the M7 tracks.

Spare cells
~~~~~~~~~~~

Spare cells are placed for later changes in metal only. Thirty clusters stand
on a grid of ten columns and three rows over the cell band between the macro
tiers. Further clusters follow the registers into the pin channels. Each is
placed at the register that lies farthest from every cluster so far, until
every register lies within 25 um of a cluster. The aim is 30 um, and 5 um is
left for the legalizer, which spreads a cluster's cells around its location.
A cluster ``C`` holds these cells, named ``spare_C_N``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``MAJx2``
     - 2
   * - ``SDFHx1``
     - 2
   * - ``TIELOx1``
     - 4, each tying at most 12 inputs

All are RVT. The library has no two-input mux, so an ``AO22x1`` with an
inverter serves as one, and the XOR, XNOR and majority cells build compares
and counters in few stages. Every input is tied low and every output is open,
so the spares draw only leakage. The flops' clock, data, scan and enable pins
are tied too, so no spare is on a clock tree or a scan chain. The gates and
ties carry dont_touch, and the flops do not, because the tree builder stops at
a held flop.

The channel clusters exist because the band alone is too far from the
registers in the channels. In release 1.2 a greater-or-equal compare of the
symbol count with the prefix, mapped on band clusters 40 to 70 um from the
count and prefix registers, missed setup in mode A by 637.9 ps. The first
layout run of release 2.0 placed 1,176 cells in 56 clusters, 30 in the band
and 26 in the channels. The floorplan check reports the distance from the
worst register to the nearest cluster centre and to the nearest spare flop,
24.9 and 25.0 um in release 2.0's layout, and fails where the
first is over 30 um.

Decap cells
~~~~~~~~~~~

Decap cells fill the gaps that placement leaves in the rows. They are placed
at the end of the clock tree stage, after its hold repair and before global
routing, because decaps placed after routing could break the spacing to the
wires. Each gap is filled from its left end with ``DECAPx10``, ``x6``,
``x4``, ``x2`` and ``x1``, largest first, in the threshold voltage of the cell
on its left, and keeps room free at its right end:

.. list-table::
   :header-rows: 1

   * - Gap
     - Filled
     - Room kept
   * - beside a clock cell, in its row or the row above or below and within
       2 um of it in x (clock cells are those of the core, ``dfe`` and ring
       clock muxes, every clock gate and every buffer or inverter that
       drives a clock net)
     - first
     - 0.216 um
   * - every other gap
     - second
     - 0.648 um (12 sites, room for two ``BUFx2`` of 0.27 um)

The clock cells come first because their edges draw the largest current.
The room kept takes the buffers and resized cells of the repairs after the
tree, which the detailed placer legalizes into it, treating the placed decaps
as obstacles. A gap narrower than the smallest decap plus the room kept takes
no decap.

The keep rule, not a chosen figure, sets the share of the free area that the
decaps take. At the tree stage of release 1.2's layout the rows held
16,400 um2 free in 45,800 gaps, 34% of them narrower than 0.216 um, the
width of a ``DECAPx1``. In release 2.0's layout the rule placed 44,725
decaps, 3,510 of them beside clock cells, in 11,766 um2, which is 72% of the
16,356 um2 free in the rows, and left 4,590 um2 free.

The repairs after the tree need far less. Release 1.2's layout gained 777
cells after the tree, from 92,880 to 93,657 without fillers. Even counted at
1.62 um each, the width of a ``BUFx24``, the widest buffer of the kit, they
would take 340 um2, 7% of the room left. Release 2.0's repairs after the
tree added 693 hold buffers and the cells of its setup repair. Because each gap that takes decaps
keeps its room at its end, a new cell also finds room near the place that the
repair chooses: 300 buffers dropped onto decaps in a probe moved at most
1.9 um in legalization.

The kit's decaps are spacer cells, like the fillers. The repair on extracted
wires therefore takes out the fillers alone, and the decaps stay where they
were placed before routing. It keeps one filler of each master, because it
lays fillers on a copy to judge each round from the spacer masters that the
design holds, and the decaps alone, whose widths are all even in sites,
cannot fill a gap of an odd number of sites, which undoes the round. Its own
placement of the cells that it adds can push a few decaps aside. Each decap
whose site holds no cell of the repair afterwards goes back to it, and the
rest are counted in the stage's log (five of 44,725 in release 2.0's layout, four moved and one removed,
beside the hold buffers that the repair placed). The floorplan check counts decaps
with the fillers, not in the utilization, and reports their count and area
apart. The kit's timing and power views hold no decap cell, so power
analysis leaves the decaps out and gives no leakage figure for them.

Two-unit derivative
~~~~~~~~~~~~~~~~~~~

``astoria_tae_u2`` has an outline of its own, derived by the same rule from
its first synthesis and frozen. Its 45,498.2 um2 of cells and macros at 66%
give a core of 68,936.7 um2. At 1.5:1, in whole rows of 0.270 um and whole
sites of 0.054 um, that is 321.570 x 214.380 um (794 rows of 5,955 sites),
an aspect of 1.5000. With the 2.16 um margin the die is 325.890 x 218.700 um,
or 71,272 um2, and the derivative's sign-off goal holds its die area at
71,273 um2 at most. ``astoria_tae`` keeps its outline (core 317.034 x
211.410 um, die 321.354 x 215.730 um, 69,326 um2).

The tiers keep ``astoria_tae``'s order, pairing, 11 um pin channels and
10 um centre gaps. The added width goes to the west and east columns, 22.5 um
each against 20.2, and the added height to the band between the tiers, 46.3 um
high against 43.4. Capture sits in the west column and the sequencer in the
east, with the medians of their registers at x 46 and 313 um.

The 271 signal pins keep their edges, layers, order, directions and sizes,
and each group stays centred on its edge, on its layer's tracks. Each group
therefore moves by half the change in its edge's length, rounded to the
layer's pitch:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Offset from ``astoria_tae`` (um)
   * - west and east
     - M4
     - +1.488 in y
   * - south
     - M5
     - +2.256 in x
   * - north
     - M5
     - +2.256 in x
   * - north
     - M7
     - +2.304 in x

The integration notes, section Two-unit derivative, give both outlines, the
ports of each group and the derivative's pin table.

The butterfly units are not placed at the band's centre as planned. In layout
run U1 the timing-driven placer puts unit 0 around x 82 um and unit 1 around
x 200 um, either side of the centre at x 162.9 um, because each unit reads the
capture macros along the whole of both tiers. With the units' registers held
between the scratch macros, in one region each side of the centre gap or in
one region for both, setup in mode A at placement fell from +56.1 ps to
-18.8 and -20.8 ps, and the repair placed 10,112 and 14,546 buffers against
2,388. The free placement is kept, and the placement at the centre is listed
open (run record "Layout of the derivative at two butterfly units").

Routed utilization is 71.3% in layout run U1 and 71.0% in run U5, the
derivative's layout now, against 69.0% in ``astoria_tae``. Scan flops,
repair buffers, the clock tree, hold buffers and spares add 5.3 points after
synthesis in the derivative and 4.7 in ``astoria_tae``, so the floorplan check
takes a utilization from 4 points below to 6 above the 66% target (62% to
72%), where it held 66% within 4 points before. It holds the aspect at 1.5
within 0.02 in both levels, each against its own frozen outline.

Spares stand in 67 clusters, 1,407 cells in all, and the worst register lies
23.9 um from a cluster and 24.4 um from a spare flop. The decaps number
40,191 in 10,151 um2, 14.7% of the core (run U5).

Scan and test
-------------

Every register except the clock mux's own and the reset synchronizers is a
scan flop. Sixteen chains, each inside one domain, are stitched by location
after global placement. Core chains start and end near the south pins, and
the ring and dfe chains at their own units. No chain ends on a
synchronizer's first stage. In the RTL the scan ports are present,
``scan_in`` is unused and ``scan_out`` is tied low.

In ``astoria_tae_u2`` each chain keeps its flops but is stitched again behind
the clock tree, leaf by leaf, the leaves in the order that the chain first
reaches them and the flops of one leaf in their order by place, with a
synchronizer's two stages kept together. A shift path then steps onto a later
leaf only where the chain leaves one, which cut the derivative's shift hold
buffers from 2,656 to 524. Each scan output keeps only its port buffer, which
is wired to the new last flop; cells that the old last flop shares with
functional loads stay on them.

Releases
--------

Release 1.1 added the SRAM clock gates and the gated address and data
registers at the macro pins. Release 1.2 fixed faults of release 1.1 (E1 to
E4) by a change in metal only on release 1.1's base layers. It used 19 of the
480 spare cells, four of them flops taken as registers, and added, moved or
resized no cell, so the masks V1 to V4 and M2 to M5 changed.

Release 2.0 is synthesized and laid out anew within release 1.2's outline,
pins and macro places. It carries release 1.2's fixes in the source and fixes
E3 and E4 at their cause, where release 1.2 had ruled E3 and part of E4 by a
``PREFIX`` write window. In release 1.2 a greater-or-equal prefix end on
release 1.1's spares had missed setup in mode A by 637.9 ps, and carrying the
prefix with the symbol needed more flops than the spares near capture held.

.. list-table::
   :header-rows: 1

   * - Fault
     - Release 1.1
     - Release 1.2
     - Release 2.0
   * - E1
     - A ``dfe`` hold cleared the strobe window and the symbol's start and
       count, so a reset near a slot boundary left symbol 0 at index 13 and
       lost the slot's word.
     - Fixed. Both survive the hold and count only the samples read, and a
       symbol cut by the hold is not decided.
     - As release 1.2.
   * - E2
     - A symbol kept before a clock switch and processed after it set the
       channel estimate, and the next symbol paired across the two clocks.
     - Fixed. Such a symbol's half is stale and sets no estimate.
     - As release 1.2.
   * - E3
     - The frequency error took ``PREFIX`` at the phase pass, so a write
       after a symbol's decision changed its error.
     - Ruled. The interface document gave a ``PREFIX`` write window that
       software timed from the strobe.
     - Fixed. The symbol's latched prefix goes with its half to the
       frequency error.
   * - E4
     - The prefix end compared the count with ``PREFIX`` as it stood, so a
       lengthening write decided a symbol twice, and a shortening one never
       decided it.
     - Partly fixed. A flag cleared as the prefix end passed stopped the
       second decision, and the write window ruled out the shortening
       write.
     - Fixed. Each symbol compares its count with the value that it latched
       when its index settled, so it has one prefix end.

The targets of release 2.0 are these:

- every locked limit and goal in every mode and corner,
- setup in mode A at SS of at least +29.9 ps in sign-off, release 1.0's
  figure,
- hold at FF of at least +11.4 ps, with no hold buffer on an SRAM input and
  at most 1,733 hold buffers, counted by class,
- power in mode A at TT of at most 70.1 mW, with mode B stated,
- release 1.2's outline, pins and macro places (die 321.354 x 215.730 um).

Release 2.1 adds the level ``astoria_tae_u2``, the same RTL at two butterfly
units (see Units and Two-unit derivative). ``astoria_tae``
is unchanged, and its synthesized netlist is byte for byte release 2.0's. The
derivative has its own design file, outline, sign-off configuration and
build folder (``build/astoria_tae_u2``), and ``make LEVEL=astoria_tae_u2``
builds it. ``make signoff`` signs off both levels, and CI builds and checks
the derivative's layout beside ``astoria_tae``'s. Its hand-off views keep
the cell name ``astoria_tae`` in ``build/astoria_tae_u2/handoff``, so a top
level holds one level or the other (the integration notes, section Two-unit
derivative). The placement trial at SS and FF links the derivative's
netlist, abstract and Liberty views and passes.

Sign-off run s3 on layout run U5 of the derivative passed every check but
the record, which had no row for the level yet:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``astoria_tae_u2``
     - Target or limit
   * - setup in mode A at SS
     - +31.3 ps
     - at least +29.9 ps
   * - setup in mode B and shift at SS
     - +128.6 and +237.5 ps
     - no negative slack
   * - hold at FF
     - +13.7 ps
     - at least +11.4 ps
   * - power in mode A at TT
     - 71.79 mW
     - at most 90 mW
   * - power in mode B at TT
     - 57.20 mW (sign-off's power check alone)
     - stated
   * - static IR drop
     - 0.82%
     - at most 2%
   * - clock in mode A at SS: port and mux, tree, insertion
     - 103.5, 262.5 and 366.1 ps
     - 110, 270 and 380 ps
   * - skew, and clock at the early output registers
     - 21.8 and 264.7 ps
     - 60 and 290 ps
   * - hold buffers (SRAM inputs, scan shift, functional)
     - 1,057 (0, 524, 533)
     - about 1,972 to 2,020, release 2.0's 1,694 scaled by registers
   * - core cycles a reference symbol, and from the slot's last reference
       sample to the timing word
     - 34,100 and 34,116
     - 40,000 and 48,000
   * - line and branch coverage
     - 99.1% and 98.6%
     - 90%
   * - mutants caught, all modules and control logic
     - 26 of 30 and 16 of 20
     - 26 and 14

These are open in release 2.1:

- The butterfly units are not placed at the band's centre (see Two-unit
  derivative).
- The release runs of 2.1.
- The testbench took 39.2 s and 33.7 s in two runs, summed from their logs,
  45 s in sign-off run s1 on a loaded machine and 37.7 s in s3 beside
  another run, against an aim of 40 s: no safe margin.

Eight mutants survive at two units, six of them as at one unit, and
``tests/mutants/README.rst`` (section Two butterfly units) gives the reasons.
