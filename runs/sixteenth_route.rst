Sixteenth route
===============

The sixteenth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 088145f with an empty build folder
(/var/cache/carillon-clean19), at the Makefile's 8 threads, with the locked
limits beside the clone, started at 14:27 UTC. It is the first clean pass
with both of the fifteenth pass's repair changes: hold cells in the
slow-driver step (2bd3cf6) and the stale wires taken off ahead of each repair
(4b7c0cc). The flow up to the routed database is the fifteenth pass's.

The pass ran through in 2 hours 58 minutes. Its sign-off run ended::

    SIGNOFF FAIL carillon_exc (not signed off): 27 passed; failed: clocks;
    open: routing; not applicable: frozen, rebuilt, levels, faults, record

Setup met at sign-off in every mode and corner for the first time in a clean
pass (+0.147 ns at slow), and so did hold (+0.048 ns, shift, slow). The one
failing item is the shift port skew at the slow corner, 1.329 ns against
1.2 ns, on the 64 read-data registers of frame 0. Routing is open only on its
`tool:` row. Every project check passed, and the record run wrote
runs/signoff.csv.

Flow
----

The tree stage's log matched the fifteenth pass's in its first 2,000 lines
(INFO lines aside), with the same -0.578 ns. Global routing did not: the same inputs gave -2.106 ns before the
balancing (-1.844 ns in the fifteenth pass), balancing targets of 6.804 and
7.133 ns, and -1.523 ns (tns -17.59) at the end of the stage, with no
overflow (Metal2 31.8%, Metal3 32.5% of their resources). Detailed routing
ended with 0 violations. The repair rounds read, before their repairs (flow
figures, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Setup (ns)
     - Hold (ns)
     - Slew and capacitance pins
     - Cells new or changed
     - Routing
   * - 1
     - func
     - -3.212
     - -1.542
     - 191
     - 2,492 (11 clock buffers made `sg13g2_buf_16`; 14 drivers given an `sg13g2_buf_16` for electrical misses; 111 slow drivers, 97 given an `sg13g2_buf_4` and 14 buffers resized; 683 hold buffers; 289 macro-input diodes, and 86 more from the router's antenna rounds)
     - 0 violations
   * - 2
     - shift
     - +4.977
     - -3.712
     - 139
     - 262 (16 delay cells on the clock muxes' test inputs, 20 drivers given an `sg13g2_buf_16`, 16 macro output buffers, 60 hold buffers; 1,605 nets held)
     - 0 violations
   * - 3
     - func
     - +0.147
     - +0.083
     - 42
     - 15 (2 hold buffers, 1 macro-input diode)
     - 0 violations
   * - 4
     - shift
     - +4.883
     - -0.848
     - 42
     - 22 (4 buffers from the electrical repair; the hold repair inserted none; 1,503 nets held; 2 diodes)
     - 0 violations

The first round's hold repair inserted 683 buffers, against 289 in the
fifteenth pass, from a global route whose hold tns at slow was -173 ns
(-23 ns in the fifteenth pass). After the round its database read -3.525 ns of
functional setup in a separate OpenSTA session (extracted, slow corner), on
frame buffer read-data paths whose new hold cells had been routed far round
the channel between the north frame macros (see below). The second round's
electrical repair gave their drivers `sg13g2_buf_16` cells, and the third
round started with every functional endpoint met.

The finish stage's own report reads +0.147 ns in the `clk` group at slow.
Its `tx_clk` group reads -6.121 ns, as in every earlier pass (-5.780 ns on
the replayed fifteenth pass): the flow reads the forwarded DDR clock with
both corners loaded, which sign-off, one corner a session, does not. A
separate OpenSTA session on the final database with the shift constraints
(extracted, both corners) read shift hold at +0.048 ns (`host_sof` to
`u_host_rx.sof_q`, slow) and shift setup at +4.88 ns, so the last round's
-0.848 ns had gone after its routing.

Final database: 48,287 cells, 861,450 um2 of cells, 60.8% of the core.

.. list-table:: Clock tree, final database (flow/clock_report.tcl)
   :header-rows: 1

   * - Corner
     - Insertion mean (ns)
     - Spread, 1% to 99% (ns)
     - Worst clock-pin slew (ps)
     - Clock pins over 150 ps
   * - slow
     - 6.705
     - 5.474
     - 473
     - 69
   * - typical
     - 4.164
     - 3.604
     - 374
     - 56
   * - fast
     - 2.750
     - 2.549
     - 304
     - 26

The macros' clock pins come 0.29 to 0.73 ns ahead of the mean of their
registers at slow (banks 0.29 to 0.62, frames 0.49 to 0.63, symbol buffers
0.62 and 0.73 ns), against the plan's 0.3 to 0.5 ns. The twelfth pass had the
frames at 0.81 to 1.15 ns.

Detours in the north channel
----------------------------

Frames 0 and 1 (R0) and frames 2 and 3 (MX) face each other across a channel
of 130 um (y 1983 to 2113 um), which holds the pins of four macros and opens
at the central gap and at the core's west and east edges. In the first
round's database two nets on frame buffer read-data paths that the round's
hold cells had lengthened were routed far outside their boxes:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins apart (um)
     - Routed length (um)
     - Routed extent
   * - `_13461_` (`_42358_` to `hold13426`)
     - 196
     - 2,455 (1,393 on Metal3)
     - x 399 to 1,385, y 2,006 to 2,323
   * - `net13467` (`hold13468` to `_42482_`)
     - 110
     - 2,128 (1,596 on Metal3)
     - x 1,367 to 2,228, y 2,047 to 2,308

Both left the channel at its end and ran back above the north macro row.
Their drivers (an `sg13g2_a221oi_1` and an `sg13g2_dlygate4sd3_1`) saw about
0.39 pF, with slews of 7.7 and 2.0 ns. The repair's own estimates, from placement, did not see such
wires. A floorplan with a wider channel, or hold cells kept out of it, would
remove the cause; neither was tried.

Clock nets above the leaves
---------------------------

On the fifteenth pass's database (a separate OpenSTA session, routed and
extracted), 46 nets driven by clock buffers carry more than 0.25 pF at slow.
The largest are the tree builder's nets between a split buffer and its
region buffers, which it drives with one `sg13g2_buf_8` over the whole span
of its region buffers:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Span of the loads (um)
     - After the tree stage, placement estimate (pF)
     - Routed (pF)
   * - `clknet_1_0_2_clock_split_3_7250`
     - 8
     - 983 x 1,142
     - 0.550
     - 0.915
   * - `clknet_1_0_2_clock_split_1_7248`
     - 6
     - 482 x 1,285
     - 0.412
     - 0.764
   * - `clknet_1_1_2_clock_split_1_7248`
     - 7
     - 1,000 x 197
     - 0.386
     - 0.778
   * - `clknet_1_0_1_clock_split_5_7252`
     - 5
     - 558 x 484
     - 0.327
     - 0.820

Routing made these nets 1.7 to 2.5 times the estimate that the tree was
built and first balanced on. The tree is balanced again on global-route
parasitics, at the slow corner only. Their wire delay shrinks less from slow
to fast than the cells' delay, so groups drift apart at the fast corner, which
is where the first round finds most of its hold misses. Repeaters on these
nets, or balancing at both corners, were not tried.

Sign-off
--------

.. list-table:: Sign-off run of the sixteenth pass, worst slack in ns
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func and bist
     - +0.147
     - +1.777
     - +2.400
   * - output setup, func and bist
     - +0.296
     - +0.402
     - +0.534
   * - hold, func and bist
     - +0.103
     - +0.084
     - +0.083
   * - setup, shift
     - +14.493
     - +16.367
     - +17.310
   * - hold, shift
     - +0.048
     - +0.084
     - +0.083
   * - recovery, func and bist
     - +0.259
     - +3.445
     - +5.252
   * - port skew, shift (at most 1.2)
     - 1.329, fail
     - 0.769
     - 0.459
   * - port skew, func, clk (at most 0.5)
     - 0.267
     - 0.087
     - 0.046

The slow setup endpoint is frame 2's read path (`A_DOUT[1]` to
`u_frame_2.read_data[1]`). Clock-pin slew was 107 ps at typical against
150 ps. Electrical, LVS (24 items), DRC (591 rules, 0 markers), antenna, IR
drop (0.255% on VDD, 0.307% on VSS), power (72.64 mW in func at typical),
equivalence, gate-level simulation, crossings, coverage and the mutants
(27 of 30 and 18 of 20) passed.

The project's checks passed: utilization (60.8%), spares (128.8 um), decap
share (85.4%), TopMetal2 spacing, net names, routing layers (no signal or
clock wire above Metal5), scan shift and BIST on the final netlist, standby
power (11.04% of full load, 4.916 of 44.514 mW), the four-state run, the
stricter antenna deck (18 markers, none above 1.1 times its rule), the
hand-off views and their bad-input test, and the analyses (IR drop 0.318%
and 0.383% at 1.25 times the workload's power) and their bad-input test.

Shift port skew
---------------

In shift every scan register counts as a port register of `clk`. The 64
read-data registers of frame 0 sit behind their load gate (`_50455_`), and
sign-off read them at 5.221 ns against a mean of 6.55 ns. The flow's own
view of the final database, the slow corner with both corners loaded, put
them at 5.483 ns against 6.858 ns, since sign-off takes the early registers
with the early derate and its shift mean includes the host and SPI registers
behind their clock muxes. The repair rounds delayed only the registers
behind the forwarded outputs (`balance_port_registers`), so no round acted
on them.

The functional rounds now also delay, at its root, each register group that
has no group below it and whose earliest register lies more than 0.8 ns
before the flow's mean (`balance_shift_port_groups` in
flow/eco_common.tcl, the 1.2 ns limit less a margin of 0.4 ns for the
derate), within the room of its latest register and the setup slack of the
paths that it launches less 0.15 ns.

Rounds 3 and 4 again with the group delays
------------------------------------------

The pass's build was copied (build t19r3) and its rounds 3 and 4 were run
again from its second-round database and extraction with the group delays
(commit 850edba, whose delay cells the replay still named `*_port_delay_*`),
at 6 threads, then the finish stage and the GDS (`make FLOW=<t19r3> -o
<t19r3>/8_eco.odb <t19r3>/final.odb <t19r3>/final.gds`). The third round
delayed 6 groups by one cell each:

.. list-table::
   :header-rows: 1

   * - Group root
     - Registers
     - Earliest (ns)
     - Delay given (ns)
   * - `_50455_` (frame 0 read-data load gate)
     - 64
     - 5.483
     - 0.575
   * - `clock_split_gate_23423_region_3e_7354`
     - 17
     - 5.714
     - 0.344
   * - `clock_split_gate_23423_region_5e_7358`
     - 28
     - 5.734
     - 0.323
   * - `clock_split_gate_23423_region_3w_7355`
     - 23
     - 5.862
     - 0.196
   * - `clock_split_gate_23423_region_4w_7357`
     - 5
     - 5.896
     - 0.161
   * - `clock_split_gate_23423_region_4e_7356`
     - 17
     - 5.928
     - 0.130

The flow's mean was 6.858 ns. The round changed 51 cells and put in 2 hold
cells, and the fourth round, in shift, 24 cells and 1 hold cell; both routed
with 0 violations. The final database has 48,325 cells (862,080 um2).

A whole sign-off run on that database (its own `--out`, without `--record`)
ended::

    SIGNOFF FAIL carillon_exc (not signed off): 28 passed; failed: record;
    open: routing; not applicable: frozen, rebuilt, levels, faults

Clocks passed: the shift port skew at slow is 0.885 ns, now on the host
reset synchronizer at 7.448 ns after a mean of 6.564 ns (0.614 ns at
typical, 0.455 ns at fast). Setup stayed at +0.147 ns at slow, hold at
+0.048 ns, recovery at slow rose to +0.353 ns, and DRC, LVS, antenna, IR,
power, gate-level simulation and the mutants passed. The record check
compared the run with runs/signoff.csv, which the sixteenth pass wrote, and
failed on one figure, 1,518 excepted endpoints against 1,514, since the
replay's netlist differs. On the same database `make layout-checks`,
`make gate-checks` (standby 11.05%), `make four-state` and `make
antenna-strict` (18 markers, none above 1.1 times its rule) passed; the
hand-off views and the analyses were not made from it. This database was not made by a
clean pass: no full pass of 850edba has run.
