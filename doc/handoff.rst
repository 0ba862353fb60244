Carillon-EXC hand-off notes
===========================

Carillon-EXC is a hybrid AM in-band on-channel exciter on one flat IHP SG13G2
die, `carillon_exc`, of 2,670 x 2,670 um. It takes coded bits and audio from a
host processor on a 4-bit port, is programmed over SPI, builds one OFDM symbol
every 675,000 cycles of its 116.28 MHz core clock and streams it to the
transmitter's modulator as 12-bit magnitude and phase. The die holds 11 SRAM
macros, about 31,000 standard cells before scan and the clock tree, and a ring
of 56 pads.

These notes give what chip integration and test need. The behaviour behind the
pins is specified in the Carillon-EXC interface specification and the
Carillon-EXC specification. Figures marked as twenty-first pass come from
the database that the twenty-first pass built with the flow of commit
24e9a90 from the RTL of commit 920aac0 (run record Twenty-first route), and
from its sign-off run, project checks and views, which were run from commit
fbd4701. That commit has the same flow, constraint and RTL files as 24e9a90.
`make handoff` regenerates the figures in the views. Release 1.0 (run record Sixth route, commit 91d6e49) is the last
database named a release; the metal-only ECO document still describes it.

Pins
----

Every port has a pad of the kit's I/O library. Outputs are timed into a 5 pF
board load and inputs with a 1 ns transition. The budgets are the constraints
of the func mode unless a mode is named, at the pad, with 0.25 ns of setup
uncertainty and a derate of 5%.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Direction
     - Pad
     - Clock domain
     - Budget
   * - `clk`
     - in
     - `u_pad_clk`, south
     - own
     - 8.6 ns period in func and bist, 40 ns in shift
   * - `rst_n`
     - in
     - `u_pad_rst_n`, south
     - none, asynchronous
     - at least 100 ns low, covering two edges of `clk` and of `host_clk`
   * - `host_clk`
     - in
     - `u_pad_host_clk`, west
     - own
     - 40 ns period
   * - `host_data[3:0]`, `host_valid`, `host_sof`
     - in
     - `u_pad_host_data_0` to `_3`, `u_pad_host_valid`, `u_pad_host_sof`, west
     - `host_clk`
     - valid from 18 ns after a rising edge to 2 ns after the next
   * - `host_ready`
     - out, 4 mA
     - `u_pad_host_ready`, west
     - `host_clk`
     - valid 18 ns before the next rising edge, held until that edge
   * - `spi_sck`
     - in
     - `u_pad_spi_sck`, north
     - own
     - 50 ns period, mode 0
   * - `spi_cs_n`, `spi_mosi`
     - in
     - `u_pad_spi_cs_n`, `u_pad_spi_mosi`, north
     - `spi_sck`
     - valid from 22 ns after a rising edge to the next edge
   * - `spi_miso`
     - out, 16 mA
     - `u_pad_spi_miso`, north
     - `spi_sck`
     - valid 20 ns before the next rising edge, held until that edge
   * - `pps`
     - in
     - `u_pad_pps`, north
     - none, synchronized in `clk`
     - rising edge, asynchronous
   * - `alarm`
     - out, 4 mA
     - `u_pad_alarm`, north
     - level from `clk`
     - within 8.6 ns of its register
   * - `tx_clk`
     - out, 16 mA
     - `u_pad_tx_clk`, east
     - `clk` divided by 4
     - 34.4 ns period
   * - `tx_data[11:0]`, `tx_strobe`
     - out, 16 mA
     - `u_pad_tx_data_0` to `_11`, `u_pad_tx_strobe`, east
     - `tx_clk`, both edges for the data
     - 7 ns of setup at the receiver before each `tx_clk` edge
   * - `test_mode`
     - in
     - `u_pad_test_mode`, south
     - static
     - 0 in operation, 1 for a whole scan test
   * - `scan_en`
     - in
     - `u_pad_scan_en`, south
     - `clk` in shift
     - 0 in operation, and in shift changes 5 to 20 ns after the `clk` edge
   * - `scan_in[3:0]`
     - in
     - `u_pad_scan_in_0` to `_3`, south
     - `clk` in shift
     - in shift, changes 5 to 20 ns after the `clk` edge
   * - `scan_out[3:0]`
     - out, 4 mA
     - `u_pad_scan_out_0` to `_3`, south
     - `clk` in shift
     - in shift, valid 20 ns before the next `clk` edge

Each edge has one pad each of `VDD`, `VSS`, `IOVDD` and `IOVSS`, 16 supply pads
in all. The core supplies enter only through the four `VDD` and four `VSS`
pads. The pad table of the views gives every pad's cell, edge, position and
bond-pad centre.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - `clk`
     - 8.6 ns (116.28 MHz), 40 ns in shift
     - pad, with its tree root at the south centre of the core
   * - `host_clk`
     - 40 ns
     - pad, asynchronous to `clk`
   * - `spi_sck`
     - 50 ns
     - pad, asynchronous to `clk`
   * - `tx_clk`
     - 34.4 ns
     - register in the output unit, defined on the output port

The host FIFO pointers and the SPI register transfers cross into `clk` through
two-flop synchronizers, with every crossing bounded by 8.6 ns. The transform,
output and BIST branches of `clk` are gated near the root and stop in standby.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - Use
   * - func
     - 0
     - 0
     - operation
   * - bist
     - 0
     - 0
     - operation with the memory BIST running
   * - shift
     - 1
     - free
     - scan shift and capture at 25 MHz, with every domain on `clk`

The views hold the SDC of each mode as the sign-off run read it, in one file
per mode.

Resets
------

`rst_n` clears everything except the SRAM contents. It is asserted
asynchronously and released through a reset synchronizer in `clk` and in
`host_clk`, two edges after it rises, so both clocks must run for the release.
The soft reset (`CONTROL.SOFT_RESET`) clears the `clk` datapath and both sides
of the host FIFO, and keeps the register file (except `CONTROL.RUN`, which it
clears), the SPI slave and the symbol timer. Its `clk` side is released only after the `host_clk` side has been
released, so the soft reset completes only while `host_clk` runs. A high
`spi_cs_n` resets the SPI bit counter between frames. In test mode every
asynchronous reset comes from `rst_n` alone.

After `rst_n`, `host_ready`, `spi_miso`, `alarm`, `tx_clk`, `tx_data` and
`tx_strobe` are 0, and the exciter is in standby.

Scan test
---------

Every flop of the design, 5,811 in all, is a scan flop on one of four chains
from `scan_in[n]` to `scan_out[n]`. Where a chain passes from one clock branch
to another it goes through a lockup latch (`sg13g2_dllrq_1`, transparent while
the clock of the flop in front of it is low). No chain ends on the first stage
of a synchronizer. Each lockup latch stands beside the flop that it feeds.
The 136 flops of the spare-cell groups are on no chain.

.. list-table:: Scan chains (twenty-first pass)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 1,452
     - 5
   * - 1
     - 1,453
     - 6
   * - 2
     - 1,453
     - 4
   * - 3
     - 1,453
     - 4

A test runs with `test_mode` at 1 throughout, which switches `host_clk` and
`spi_sck` to `clk` and takes every asynchronous reset from `rst_n`. `rst_n`
must be held at 1 while the chains shift and capture.

.. list-table:: Scan sequence
   :header-rows: 1

   * - Step
     - `scan_en`
     - `rst_n`
     - `clk`
   * - reset
     - 0
     - 0, then 1
     - any
   * - load
     - 1
     - 1
     - 1,453 pulses at 40 ns (25 MHz)
   * - capture
     - 0
     - 1
     - one pulse at 40 ns
   * - unload, overlapped with the next load
     - 1
     - 1
     - 1,453 pulses at 40 ns

The tester changes its inputs from 5 ns to 20 ns after the `clk` edge at the
pins and strobes the outputs 20 ns before the next edge. The shorter chains
take their padding bit first. In the capture cycle the branch clock gates and
the clock gates from synthesis pass `clk` only where their functional enable is
set, because their test enable is `scan_en`, and a flop behind a closed gate
keeps its value. Capture is timed at the 40 ns shift period, so the design has
no at-speed capture.

No stuck-at pattern set is delivered, since no ATPG tool was available to the
project. The chains were shifted in a gate-level simulation of the final
netlist (`make gate-scan`, twenty-first pass), which returned every chain's bits
after its length in cycles. The scan description of the views lists every
chain element in order and every lockup latch, traced in the database from
each `scan_in` pad to its `scan_out` pad.

Memory BIST
-----------

The BIST controller runs March C- on all eleven macros at once, at the
functional clock, through the macros' BIST pins. It makes ten operations on
each of 512 addresses: `up(w0)`, `up(r0,w1)`, `up(r1,w0)`, `down(r0,w1)`,
`down(r1,w0)`, `up(r0)`. The five frame-buffer macros (F0 to F4) and the two
symbol-buffer macros (S0, S1) are single-port 512x64 SRAMs. The four
transform banks (B0 to B3) are two-port 256x32 SRAMs, which are written
through port B and read through port A, and which ignore addresses 256 to
511. Each macro's collar compares the registered read data with the expected
value and keeps a sticky fail flag.

The host starts and reads BIST over SPI (Carillon-EXC interface specification,
section Registers):

1. Start from reset, or clear `RUN` and let the output stop, so that the
   exciter is in standby. `BIST_START` outside standby is ignored.
2. Write `CONTROL` (address 0x01) with bit 3 (`BIST_START`) set. Functional
   access to every macro is blocked while BIST runs.
3. Read `STATUS` (address 0x02). Bit 13 (`BIST_BUSY`) is 1 once the run has
   started, and 0 if the request was ignored. Read `STATUS` again until bit 14
   (`BIST_DONE`) is 1.
4. Read `BIST_RESULT` (address 0x0A). Bits 4:0 are the fail flags of F0 to F4,
   bits 8:5 those of B0 to B3 and bits 10:9 those of S0 and S1. A 0 passes.
   Any fail also sets the sticky `STATUS` bit 5 (`BIST_FAIL`), which raises
   `alarm` until it is cleared by writing 1 to it.

BIST leaves the frame unaligned, and host blocks that arrive during the run
wait in the FIFO. A soft reset aborts a run and clears `BIST_DONE` and
`BIST_RESULT`.

The march takes 5,120 cycles of operations. From the `BIST_START` write to the
`STATUS` read that returned `BIST_DONE`, the gate-level run of `make
gate-bist` on the twenty-first pass's final netlist counted 5,755 cycles of `clk`
(49.5 us at 116.28 MHz), with `STATUS` 0x00004000, `BIST_RESULT` 0 and every
macro passing. The testbench reads `STATUS` over SPI in frames of about 2.4 us, so
the count is an upper bound within one frame and its gap. The RTL testbench's `bist` run
of the twenty-first pass's sign-off saw `BIST_DONE` within 5,529 cycles (47.5 us).

Views
-----

`make handoff` writes the views of the database in `$(FLOW)` to
`$(FLOW)/handoff`, or to `HANDOFF_OUT` when it is given. It took about two
minutes in the twenty-first pass, most of it in the timing models.
The database folder is only read. Every table names the database, its sha256
and the commit of the checkout that made it, and `manifest.csv` lists every
view with its size and sha256, since the layout views are too large to commit.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Contents
   * - `views/carillon_exc.gds`, `.def`, `.v`
     - final layout, DEF and netlist as the flow wrote them, with the physical-only cells
   * - `views/carillon_exc_logical.gds`, `.def`, `.v`
     - the same without the core fill and decap cells, antenna diodes, pad fillers and corners: 47,348 of the 164,031 instances in the twenty-first pass (the kit has no tap cell), with the pads and bond pads kept
   * - `views/carillon_exc.lef`
     - abstract of the die: its outline, one pin for each port on its bond pad (TopMetal2) with direction and use, and every layer that the die uses obstructed over the whole die
   * - `views/carillon_exc_CORNER.lib`
     - timing model of the die in mode func at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (below)
   * - `spef/carillon_exc_CORNER.spef`
     - parasitics of the sign-off run at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - `sdc/carillon_exc_MODE.sdc`
     - constraints of func, shift and bist, each with the files it reads
   * - `tables/pads.csv`, `pads.rst`
     - pad, cell, edge, position, bond-pad centre, direction, drive and signal
   * - `tables/timing.*`, `power.*`, `ir.*`
     - worst slack of every check in every mode and corner, power and static IR drop from the sign-off run
   * - `tables/scan.rst`, `scan_chains.csv`, `scan_summary.csv`
     - scan chains, their elements in order, lockup latches and the test sequence
   * - `tables/spares.rst`, `spares.csv`, `spare_reach.csv`
     - spare groups, their centres and cells, and the largest distance from a core site to a group
   * - `tables/views.csv`, `views.rst`
     - the check of the LEF and the timing models
   * - `tables/clock_power.csv`
     - the clock group of the power table by part, on the workload's activity
   * - `manifest.csv`, `manifest.rst`, `source.txt`
     - every view with its size and sha256, and the database, its sha256 and the commit

The LEF keeps the abstract writer's `CLASS BLOCK`, since LEF has no class
for a whole die, and it is checked against the database: its outline must be
the die area and its pins exactly the database's ports, each with the
direction, use and bond-pad shapes of the port. The timing models are written
by OpenSTA's `write_timing_model`, one corner in each session, from
`constraints/func.sdc` with the sign-off run's parasitics of that corner and
no driving cell on any port. The model holds no generated clock. A design
that reads it must define `tx_clk` again on the `tx_clk` pin (divide by 4 of
`clk`), and the arcs of `tx_clk`, `tx_data` and `tx_strobe` are
clock-to-output arcs from `clk` with the tree inside them.

Each model is then read as a black box in OpenSTA under the same functional
constraints, and its worst setup and hold slack at every port is compared
with the flat figure of the sign-off run at that port and corner. Outputs
must agree within 30 ps, the room for reading the model's load tables at the
5 pF board load. Inputs are held to 400 ps, because the model's setup and hold
values carry none of the 5% derates, and the `tx` outputs may read up to
0.7 ns less in the model and at most 30 ps more, because flat timing removes
the pessimism of the `clk` tree that `tx_clk` shares with the data registers.
The ports bounded by `set_max_delay -ignore_clock_latency` (`alarm`,
`scan_in`, `scan_out`, `pps`, `rst_n`) are not compared, since the model's
arcs contain the tree that the bound leaves out. An input whose path is the
worst at none of its endpoints has no flat figure in the sign-off run and is
listed as not compared.

The power table of the views gives sign-off's figures and, below them, the
clock group split by part on the workload's activity. The split comes from
the gate-level run of `make gate-standby` on the final netlist and its
parasitics at typical. OpenSTA's clock group holds every cell whose outputs
are all on a clock network, and also every cell without an output (decap,
fill and antenna diodes, leakage only). The switching power that charges the
sinks' clock pins (registers, latches and macros) is moved out of its
drivers' rows in proportion to the pins' share of each net's capacitance.
The parts must add up to the group within 0.1%.

The SPEF files are the sign-off run's own. Its extraction sets the via
resistances and scales the capacitance by 1.12 at the slow and 0.88 at the fast
corner, so they differ from the flow's single `final.spef`. `make handoff`
takes them only when the sign-off report names the sha256 of the same
database, and it takes each mode's SDC only when its digest matches the one
in the sign-off report. The scan description is made by tracing every chain
in the database through the scan flops' `SCD` and `SCE` pins, and it fails on
any difference from the flow's scan report. `make handoff-test` feeds each
script a broken input (a chain cut, two flops swapped, a stray line, a
database without pads, without spares or without fill, a pad table with a
blank field, a spare table with a group left out, a truncated GDS, a
sign-off report without a slack item or a power section, a missing IR log, a
report of another database, a missing SPEF, a changed SDC, a missing view, a
LEF with a pin renamed or another outline, a model with one port's arcs scaled
by 1.1, with a port left out or cut short, and clock parts that do not add up)
and passes only when every script fails with its message.

Sign-off state
--------------

The design is not signed off. The sign-off run of the twenty-first pass,
with the kit's extra DRC rules, ended with::

    SIGNOFF OPEN carillon_exc (not signed off): 27 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed but routing, whose one open item is the pending row
below: design, size, structure, equivalence with the synthesized netlist
and with the RTL, placement, clock-domain crossings, the RTL testbench and
its coverage, mutants, gate-level simulation, parasitics, corners, LVS, DRC,
the power grid, macros, antenna, slack, clocks, electrical, constraints,
exceptions, power (71.66 mW in func at typical on the workload), IR drop
(0.278% on VDD and 0.270% on VSS against 1.6%) and the goals. The lock check
was not applicable because that checkout had no locked files beside it, and
the record check is not applicable in a record run. DRC ran 863 rules, the
extra deck's among them, with the kit's SRAMs, pads, corners, pad fillers
and bond pads as black boxes; it found no marker, and 693 Pad.fR markers
where a bond pad meets its I/O cell were noted and not counted. The extra
deck holds Slt.c.TM1 and Slt.c.TM2 (a TopMetal1 or TopMetal2 area over 30 um
wide needs slits); the straps from the supply pads to the core ring are
split into fingers of at most 29.5 um (Carillon-EXC specification, section
Floorplan), and `make slits` finds no such area in the final GDS. The
project's checks on the same build passed: standby power (10.72% of full
load), scan shift and BIST on the final netlist, the four-state run, the
layout checks, the slit check and the stricter antenna deck (8 markers,
worst ratio 200.3, none above 1.1 times its rule).

.. list-table:: Timing at sign-off (twenty-first pass), worst slack in ns, output ports included
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func
     - 0.224
     - 1.904
     - 2.357
   * - setup, bist
     - 0.472
     - 1.904
     - 2.357
   * - output setup, func and bist
     - 0.938
     - 0.899
     - 0.919
   * - hold, func and bist
     - 0.149
     - 0.108
     - 0.082
   * - setup, shift
     - 15.870
     - 17.198
     - 17.793
   * - hold, shift
     - 0.149
     - 0.108
     - 0.082
   * - recovery, func and bist
     - 0.577
     - 3.732
     - 5.461
   * - removal, func and bist
     - 0.844
     - 0.436
     - 0.227

The slow setup figure of 0.224 ns runs from the BIST controller's busy flag
`u_mbist_ctrl.bist_busy` into the enable of the transform branch clock gate
`u_clock_reset.u_transform_gate`. The worst hold, 0.082 ns at fast in func
and shift alike, runs from `u_envelope.peak_sq[5]` into the scan input of
`u_xform_engine.bank_write_data[58]`. Both are met with thin margins.
`tables/timing.rst` of the views gives every check in every mode and
corner.

.. list-table:: Pending rows (twenty-first pass)
   :header-rows: 1

   * - Row
     - State
     - Reason
   * - routing, top layer
     - 40 nets reported above Metal5
     - the check counts the bond pads' own TopMetal2 pins, which every port net reaches

The following weaknesses are known and are not covered by a sign-off check:

* Sign-off's DRC treats the kit's SRAMs, pads, corners, pad fillers and
  bond pads as black boxes. The kit's extra deck, run on the whole die
  outside sign-off before the repair rounds, reported Pad.kR (576) and
  Pad.d1R (4) inside the bond pads and pad cells, which come with the kit's
  own layouts and were not traced.
* The routing check's top-layer item is a tool row. `scripts/check_routing_layers.py`,
  run on the routed DEF by `make layout-checks`, stands in for it and finds no
  signal or clock wire above Metal5.
* The soft reset needs `host_clk` running. With `host_clk` stopped, a soft
  reset holds the `clk` datapath in reset until `host_clk` runs again or
  `rst_n` is applied.
* The scan capture is timed at 40 ns only, and no ATPG pattern set or fault
  coverage exists.
* The SPEF of each corner comes from one extraction, scaled in capacitance
  only, because the kit gives one extraction model.
* The sign-off report lists no digest of the shared constraints file that
  every mode reads, so `make handoff` takes that file from the checkout
  unchecked.
* Sign-off's antenna check does not see a net whose only diode is joined
  above the layer being summed. The stricter antenna deck (`make
  antenna-strict`) found 8 markers in the twenty-first pass (worst ratio
  200.3 against 220), 10 in the twentieth, none in the eighteenth, 15 in the
  seventeenth and 18 in the sixteenth, none above 1.1 times its rule.
* The clock tree is balanced to its latest group rather than designed to an
  insertion target: the mean insertion is 6.143 ns at slow, 3.797 ns at
  typical and 2.497 ns at fast (`final_clock_*.rpt` of the twenty-first
  pass), and the spread of register arrivals is 4.91 ns at slow between the
  1st and 99th percentile. The macros' clock pins come 0.37 to 0.79 ns before
  their registers at slow, against the plan's 0.3 to 0.5 ns: the five frame
  macros, the two symbol-buffer macros and bank 3 lie outside it.
* The read-data load gates of frame 4 (`_50180_`, at (867, 601) um) and of
  frame 0 (`_50184_`, at (882, 2,064) um), both `sg13g2_slgcp_1`, hang with
  five other clock gates on one tree net, `clknet_2_1_1_clock_gates_2_7233`,
  driven by one `sg13g2_buf_8` at (915, 1,300) um over about 280 by 1,460 um
  (traced in the twenty-first pass's final database). `_50180_`, 699 um south
  of the driver, has the worst clock-pin slew of the flow's clock report:
  570 ps at typical, 783 ps at slow and 439 ps at fast. That report finds 41
  pins over 150 ps at typical among 6,130 that include the clock gates' own
  pins. Sign-off's clock-pin slew counts only the registers' and macros'
  clock pins (121.3 ps over 5,966 pins).
* A stage of the flow repeats exactly only at the same thread count and with
  the same tools. `flow/openroad.sh` takes the checkout path and the shell
  environment out of every OpenROAD stage, and synthesis gave the same netlist
  in three clones, but a run on another machine or tool build is not known to
  repeat. Synthesis of the eighteenth pass's commit 16ed7ea on the present
  machine gave the same size as that pass, 32,817 cells in sign-off's size
  check (`signoff run --only size`), which counts 40 cells more than the flow (as many as the signal pads), and
  32,777 standard cells in the flow's own count. The twentieth and
  twenty-first passes' synthesis gave 32,682 and 32,642.
* The timing models' input slacks are checked against sign-off within
  400 ps only, since the model carries no derate on its setup and hold
  values, and the ports bounded by `set_max_delay -ignore_clock_latency`
  (`alarm`, `scan_in`, `scan_out`, `pps`, `rst_n`) are not compared.
* The spare flops stop with the transform branch in standby; a change that
  needs a flop on the ungated clock moves its `CLK` pin in the metal ECO.
* The hand-off bad-input test missed one case in release 1.0's run, on a
  chain length written into the test (`handoff-test-scan-cut`); the test now
  matches any count, and it caught 22 of 22 broken inputs in the twentieth
  and twenty-first passes.
