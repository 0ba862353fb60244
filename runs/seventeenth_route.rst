Seventeenth route
=================

The seventeenth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 29fc308 with an empty build folder
(/var/cache/carillon-clean20), at the Makefile's 8 threads, with the locked
limits beside the clone, started at 19:06 UTC. It is the first clean pass
of the group delays at the roots of early shift port groups (850edba). From
19:31 the eighteenth pass (run record Eighteenth route) ran beside it at 8
threads as well, so both took longer than the sixteenth pass.

Its sign-off run ended::

    SIGNOFF OPEN carillon_exc (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passed but routing, whose one open item is its
`tool:` row (40 port nets counted above Metal5 at the bond pads' own
TopMetal2 pins). Setup, hold, recovery, removal, pulse width, the port skews,
clock-pin slew, electrical, LVS, DRC, antenna, IR drop, power, the
gate-level simulations, equivalence and the mutants passed. The record run
wrote runs/signoff.csv in its clone; the record committed is the eighteenth
pass's.

Flow
----

Synthesis and every database up to placement were the same to the byte as
the sixteenth pass's; the tree stage's was not (run record Eighteenth route,
section Repeatability). Global routing read -2.427 ns before its
balancing (-2.106 ns in the sixteenth pass), balancing targets of 6.519 and
7.117 ns, and -2.471 ns (tns -5.59) at the end of the stage, with no
overflow (Metal2 31.0%, Metal3 31.7% of their resources). Detailed routing
ended with 0 violations. The repair rounds read, before their repairs (flow
figures, both corners in one session):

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
     - -3.966
     - -0.894
     - 144
     - 2,528 (16 clock buffers made `sg13g2_buf_16`; 15 drivers given an `sg13g2_buf_16`; 106 slow drivers, 88 given an `sg13g2_buf_4` and 18 buffers resized; 26 delay cells ahead of port registers; no shift port group delayed; 582 hold buffers; 289 macro-input diodes, and 60 more from the router's antenna rounds)
     - 0 violations
   * - 2
     - shift
     - +0.000 (met)
     - -4.373
     - 72
     - 240 (18 delay cells on the clock muxes' test inputs, 13 drivers given an `sg13g2_buf_16`, 14 macro output buffers, 34 hold buffers; 1,717 nets held); legalising with the unchanged cells held failed (DPL-0036), so every cell could move
     - 0 violations
   * - 3
     - func
     - -0.101
     - met
     - 42
     - 23 (3 slow drivers given an `sg13g2_buf_4`, 1 buffer resized, 2 hold buffers; no shift port group delayed)
     - 0 violations
   * - 4
     - shift
     - met
     - -0.456
     - 42
     - 19 (2 hold buffers, 3 buffers from the electrical repair; 1,576 nets held)
     - 0 violations

The finish stage's own report reads +0.006 ns in the `clk` group at slow,
and -5.720 ns in the `tx_clk` group, the known artifact of reading the
forwarded clock with both corners loaded. Final database: 48,311 cells,
861,735 um2 of cells, 60.8% of the core.

.. list-table:: Clock tree, final database (flow/clock_report.tcl)
   :header-rows: 1

   * - Corner
     - Insertion mean (ns)
     - Spread, 1% to 99% (ns)
     - Worst clock-pin slew (ps)
     - Clock pins over 150 ps
   * - slow
     - 6.701
     - 5.648
     - 888
     - 80
   * - typical
     - 4.162
     - 3.689
     - 711
     - 59
   * - fast
     - 2.747
     - 2.565
     - 584
     - 27

The worst clock-pin slew of the flow's report is at the `CLK` pin of the
frame 0 read-data load gate `_50455_`, which stands in the north channel
and shares one tree net with six other clock gates (run record Eighteenth
route, section Clock gates on a long tree net). Sign-off's clock-pin slew, which
counts the registers' and macros' clock pins, read 107.6 ps.

Sign-off
--------

.. list-table:: Sign-off run of the seventeenth pass, worst slack in ns
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func and bist
     - +0.006
     - +1.841
     - +2.367
   * - output setup, func and bist
     - +0.774
     - +0.713
     - +0.750
   * - hold, func and bist
     - +0.101
     - +0.077
     - +0.100
   * - setup, shift
     - +14.866
     - +16.530
     - +17.441
   * - hold, shift
     - +0.085
     - +0.077
     - +0.099
   * - recovery, func and bist
     - +0.599
     - +3.647
     - +5.384
   * - port skew, shift (at most 1.2)
     - 0.919
     - 0.819
     - 0.757
   * - port skew, func, clk (at most 0.5)
     - 0.137
     - 0.099
     - 0.112

The slow setup endpoint is the lockup latch `scan_lockup_3_15`, fed from
the `tx_clk` register of the output unit. The shift port skew is now set by
`u_frame_0.g_load_on_read.read_issued`, 0.919 ns after the mean, and no
repair round delayed a shift port group (the frame 0 read-data registers
did not come early in this pass). Clock-pin slew was 107.6 ps at typical
against 150 ps, and none of 5,966 pins was over. IR drop was 0.268% on VDD
and 0.285% on VSS, power 73.02 mW in func at typical, and the mutants caught
27 of 30 (3 others proved equivalent) and 18 of 20. DRC ran 591 rules with
no marker.

The project's checks passed: utilization (60.8%), spares (128.8 um), decap
share (84.9%), TopMetal2 spacing, net names, routing layers (no signal or
clock wire above Metal5), scan shift (every chain's bits back after its
length) and BIST (done after 5,755 cycles, every macro passing) on the final
netlist, standby power (11.07% of full load, 4.966 of 44.873 mW),
the four-state run, the stricter antenna deck (15 markers, none above 1.1
times its rule), the hand-off views and their bad-input test (16 of 16
broken inputs caught), and the analyses (IR drop 0.334% and 0.356% at 1.25
times the workload's 58.5 mW) and their bad-input test (9 of 9).

The pass ended at 22:53 with make's exit status 0, in 3 hours 47 minutes,
of which the sign-off run took 65 minutes (DRC 3,921 s of it). Since its
only open item is the routing `tool:` row, the seventeenth pass is the first
clean pass in which every check that sign-off can judge passed; the design
is still not signed off, since only SIGNOFF PASS is.
