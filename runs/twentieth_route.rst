Twentieth route
===============

The twentieth pass is the first layout of the RTL of commit 920aac0. It is
one `make signoff SIGNOFF_ARGS=--record` in a fresh clone of that commit with
an empty build folder (/var/cache/carillon-release13), at the Makefile's 8
threads, with the locked limits beside the clone, started at 19:30 UTC on
28 December on a machine with nothing else heavy running beside it but the
bench and CI runs named below. The flow ran to the filled GDS, and the
sign-off run that followed was stopped with the session before it ended. The
sign-off, the project checks and the hand-off were then run again on the
pass's own databases, as the section Resumed sign-off gives.

Its sign-off run ended::

    SIGNOFF OPEN carillon_exc (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passed but routing, whose one open item is its `tool:`
row (40 port nets counted above Metal5 at the bond pads' own TopMetal2
pins). The record run wrote runs/signoff.csv, which is committed with the
layout picture (runs/routed.png) of this pass. The design is not signed off,
since only SIGNOFF PASS is.

Cause
-----

Commit 920aac0 mends a defect of the start decision. The symbol timer decides
a strobe in the cycle before it, from `RUN` and the frame buffer's ready,
while the frame buffer acts on the same strobe one cycle later, in the strobe
cycle, from its own state then: the strobe advances the position, frees the
symbol's storage when no loop starts, loads the mapper's address when one
does, and a frame-start block realigns the frame while both branches are
inactive. A change of the frame state at the edge between the two cycles
therefore gave the timer one answer and the frame buffer another. When frame
0 completed in the cycle before a loop-starting strobe, the strobe took symbol
0 and freed it but started no loop, so symbol 0 of the frame was never sent.
When a frame-start block out of sequence was taken in that cycle, the strobe
started a loop on the realigned frame without loading the mapper's address,
and the design went on running with the frame not ready.

The frame buffer now forms the ready of the next cycle (`frame_ready_next`:
this cycle's frame completion, realignment and BIST applied), registers its
ready from it, and the timer's start decision reads it. Both blocks then see
the frame state of the strobe cycle. A frame completed in the cycle before
the strobe is counted by that strobe, which starts symbol 0, and a frame-start
block taken then realigns the frame and no loop starts (Carillon-EXC interface
specification, section Where requests meet). The bench's `frames` run sweeps
both cases across the strobe (commit 8d8d796) and fails on the RTL before
920aac0 at a lead of 7 cycles (position 1 without a loop) and of 6 cycles (a
loop on the realigned frame). The change gave 32,642 standard cells at
synthesis in the flow's count (flow/synth's cells.txt; 30,245 without
buffers and ties), against 32,777 for the RTL before it on this machine
(run record Nineteenth route). Sign-off's size check counts 40 cells more (as many as the signal pads): 32,682 here, 32,817 in the eighteenth pass and in a synthesis of its commit 16ed7ea on this machine.

Flow
----

Placement read -3.190 ns (tns -37.85) at its end. The tree stage read -1.761
ns before its repair and +0.023 ns after it, and put in 1,116 hold buffers.
Global routing read -3.454 ns before its balancing (two rounds, targets 5.996
and 6.358 ns, 558 cells), -4.269 ns after it, and -1.636 ns (tns -8.03) at
the end of the stage, with no overflow (Metal2 31.6%, Metal3 32.2% of their
resources). The worst paths at that point were the frame buffer's read
pipeline into its output register (`read_select_3_q` to `data_q`) and the
frame 2 macro's read data, which the repair rounds take on with delay cells on
the read registers' clocks. Detailed routing ended with 0 violations.
The repair rounds read, before their repairs (flow figures, both corners in
one session):

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Setup (ns)
     - Hold (ns)
     - Electrical misses
     - Cells new or changed
     - Routing
   * - 1
     - func
     - -3.877
     - -0.439
     - 164
     - 1,841 (10 clock buffers made `sg13g2_buf_16`; 11 drivers given an `sg13g2_buf_16`; 9 skew cells ahead of macro read registers; 69 slow drivers, 58 given an `sg13g2_buf_4` and 11 buffers resized; 26 delay cells ahead of port registers, the forwarded clock's register among them; no shift port group delayed; 166 hold buffers; 283 macro-input diodes, and 54 more from the router's three antenna rounds)
     - 0 violations
   * - 2
     - shift
     - met
     - -3.285
     - 71
     - 189 (15 delay cells on the clock muxes' test inputs, 3 drivers given an `sg13g2_buf_16`, 19 macro output buffers, 30 hold buffers, 3 macro-input diodes and 16 from the router; 1,345 nets held)
     - 0 violations
   * - 3
     - func
     - +0.136
     - +0.089
     - 44
     - 14 (3 slow drivers given an `sg13g2_buf_4`, 6 hold buffers, 2 macro-input diodes and 1 from the router; no shift port group delayed)
     - 0 violations
   * - 4
     - shift
     - met
     - -0.222
     - 44
     - 13 (2 macro output buffers, 2 macro-input diodes and 2 from the router; 1,260 nets held; the hold repair ended at +0.100 ns with no buffer)
     - 0 violations

Every legalisation of the rounds held the unchanged cells in place. Round 1
took 93 minutes (20:48 to 22:21), the others 38 to 42 minutes each: each
antenna round, and the final reroute, runs the router's detailed passes on the
whole die again, 10 to 12 minutes each on this machine, and round 1 had three
antenna rounds.

The finish stage's own report reads +0.138 ns in the `clk` group at slow
(frame 2's read data into its register), and -5.355 ns in the `tx_clk`
group, the known artifact of reading the forwarded clock with both corners
loaded. Final database: 47,212 cells, 843,108 um2 of cells, 60.3% of the
core. The filled GDS was written at about 00:32.

.. list-table:: Clock tree, final database (flow/clock_report.tcl)
   :header-rows: 1

   * - Corner
     - Insertion mean (ns)
     - Spread, 1% to 99% (ns)
     - Worst clock-pin slew (ps)
     - Clock pins over 150 ps
   * - slow
     - 6.011
     - 4.686
     - 1,119
     - 81
   * - typical
     - 3.721
     - 3.032
     - 889
     - 41
   * - fast
     - 2.445
     - 2.148
     - 723
     - 21

The worst clock pin of the flow's report is the `CLK` pin of the clock gate
`_50184_`; the report counts the clock gates' own pins (6,130), which
sign-off's clock-pin slew does not.

Checks on the routed database before the rounds
-----------------------------------------------

While the rounds ran, sign-off was run with `--only` and an output folder of
its own on the routed database (8_route.odb) taken as if final, through
links in another build folder: equiv, rtl (372 s), structure and crossings
passed, and size passed (32,682 cells). gatesim passed its 24 items in 2,583
s with the bench of commit 8d8d796, which has the strobe sweep, on the
synthesized and the routed netlists. These are not the final database's
results; the record run below repeats them on it.

Resumed sign-off
----------------

The first sign-off run started at 00:32 on the filled GDS. Its log ends after
the mutants check at 3,995 s (01:39), with every check up to there passed but
routing on its `tool:` row, and DRC still running; the layout checks, the
four-state run and the stricter antenna deck's bad-input test had passed, and
the deck itself was running. No verdict was written.

On 29 December the build folder was reused from a fresh clone of commit
5909cf3 at the same path. That commit differs from 920aac0 only in the
documents and in the bench (tb/carillon_exc_tb_runs.svh, the strobe sweep of
8d8d796); no RTL, constraint or flow file changed, and synthesis's content
stamp of its inputs was the same to the byte. Every file of the build folder
was touched in the order of its old time, so that make took each stage as up
to date, and `make signoff SIGNOFF_ARGS=--record` ran from 04:04 the sign-off
run, the project checks, the hand-off and the analyses on the pass's final
database. A `make -n signoff` run first to show that nothing would be rebuilt
ran the target's recipe, since it calls make; the sign-off run that it
started at 03:34 was stopped at 04:04, and the record run emptied its folder.
The sign-off run took about 110 minutes (DRC 6,624 s of it), with the layout checks
and the stricter antenna deck beside it. The hand-off tables name the
checkout as commit 5909cf3 with local changes: the only change was
runs/signoff.csv, which the record run had rewritten before the hand-off
views were made.

Sign-off
--------

.. list-table:: Sign-off run of the twentieth pass, worst slack in ns
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func and bist
     - +0.138
     - +1.515
     - +2.012
   * - output setup, func and bist
     - +0.691
     - +0.752
     - +0.835
   * - hold, func and bist
     - +0.122
     - +0.107
     - +0.088
   * - setup, shift
     - +15.575
     - +17.068
     - +17.712
   * - hold, shift
     - +0.020
     - +0.107
     - +0.088
   * - recovery, func and bist
     - +0.618
     - +3.700
     - +5.387
   * - port skew, shift (at most 1.2)
     - 0.767
     - 0.616
     - 0.607
   * - port skew, func, clk (at most 0.5)
     - 0.267
     - 0.142
     - 0.057

The slow setup endpoint is frame 2's read data (`A_DOUT[4]` into
`read_data[4]`), the path that led at global route, and no lockup latch
borrows time. The worst hold is in shift at slow, +0.020 ns from the
`host_data[3]` port into `u_host_rx.data_q[3]`, against +0.073 ns in the
eighteenth pass. It is met, and it is the thinnest margin of the pass. In shift the host
port's registers are clocked from `clk` through the host clock mux's test
input, behind the 7 cells (3.15 ns) that round 2 put on that input, so the register's
clock arrives 6.159 ns after `clk` at slow, against the port's 5.0 ns input
delay and 0.151 ns of pad; one hold buffer (`hold12716`, 0.755 ns) brings
the slack to +0.020 ns (sign-off's shift hold report at slow). The shift port skew is set by the SPI acknowledge synchronizer
(`u_spi_slave.u_ack_sync.stage2_q`, 0.767 ns before the mean). Clock-pin
slew was 104.0 ps at typical against 150 ps, and none of 5,966 pins was over.
IR drop was 0.272% on VDD and 0.269% on VSS, power 71.75 mW in func at
typical, and the mutants caught 26 of 30 (2 others proved equivalent) and 18
of 20, with the same six survivors as the CI run of 8d8d796. Coverage was
99.4% of lines and 99.2% of branches. DRC ran 591 rules with no marker, and
LVS passed its 24 items (164,083 instances compared).

.. list-table:: Eighteenth and twentieth passes
   :header-rows: 1

   * - Figure
     - Eighteenth (16ed7ea)
     - Twentieth (920aac0)
   * - synthesized cells (sign-off)
     - 32,817
     - 32,682
   * - setup, slow (ns)
     - 0.000 at a latch, +0.167 at a register
     - +0.138
   * - hold, worst (ns)
     - +0.073
     - +0.020
   * - cell area (um2, sign-off)
     - 858,946
     - 846,135
   * - wire length (um)
     - 4,311,000
     - 4,279,590
   * - power, func, typical (mW)
     - 72.90
     - 71.75

The project's checks passed: utilization (60.3%), spares (130.1 um, 136
groups), decap share (86.8%), TopMetal2 spacing, net names, routing layers
(no signal or clock wire above Metal5), scan shift (every chain's bits back
after its length) and BIST (done after 5,755 cycles, every macro passing) on
the final netlist, standby power (10.67% of full load, 4.662 of 43.676 mW),
the four-state run, and the stricter antenna deck (10 markers, worst ratio
201.2 against the 220 that may stand, none above 1.1 times its rule). The
hand-off views' bad-input test caught 22 of 22 broken inputs.
