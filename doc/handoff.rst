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
Carillon-EXC specification. Figures marked as twentieth pass come from the
database that the twentieth pass built from the RTL of commit 920aac0 (run
record Twentieth route), and from its sign-off run, project checks and views,
which were run from commit 5909cf3. That commit differs from 920aac0 only in
documents and the testbench. The twentieth pass's GDS is not the layout that
the present flow makes, since the supply pads' straps are now split into
fingers (section Sign-off state), and no full pass of the present flow has
ended. `make handoff` regenerates the figures in the views. Release 1.0 (run record Sixth route, commit 91d6e49) is the last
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

.. list-table:: Scan chains (twentieth pass)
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
netlist (`make gate-scan`, twentieth pass), which returned every chain's bits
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
gate-bist` on the twentieth pass's final netlist counted 5,755 cycles of `clk`
(49.5 us at 116.28 MHz), with `STATUS` 0x00004000, `BIST_RESULT` 0 and every
macro passing. The testbench reads `STATUS` over SPI in frames of about 2.4 us, so
the count is an upper bound within one frame and its gap. The RTL testbench's `bist` run
of the twentieth pass's sign-off saw `BIST_DONE` within 5,529 cycles (47.5 us).

Views
-----

`make handoff` writes the views of the database in `$(FLOW)` to
`$(FLOW)/handoff`, or to `HANDOFF_OUT` when it is given. It took about two
and a half minutes in the twentieth pass, most of it in the timing models.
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
     - the same without the core fill and decap cells, antenna diodes, pad fillers and corners: 47,335 of the 164,083 instances in the twentieth pass (the kit has no tap cell), with the pads and bond pads kept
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

The design is not signed off. The sign-off run of the twentieth pass ended
with::

    SIGNOFF OPEN carillon_exc (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Every check passed but routing, whose one open item is the pending row
below: lock, design, size, structure, equivalence with the synthesized
netlist and with the RTL, placement, clock-domain crossings, the RTL
testbench and its coverage, mutants, gate-level simulation, parasitics,
corners, LVS, DRC, the power grid, macros, antenna, slack, clocks,
electrical, constraints, exceptions, power (71.75 mW in func at typical on
the workload), IR drop (0.272% on VDD and 0.269% on VSS against 1.6%) and
the goals. The record check is not applicable in a record run. The kit's
extra DRC rules were not run, since sign-off leaves them out above 10,000
cells unless its configuration asks for them, which it now does. Those rules
hold Slt.c.TM1 and Slt.c.TM2 (a TopMetal1 or TopMetal2 area over 30 um wide
needs slits), and the twentieth pass's straps from the supply pads to the core
ring break them: TopMetal1 on the north VSS pad, TopMetal2 on the north and
south VDD pads and on the west and east VSS pads, where the straps were up to
64 um wide. These five areas were found by `scripts/check_slits.py` on the
power grid stage built from the same synthesis inputs with that pass's
`flow/pdn.tcl`. The flow now splits each strap into fingers (Carillon-EXC
specification, section Floorplan), and the same check finds no area over
30 um on the power grid stage it builds. No GDS of the present flow has been
through sign-off or the extra rules yet. The project's checks on the same build passed: standby power (10.67%
of full load), scan shift and BIST on the final netlist, the four-state run,
the layout checks and the stricter antenna deck (10 markers, worst ratio
201.2, none above 1.1 times its rule).

.. list-table:: Timing at sign-off (twentieth pass), worst slack in ns, output ports included
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func and bist
     - 0.138
     - 1.515
     - 2.012
   * - output setup, func and bist
     - 0.691
     - 0.752
     - 0.835
   * - hold, func and bist
     - 0.122
     - 0.107
     - 0.088
   * - setup, shift
     - 15.575
     - 17.068
     - 17.712
   * - hold, shift
     - 0.020
     - 0.107
     - 0.088
   * - recovery, func and bist
     - 0.618
     - 3.700
     - 5.387

The slow setup figure of 0.138 ns is frame 2's read data, from the macro's
`A_DOUT[4]` into `read_data[4]`. No lockup latch borrows time in the
sign-off timing reports. The worst hold is the shift figure at slow, from the
`host_data[3]` port into `u_host_rx.data_q[3]`. It is met, but it is the
thinnest margin of the pass: in shift the host port's registers take `clk`
through the host clock mux's test input, behind the delay cells that the second repair round put on that input, and their clock arrives 6.159 ns after `clk`
at slow against the port's 5.0 ns input delay, which one hold buffer of
0.755 ns covers. `tables/timing.rst` of the views gives every
check in every mode and corner.

.. list-table:: Pending rows (twentieth pass)
   :header-rows: 1

   * - Row
     - State
     - Reason
   * - routing, top layer
     - 40 nets reported above Metal5
     - the check counts the bond pads' own TopMetal2 pins, which every port net reaches

The following weaknesses are known and are not covered by a sign-off check:

* The twentieth pass's GDS breaks the kit's slit rules Slt.c.TM1 and
  Slt.c.TM2 at five supply pad straps, as given in section Sign-off state.
  The present flow's power grid passes `make slits-pdn`, which streams the
  pdn stage's database with the kit's cells and pads and checks every
  TopMetal1 and TopMetal2 area, but its final GDS has not been made or
  checked.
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
  antenna-strict`) found 10 markers in the twentieth pass (worst ratio 201.2),
  none in the eighteenth, 15 in the seventeenth and 18 in the sixteenth, none
  above 1.1 times its rule.
* The clock tree is balanced to its latest group rather than designed to an
  insertion target: the mean insertion is 6.011 ns at slow, 3.721 ns at
  typical and 2.445 ns at fast (`final_clock_*.rpt` of the twentieth pass),
  and the spread of register arrivals is 4.69 ns at slow between the 1st and
  99th percentile. The macros' clock pins come 0.41 to 0.86 ns before their
  registers at slow, against the plan's 0.3 to 0.5 ns.
* The frame 0 read-data load gate `_50184_` (`sg13g2_slgcp_1`) stands at
  (886, 2,066) um, in the channel between the frame 2 and frame 0 macros, and
  gates the 64 `read_data` registers of frame 0. Its tree net
  `clknet_2_1_1_clock_gates_2_7233` is driven by one `sg13g2_buf_8` at
  (919, 1,302) um to seven clock gates over about 280 by 1,460 um, and the
  gate is the farthest of them, 764 um north of the driver (traced in the
  twentieth pass's final database). Its `CLK` pin sees 889 ps of slew at
  typical, 1,119 ps at slow and 723 ps at fast, the worst of the flow's clock
  report, which finds 41 pins over 150 ps at typical among 6,130 that include
  the clock gates' own pins. Sign-off's clock-pin slew counts only the
  registers' and macros' clock pins (104.0 ps over 5,966 pins).
* A stage of the flow repeats exactly only at the same thread count and with
  the same tools. `flow/openroad.sh` takes the checkout path and the shell
  environment out of every OpenROAD stage, and synthesis gave the same netlist
  in three clones, but a run on another machine or tool build is not known to
  repeat. Synthesis of the eighteenth pass's commit 16ed7ea on the present
  machine gave the same size as that pass, 32,817 cells in sign-off's size
  check (`signoff run --only size`), which counts 40 cells more than the flow (as many as the signal pads), and
  32,777 standard cells in the flow's own count. The twentieth pass's
  synthesis gave 32,682 and 32,642.
* The timing models' input slacks are checked against sign-off within
  400 ps only, since the model carries no derate on its setup and hold
  values, and the ports bounded by `set_max_delay -ignore_clock_latency`
  (`alarm`, `scan_in`, `scan_out`, `pps`, `rst_n`) are not compared.
* The spare flops stop with the transform branch in standby; a change that
  needs a flop on the ungated clock moves its `CLK` pin in the metal ECO.
* The hand-off bad-input test missed one case in release 1.0's run, on a
  chain length written into the test (`handoff-test-scan-cut`); the test now
  matches any count, and it caught 22 of 22 broken inputs in the twentieth
  pass.
