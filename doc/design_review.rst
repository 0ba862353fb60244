Design review
=============

The plan was worked through case by case against the requirements, at the
limits, in errors and in mode changes, and its budgets were recomputed. The
table keeps every fault that could be shown, with the fix that is now in the
Carillon-EXC specification and the test or run that covers it. R1 to R12 are
the findings on the first plan. P1 to P6 are the cases of a second reading of
the plan. D1 to D5 were found while the specification was written.

Budgets recomputed and found to hold: macro fit in a 2,050 um core and a
2.75 mm die, pads per edge, 52% utilization, the SRAM read and input-hold
paths, the host, SPI and transmitter budgets, the IR scaling, standby power
and the cycle schedule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loop of symbol k+1 needs its 270 audio samples by its first envelope pass, but they were to sit in a symbol buffer that is still streaming, and every 512x64 macro was full.
     - high
     - An audio ring of three 68-word slots in the frame buffer, which holds at most 576 coded bits a symbol. Audio arrives in the period two before its symbol is sent.
     - bench runs `workload` and `host_limits` (audio streamed across symbols, output against the model)
   * - R2
     - With the host inside the stored composite, the cyclic extension replayed 56 samples of audio 172 times a second, and the window modulated the carrier.
     - high
     - Stored samples are output positions 56 to 1,079. The output unit extends and windows the digital part only and adds the host at its true position.
     - model self-check of host continuity; bench `workload` against the model's samples
   * - R3
     - With a fixed interleaver order, frame N+1's first blocks targeted symbols that frame N reads last, and `host_ready` fell for most of a frame.
     - high
     - Bit i of frame N+1 goes to the i-th location that frame N reads, so frame f is read through the permutation applied f+1 times. One symbol of storage is freed at each strobe.
     - bench `frames` (frame 1 at one block a symbol, in shortened symbol periods; ready never low for more than a symbol)
   * - R4
     - Restarting the symbol count at every `pps` cut the symbol in progress after 180,000 cycles.
     - high
     - The timer runs free and checks the advance of 180,000 cycles modulo 675,000 at each `pps`.
     - bench `timer`
   * - R5
     - Bins 2 and -2 lie in one bank (136 pairs do), so taking a pair in one cycle needs two reads on one port.
     - medium
     - The mapper and the projection take such members in different cycles.
     - RTL assertion on every bank port, exercised by every loop run
   * - R6
     - Standby stopped the units that drain the host port, so the FIFO filled and `host_ready` stayed low.
     - high
     - The frame buffer and audio ring stay on the ungated trunk, and storage is freed by the strobe when no loop runs.
     - bench `standby`
   * - R7
     - Standby at an arbitrary cycle froze `tx_clk` high, could hold `tx_strobe` high and resumed a stale symbol.
     - medium
     - Standby is entered and left at a strobe. The output parks its pins before its gate closes, and the branches restart at the next strobe.
     - bench `standby`, `reset_both`
   * - R8
     - A soft reset that cleared only the read pointer replayed old FIFO entries.
     - high
     - The soft reset enters a `reset_sync` on `host_clk` too, and the `clk` side is released after the `host_clk` side.
     - bench `reset_host`, `reset_soft`, `reset_both`
   * - R9
     - Functional resets and a clock gate without test enable broke scan shift.
     - high
     - In test mode every reset comes from `rst_n` alone, and every gate is `sg13g2_slgcp_1` with its test enable on `scan_en`.
     - scan shift simulation on the final netlist (`make gate-scan`): all four chains return every bit after exactly their length, on the second routed database (runs/second_route.rst) and on the fourth pass (runs/fourth_route.rst), on a copy of the fifth pass's database with its repair-buffer names prefixed (runs/fifth_route.rst), on the sixth pass, the release run (runs/sixth_route.rst), on the seventh (runs/seventh_route.rst), on the eighth (runs/eighth_route.rst), on the twelfth (runs/twelfth_route.rst) on the sixteenth (runs/sixteenth_route.rst), on the seventeenth and eighteenth (runs/seventeenth_route.rst, runs/eighteenth_route.rst), on the twentieth (runs/twentieth_route.rst), and on the twenty-first (runs/twenty_first_route.rst); on the ninth pass the final netlist did not compile, its macro clock nets being named like their buffers, and the simulation did not run (runs/ninth_route.rst)
   * - R10
     - Turned macros' Metal4 supply stripes ran parallel to the Metal5 straps.
     - high
     - No macro is turned.
     - floorplan check (orientation: 11 macros at R0 or MX, passing on every placement since the first); sign-off grid and ir pass on the second routed database and on the fourth pass (runs/second_route.rst, runs/fourth_route.rst); grid passes on the fifth pass (runs/fifth_route.rst); grid and ir pass on the sixth (runs/sixth_route.rst), the seventh (runs/seventh_route.rst), the eighth (runs/eighth_route.rst), the twelfth (runs/twelfth_route.rst) the sixteenth (runs/sixteenth_route.rst), the seventeenth and eighteenth (runs/seventeenth_route.rst, runs/eighteenth_route.rst), the twentieth (runs/twentieth_route.rst), and the twenty-first (runs/twenty_first_route.rst); on the ninth grid passes and ir failed on the netlist that did not compile (runs/ninth_route.rst)
   * - R11
     - A BIST read was timed from `A_BIST_CLK` although the read arc starts at `A_CLK`.
     - medium
     - Each macro's clock pins share one net from its own branch, which runs in `bist` mode.
     - bench `bist`; BIST simulation on the final netlist (`make gate-bist`): all 11 macros pass on the second routed database and on the fourth pass; sign-off timing in `bist` mode on the fourth pass: setup misses on the same mapper path as in func, and hold misses by 0.030 ns at fast on the frame 2 collar (runs/fourth_route.rst); in the fifth pass `bist` hold is met and setup misses by 0.131 ns on a lockup latch path, and the netlist BIST simulation passes on the renamed copy (runs/fifth_route.rst); in the sixth pass `bist` setup misses by 0.562 ns on the frame macros' read paths and hold by 0.006 ns at fast on two endpoints, and the netlist BIST simulation passes (runs/sixth_route.rst); in the eighth pass `bist` hold is met, setup misses by 2.005 ns on the frame read gate's enable and the netlist BIST simulation passes (runs/eighth_route.rst); in the twelfth pass `bist` hold is met, setup misses by 0.611 ns on the transform write-data paths behind the projection write enable, and the netlist BIST simulation passes (runs/twelfth_route.rst); with the fifteenth pass's rounds 3 and 4 replayed on commit 4b7c0cc (build t18c, a partial sign-off run of slack, clocks and electrical, not a clean pass) `bist` setup and hold are met, and no netlist simulation was run on that database (runs/fifteenth_route.rst); in the sixteenth pass `bist` setup (+0.147 ns) and hold are met and the netlist BIST simulation passes (runs/sixteenth_route.rst); in the seventeenth and eighteenth passes `bist` setup and hold are met at every corner (the worst slow setup, on a lockup latch, +0.006 and 0.000 ns with 0.133 ns borrowed) and the netlist BIST simulation passes, done after 5,755 cycles (runs/seventeenth_route.rst, runs/eighteenth_route.rst); in the twentieth pass `bist` setup (+0.138 ns at slow, frame 2's read data) and hold are met at every corner and the netlist BIST simulation passes, done after 5,755 cycles (runs/twentieth_route.rst); in the twenty-first pass `bist` setup (+0.472 ns at slow) and hold are met at every corner and the netlist BIST simulation passes, done after 5,755 cycles (runs/twenty_first_route.rst)
   * - R12
     - A 200 um spare-cell grid left sites 160 um from the nearest group.
     - medium
     - Groups placed region by region, with a row along each macro pin channel.
     - floorplan check (largest site-to-group distance: 127.8 um of 150 in the placement of commit edc47c7); layout check on the final database: 130.5 um in the second routed database, 130.6 um in the fourth pass, 128.9 um in the fifth (runs/fifth_route.rst), 127.6 um in the sixth (runs/sixth_route.rst), the seventh (runs/seventh_route.rst) and the eighth (runs/eighth_route.rst), 128.8 um in the twelfth (runs/twelfth_route.rst) the sixteenth (runs/sixteenth_route.rst), the seventeenth and the eighteenth (runs/seventeenth_route.rst, runs/eighteenth_route.rst), 130.1 um in the twentieth (runs/twentieth_route.rst), 130.4 um in the twenty-first (runs/twenty_first_route.rst)
   * - P1
     - The timer took a new phase from every `pps` while the output was stopped, so a long standby gained or lost symbols against the host.
     - high
     - The phase is taken only once after `PPS_SYNC` arms the timer, and only while the output is stopped. Standby keeps the frame position.
     - bench `timer`, `standby`
   * - P2
     - Coded storage freed at the strobe could be overwritten before the mapper had read it, and a block freed one strobe later arrived too late for symbol 0 of the next frame.
     - high
     - A symbol's coded storage is freed after the mapper's last read (at the strobe in standby), and the replacing block must be complete by the next strobe, or `BLOCK_LATE` is raised.
     - bench `workload`, `host_limits`, `frames`
   * - P3
     - Nothing aligned the host's frame with the exciter's frame position, so a late-starting host shifted every frame.
     - high
     - A frame-start block type aligns the frame while the output is stopped. A frame-start block elsewhere raises `FRAME_SLIP`.
     - bench `host_limits`, `standby`, `workload`
   * - P4
     - Scan capture, with all three functional domains on `clk`, was timed in no mode.
     - high
     - The shift mode leaves `scan_en` free, so capture and shift are both timed for setup and hold.
     - sign-off timing in mode `shift`
   * - P5
     - The timer expected the count to advance by 180,000 cycles within two at each `pps`, but one second at 2,500 times 46,511.6 Hz is 116,279,000 cycles, 179,000 modulo a symbol, and 116,279,070 at the 8.6 ns period, so every correct second raised `PPS_ERROR`.
     - high
     - The expected advance is 179,000 cycles, accepted from 177,998 to 180,002, which allows the 1,000 cycles a second between the two clock figures of the requirements (8.6 ppm) and 2 cycles for the fractional cycle and the synchronizer. A clock within 8.6 ppm can drift against `pps` without an alarm.
     - bench `timer` covers the upper bound (edges 180,000 and 180,002 cycles on pass, 180,003 raises `PPS_ERROR`). After a reset, the same run covers the nominal second and both bounds (179,000, 177,998, 180,002 and 854,000 cycles pass, 177,997 and 180,003 raise `PPS_ERROR` and `alarm`), and the timer with the 180,000-cycle check fails that part from its first edge.
   * - P6
     - Stored samples 968 to 1,023 are sent at positions 0 to 55 with the host of those positions, but the loop clipped them only with the host of positions 1,024 to 1,079, so with different audio at the two ends the sent composite could fall below the floor or exceed the peak.
     - medium
     - Each envelope pass clips samples 968 to 1,023 a second time against the host of positions 0 to 55, after the first clip of every sample. It costs 63 cycles a pass with one butterfly unit. The window is taken as 1, so positions 0 to 31 can still fall below the floor.
     - model self-check of the second clip (seen to fail with the second clip left out); bench `workload` against the regenerated vectors, which the RTL without the second clip fails (symbol 1, position 17). Bench `levels` compares all 1,080 samples of scenario `levels` with `tx_levels.hex`, and the RTL without the second clip fails it in 270 samples, 37 of them at positions 0 to 55.
   * - D1
     - The last three loop samples interpolate toward audio sample 270, the first sample of the next symbol, whose block is not complete when the loop starts.
     - low
     - `a[270]` is taken as `a[269]`.
     - model and bench `workload`
   * - D2
     - A `CARRIER` write between a symbol's loop and its streaming made the cyclic extension subtract a different host from the one added, a step in the analog output.
     - medium
     - The output unit uses the carrier copy of the loop that made the composite.
     - bench `workload` (the live `CARRIER` changes while two symbols stream)
   * - D3
     - After alignment, mapping had to wait 256 symbol periods before the first frame was ready, although all its storage was free.
     - low
     - Frame 0 may be sent at the host port's full rate, and the frame position starts when its last block is complete.
     - bench `workload`
   * - D4
     - Streaming the first symbol at the strobe that starts the first loop would send the host alone and raise `COMPOSITE_LATE` at every start.
     - low
     - The output starts streaming one strobe after the first loop.
     - bench `standby`
   * - D5
     - An SPI read needs the register data before the 17th edge, and the crossing into `clk` and back takes several cycles.
     - low
     - Eight ignored edges follow the command, and the data is loaded at the 16th edge after a synchronized acknowledge.
     - bench `spi`
