Carillon-EXC specification
==========================

Carillon-EXC is a hybrid AM in-band on-channel exciter on one IHP SG13G2 die.
It takes coded bits and delayed analog audio from a host processor, builds one
OFDM symbol of 1,024 samples at four times the 46,511.6 Hz baseband rate every
675,000 cycles of the 116.28 MHz core clock, refines the symbol's peak-to-floor
envelope in a clip-and-project loop, and streams the result to the
transmitter's modulator as 12-bit magnitude and phase.

The die is flat, with one level (`carillon_exc`), 11 SRAM macros, about 31,000
standard cells and 56 pads. The port and register behaviour is specified in the
Carillon-EXC interface specification. This document gives the function, the
number formats, the memories, the schedule, clocks, resets, modes, the
floorplan and the main sizes.

Overview
--------

Coded bits and audio enter on the west edge through the host port and a
clock-crossing FIFO. The frame buffer stores one 256-symbol frame of coded
bits, interleaved in place, and a ring of three audio slots. At each symbol
strobe the mapper reads one symbol of coded bits, places the constellation
points into four transform banks, and writes the reference points into the
idle symbol buffer. The loop then runs in the transform banks for up to 32
iterations. The finished composite is copied into the idle symbol buffer and
streamed at the next strobe.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
     - Clock branch
   * - `host_rx`
     - samples the host port, writes nibbles with their frame-start flag into the FIFO
     - `host_clk`
   * - `host_fifo`
     - 16-entry Gray-pointer FIFO from `host_clk` to `clk`, drives `host_ready`
     - both
   * - `frame_buffer`
     - five 512x64 SRAMs: coded bits of one frame, interleaved in place, and the audio ring; serves the mapper, envelope and output unit
     - trunk, frame read
   * - `mapper`
     - maps QPSK, 16-QAM and 64-QAM points, writes reference points
     - transform
   * - `xform_engine`
     - pass sequencer, four 256x32 two-port banks, bank addressing, crossbar, twiddle ROM, `BUTTERFLY_UNITS` copies of `butterfly`
     - transform
   * - `butterfly`
     - radix-2 butterfly on four 16x16 multipliers of two pipeline stages each
     - transform
   * - `envelope`
     - host waveform, envelope clip with the gain table, copy-out of the composite
     - transform
   * - `projection`
     - mask, quadrature pairs and constellation pull
     - transform
   * - `symbol_buffer`
     - two 512x64 SRAMs in ping-pong
     - output
   * - `output_unit`
     - cyclic extension, window, host, CORDIC, DDR transmitter interface, `tx_clk` divider
     - output
   * - `spi_slave`, `regfile`
     - SPI shift register, register file and shadow registers
     - `spi_sck`, trunk
   * - `symbol_timer`
     - 675,000-cycle symbol strobe, `pps` phase and check, run and standby control
     - trunk
   * - `mbist_ctrl`, `mbist_collar`
     - March test of the eleven macros over their BIST pins
     - BIST
   * - `clock_reset`
     - clock muxes, branch clock gates, reset synchronizers, region release stages, soft reset sequence
     - trunk

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a
wrapper: `sram_1p_512x64`, `sram_2p_256x32`, `clock_gate`, `clock_mux`,
`sync_2ff` and `reset_sync`. The core is `carillon_core`. Its parameter
`BUTTERFLY_UNITS` is 1, chosen from the first synthesis (section Sizes).

Subcarriers
-----------

The transform has 1,024 bins at 181.7 Hz spacing. Bin index `k` runs from
-512 to 511, and bin `-k` is bin `1024 - k`. The carrier is bin 0 and belongs
to the analog host, which the digital part never contains.

.. list-table:: Subcarrier map
   :header-rows: 1

   * - Bins
     - Use
     - Modulation
     - Coded bits
   * - 0
     - carrier (host only)
     - none
     - 0
   * - 1 and -1
     - reference pair
     - fixed point (1024, 0), complement (-1024, 0)
     - 0
   * - 2 to 27 and -2 to -27
     - tertiary, complementary pairs
     - QPSK on the upper bin
     - 52
   * - 28 to 55 and -28 to -55
     - secondary
     - 16-QAM
     - 224
   * - 56 to 80 and -56 to -80
     - primary
     - 64-QAM
     - 300
   * - 81 to 511, -81 to -512
     - outside the emission mask
     - zero
     - 0

A symbol carries exactly 576 coded bits. In a complementary pair the lower
bin is the negated conjugate of the upper one, so the pair's sum is in
quadrature with the carrier: for an upper point `(a, b)` the lower point is
`(-a, b)`.

Number formats
--------------

Complex samples and bins are 16-bit two's complement I and Q, stored as a
32-bit word with I in the upper half. In a 64-bit SRAM word the even sample
is in bits 63:32 and the odd one in bits 31:0. Every sum is formed at full
width and then saturated to 16 bits (`sat16`). A right shift by `s` with
rounding adds `2^(s-1)` and then shifts arithmetically, which rounds halves
upward. No other rounding is used.

Constellations
--------------

Bits are taken from the symbol's 576 coded bits in the order of the
subcarrier map (section Coded bit order). Each axis is Gray coded.

.. list-table:: Levels per axis
   :header-rows: 1

   * - Modulation
     - Bits per axis, first bit first
     - Level
     - Unit
   * - QPSK
     - 0, 1
     - +1, -1
     - 1024
   * - 16-QAM
     - 00, 01, 11, 10
     - -3, -1, +1, +3
     - 512
   * - 64-QAM
     - 000, 001, 011, 010, 110, 111, 101, 100
     - -7, -5, -3, -1, +1, +3, +5, +7
     - 256

The first half of a point's bits gives I and the second half gives Q. The
largest value is 1,792 (64-QAM), 1,536 (16-QAM) and 1,024 (QPSK).

Coded bit order
~~~~~~~~~~~~~~~

Bit `b` of a symbol (0 to 575) is bit `63 - (b mod 64)` of the symbol's word
`b / 64` (nine words a symbol). The bits are consumed in this order:

1. `k` = 2 to 27: two bits, the QPSK point of bin `k`. Bin `-k` is its complement.
2. `k` = 28 to 55: four bits for bin `k`, then four bits for bin `-k`.
3. `k` = 56 to 80: six bits for bin `k`, then six bits for bin `-k`.

Reference points
~~~~~~~~~~~~~~~~

The mapper writes the point of every bin from 1 to 80 and -1 to -80 into the
idle symbol buffer, at word `k` (1 to 80): bits 63:48 hold I of bin `k`, 47:32
Q of bin `k`, 31:16 I of bin `-k` and 15:0 Q of bin `-k`. Word 0 is not
written. The projection reads them back every iteration.

Transform banks
---------------

The 1,024 bins or samples of the symbol lie in four 256x32 two-port banks. Word
address `a` (10 bits) lies in bank `{^a[9,7,5,3,1], ^a[8,6,4,2,0]}` at row
`a[9:2]`. Port A of every bank reads and port B writes. A bin `k` is held at
address `bitrev10(k mod 1024)` and a time sample `n` at address `n`.

The macro has no collision logic, so no pass reads and writes one address in
the same cycle, and every pass waits for the butterfly pipeline to drain before
the next pass reads what the last one wrote. No port of a bank sees two
accesses in one cycle. A bank's read port is enabled only in a cycle that
requests lane data from that bank, and its write port only in a cycle that
writes lane data to it.

Transforms
----------

Both transforms are radix-2 with ten stages of 512 butterflies. The inverse
transform is decimation in time (bit-reversed input, natural output) and the
forward transform is decimation in frequency (natural input, bit-reversed
output), so no reorder pass is needed. Stages 0, 2, 4, 6 and 8 of each
transform halve their outputs. The inverse therefore has a gain of 1/32 on the
unnormalized inverse DFT, and a forward transform after it restores the
original scale.

Twiddle table
~~~~~~~~~~~~~

The ROM holds `C[m] = floor(32767 cos(pi m / 512) + 0.5)` for `m` = 0 to 256.
For an exponent `e` (0 to 511) the cosine and sine of `2 pi e / 1024` are
`(C[e], C[256 - e])` for `e` < 256 and `(-C[512 - e], C[e - 256])` for `e` >= 256.
The forward twiddle is `(cos, -sin)` and the inverse twiddle `(cos, sin)`, both
in Q1.15.

Complex product
~~~~~~~~~~~~~~~

`round15(q w)` forms the real part `qr wr - qi wi` and the imaginary part
`qr wi + qi wr` exactly from the four 16x16 products, then shifts each right by
15 with rounding. The four products are independent, so the butterfly uses four
multipliers.

Inverse butterfly
~~~~~~~~~~~~~~~~~

At stage `s` (0 to 9) the butterfly pairs the address `a` that has bit `s`
clear with `a + 2^s`. With `j = a mod 2^s` the twiddle exponent is
`e = j 2^(9-s)`. With `p = A[a]` and `q = A[a + 2^s]`:

* `t = round15(q w)`, with the inverse twiddle
* `u = p + t` and `v = p - t`, each at full width
* on a halving stage, `u` and `v` are shifted right by 1 with rounding
* `A[a] = sat16(u)` and `A[a + 2^s] = sat16(v)`

Forward butterfly
~~~~~~~~~~~~~~~~~

At stage `s` the butterfly pairs `a`, with bit `9 - s` clear, with
`a + 2^(9-s)`. With `j = a mod 2^(9-s)` the exponent is `e = j 2^s`. With
`p = A[a]` and `q = A[a + 2^(9-s)]`:

* `u = p + q` and `v = p - q`, at full width
* on a halving stage, `u` and `v` are shifted right by 1 with rounding
* `A[a] = sat16(u)`
* `A[a + 2^(9-s)] = sat16(round15(sat16(v) w))`, with the forward twiddle

Each butterfly unit takes one butterfly a cycle. With two units, the two
butterflies of a cycle differ in a second address bit `t` of the other parity
than the stage bit, so the four words lie in four different banks.

Host waveform
-------------

The analog host is the carrier plus the audio, real and in phase with the
carrier. A symbol's audio is 270 signed 16-bit samples at the baseband rate,
one for every fourth output position. Output position `p` (0 to 1,079) of a
symbol has the host value

`host(p) = sat16(CARRIER + a[m] + (((a[m+1] - a[m]) f) >>> 2))`

with `m = p >> 2`, `f = p & 3`, `a` the symbol's audio, `a[270]` taken as
`a[269]`, `>>>` an arithmetic shift without rounding and `CARRIER` the shadowed
carrier level. Stored sample `n` (0 to 1,023) of a composite is output position
`n + 56`, so the loop's host waveform is `h[n] = host(n + 56)`, made from audio
samples 14 to 269.

Envelope clip
-------------

The envelope pass takes the time samples `x[n]` of the inverse transform, two
a cycle, and writes the clipped digital part back in place:

1. `zr = sat16(xr + h[n])`, `zi = xi`
2. `e2 = zr^2 + zi^2`, unsigned 32 bits
3. the gain `g` (unsigned Q3.12) is `gain(PEAK_SQ, e2)` if `e2 > PEAK_SQ`,
   else `gain(FLOOR_SQ, e2)` if `e2 < FLOOR_SQ`, else 4096
4. `xr' = sat16(((g zr + 2048) >>> 12) - h[n])`, `xi' = sat16((g zi + 2048) >>> 12)`

A sample inside the limits is returned unchanged. The squares use two of the
butterfly's multipliers and the gain products the other two.

Stored samples 968 to 1,023 are sent twice, at output positions 1,024 to
1,079 with their own host and at positions 0 to 55 (the cyclic extension) with
the host of those positions. After all 1,024 samples have been clipped, the
pass therefore reads samples 968 to 1,023 again and clips each one a second
time, by steps 1 to 4 with `host(n - 968)` in place of `h[n]`. The second reads
start after the first clip has written sample 968, and the second clip's
results are written last. At the end of the pass the digital part therefore
meets the limits, within the accuracy of the gain table, with the host of
positions 0 to 55, while the same samples can leave them again with the host
of positions 1,024 to 1,079.

The window is taken as 1 in the second clip, as it is for positions 1,048 to
1,079 in the first. At positions 0 to 31 the sent digital part is the clipped
one scaled by `w(p)`, which keeps it below the peak when the host is, but can
take it below the floor where the digital part points toward the origin and is
larger than the host.

A testbench case with two host levels shows the second clip. Scenario
`levels` (Carillon-EXC test vectors, section Scenarios) sends symbol 0 of
frame 0 at one iteration with audio samples 0 to 134 at -5,000 and 135 to 269
at 4,000, so the host is 3,000 at positions 0 to 55 and 12,000 at positions
1,024 to 1,079, with the floor at 2,700. The first iteration clips 112 samples
below the floor in the first clip and 12 more in the second. Every sample sent
must match the scenario's transmitter file. A design that clips samples 968
to 1,023 only against the host of positions 1,024 to 1,079 differs from it in
270 of the 1,080 samples, 37 of them at positions 0 to 55.

Gain table
~~~~~~~~~~

The gain comes from two tables indexed by the squared envelope's logarithm:

* `LOG[f] = floor(64 log2(1 + f/64) + 0.5)` for `f` = 0 to 63
* `EXP[r] = floor(4096 2^(r/128) + 0.5)` for `r` = 0 to 127

For `v` > 0 with leading one at bit `p`, the six bits below it (zero-padded
when `p` < 6) form `f`, and `L(v) = 64 p + LOG[f]`. `L(0)` is 0.
`gain(T, e)` takes `d = L(T) - L(e)`, `q = d >>> 7` and `r = d & 127`. The gain is
`EXP[r] << q` for `q` >= 0 and `EXP[r] >> -q`, truncated, otherwise, limited to
32,767.

Projection
----------

After the forward transform the bins are in bit-reversed order. The projection
takes the bins as pairs `(k, -k)` for `k` = 0 to 512 and writes:

* `k` = 0 and 512: zero
* `k` = 81 to 511: zero in both bins
* `k` = 1: the reference pair from the reference points
* `k` = 2 to 27: the pair is restored first, `Ur' = (Ur - Lr) >> 1` and
  `Ui' = (Ui + Li) >> 1` with rounding and `sat16`. The upper bin is then
  pulled toward its reference point, and the lower bin is written as the
  negated conjugate of the result (with `sat16` on the negation).
* `k` = 28 to 80: both bins are pulled toward their reference points

The pull acts on each component with the shadowed `PULL_SHIFT` (`s`, 0 to 15):
`x' = x` for `s` = 0, otherwise `x' = sat16(r + ((x - r) >> s))` with rounding.

Two bins of a pair can lie in the same bank (bins 2 and -2 are at addresses 256
and 511, both in bank 1), so the projection takes one bin a cycle, the upper
bin of a pair and then the lower one, and never reads both members in one
cycle.

The banks are never cleared. The map and the projection write only bins 1 to
80 and -1 to -80, and the first stage of every inverse transform reads bin 0
and bins 81 to 943 as zero. The result is the same as writing zeros into
those bins.

Loop
----

For each symbol, with `N` the shadowed `ITERATIONS` limited to 32:

1. map: write the mapped bins and the reference points
2. `N` times: inverse transform, envelope pass, forward transform, projection
3. inverse transform, then copy-out

The copy-out writes `z[n] = (sat16(xr + h[n]), xi)` for `n` = 0 to 1,023 into
the idle symbol buffer, two samples a word, at word `n >> 1`. It runs on the
envelope pass's datapath with the clip turned off.

A loop start while the previous loop is still running abandons that loop at
once: no further request of it reaches the banks, the frame buffer or the
idle symbol buffer, and it never completes its composite. The new symbol is
mapped from the next cycle. At 32 iterations a loop ends long before the next
strobe, so this happens only after a phase change of the timer.

Loop effect
~~~~~~~~~~~

The table gives the effect of the loop on the four `workload` symbols
(Carillon-EXC test vectors, section Scenarios) as they are sent, all 1,080
positions of each symbol included, as printed by `model/loop_effect.py`. The
power ratio is the largest sample power over the mean power.

.. list-table:: Sent workload symbols against the iteration count
   :header-rows: 1

   * - Iterations
     - Peak-to-average power, worst symbol
     - Peak-to-average power, four symbols
     - Below the floor
     - Above the peak
     - Outside the limits at positions 0 to 55
   * - 0
     - 5.25 dB
     - 4.67 dB
     - 10.9%
     - 8.4%
     - 16.1%
   * - 1
     - 5.12 dB
     - 4.54 dB
     - 11.1%
     - 8.7%
     - 15.6%
   * - 8
     - 5.11 dB
     - 4.54 dB
     - 11.1%
     - 8.7%
     - 15.6%
   * - 32
     - 5.11 dB
     - 4.53 dB
     - 11.1%
     - 8.7%
     - 15.6%

With the workload's constants the loop has almost no effect. The power ratio
falls by 0.14 dB, almost all of it in the first iteration, and the share of
samples outside the limits does not fall at all. The stored composite of
symbol 0 alone, without the window and the cyclic extension, goes from 3.77 dB
to 3.71 dB (printed by `model/check_model.py`). Two causes are seen in the
model. The host alone is below the floor in 11.3% of the positions and above
the peak in 7.4% (carrier 8,000 with audio of up to about 6,300 and noise), so
most samples outside the limits are set by the host. The projection then
returns three quarters of every data bin's change at a `PULL_SHIFT` of 2 and
zeroes what the clip puts outside bins -80 to 80. With `PULL_SHIFT` at 0
(`model/loop_effect.py --pull-shift 0`) the same 32 iterations give 4.14 dB
and 4.8% below the floor, but 9.1% above the peak. A loop with a real effect needs limits that the host alone meets, and a
projection that keeps more of the clip's change in the data bins, for example
one that lets a point move only away from its decision boundaries.

Output samples
--------------

The output unit produces 1,080 samples a symbol, one every 625 cycles, for
positions `p` = 0 to 1,079. Position `p` >= 56 reads stored sample
`n = p - 56`, whose host position is `p`; position `p` < 56 reads stored
sample `n = p + 968`, whose host position is `p + 1024` (the cyclic
extension). With `(zr, zi)` the stored sample and `ps` its host position:

* `dr = zr - host(ps)`, `di = zi` (the digital part, at full width)
* `dr` and `di` are multiplied by the window `w(p)` and shifted right by 15
  with rounding, unless `w(p)` is 1
* `yr = sat16(dr + host(p))`, `yi = sat16(di)`

The window is `W[i] = floor(32768 sin^2(pi (i + 0.5) / 64) + 0.5)` for
`i` = 0 to 31. `w(p)` is `W[p]` for `p` < 32, `W[1079 - p]` for `p` >= 1048 and
1 elsewhere. The output needs audio samples 0 to 14 and 256 to 269 of the
symbol being sent. For a symbol sent without a composite (section Symbol buffer),
`y = (host(p), 0)`.

Polar conversion
~~~~~~~~~~~~~~~~

An iterative CORDIC in vectoring mode converts `y` to magnitude and phase.
With `x = yr`, `y = yi` sign-extended to 20 bits and the angle `t` = 0 (16 bits,
modulo 65,536): if `x` < 0, both are negated and `t` = 32,768. Then for `i` = 0
to 13, if `y` >= 0: `x += y >>> i`, `y -= x >>> i` (old `x`), `t += ATAN[i]`,
otherwise the opposite signs, with `ATAN[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)`.
The magnitude is `min(4095, (x 39797) >> 20)` and the phase
`((t + 8) >> 4) & 4095`, where phase 0 is the carrier's phase and one unit is
2 pi / 4096.

Frame buffer
------------

The five 512x64 macros form 2,560 words at physical address `P` (macro
`P / 512`, row `P mod 512`). Words 0 to 2,303 hold one frame of coded bits,
nine words a symbol. Words 2,304 to 2,507 hold the audio ring of three 68-word
slots. An audio slot holds the 270 samples of one symbol, four a word, sample
`4w + i` of the slot in bits `63 - 16i` down to `48 - 16i` of word `w`.

Interleaver
~~~~~~~~~~~

The frame is interleaved in place by word. The permutation of the 2,304 word
positions is `Q(t) = (1033 t + 577) mod 2304`. Counting frames from the last
frame alignment, logical word `i` of frame `f` (block `i / 9`, word `i mod 9`)
is written at `Q^f(i)`, and the mapper reads symbol `s` of frame `f` from
`Q^(f+1)(9s + u)`, `u` = 0 to 8. Bit `i` of frame `f + 1` therefore lands in
the location that frame `f` reads at position `i`, and block `s` of frame
`f + 1` is written into the nine words that symbol `s` of frame `f` frees.
`Q^f` is affine, `Q^f(t) = (alpha_f t + beta_f) mod 2304` with
`alpha_0 = 1`, `beta_0 = 0`, `alpha_(f+1) = 1033 alpha_f mod 2304` and
`beta_(f+1) = (1033 beta_f + 577) mod 2304`, so the addresses of a block
follow from a base and a fixed step.

Frame position
~~~~~~~~~~~~~~

The host sends one coded block a symbol period, in frame order. A frame-start
block (section Host blocks in the interface specification) aligns the frame:

* After reset, and after a soft reset or BIST, the frame buffer is not aligned
  and drops every coded block that is not a frame-start block.
* A frame-start block accepted while the output is stopped aligns the frame:
  it becomes block 0 of frame 0, and every block of frame 0 is free at once,
  so the host can send the first frame faster than one block a period.
* The frame is ready once the last block of frame 0 is complete. The frame
  position is the symbol that the next strobe maps. It is 0 when the frame
  becomes ready, and every strobe after that takes symbol `s` at the position
  and advances it, modulo 256. Before the frame is ready the position stays at
  0 and no loop starts.
* A frame-start block at block index 0 of an aligned frame is the ordinary
  block 0, so a host may mark every frame. At any other index it raises
  `FRAME_SLIP`. While the output is stopped it then realigns the frame, and
  while the output runs it is stored as the next block in sequence and the
  position is kept. For this rule the output is stopped when neither the
  transform nor the output branch is active, so no realignment happens while
  the first loop is mapping.

Storage release
~~~~~~~~~~~~~~~

All 256 blocks of frame 0 are free at alignment. For later frames the nine
words of block `s` of frame `f + 1` are free once symbol `s` of frame `f` has
been taken: after the mapper's last read of that symbol, or at the symbol's
strobe when no loop starts (standby). A coded block is accepted only into free
storage, so an early block waits in the FIFO and `host_ready` falls for at most
one symbol. Block `s` of frame `f + 1` must be complete by the next strobe
after its storage is freed, because symbol 0 of frame `f + 1` can need bits of
any block. A block that is incomplete at that strobe raises `BLOCK_LATE`, and
it is still written where it belongs when it arrives.

Audio ring
~~~~~~~~~~

The three slots serve the symbol being sent, the symbol in the loop and the
symbol arriving. Audio for the symbol sent at strobe `k + 2` arrives between
strobes `k` and `k + 1` and is written into the arriving slot. At every strobe
the slots rotate: the loop slot becomes the sending slot, the arriving slot
the loop slot, and the old sending slot the new arriving slot. An audio block
is written into the slot that was arriving when its type nibble was accepted.
A second audio block in the same period waits until the next strobe. If a loop
starts with an incomplete loop slot, `AUDIO_LATE` is raised and the loop uses
the slot's contents as they are.

Symbol buffer
-------------

Two 512x64 macros in ping-pong. At strobe `k` the buffer filled during the
last period starts streaming. The other one has just finished streaming and is
idle during the loop of the next symbol: the mapper writes the reference points
into words 1 to 80, and the copy-out then writes the composite into words 0 to
511. A buffer is marked complete by the copy-out's last write and cleared when
its streaming starts. If the buffer is not complete at the strobe that would
stream it, the output sends the host alone for that symbol and raises
`COMPOSITE_LATE`.

Schedule
--------

.. list-table:: Cycles of the loop's steps, measured in its unit simulation before the second clip
   :header-rows: 1

   * - Step
     - One butterfly unit
     - Two butterfly units
   * - map, one bin a cycle
     - 169
     - 169
   * - inverse transform, 10 stages and a drain each
     - 5,210
     - 2,650
   * - envelope pass
     - 1,046
     - 534
   * - forward transform
     - 5,210
     - 2,650
   * - projection, one bin a cycle
     - 172
     - 172
   * - copy-out
     - 1,035
     - 523

The second clip of samples 968 to 1,023 lengthens the envelope pass, because
its reads start eight cycles after the last read of the main sweep (three for
the host waveform to finish and five to restart it) and take 56 samples. The
testbench measures the whole loop of the RTL in its `workload` run
(`FIGURE iteration_cycles`, and `FIGURE symbol_cycles` from the strobe that
starts the loop to the last write of the composite):

.. list-table:: Cycles of the RTL at 32 iterations, `workload` run
   :header-rows: 1

   * - Figure
     - One butterfly unit
     - Two butterfly units
   * - one iteration
     - 11,711
     - 6,054
   * - symbol
     - 381,125
     - 196,939

The one-unit figures come from the bench run of sign-off at commit 920aac0,
and the two-unit figures from the same run with `BUTTERFLY_UNITS` set to 2 in
`carillon_exc`, built apart. With two units one iteration stays within the
plan's 7,000 cycles. With either, a symbol stays within 675,000 cycles, which
is the specification's goal `bench_symbol_cycles`.

Symbol timing
-------------

The symbol timer counts 0 to 674,999 and gives the strobe in the cycle where
the count is 0. A symbol is 1,080 output samples of 625 cycles, and the core
clock is 2,500 times the 46,511.6 Hz baseband rate, so one second is
116,279,000 cycles, which is 172 symbols and 179,000 cycles. A symbol boundary
does not follow every `pps`, and the timer therefore runs free and takes its
phase from `pps` only on request:

* Setting `PPS_SYNC` arms the timer. The next rising edge of `pps` seen while
  the output is stopped loads the count with `PPS_PHASE` and clears the arm.
  An edge seen while the output runs leaves the timer armed.
* After the first phase is taken, every later `pps` edge that loads no phase
  is checked. The advance of the count since the last edge, modulo 675,000,
  must lie inside the window of the table below, or `PPS_ERROR` is raised. The
  next check counts from the new edge, whether it passed or not. An edge that
  loads a phase is not checked, and the next check counts from it.
* Standby does not retake the phase, so the frame position stays current
  through a standby of any length.
* The check counts from the loaded phase as if the count had been
  `PPS_PHASE - 1` at the edge, so a `pps` exactly one second after the load
  passes.

`pps` is synchronized by `sync_2ff`, and the edge is dated at the synchronizer's
output, so the count that is loaded or checked lags the pin by two to three
cycles. A count of `PPS_PHASE` is reached three cycles after the `pps` edge is
sampled.

.. list-table:: Check of the advance at each `pps` edge
   :header-rows: 1

   * - Quantity
     - Cycles
   * - one second, 2,500 times 46,511.6 Hz
     - 116,279,000
   * - nominal advance, modulo 675,000
     - 179,000
   * - clock frequency allowance (8.6 ppm)
     - 1,000 either side
   * - fractional cycle and synchronizer
     - 2 either side
   * - accepted advance
     - 177,998 to 180,002

The specification assumes that `clk` comes from a reference locked to the
station's GPS receiver, which also gives `pps`. A locked clock's own error is
far below 1 ppm, so the allowance is set instead by the two figures that the
requirements give for the core clock, 116.28 MHz and 2,500 times 46,511.6 Hz.
They differ by 1,000 cycles a second, and the same is allowed below the
nominal second. A clock built to either figure passes, and so does one at the
8.6 ns period (116,279,070 cycles a second). Jitter of `pps` at the pin is
taken from the same allowance. The 2 cycles cover the count of a second, which
is the whole number just below or above its fractional number of cycles, and
the dating of each edge, which is one cycle late when the edge arrives close
to a sampling edge of the synchronizer.

With both edges sampled cleanly, as the testbench places them (Carillon-EXC
verification, section Symbol timing reference), the advance is the number of
`clk` cycles between the rising edges that sample the two `pps` edges, modulo
675,000. An edge that follows the last one by 179,000, 177,998 or 180,002
cycles therefore passes, and one that follows it by 177,997 or 180,003 cycles
raises `PPS_ERROR`. A simulation need not run a whole second, because an
interval of 179,000 cycles gives the same advance as one of 116,279,000.

The check finds a lost, extra or displaced edge and a clock that is more than
8.6 ppm off. A clock that is off by less passes every check, while the symbol
phase drifts against `pps` by up to 1,000 cycles a second. Only a new
phase, taken while the output is stopped, removes such a drift.

Run and standby
---------------

`RUN` in `CONTROL` is taken at strobes only, as it stood one cycle before the
strobe. A loop abandoned by a new loop start (section Loop) before the mapper
has read its last word frees its symbol's storage at that strobe.

* Standby (after reset, and while `RUN` is 0): no loop starts, the output is
  parked with `tx_clk` and `tx_strobe` low and `tx_data` at zero, and the
  transform and output branch clocks are stopped at their gates. The frame
  buffer keeps taking coded bits and audio and frees one symbol of storage and
  one audio slot at each strobe, so the host port does not stall.
* Start: at the first strobe with `RUN` set and the frame ready, the transform
  and output branches leave reset and the loop of the symbol at the frame
  position starts. The output stays parked until the next strobe, when it
  streams that symbol. The timer can still take a `pps` phase between these
  two strobes, because the output is stopped.
* Running: every strobe starts a loop and streams the last composite.
* Stop: at the first strobe with `RUN` clear, no loop starts. The composite
  of a loop still running at the stop strobe is never sent. The output presents the last sample of the previous symbol in the first
  sample slot, then parks `tx_clk` and `tx_strobe` low and `tx_data` at zero,
  and only then is the output branch clock gated and the branches held in
  reset.

Standby is the hot-standby state of a main and alternate exciter pair. Its
standard-cell power must stay below 15% of full load, which the branch gates
near the clock root and the load enables of the frame read-data registers
provide (section Clocks).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - `clk`
     - pad `clk`, south
     - 8.6 ns (func, bist), 40 ns (shift)
     - 2,500 times the baseband sample rate
   * - `host_clk`
     - pad `host_clk`, west
     - 40 ns
     - asynchronous to `clk`, replaced by `clk` in test mode
   * - `spi_sck`
     - pad `spi_sck`, north
     - 50 ns
     - asynchronous, replaced by `clk` in test mode
   * - `tx_clk`
     - divider in the output unit, pad `tx_clk`, east
     - 34.4 ns
     - generated clock on the output port, `clk` divided by 4

The root of `clk` is at the south centre of the core. The transform, output,
BIST and frame read branch gates (`clock_gate` around `sg13g2_slgcp_1`, test
enable on `scan_en`) sit within 100 um of the root buffer. The host FIFO read
side, register file, symbol timer, reset logic and the storage side of the
frame buffer (parser, writer, free count, audio ring, access register and the
macro clocks) stay on the ungated trunk, because they work in standby. The
spare-cell flops hang on the transform branch, so that they are timed with the
design and stop in standby.

The tree divides the registers of the trunk, of each branch and of each
synthesis clock gate by region (between the macro rows' midlines, west and
east of the die's centre line), and each region gets a buffer of its own, so
that no leaf net crosses a macro row. The branches are balanced to the trunk
by delay cells ahead of each branch gate's clock pin: the registers behind the
gate see the same delay as with the cells behind it, and the gate's enable,
which leaf registers launch, has the time that the delay puts between the
root and the gate.

The frame read branch clocks the read side of the frame buffer: the mapper's
read address, the copy of the output unit's request and the read pipeline
from the macro read-data registers to the output register. No read is made in
standby, because the mapper, envelope and output unit are held in reset. The
gate's enable is a register in `clock_reset`. It is set while `RUN` is set or
the timer is out of standby, so the branch runs from the strobe that leaves
standby. It is cleared eight cycles after the timer has entered standby with
`RUN` clear (or after reset). By then the loop has finished or been reset, the
output unit is parked and in reset, and the last read has left the four-stage
read pipeline.

The read-data register of each frame macro loads only in the cycle after a
functional read of that macro, and in every cycle of a BIST run. The macro
output changes only on a read, so the register holds the value that it would
hold if it loaded at every edge. The load enable is itself a register beside
the macro, and synthesis turns it into a clock gate, so nothing is added in
front of the register.

Each macro's clock pins (`A_CLK` and `A_BIST_CLK`, and `B_CLK` and
`B_BIST_CLK` on the banks) share one net from the trunk of the macro's branch,
so the BIST read is timed from the pin that launches it. The macro clock
arrives 0.3 to 0.5 ns before the registers around the macro, which shortens
the read path and eases the SRAM input hold. The tree takes each macro clock
net from above the buffer of the region that the macro lies in, through a
buffer beside the macro's pins, so that it does not pass the region's own
balancing delay and leaf levels, and a delay chain at the pins brings it to
0.4 ns before the registers within 150 um. Registers with enables get clock
gates from synthesis, also `sg13g2_slgcp_1` with the test enable on `scan_en`.

The offsets are set on placement and global-route estimates, and the routed
wires move them. The post-route repair therefore lends time on the extracted
wires where a read path or a clock gate's enable still misses setup by less
than a margin of 0.15 ns at the slow corner: a leaf clock net of read-data
registers gets delay cells ahead of those registers, and, after the round's
setup repair, a synthesis clock gate gets delay cells ahead of its clock pin.
Each loan is no larger than the least setup slack, less the margin, of the
paths that the delayed registers and macros launch; a gate's loan is also no
larger than its enable's hold slack, less the margin, and at most 1 ns a
round. Each loan also keeps the delayed registers within the port skew
limits of `clk` at the slow corner, less the same margin: 1.2 ns after the
mean arrival of the registers that only `clk` reaches, since in shift every
scan register is a port register, and 0.5 ns for the registers behind
`tx_data` and `tx_strobe`. Those port registers are brought to the mean when
the tree and the loans leave them earlier than 0.35 ns before it, by delay
cells ahead of a buffer at each register's clock pin. The hold repair that
follows in the same round covers the paths into the delayed registers. The
branch gates at the root are not delayed. A delayed gate's clock pin is driven
by a buffer, with the delay cells ahead of it, since a delay cell's slow edge
at the gate lengthens the enable's setup time.

Transmitter interface
~~~~~~~~~~~~~~~~~~~~~

`tx_clk` is the output of a register toggled every second cycle of `clk`. The
magnitude is launched by `clk` one cycle before each rising edge of `tx_clk`
and the phase one cycle before each falling edge, which puts each launch
midway between two edges and leaves 8.6 ns for the pads and the receiver's
7 ns. Sample `p` of a symbol is computed during sample slot `p` (625 cycles
from the strobe) and presented from the first rising edge of `tx_clk` in slot
`p + 1`, with `tx_strobe` high for that one `tx_clk` period. A slot holds 156 or
157 periods of `tx_clk`, and every period repeats the current sample. The last
sample of a symbol is presented in slot 0 of the next.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - What is timed
   * - func
     - 0
     - 0
     - all functional paths and ports
   * - shift
     - 1
     - free
     - the four scan chains at 25 MHz, and the capture paths with every domain on `clk`
   * - bist
     - 0
     - 0
     - as func, with the BIST branch running, so the collars' paths to the macro BIST pins are timed at 8.6 ns

In test mode every asynchronous reset comes from `rst_n` alone, bypassing
`reset_sync`, `spi_cs_n` and the soft reset, and `clk` replaces `host_clk` and
`spi_sck` in `clock_mux`. Four scan chains run from `scan_in[3:0]` to
`scan_out[3:0]`. No chain ends on the first stage of a synchronizer. The shift
mode leaves `scan_en` free, so that the capture cycle, in which registers of
all three functional domains run from `clk`, is timed for setup and hold
together with the shift paths.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - `rst_n`
     - pad, asserted asynchronously
     - everything except the SRAM contents
     - 100 ns, and it must cover two edges of `clk` and of `host_clk`
   * - soft reset
     - `CONTROL.SOFT_RESET`
     - the `clk` datapath and both sides of the host FIFO, not the register file, SPI or symbol timer
     - set by hardware to 16 cycles of `clk` after the `host_clk` side has entered reset
   * - SPI shift reset
     - `spi_cs_n` high
     - the SPI bit counter and shift register
     - 50 ns between frames

`rst_n` is released through `reset_sync` in `clk` and in `host_clk`, two edges
after it rises. The soft reset is asserted asynchronously into a `reset_sync`
on `host_clk` and into the `clk` datapath together. The `clk` side is released
only after the `host_clk` side has been released, so both FIFO pointers leave
reset cleared and no stale entry is replayed.

The `clk` datapath reset (`rst_datapath_n`, from its `reset_sync` at the clock
root) does not reach the datapath registers directly. It clears one release
stage per region asynchronously, and each stage loads 1 at the next edge of
`clk`. Every region is therefore released at the same edge, one cycle after
`rst_datapath_n`, and each release path stays within its region. The branch
resets are the stage of their region ANDed with the timer's `transform_active`
or `output_active`. In test mode every region reset is `rst_n`.

.. list-table:: Release stages
   :header-rows: 1

   * - Stage (in `clock_reset`)
     - Region
     - Registers released
   * - `north_release_q`
     - north band
     - frame buffer, collars of F0 to F3
   * - `centre_release_q`
     - centre
     - transform engine and the bank collars, envelope, projection (`rst_transform_n`)
   * - `south_release_q`
     - south band
     - `mbist_ctrl`, collars of F4, S0 and S1, symbol buffer and output unit (`rst_output_n`)
   * - `west_release_q`
     - west strip
     - host FIFO read side, mapper (`rst_mapper_n`)

.. list-table:: Release timing
   :header-rows: 1

   * - Event
     - Register file, symbol timer
     - `host_clk` side
     - `clk` datapath
   * - `rst_n` rises
     - second `clk` edge
     - second `host_clk` edge
     - third `clk` edge
   * - soft reset
     - not reset
     - second `host_clk` edge after the 16 cycles
     - sixth `clk` edge after the `host_clk` side's release

For a soft reset the six edges are the two of the synchronizer that returns the
`host_clk` side's release, one for the sequence register, two of the datapath
`reset_sync` and one of the release stage. While the logic behind the host
port is in reset, `host_ready` is low and no nibble is accepted. A soft reset
leaves the frame unaligned, the output parked and the loop stopped, as after
`rst_n`, but keeps the register file and the timer's phase.

`host_ready` first rises at the third rising edge of `host_clk` after the
`host_clk` side has left reset and the FIFO read side reports ready, whichever
comes later. The `host_clk` side leaves reset at
the second rising edge of `host_clk` after its source is released. The `clk`
datapath leaves reset at the third rising edge of `clk` after its source is
released (two edges of its `reset_sync` and one of the region stage), and the
FIFO read side reports ready at the next edge of `clk`.
After `rst_n` both sources are `rst_n` itself. In a soft reset `host_ready`
falls at the edge of `clk` that applies it, the `host_clk` side's source is
released at the 16th rising edge of `clk` after that, and the datapath's
source at the third rising edge of `clk` after the `host_clk` side has left
reset (two edges to synchronize that release and one to clear the hold).

.. list-table:: First rise of `host_ready` at 8.6 ns `clk` and 40 ns `host_clk`
   :header-rows: 1

   * - After
     - `host_ready` first rises at
   * - release of `rst_n`
     - the 5th rising edge of `host_clk` after the release
   * - soft reset
     - the 6th rising edge of `host_clk` after the 16th rising edge of `clk` that follows the fall of `host_ready`

These edges are exact in the RTL. In silicon each synchronizer can resolve
one edge later.

Memory BIST
-----------

`mbist_ctrl` runs March C- (`up(w0)`, `up(r0,w1)`, `up(r1,w0)`, `down(r0,w1)`,
`down(r1,w0)`, `up(r0)`) on all eleven macros at once, at speed, through their
BIST pins. It broadcasts each operation to the collars, which drive the BIST
pins, compare the registered read data and keep a sticky fail flag. The 256-word
banks ignore addresses 256 to 511, write through port B and read through port
A, and as in a pass no BIST cycle reads and writes one row of a bank. BIST starts on `BIST_START` only in standby and blocks functional access to
every macro while it runs. BIST leaves every macro at zero, the frame
unaligned and the audio ring empty.

Floorplan
---------

The die is square with a pad ring, seal ring and fill. The core is sized from
the first synthesis for 52% utilization (cells and macros over the core). No
macro is turned, so every macro's Metal4 supply stripes cross the horizontal
Metal5 straps. Every macro's pin edge faces the logic that uses it.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - centre
     - banks B0 and B1 in a row, pins down, B2 and B3 below them, flipped, pins up, and between them the band of butterflies, crossbar, twiddle ROM, envelope and projection
   * - north band
     - F0 and F1 along the core edge, pins down, F2 and F3 below them, flipped, pins up, facing a shared channel with the frame buffer controller; SPI and register file between F0 and F1
   * - south band
     - S0 and S1, pins down, and F4 below S0, flipped, pins up, facing a shared channel with the symbol buffer controller, with `output_unit` at its east end; clock root, branch gates, reset, test and BIST controller beside F4
   * - west strip
     - `host_rx` and the FIFO beside the host pads, the mapper at the band's west mouth
   * - east strip
     - copy-out at the band's east mouth, transmitter registers beside the east pads on the lower half of the east edge

The SRAMs block Metal1 to Metal4, so vertical wires (Metal2 and Metal4) pass a
macro row only beside it. The frame and symbol macros stand 80 um off the
core's west and east edges, so that every pin channel opens at both ends, and
banks B0 and B1 (and B2 and B3) stand 88 um apart, with no rows in the gap. The
outlets beside the edges and the strips between the bands carry soft placement
blockages, which keep logic out and let repair buffers in. With the macros on
the core edges, the north-west channel's one mouth carried 412 nets at global
route in the fourth pass. On the same netlist, tree method and holdbacks, the
outlets and the wider gap took the first global route's wire length from 5.29
to 5.04 m and its slow-corner setup from -6.94 to -3.52 ns (runs/index.rst,
trials fp_edge and fp_outlet).

Power enters through four VDD and four VSS pads, one of each per edge. Metal1
follows the rows, Metal5 straps run horizontally over cells and macros,
TopMetal1 vertically and TopMetal2 horizontally, and the core ring uses
TopMetal1 and TopMetal2. TopMetal2 lines wider than 5 um that run side by side
for over 50 um keep 5 um apart (TM2.bR). Each supply pad is joined to its own
ring line by a strap across the pad, on TopMetal2, or on TopMetal1 for VSS on
the north and south edges. A TopMetal1 or TopMetal2 area over 30 um wide needs
slits (Slt.c.TM1, Slt.c.TM2), which the flow does not draw, so each strap is
split into fingers 5 um apart, and no finger together with the lines of its
net that run along it is wider than 29.5 um. Signals route on Metal2 to Metal5.

Spare-cell groups (two NAND2, two NOR2, two inverters, a MUX2, a scan flop and
tie cells) are placed region by region, with a row along each macro pin
channel, so that every core site lies within 150 um of one.

Timing budgets
--------------

.. list-table:: Budgets at the slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - Path
     - Budget
   * - register to register
     - 8.6 ns less 0.25 ns uncertainty, 5% derate and skew, about 7.1 ns of logic
   * - 16x16 multiplier
     - two pipeline stages of about 4 ns
   * - two-port SRAM read to register
     - 5.3 ns clock-to-output, 2.8 ns left for wire and setup
   * - 512x64 SRAM read to register
     - 6.5 ns clock-to-output, 1.5 ns left, register within 150 um of the pins
   * - SRAM input hold
     - up to 1.05 ns (512x64 data), met by the macro clock offset and hold buffers
   * - transmitter output
     - 8.6 ns from launch to the next `tx_clk` edge, 7 ns taken by the receiver, so the skew between data pads and `tx_clk` must stay under about 1.3 ns
   * - host inputs
     - 2 ns min and 18 ns max against `host_clk` at its pad; `host_clk` insertion to the capture registers under about 1.5 ns
   * - `host_ready`
     - 0 ns min and 18 ns max against `host_clk`, chosen equal to the input budget
   * - SPI
     - 22 ns input and 20 ns output against `spi_sck`, mode 0, both launched and sampled on the rising edge

SRAM read data is registered beside the macro with no logic in front of the
register, and each collar's compare and fail flag are placed beside
those registers. `A_DLY` and `B_DLY` are tied to 1.

Sizes
-----

`BUTTERFLY_UNITS` was chosen from the first synthesis of the whole design,
which gave 41,511 standard cells (buffers and tie cells aside) with two units
and 28,770 with one (31,152 with tie cells). One unit comes nearest the
planned 31,000 cells, and its symbol at 32 iterations stays within the
675,000 cycles of a symbol period, although one iteration exceeds the 7,000
cycles that the plan allows for two units (section Schedule). Two units remain
a parameter setting, with the same RTL.

The core outline follows from 52% utilization at RTL freeze (cells and macros
over the core). The macros take 1.44 mm2 (seven 784.48 x 191.34 um and four
702.83 x 136.97 um) and the synthesized standard cells 0.46 mm2 before scan,
clock tree and repair, which add 15 to 20%. The pad ring adds 180 um of I/O
cells, a 70 um bond pad and 70 um to the seal ring on each side. The core and
die sizes that the floorplan uses, and the utilization measured on the placed
design, are recorded with the runs.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. At freeze
the synthesized netlist has 32,422 standard cells (30,034 without buffers and
tie cells) with 516,220 um2 of cell area, and the macros take 1,435,783 um2.
At 52% utilization these need a core of 3.754 mm2, 1,937.5 um square, and a
die of 2,663 um with the 362.9 um of pad ring, bond pads and seal ring on each
side. The floorplan uses a core of 1,944.0 x 1,942.9 um in a 2,670 um die,
51.7% at the floorplan, 53.9% after scan insertion and 55.6% after placement
repair. A later RTL change needs a reason from a report, a review or a failing
test, and its commit names it.
