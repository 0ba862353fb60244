Carillon-EXC verification
=========================

The top-level testbench `carillon_exc_tb` drives `carillon_exc` only through its
pins, as a host processor, an SPI master, a `pps` source and a transmitter
would. It is written from the Carillon-EXC specification and the Carillon-EXC
interface specification, and it compares every transmitter sample it checks
with the reference model's vectors, which are described in the Carillon-EXC
test vectors. The design stands once, as `dut`. The bench reads
`tests/cases/` with `$readmemh` and nothing else, and it never looks inside
the design.

Testbench
---------

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - `tb/carillon_exc_tb.sv`
     - clocks, reset, the instance `dut`, register and block tasks, the timer reference, output comparison, run selection and watchdog
   * - `tb/carillon_exc_tb_runs.svh`
     - the runs, included inside `carillon_exc_tb`
   * - `tb/host_source.sv`
     - host port: a queue of nibbles sent under `host_valid` and `host_ready`, optional gaps, the longest time `host_ready` was low
   * - `tb/spi_master.sv`
     - SPI mode 0 at 50 ns, frames of any number of edges, abort on reset, and frames on `clk` in test mode
   * - `tb/tx_monitor.sv`
     - transmitter decoder and pin checks
   * - `tests/four_state/`
     - four-state simulation in Icarus
   * - `tests/unit/bank_ports/`
     - the testbench with a checker bound into every 256x32 two-port macro, run on `frames` and `bist`

A run is chosen with `+test=NAME`. `+seed=N` seeds `$urandom`, and
`+period_ns=` sets the period of `clk`. `+trace` prints every transmitter
sample. The last line of a run is `BENCH PASS` or `BENCH FAIL`, and every
failed check prints a line starting with `error:`. A watchdog ends a run that
passes its cycle limit.

Clocks
~~~~~~

`clk` runs at `+period_ns` (8.6 ns). `host_clk` runs at 40 ns whenever the
host port's behaviour is under test. To save simulated time, a run fills a
frame at 10 ns and returns to 40 ns afterwards, because `host_clk` is
asynchronous to `clk` and the frame only has to arrive whole. The runs that
do this are `workload`, `spi`, `frames`, `timer`, `standby`, `bist` and the
final frame of the reset runs. `host_limits` keeps 40 ns throughout. `spi_sck`
toggles at 50 ns during frames only, and `spi_cs_n` stays high for 50 ns
between frames.

In `test_mode` the host source and the SPI master run on `clk` instead. Their
inputs change 1 ns after a rising edge of `clk`, as a tester moves them, and
`spi_miso` is read 1 ns after the falling edge that precedes the edge that
samples it.

Symbol timing reference
~~~~~~~~~~~~~~~~~~~~~~~

The bench places every strobe it needs with `PPS_SYNC` and `pps`. It raises
`pps` just after a falling edge of `clk`, so the rising edge `E` that samples
it is known, and the strobe follows at

`S = E + 3 + 675,000 - PPS_PHASE` (or `E + 3` for `PPS_PHASE` of 675,000 and above)

and every 675,000 cycles after it. The timer takes a phase only while the
output is stopped, so every run streams at most once without a stop in
between, and a streamed symbol costs 675,000 cycles.

Checks
~~~~~~

.. list-table:: Checks made in every run
   :header-rows: 1

   * - Pins
     - Check
   * - `tx_data`, `tx_strobe`
     - Sample `p` of a symbol streamed from strobe `S` is strobed 625 (p + 1) to 625 (p + 1) + 8 cycles after `S`, with the magnitude and phase of the vector. Strobes are 156 or 157 periods of `tx_clk` apart and one period long, and every period of a slot repeats the sample.
   * - `tx_clk`
     - Two cycles high and two low while streaming, with no runt pulse except where a reset cuts one.
   * - `tx_clk`, `tx_strobe`, `tx_data`
     - Exactly 0 at every edge of `clk` from reset to the strobe that starts a stream, and from slot 1 after a stop strobe.
   * - `alarm`
     - Equal to the OR of the sticky `STATUS` bits at every `STATUS` read, and low wherever the run expects no event.
   * - `STATUS`
     - No sticky bit set that the run does not expect at that point.
   * - `spi_miso`
     - 0 at edges 1 to 16 of every frame and between frames, and in test mode after the 48th edge.
   * - `host_ready`
     - Low at every edge of `host_clk` while `rst_n` is low and through the two edges of its release. The first rise after the power-on reset of every run, and after the `rst_n` that starts the second part of `timer` and of `reset_both`, lies exactly at the edge of `host_clk` that the reset sequence of the specification gives, which the bench works out from its own record of the edges of both clocks. The longest low stretch stays within a symbol period.

Runs
----

.. list-table:: Runs
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Covers
     - Review findings and cases
   * - `workload`
     - Frame 0 is sent at 10 ns, and then one coded and one audio block a symbol period at 25 MHz. Each block is queued early, so that it waits for its storage, and each audio block is written while the mapper reads. The first loop runs with the output stopped, and the second strobe is placed right after it. Symbols 0 and 1 run at 32 iterations (the second with `ITERATIONS` at 63, which acts as 32) and are compared, all 1,080 samples of symbol 0 and the first 64 of symbol 1, across the boundary. The live `CARRIER` changes while both stream. The run prints `symbol_cycles` and `iteration_cycles`.
     - R1, R2, R5, D1, D2, D3, P2 (storage kept until the mapper has read it, replacing block complete by the next strobe), P3
   * - `spi`
     - Reset values of all 128 addresses, five patterns through every writable register, unused bits and addresses, read-only registers and the `CONTROL` fields are checked. Frames of 1 to 47 edges write nothing, and frames of 49 and 64 edges write. `STATUS` is cleared by writing 1, also with a `pps` event swept across the clearing write. `ITERATIONS` is written just before and just after a strobe, and `RUN` twice between strobes.
     - D5, set wins (bracketed)
   * - `host_limits`
     - The host port runs at 25 MHz with gaps. Coded blocks before alignment are dropped without holding the host off, and blocks of unknown type are dropped. A frame-start block at block 3 raises `FRAME_SLIP` and aligns the frame again. A coded and an audio block are ended by `host_sof`. `FRAME_READY` rises exactly at the last nibble of frame 0. The run raises `AUDIO_LATE`, holds a second audio block until the next strobe, raises `BLOCK_LATE` and `COMPOSITE_LATE`, and compares the host sent alone with the vectors at positions 0 to 23. Audio samples 7 and 8 of that symbol are sent as minus `CARRIER`, so the host is 0 at positions 28 to 32, which must show magnitude 0 and the phase of the sum of the `ATAN` table (1,136).
     - R1, P2 (late replacing block), P3 (alignment while stopped)
   * - `frames`
     - Frame 1 is sent at one block a symbol at 25 MHz, each block queued before the strobe that frees it, with the symbol period shortened by `pps` loads in standby. Frame 1 holds an unknown block and a block ended by `host_sof`. Symbol 0 of frame 1, read through the interleaver applied twice, runs at one iteration, and its first 64 samples are compared. The frame state is then swept across a strobe that would start a loop. The strobe is placed with `pps` 8, 7, 6, 5 and 4 cycles after the cycle of the `host_clk` edge that takes a nibble, and each lead takes three cases, each from the frame aligned at block 0 that the case before leaves: a frame-start block at block 1 with `RUN` set, the last nibble of frame 0 with `RUN` set, and a frame-start block at block 1 in standby. A lead of 7 puts frame 0's last write, and a lead of 6 the type nibble's exit from the FIFO, in the cycle before the strobe. `STATUS`, `FRAME_POSITION`, `LOOP_RUNNING` and `FRAME_READY` must give one of the two outcomes that the interface specification allows, and the symbol that follows is compared over 8 samples (or the pins must stay parked). An earlier nibble must never give the later outcome, and each sweep with `RUN` set must show both. A soft reset ends each stream.
     - R3 (shortened), P2, frame completion and frame start against a loop-starting strobe
   * - `timer`
     - A `pps` edge before any phase is neither loaded nor checked. `PPS_PHASE` of 700,000 loads 0. Edges 180,000 and 180,002 cycles on pass, one 180,003 cycles on raises `PPS_ERROR`, and the next check counts from the failed edge. Standby `pps` edges move no strobe and keep the frame position, and the symbol at the kept position is compared. The run then applies `rst_n` for 20 cycles of `clk`, as at power-on, and takes a new phase in standby. The next seven `pps` edges follow each other by 179,000, 177,998, 180,002, 177,997, 179,000, 180,003 and 854,000 cycles. The edges 177,997 and 180,003 cycles on must raise `PPS_ERROR` and `alarm` within 40 cycles, and every other edge must leave both low. Each check counts from the edge before it, failed or not, and the last spacing is one symbol longer than the nominal advance. `alarm` is also checked low two cycles before each edge, and `PPS_ERROR` is cleared after each failed one.
     - R4, P1 (`pps` in standby retakes the phase only when armed), P5
   * - `standby`
     - Standby is entered at the strobe after the start strobe, before any streaming, and left with `RUN` applied 6 to 9 cycles before its strobe. The first symbol after the exit streams in full and is compared. `PPS_SYNC` armed while running leaves the edge checked but not loaded, and the arm stays. A frame-start block while running raises `FRAME_SLIP` and keeps the position. `RUN` is cleared at a random point of the symbol, the last sample appears in slot 0 of the stop strobe, and the pins park exactly. The arm is taken after the stop, a new frame 0 is sent while stopped, and standby is left again with `RUN` written long before the strobe. The host streams throughout.
     - R6, R7, P1, P3 (frame-start block while running), D4
   * - `bist`
     - `BIST_START` in standby gives `BIST_BUSY`, then `BIST_DONE` with `BIST_RESULT` zero and `BIST_FAIL` clear. Host blocks are held in the FIFO during BIST, and the held frame-start block aligns the frame afterwards. A write of `RUN` and `BIST_START` is then swept across a strobe that would start a loop, its 48th edge from 1 cycle after the strobe to 9 cycles before it in steps of one cycle. Every step must start exactly one of a BIST (`BIST_BUSY`) and a loop (`LOOP_RUNNING`), a loop for the later writes and BIST for the earlier ones. After each BIST, `RUN` is still set, the frame is unaligned and the next strobe starts no loop, and a new frame 0 is sent. `BIST_START` is ignored during a loop and while streaming, and the next symbol is compared.
     - R11, `BIST_START` against a start strobe
   * - `reset_host`
     - `rst_n` alone is applied twelve times, for 100 ns and longer, in steps of 4.3 ns across one `host_clk` period after a nibble transfer, with random register contents, nibbles in flight and an SPI write cut short. The first SPI frame starts with the release. On odd steps a frame-start block is offered from the first edge and must align the frame, and on even steps the port stays quiet and nothing may align it. Every register and `STATUS` must be cleared, and `host_ready` must first rise at the fifth edge of `host_clk` after the release. A whole frame, a loop and an output comparison follow.
     - R8
   * - `reset_soft`
     - `CONTROL.SOFT_RESET` alone is applied twelve times, its 48th edge swept in steps of 4.3 ns across a `host_clk` period, with nibbles in flight or with the FIFO held full by a second audio block. `host_ready` must fall within 6 cycles of `clk` and one `host_clk` period, and where it was high before the reset it must first rise again at the sixth edge of `host_clk` after the 16th edge of `clk` that follows its fall. Where a full FIFO already held it low, it must stay low for at least 16 cycles of `clk`. The SPI frame that follows during the reset is applied. The register file, `PPS_ERROR` and the timer phase are kept, `RUN` is cleared and the frame is unaligned. First-access and stale-entry checks are as in `reset_host`. The loop then starts at the strobe predicted before the soft resets, and the output is compared.
     - R8
   * - `reset_both`
     - A soft reset while a symbol streams parks the pins, clears `RUN` and stops the loop. Eight random events follow from random states: a soft reset with `rst_n` inside its sequence, `rst_n` followed by a soft reset in the first frame after it, `rst_n` alone, and a soft reset alone. A whole frame and an output comparison close the pass. The run makes two passes in one simulation, the first with the seed it is given (`+seed=1`) and the second with the next seed, after `rst_n` is applied for 20 cycles of `clk` as at power-on.
     - R7, R8
   * - `test_mode`
     - With `test_mode` high and `scan_en` low, `rst_n` is pulsed three times, and each pulse is followed by one SPI frame from the first rising edge of `clk`: a read of `ID` with 56 edges while a frame-start block of 145 nibbles is accepted, a read of `STATUS`, which must be 0, and a write of `PEAK_SQ` with 64 edges, which must return the reset value. The outputs are checked during each pulse. `test_mode` then falls without a reset, and a functional read of `PEAK_SQ` must return the value written in test mode, whose write is applied only after the shift clock has run past the 48th edge.
     - test mode
   * - `levels`
     - Scenario `levels` with frame 0, the audio block of `audio_levels.hex` and the registers of `registers_levels.hex`. Symbol 0 runs at one iteration with the output stopped and streams from the next strobe. All 1,080 samples are compared with `tx_levels.hex`, the last one in slot 0 of the stop strobe, and the pins then park.
     - P6

Findings of the design review that the bench cannot show are R9 (scan shift
simulation), R10 and R12 (floorplan checks) and P4 (timing in mode `shift`).
R5 is an assertion in the RTL on every bank port, which fires in any run
that runs a loop. Projection runs only with one or more iterations, which
`workload`, `host_limits`, `frames` and `spi` provide.

.. list-table:: Runs on the RTL with `BUTTERFLY_UNITS` = 1, built by the sign-off bench check
   :header-rows: 1

   * - Run
     - Simulated cycles of `clk`
     - Wall time (s)
   * - `workload`
     - 1,146,600
     - 7.9
   * - `spi`
     - 270,959
     - 1.7
   * - `host_limits`
     - 228,532
     - 1.2
   * - `frames`
     - 1,191,822
     - 5.0
   * - `timer`
     - 2,723,836
     - 10.0
   * - `standby`
     - 847,240
     - 6.5
   * - `bist`
     - 424,361
     - 3.1
   * - `reset_host`
     - 131,293
     - 0.7
   * - `reset_soft`
     - 278,720
     - 0.9
   * - `reset_both +seed=1`
     - 355,039
     - 1.8
   * - `test_mode`
     - 1,000
     - 0.02
   * - `levels`
     - 744,988
     - 3.7

The twelve runs take about 42 s together in the sign-off bench check run four
at a time beside a flow run of 8 threads (on the RTL of commit 920aac0, with
the bench as committed beside this table), and `timer`, the longest, takes
10.0 s of the 15 s that a run is allowed. The workload gives `symbol_cycles`
381,125 and `iteration_cycles` 11,711.

Symbol cycles
-------------

`FIGURE symbol_cycles` is the time from the strobe that starts a loop to the
last write of its composite, for the second loop of `workload`, which runs at
32 iterations while symbol 0 streams. The end of a loop is not visible at the
pins, so the bench polls `STATUS.LOOP_RUNNING` with back-to-back SPI reads.
A read samples the register file between its 9th and 16th edge, so one read
covers about 290 cycles of `clk` and its sample lies within a window of 47
cycles. The figure is the 16th edge of the first read that shows the loop
stopped, less the strobe, which bounds the loop from above within about 340
cycles.

The run also prints `FIGURE peak_from_ns` and `FIGURE peak_to_ns`, the
strobe that starts the streaming loop and the lower bound of its end, as a
window for the power analysis of the peak workload.

The first loop of `workload` is timed the same way, and the next strobe is
then placed about 1,500 cycles after the loop is seen to stop. That strobe
raises no `COMPOSITE_LATE`, which confirms that the composite was complete by
then and that `LOOP_RUNNING` does not fall early. The third loop runs with
`ITERATIONS` at 0, and `FIGURE iteration_cycles` is the difference between
the upper bound of the 32-iteration loop and the lower bound of the
0-iteration loop, divided by 32 and rounded up.

Four-state simulation
---------------------

`tests/four_state/run.sh` simulates the RTL from `design.json` with the kit's
cell, pad and SRAM models in Icarus. It holds `rst_n` low for 210 ns, then
sends a short block and reads `ID`, and checks `host_ready`, `spi_miso`,
`alarm`, `tx_clk`, `tx_strobe`, `tx_data` and `scan_out` for x and z at every
edge of `clk` from 150 ns until 2,000 cycles after the read. It ends with
`FOUR-STATE PASS` and exits 0, or prints the unknown outputs and exits 1. With
`+no_reset`, `rst_n` is never asserted and the check fails, as it must.

Gate-level checks
-----------------

Three checks in `tests/gate` simulate the final netlist of a flow folder, and
`make signoff` runs them after the sign-off run. Their method is described in
the gate-level checks document beside them.

.. list-table:: Gate-level checks on the final netlist of the sixth pass (release run)
   :header-rows: 1

   * - Check
     - Result
     - Broken input that it rejects
   * - scan shift (`make gate-scan`)
     - pass, four chains of 1,452 to 1,453 flops, each returning every bit after exactly its length
     - one flop's scan enable tied low (run on the older netlist of the first routed database)
   * - memory BIST (`make gate-bist`)
     - pass, all 11 macros
     - a stuck read bit in each macro in turn (older netlist)
   * - standby power (`make gate-standby`)
     - pass, 10.26% of full load against 15% (25.3% in the fourth pass, 17.6% on a renamed copy of the fifth)
     - the standby reports given as full load, and a missing activity file (older netlist)

The bench's cycle count once started at a falling edge of `clk` at time 0 when
a simulator initialised `clk` to 1, which placed `pps` pulses one cycle late in
gate-level runs from such starts. The count now starts at the first edge after
time 0.

Mutants
-------

The sign-off check counts 30 mutants drawn over all modules, replacing any
that is proved equivalent, and 20 more in control logic. In the run recorded
here, made with the twelve runs that came before the present list (two
`reset_both` runs, no `levels`, and `timer` without its second part), the runs catch 27 of
the 30 and 18 of the 20.

Three checks were added for the survivors of the fourth pass. Each was run on
the RTL and on a copy of the RTL with the mutation written in by hand, in a
build folder of its own.

.. list-table:: New checks against hand-made mutants
   :header-rows: 1
   :widths: 34 16 50

   * - Mutation in the copy
     - Run
     - Result on the copy (every run passes on the RTL)
   * - `rtl/spi_slave.sv:80`, bit 29 of the held write data stuck at 0
     - `test_mode`
     - fail, `PEAK_SQ` reads 85C33C5A for A5C33C5A after `test_mode` falls
   * - `rtl/reset_sync.sv:23`, the datapath reset taken straight from its source
     - `reset_soft`
     - fail, `host_ready` rises one `host_clk` edge early at all 8 steps checked
   * - `rtl/reset_sync.sv:11`, `stage1_q` of the datapath reset stuck at 1
     - `reset_soft`
     - fail, one edge early at 3 of the 8 steps
   * - `rtl/xform_engine.sv:469`, the read enable of bank 2 stuck at 1
     - bank port check
     - fail, 64 cycles in `frames` and 80 in `bist` that read the row being written in bank 2 (both runs pass on their own)
   * - `rtl/mbist_collar.sv:53`, `bist_enable & bist_read` stuck at 1, in every collar of the copy
     - bank port check
     - fail in `bist`, every bank reads the row it writes in BIST write cycles, bank 0 among them (`bist` passes on its own)
   * - `rtl/output_unit.sv:448`, the polar conversion negating `x` and `y` for `x` <= 0 in place of `x` < 0
     - `host_limits`, output unit test
     - fail, positions 28 to 32 of the host sent alone show phase 3,184 for 1,136, and the output unit test fails at 14 samples with `yr` = 0. The other eleven runs pass.
   * - `rtl/envelope.sv:306`, `stage_valid[5]` stuck at 1 in the copy-out done
     - `workload`, `frames`
     - pass, not caught
   * - `rtl/host_fifo.sv:70`, the FIFO storage without its reset
     - all twelve
     - pass, not caught
   * - `rtl/mapper.sv:93`, `coded_valid` stuck at 1 in the arrival term, with the mapper's assertion removed as the mutant check simulates it
     - all twelve
     - pass, not caught
   * - `rtl/envelope.sv:348`, `stage_valid[5]` stuck at 1 in the copy-out done
     - all twelve
     - pass, not caught

The first three rows follow from behaviour that the specifications now settle.
A register written in test mode is kept when `test_mode` falls without a
reset, so `test_mode` reads it back in functional operation. In test mode the
shift clock runs on past the 48th edge before the write is applied, so the
write data must hold through those edges. The first rise of
`host_ready` after `rst_n` and after a soft reset is now exact (Carillon-EXC
specification, section Resets), and the bench checks it with no tolerance: at
the 5th edge of `host_clk` after `rst_n`, and at the 6th after the 16th cycle
of a soft reset. After `rst_n` at 40 ns the `host_clk` side is released last,
so only the soft reset shows an early datapath release.

The bank port check (`tests/unit/bank_ports/run.sh`) builds the testbench
with a checker bound into every 256x32 two-port macro and runs `frames` and
`bist`. It fails on a read of the row that port B writes in the same cycle,
through the functional pins or the BIST pins, which the specification rules
out. It reaches inside the design, so it is not
one of the sign-off runs and does not count for the mutant check.

The polar conversion row covers `yr` = 0. For `y` = (0, 0) the specification
gives magnitude 0 and the phase of the sum of the `ATAN` table (1,136), and the
copy adds half a turn (3,184). With `yr` = 0, the copy also changes the result
for 4,390 of the 32,767 positive values of `yi` and for 4,390 of the 32,768
negative ones, every value from 1 to 135 and from -1 to -135 among them. The
output unit test (seed 7) holds `yr` = 0 with `yi` at 0, 1, -1, 100, -100,
32,767 and -32,768 in the composite, and five samples of `y` = (0, 0) in the
host sent alone. The scripts of the three unit tests read the verdict from
the log, because `vvp` exits with 0 after `$finish` whatever the result. Each
script exits with 1 on a copy with one broken line: the output unit on this
row's copy, the BIST test on a copy whose controller never sets `bist_done`,
and the symbol buffer test on a copy that streams from the idle buffer. The copy and the RTL were
each built with the bench by Verilator in a folder of their own and run with
all twelve runs.

The last three rows were made for the survivors of a later mutant check, which
also drew `rtl/host_fifo.sv:70`. Each copy was built with the bench in a
folder of its own and run with all twelve runs, and every run passed on every
copy. No check was added for them, because no input that the specifications
allow makes the pins of such a copy differ from those of the RTL, for the
reasons given below.

The conditions that those reasons rely on were also checked in one more copy
of the RTL, unchanged except for checks added in the copy, with all twelve
runs. Each of the 854,279 loads of the FIFO took a slot written since the last
reset of the `host_clk` side, the mapper's assertion held at each of its 351
arrivals, and no cycle had `copy_mode` set and `copy_count` at 1,023 with
`stage_valid[5]` low, over 35 copy-outs. Every run passed.

The following survivors remain misses:

* `rtl/host_fifo.sv:70`, the FIFO storage without its reset. The write side
  writes a slot at the same edge of `host_clk` that advances its pointer, and
  the read side loads a slot only while the Gray write pointer that it has
  synchronized is ahead of its own, so a slot is always written before it is
  read. Every reset of the write side also resets the read side at the same
  moment. `rst_n` clears both, and the soft reset sets `soft_host_q` and
  `soft_hold_q` at the same edge, which clear the `host_clk` side and the
  datapath asynchronously. In test mode both sides take `rst_n` directly. The
  read side leaves reset only after the write side, and `host_ready` stays low
  until the read side's alive flag has crossed, so nothing is written while
  the read side is in reset. Both pointers therefore leave every reset at
  zero, and a slot that still holds an entry from before the reset is written
  again before the read pointer reaches it. The cleared contents never reach
  `entry_q` or any output. The copy passes `reset_host`, `reset_soft` and
  `reset_both`, which reset the die with nibbles in flight or a full FIFO and
  check that no stale entry aligns the frame. The run on the RTL of commit
  18f99f8 proved the mutant equivalent, while an earlier run and the run on
  the present RTL and runs left it undecided and counted it as a survivor,
  the latter at 26 of 30.
* `rtl/clock_gate.sv:8`, the test enable of the transform branch gate stuck
  at 0. With `scan_en` low the mutant is the RTL. The modes of the
  specification raise `scan_en` only in shift, with `test_mode` at 1, where
  the netlist shifts its scan chains, which the RTL does not contain, and the
  interface specification specifies nothing more for test mode. No pin value
  with `scan_en` high therefore follows from the specifications. The scan
  shift simulation of the netlist covers the test enable of every gate.
* `rtl/mapper.sv:93`, `coded_valid` taken as high on the arrival of a coded
  word. The mutation acts only in a cycle with `pending[3]` high and
  `coded_valid` low. A mapper read passes the frame buffer's request register
  and three registers of its read pipeline and returns exactly four cycles
  later, unless BIST refuses it, the frame read branch is stopped or the frame
  buffer is reset. BIST starts only in standby, where the mapper is held in
  reset, and no loop starts while it runs. The frame read branch is open
  whenever `RUN` is set or the timer is out of standby, and closes only eight
  cycles into standby, while the mapper runs only out of standby. Every reset
  of the frame buffer also resets the mapper. The assertion in the mapper
  checks this condition in every run, and it never fires on the RTL.
* `rtl/xform_engine.sv:469`, the read enable of bank 2 stuck at 1. The bank
  also reads in cycles that request no lane data, and that data is never
  used, so only the macro pins and the power change. The bank port check
  catches it, but the sign-off runs stay at the pins of the die.
* `rtl/envelope.sv:348` (line 306 in the fourth pass's RTL), `stage_valid[5]`
  stuck at 1 in the done term of the copy-out. The term then fires whenever
  `copy_mode` is set and `copy_count` is at 1,023 (`COUNTS - 1` with one
  butterfly unit). `copy_count` advances only with `stage_valid[5]` in copy
  mode and returns to 0 with the last sample of the sweep. A copy-out reads
  for exactly 1,024 consecutive cycles and has no second sweep, so
  `stage_valid[5]` is high for exactly 1,024 consecutive cycles, starting with
  `copy_count` at 0. The count is therefore at 1,023 only in the cycle of the
  last sample, where `stage_valid[5]` is high anyway, and a loop start or a
  reset of the transform branch clears the count and the stage pipeline
  together. The done pulse therefore comes in the same cycle as in the RTL and
  is never early, so the last copy-out write, the fall of `LOOP_RUNNING` and
  the data seen by the next loop are unchanged. The mutant changes no register
  in any state that the design can reach, but the check's proof, which starts
  from zeros, does not settle it within its time.
* `rtl/mbist_collar.sv:53`, `bist_enable & bist_read` stuck at 1 in the
  collar of bank 0. The collar then enables the BIST read port in every BIST
  cycle whose address lies in the bank, also in write cycles, and compares only the reads that the
  controller checks, so `BIST_RESULT` and `BIST_FAIL` are unchanged. The
  bank port check catches it in `bist`, since the extra reads take the row
  that port B writes.

.. list-table:: Mutant check, fourth pass, this run, the sixth pass and later runs
   :header-rows: 1

   * - Run
     - Over all modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - fourth pass
     - 25 of 30
     - 17 of 20
     - `spi_slave.sv:80`, `reset_sync.sv:23`, `clock_gate.sv:8`, `mapper.sv:93`, `xform_engine.sv:469`; `envelope.sv:306`, `mbist_collar.sv:53`, `reset_sync.sv:11`
   * - this run
     - 27 of 30 (3 more proved equivalent)
     - 18 of 20
     - `clock_gate.sv:8`, `mapper.sv:93`, `xform_engine.sv:469`; `envelope.sv:306`, `mbist_collar.sv:53`
   * - sixth pass (release run, twelve runs of the present list)
     - 27 of 30 (3 more proved equivalent)
     - 18 of 20
     - `clock_gate.sv:8`, `mapper.sv:93`, `xform_engine.sv:469`; `envelope.sv:348`, `mbist_collar.sv:53`
   * - RTL of commit 18f99f8 and its twelve runs
     - 27 of 30 (3 more proved equivalent, `host_fifo.sv:70` among them)
     - 18 of 20
     - `clock_gate.sv:8`, `mapper.sv:93`, `xform_engine.sv:469`; `envelope.sv:348`, `mbist_collar.sv:53`
   * - present RTL and runs (commit 8d8d796, `make ci` in a clean clone)
     - 26 of 30 (2 more proved equivalent)
     - 18 of 20
     - `host_fifo.sv:70`, `clock_gate.sv:8`, `mapper.sv:93`, `xform_engine.sv:469`; `envelope.sv:348`, `mbist_collar.sv:53`

The run was `signoff run signoff/carillon_exc.toml --only lock,design,bench,mutants`
at three jobs, which took 13 minutes. Lock, design and bench passed. The
mutant check reported both bars as passed and failed as a whole, because the
list of pending items still holds a row for the first bar:

::

    all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    pending/all fail nothing fails under the pending row carillon_exc:mutants:all: remove the row

The run on the present RTL and runs was the `signoff-design` step of `make
ci` (`signoff run signoff/carillon_exc.toml --only
lock,design,bench,coverage,mutants` at 12 jobs) in a clean clone of commit
8d8d796, beside a flow run. Lock, design, bench, coverage and mutants passed,
the mutants in 19 minutes:

::

    all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its twelve runs took 52 s together, and coverage gave 99.4% of lines (2,445
of 2,459) and 99.2% of branches (1,158 of 1,167).

A separate coverage run gave 99.4% of lines (2,377 of 2,391) and 99.2% of
branches (1,117 of 1,126). With the twelve runs of commit 18f99f8, on the RTL
with the region release stages, the coverage check gave 99.4% of lines (2,439
of 2,453) and 99.2% of branches (1,154 of 1,163).

Limits of the bench
-------------------

The specification leaves the following open, so the bench does not judge
them:

* the exact cycles at which `LOOP_RUNNING`, `STREAMING`, `PPS_LOCKED` and `BIST_DONE` change, other than as stated above
* what the output presents in slot 0 of the first symbol of a stream, before sample 0
* what happens to a loop that is still running at the next strobe, beyond `COMPOSITE_LATE` and the host sent alone
* what `spi_miso` carries during the data of a write frame
* what a write of `RUN` applied in the strobe cycle does (the bench avoids it)

Where the specification can be read two ways, the bench takes one reading and
checks it:

* The soft reset keeps the sticky `STATUS` bits and the timer's arm, since it clears neither the register file nor the symbol timer.
* A `pps` edge that loads a phase is a new first phase. It raises no `PPS_ERROR` and counts as the last edge for the next check.
* The Resets section gives the release of the `clk` datapath both as the second edge of `clk` after its source and, in its table of release timing, as the third edge after `rst_n` and the sixth after the `host_clk` side's release. The bench takes the table, which includes the region release stage. The two readings give the same first rise of `host_ready` at 40 ns `host_clk`, and differ by one edge of `host_clk` after the power-on reset of the runs that start at 10 ns.

The following are not covered:

* set wins on a clearing `STATUS` write, which is bracketed only, because a write is applied 3 to 6 cycles after its 48th edge
* the exact cycle in which `BIST_START` must be applied to start BIST in place of a loop, for the same reason (the sweep in `bist` sees the change between 48th edges 5 and 4 cycles before the strobe)
* a late block written where it belongs when it arrives, which shows only 256 symbols later
* the contents used by a loop that starts with an incomplete audio slot
* `RUN` written while BIST runs
* that writing 0 to `PPS_SYNC` leaves the timer armed
* `BIST_DONE` 5,154 cycles after `BIST_START` is applied, since the bench knows the cycle of application only to within 3 to 6 cycles
* SRAM contents kept through `rst_n`
* the input and output delays of the ports, since the RTL is simulated without delay
* scan shift and capture, which the scan shift simulation covers, and anything in test mode that needs a second SPI frame after one `rst_n`
* more than one frame at the nominal symbol period, because `frames` shortens the period to about 900 cycles with `pps` loads in standby
* symbols other than 0 to 3 of a frame, which the vectors do not hold
