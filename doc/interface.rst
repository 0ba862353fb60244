Carillon-EXC interface specification
====================================

This document gives what is seen at the ports and registers of
`carillon_exc`, fully enough to verify the exciter from outside. The function
behind the ports (mapping, loop, output samples) is given in the Carillon-EXC
specification.

Ports
-----

Every port goes through a pad cell of the kit. Outputs drive a 5 pF board
load, and inputs see a 1 ns transition.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Edge
     - Direction
     - Clock
     - Function
   * - `host_clk`
     - west
     - in
     - own
     - forwarded host clock, 25 MHz
   * - `host_data[3:0]`
     - west
     - in
     - `host_clk`
     - nibble
   * - `host_valid`
     - west
     - in
     - `host_clk`
     - nibble valid
   * - `host_sof`
     - west
     - in
     - `host_clk`
     - marks the type nibble of a block
   * - `host_ready`
     - west
     - out
     - `host_clk`
     - the exciter accepts a nibble at the next rising edge
   * - `spi_sck`
     - north
     - in
     - own
     - SPI clock, 20 MHz, mode 0
   * - `spi_cs_n`
     - north
     - in
     - `spi_sck`
     - SPI select, low during a frame
   * - `spi_mosi`
     - north
     - in
     - `spi_sck`
     - SPI data in
   * - `spi_miso`
     - north
     - out
     - `spi_sck`
     - SPI data out, 0 outside read data
   * - `pps`
     - north
     - in
     - none
     - one pulse a second, rising edge
   * - `alarm`
     - north
     - out
     - `clk`
     - high while any sticky bit of `STATUS` is set
   * - `tx_clk`
     - east
     - out
     - `clk` / 4
     - transmitter clock, 29.07 MHz
   * - `tx_data[11:0]`
     - east
     - out
     - `tx_clk`, both edges
     - magnitude at the rising edge, phase at the falling edge
   * - `tx_strobe`
     - east
     - out
     - `tx_clk`, rising edge
     - first period of a new sample
   * - `clk`
     - south
     - in
     - own
     - core clock, 116.28 MHz
   * - `rst_n`
     - south
     - in
     - none
     - reset, low active, asynchronous
   * - `test_mode`
     - south
     - in
     - static
     - 1 for scan
   * - `scan_en`
     - south
     - in
     - `clk`
     - 1 to shift the scan chains
   * - `scan_in[3:0]`
     - south
     - in
     - `clk`
     - scan chain inputs
   * - `scan_out[3:0]`
     - south
     - out
     - `clk`
     - scan chain outputs

The 16 supply pads are one `VDD`, `VSS`, `IOVDD` and `IOVSS` on each edge.

After `rst_n`, `host_ready`, `spi_miso`, `alarm`, `tx_clk`, `tx_data` and
`tx_strobe` are 0. `host_ready` rises once both sides of the host FIFO have
left reset, at the edges given after `rst_n` and after a soft reset in the
Carillon-EXC specification, section Resets.

Host port
---------

A nibble is transferred at a rising edge of `host_clk` at which `host_valid`
and `host_ready` are both high. `host_ready` is launched by `host_clk`, so the
host sees it one edge ahead. Inputs are valid from 18 ns after a rising edge
of `host_clk` to 2 ns after the next, at the pad (timing budgets in the
Carillon-EXC specification).

Host blocks
~~~~~~~~~~~

A block starts with a type nibble, marked by `host_sof`, and continues with
its data nibbles, in which `host_sof` is low. Gaps with `host_valid` low are
allowed anywhere.

.. list-table:: Block types
   :header-rows: 1

   * - Type
     - Block
     - Data nibbles
   * - 1
     - coded block, one symbol's 576 coded bits
     - 144
   * - 2
     - audio block, one symbol's 270 samples
     - 1,080
   * - 3
     - frame-start coded block, block 0 of a frame
     - 144

Data nibble `i` of a block goes to bits `63 - 4(i mod 16)` down to
`60 - 4(i mod 16)` of the block's word `i / 16`. An audio sample is four
nibbles, most significant first, and the unused lower half of an audio block's
last word is written as zero. A block of another type is dropped up to the
next `host_sof`. A `host_sof` inside a block ends that block. The ended block
is not counted, and the next block of its kind takes its place, although words
of it that were complete may already have been written. An ended frame-start
block still aligns the frame, and the next coded block of either type becomes
block 0.

Acceptance
~~~~~~~~~~

Blocks leave the FIFO only into free storage (storage release and audio ring
in the Carillon-EXC specification). When the storage for the next block is not
free, that block waits in the FIFO, the FIFO fills and `host_ready` falls. A
host that sends one coded block and one audio block a symbol period, each after
the strobe that frees its storage, is held off for at most one symbol. Coded
blocks are dropped without storage while the frame is not aligned, so the host
is not held off then.

Transmitter
-----------

`tx_clk` is `clk` divided by 4, launched from a register. The magnitude of the
current sample is valid at each rising edge of `tx_clk` and the phase at each
falling edge, with 7 ns of setup at the receiver and the rest of the 8.6 ns
launch window for hold. `tx_strobe` is high for exactly one `tx_clk` period, at
the rising edge at which a new sample's magnitude is first presented. Strobes
of consecutive samples are 156 or 157 periods apart, 625 cycles of `clk` on
average. A symbol sends 1,080 samples.

In standby `tx_clk`, `tx_strobe` and `tx_data` are 0. Streaming starts at the
second strobe after `RUN` is taken (run and standby in the Carillon-EXC
specification). `tx_clk` starts running at that strobe, with `tx_data` at 0
and `tx_strobe` low for the rest of sample slot 0, and sample 0 of the first
symbol is presented at the first rising edge of `tx_clk` in slot 1, between
625 and 633 cycles of `clk` after the strobe.

SPI
---

SPI runs in mode 0: the clock idles low, `spi_mosi` is sampled at rising edges
of `spi_sck`, and `spi_miso` is launched at rising edges and sampled by the
master at the next rising edge. A frame starts when `spi_cs_n` falls and has
48 rising edges, most significant bit first:

.. list-table:: SPI frame
   :header-rows: 1

   * - Rising edges
     - `spi_mosi`
     - `spi_miso`
   * - 1 to 8
     - command: bit 7 is 1 for a write, bits 6:0 the register address
     - 0
   * - 9 to 16
     - ignored
     - 0
   * - 17 to 48
     - write data, bit 31 first
     - the addressed register, bit 31 first (bit `48 - j` is launched at edge `j - 1` and sampled at edge `j`); a write frame returns the value before the write

A write is applied when the 48th edge has been received, 3 to 6 cycles of
`clk` after that edge, and the register holds the new value from the next
cycle on. A frame with fewer than 48 edges writes nothing, and edges after the
48th are ignored. Read data is taken from the register file once, between the
9th and the 16th edge. `spi_cs_n` must be high for at least 50 ns between
frames, which resets the bit counter.

Test mode
---------

With `test_mode` at 1, `clk` replaces `host_clk` and `spi_sck`, so the host
port and the SPI slave sample their inputs and launch their outputs at rising
edges of `clk`. Every asynchronous reset then comes from `rst_n` alone:
`spi_cs_n` high no longer clears the SPI bit counter and the soft reset has no
effect, so one SPI frame can follow each `rst_n`. Edges after the 48th are
still ignored. Test mode is meant for scan, with `test_mode` held for a whole
test. When `test_mode` falls while `rst_n` and `spi_cs_n` are high, the die
returns to functional operation without a reset. The register file keeps
what was written in test mode, and the next SPI frame is taken as in
functional operation. Nothing more is specified for test mode.

Registers
---------

Registers are 32 bits wide at 7-bit word addresses. Unused bits and addresses
read as 0, and writes to them are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - `ID`
     - read
     - 0x43455843
     - identification
   * - 0x01
     - `CONTROL`
     - read, write
     - 0
     - bit 0 `RUN`, bit 1 `SOFT_RESET` (write 1, reads 0), bit 2 `PPS_SYNC` (write 1 to arm, writing 0 has no effect, reads 1 while armed), bit 3 `BIST_START` (write 1, reads 0); a write that sets `SOFT_RESET` leaves `RUN` at 0
   * - 0x02
     - `STATUS`
     - read, write 1 to clear bits 5:0
     - 0
     - sticky: bit 0 `PPS_ERROR`, bit 1 `COMPOSITE_LATE`, bit 2 `AUDIO_LATE`, bit 3 `BLOCK_LATE`, bit 4 `FRAME_SLIP`, bit 5 `BIST_FAIL`; state: bit 8 `STREAMING`, bit 9 `LOOP_RUNNING`, bit 10 `FRAME_ALIGNED`, bit 11 `FRAME_READY`, bit 12 `PPS_LOCKED`, bit 13 `BIST_BUSY`, bit 14 `BIST_DONE`
   * - 0x03
     - `ITERATIONS`
     - read, write, shadowed
     - 32
     - bits 5:0, loop iterations a symbol; values above 32 act as 32
   * - 0x04
     - `PEAK_SQ`
     - read, write, shadowed
     - 0xFFFFFFFF
     - squared envelope peak
   * - 0x05
     - `FLOOR_SQ`
     - read, write, shadowed
     - 0
     - squared envelope floor
   * - 0x06
     - `CARRIER`
     - read, write, shadowed
     - 0
     - bits 15:0, signed carrier level of the host
   * - 0x07
     - `PULL_SHIFT`
     - read, write, shadowed
     - 0
     - bits 3:0, constellation pull shift
   * - 0x08
     - `PPS_PHASE`
     - read, write
     - 0
     - bits 19:0, count loaded at the armed `pps` edge; 675,000 and above load 0
   * - 0x09
     - `FRAME_POSITION`
     - read
     - 0
     - bits 7:0, frame position
   * - 0x0A
     - `BIST_RESULT`
     - read
     - 0
     - fail flags: bits 4:0 F0 to F4, bits 8:5 B0 to B3, bits 10:9 S0 and S1

`alarm` is the OR of `STATUS` bits 5:0. The state bits of `STATUS` follow
their events within a few cycles, and the exact cycle is free. `BIST_DONE` is
set 5,154 cycles after `BIST_START` is applied. `PPS_LOCKED` is set by the
first phase load and cleared only by `rst_n`.

Shadow registers
~~~~~~~~~~~~~~~~

The shadowed registers are copied at every strobe that starts a loop, and the
loop of that symbol uses the copies. The output unit uses the `CARRIER` copy
of the loop that made the composite it sends (for a symbol sent without a
composite, the copy taken at the strobe before the one that streams it). A
write applied in the cycle of a strobe is not seen by that strobe's copy and
takes effect at the next one.

Where requests meet
-------------------

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - a coded or audio block against storage that is not yet free
     - the block waits in the FIFO until the strobe or mapper read that frees the storage; `host_ready` falls when the FIFO is full
   * - a second audio block in one symbol period
     - waits until the next strobe if the first one is complete; an audio block ended early by `host_sof` is replaced by the next one
   * - host writes, mapper reads, envelope audio reads and output audio reads at the frame buffer
     - all are served; their order is free, because they touch different words
   * - an SPI write against the strobe's shadow copy
     - a write applied in the strobe cycle or later takes effect at the next strobe
   * - `RUN` written between strobes
     - taken at the next strobe as it stood one cycle before it; a write applied in that last cycle waits for the strobe after
   * - frame 0 completed against a strobe that would start a loop
     - when the last word of frame 0 is written in the last cycle before the strobe or earlier, that strobe counts the frame and starts the loop of symbol 0; when it is written in the strobe cycle or later, the position stays 0 and the next strobe starts symbol 0
   * - a frame-start block out of sequence against a strobe that starts a loop from standby
     - `FRAME_SLIP` in either case; when the block's type nibble is taken from the FIFO in the last cycle before the strobe or earlier, the block realigns the frame and no loop starts; when it is taken in the strobe cycle or later, the loop starts and the block is stored in sequence
   * - `PPS_SYNC` while the output runs
     - stays armed; the phase is taken at the first `pps` edge after the output has stopped
   * - `pps` edge and strobe in one cycle
     - the phase load or check sees the count of that cycle; a loaded phase replaces the count, and the strobe of that cycle still happens. The strobe that starts streaming ends the stopped state, so an armed edge dated in its cycle does not load
   * - a sticky `STATUS` bit set in the cycle of a write that clears it
     - the bit stays set
   * - soft reset against host traffic
     - the FIFO and any block in progress are discarded, `host_ready` is low until both sides have left reset, and the frame is unaligned afterwards
   * - soft reset against SPI traffic
     - SPI frames and the register file are not affected, except that `CONTROL.RUN` is cleared and a BIST run is aborted, with `BIST_DONE` and `BIST_RESULT` cleared
   * - `rst_n` against any traffic
     - everything else is discarded, and SRAM contents are kept. The frame is used only after a new alignment, and an audio slot that is not rewritten is used as it is, with `AUDIO_LATE`
   * - `BIST_START` outside standby
     - ignored
   * - `BIST_START` applied two cycles before a strobe that would start a loop
     - BIST starts and no loop starts; `RUN` stays set, and since BIST leaves the frame unaligned, the next loop starts only after a new frame
   * - `BIST_START` applied in the last cycle before a strobe that starts a loop
     - the loop starts and `BIST_START` is ignored, as outside standby
   * - host blocks while BIST runs
     - wait in the FIFO; a block in progress when BIST starts is dropped up to the next `host_sof`, and after BIST the frame is unaligned
   * - `RUN` while BIST runs
     - taken at the first strobe after BIST has finished
