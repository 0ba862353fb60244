Eighteenth route
================

The eighteenth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 16ed7ea with an empty build folder
(/var/cache/carillon-clean21), at the Makefile's 8 threads, with the locked
limits beside the clone, started at 19:31 UTC beside the seventeenth pass
(runs/seventeenth_route.rst). Commit 16ed7ea differs from the seventeenth
pass's 29fc308 only in that every OpenROAD stage of the flow runs with
address randomization off (`setarch -R`, flow/physical.mk); the comment
above it was corrected in 2be898d.

Its sign-off run ended::

    SIGNOFF OPEN carillon_exc (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passed but routing, whose one open item is its
`tool:` row (40 port nets counted above Metal5 at the bond pads' own
TopMetal2 pins). The seventeenth pass ended the same way. The record run
wrote runs/signoff.csv, which is committed with the layout picture
(runs/routed.png) from this pass. The design is not signed off, since only
SIGNOFF PASS is.

Repeatability
-------------

The seventeenth pass ran the flow of the sixteenth pass up to the routed
database from the same committed files. Synthesis and every database up to
placement (6_place.odb) were the same to the byte, but the tree stage's
database was not. Its log first differed at the legalisation after the macro
clock step (legalized HPWL 3,256,582.1 um in the sixteenth pass and
3,256,747.6 um in the seventeenth, from the same original HPWL of
3,241,258.9 um and the same total displacement), then in the number of hold
buffers (1,238 and 1,241). Global routing then read -2.106 and -2.427 ns
before its balancing, and the first repair round put in 683 and 582 hold
buffers.

The tree stage was then run by hand on the seventeenth pass's placed
database, outside make, each run in a folder of its own whose path had the
same length:

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Address randomization
     - Databases
   * - two side by side
     - 4
     - on
     - different (legalized HPWL 3,256,735.1 and 3,256,735.3 um; 1,240 and 1,238 hold buffers)
   * - two side by side
     - 4
     - off (`setarch -R`)
     - the same (legalized HPWL 3,256,864.9 um; 1,244 hold buffers)
   * - two one after the other, on the eighteenth pass's placed database (the same to the byte as the seventeenth's)
     - 8
     - off
     - the same (legalized HPWL 3,256,682.9 um; 1,233 hold buffers)

So OpenROAD orders part of its work by memory address, and with address
randomization off a stage repeats. The 8-thread twins were started from a
shell, not from make, and their database differed from the one that the
eighteenth pass's own tree stage wrote from the same placed database
(3,256,681.0 um, 1,228 hold buffers). The likely cause is that the
environment and the paths, whose strings sit on the heap, change its layout
too; that was not traced. A stage therefore repeats exactly only with the same
environment, checkout path, build path and thread count, as in a clean clone
made the same way. No second run of the whole pass was made to show it.

Flow
----

The tree stage read -0.578 ns after its repair and put in 1,228 hold
buffers. Global routing read -3.048 ns before its balancing, balancing
targets of 6.800 and 7.297 ns, and -2.964 ns (tns -6.52) at the end of the
stage, with no overflow (Metal2 31.9%, Metal3 32.2% of their resources).
Detailed routing ended with 0 violations. The repair rounds read, before
their repairs (flow figures, both corners in one session):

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
     - -2.916
     - -0.492
     - 137
     - 2,206 (13 clock buffers made `sg13g2_buf_16`; 16 drivers given an `sg13g2_buf_16`; 99 slow drivers, 88 given an `sg13g2_buf_4` and 11 buffers resized; 39 delay cells ahead of port registers; no shift port group delayed; 153 hold buffers; 290 macro-input diodes, and 75 more from the router's antenna rounds)
     - 0 violations
   * - 2
     - shift
     - met
     - -4.329
     - 58
     - 220 (18 delay cells on the clock muxes' test inputs, 3 drivers given an `sg13g2_buf_16`, 13 macro output buffers, 68 hold buffers; 1,397 nets held)
     - 0 violations
   * - 3
     - func
     - met
     - met
     - 45
     - 16 (1 driver given an `sg13g2_buf_16`, 1 buffer resized, 10 hold buffers; no shift port group delayed)
     - 0 violations
   * - 4
     - shift
     - met
     - -0.711
     - 43
     - 26 (1 macro output buffer, 5 hold buffers; 1,412 nets held)
     - 0 violations

Every legalisation of the rounds held the unchanged cells in place. The
first round's hold repair put in 153 buffers, against 582 in the seventeenth
pass and 683 in the sixteenth, from a global route whose hold tns at slow
was -19 ns (-35 ns in the seventeenth pass, -173 ns in the sixteenth).

The finish stage's own report reads +0.000 ns in the `clk` group at slow,
and -5.780 ns in the `tx_clk` group, the known artifact of reading the
forwarded clock with both corners loaded. Final database: 47,965 cells,
855,724 um2 of cells, 60.7% of the core.

.. list-table:: Clock tree, final database (flow/clock_report.tcl)
   :header-rows: 1

   * - Corner
     - Insertion mean (ns)
     - Spread, 1% to 99% (ns)
     - Worst clock-pin slew (ps)
     - Clock pins over 150 ps
   * - slow
     - 6.737
     - 5.553
     - 876
     - 70
   * - typical
     - 4.183
     - 3.559
     - 691
     - 56
   * - fast
     - 2.762
     - 2.502
     - 562
     - 22

Clock gates on a long tree net
------------------------------

The worst clock-pin slew of the flow's report, in this pass and in the
seventeenth, is at the `CLK` pin of `_50455_`, the load gate of frame 0's
read-data registers (691 ps at typical). Sign-off's clock-pin slew counts
the registers' and macros' clock pins (5,966) and read 108.7 ps; the flow's
report also counts the clock gates' own pins (6,130). On the final database
(read in a session of its own) the gate's `CLK` net
`clknet_2_2_1_clock_gates_2_7249` is driven by one `sg13g2_buf_8` at
(1,411, 1,512) um and has seven clock-gate loads from x 871 to 1,531 um and
y 1,738 to 2,090 um; `_50455_` stands at (871, 2,071) um, in the north
channel between the frame macro rows. This is one of the tree builder's
long nets above the leaves that the sixteenth pass's record names; a
repeater on it, or a gate placed nearer its registers, was not tried.

Sign-off
--------

.. list-table:: Sign-off run of the eighteenth pass, worst slack in ns
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func and bist
     - 0.000 (a lockup latch borrowing 0.133 ns); +0.167 at a register or gate
     - +1.460
     - +1.985
   * - output setup, func and bist
     - +0.753
     - +0.754
     - +0.801
   * - hold, func and bist
     - +0.113
     - +0.103
     - +0.073
   * - setup, shift
     - +14.278
     - +16.427
     - +17.480
   * - hold, shift
     - +0.073
     - +0.102
     - +0.073
   * - recovery, func and bist
     - +0.711
     - +3.758
     - +5.487
   * - port skew, shift (at most 1.2)
     - 0.854
     - 0.540
     - 0.509
   * - port skew, func, clk (at most 0.5)
     - 0.155
     - 0.088
     - 0.078

The slow setup endpoint is the lockup latch `scan_lockup_3_15`, fed from
the `tx_clk` register of the output unit and transparent while its clock is
low. Its data arrives 0.133 ns after the latch opens, and the latch borrows
that time out of the 3.124 ns it may borrow (sign-off's timing report of
func at slow), so the path reads 0.000 ns and the borrowed time is charged
to the paths that the latch launches. The worst path into a register or a
clock gate is +0.167 ns, into the frame buffer's gate `_50493_` from
`write_pending_q`; frame 2's read path follows at +0.280 ns. In the
seventeenth pass the same latch path read +0.006 ns without borrowing.

The shift port skew is set by the SPI acknowledge synchronizer
(`u_spi_slave.u_ack_sync.stage2_q`, 0.854 ns before the mean), and no repair
round delayed a shift port group. Clock-pin slew was 108.7 ps at typical
against 150 ps, and none of 5,966 pins was over. IR drop was 0.297% on VDD
and 0.300% on VSS, power 72.90 mW in func at typical, and the mutants caught
27 of 30 (3 others proved equivalent) and 18 of 20. DRC ran 591 rules with
no marker, and LVS passed its 24 items.

The project's checks passed: utilization (60.7%), spares (128.8 um), decap
share (85.8%), TopMetal2 spacing, net names, routing layers (no signal or
clock wire above Metal5), scan shift (every chain's bits back after its
length) and BIST (done after 5,755 cycles, every macro passing) on the final
netlist, standby power (10.89% of full load, 4.878 of 44.797 mW), the
four-state run, the stricter antenna deck (no marker), and the hand-off
views and their bad-input test (16 of 16 broken inputs caught).
The analyses passed (IR drop 0.371% and 0.374% at 1.25 times the
workload's 58.4 mW, standby 10.89%) and so did their bad-input test (9 of
9).

The pass ended at 23:18 with make's exit status 0, in 3 hours 46 minutes
beside the seventeenth pass, of which the sign-off run took 76 minutes (DRC
4,549 s of it).
