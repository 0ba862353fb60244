Fifteenth route
===============

The fifteenth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 77651c2 with an empty build folder
(/var/cache/carillon-clean18), at the Makefile's 8 threads, with the locked
limits beside the clone, started at 08:50 UTC. Its flow is the fourteenth
pass's (6a8aeb7) with the per-session SPEF copies of 4e29fed.

The pass stopped at 11:08 UTC in its third repair round, a functional one,
on an error of the resizer in the round's second electrical repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_30163_/Y' and net '_02981_' at grid (428400, 1350000): found route
    to 1 pins, expected 2

The resizer builds a net's buffer tree from its detailed wire when the net
has one. The round had just joined two macro-input nets to new diodes
(`diode_macro_inputs`), and a net whose wire misses one of its pins stops the
repair. Commit 4b7c0cc takes the wire off every net on a cell that is new,
moved or resized since the round's start ahead of each repair
(`drop_stale_wires` in flow/eco.tcl), which the round's routing did anyway
later, so that the resizer estimates those nets from placement. The pass has
no finish stage, GDS or sign-off run; its build was kept.

Results
-------

The tree stage read -0.578 ns, as in the twelfth and fourteenth passes.
Global route read -1.844 ns (tns -150.6) before its balancing, whose rounds
aimed at 6.876 and then 7.039 ns, -2.789 ns after it, and -2.312 ns (tns
-5.89) at the end of the stage, with no overflow (Metal2 31.5%, Metal3 32.3%
of their resources). Detailed routing ended with 0 violations. The repair
rounds read, before their repairs (flow figures, both corners in one
session):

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
     - -3.256
     - -0.363
     - 177
     - 2,362 (13 clock buffers made `sg13g2_buf_16`; 108 slow drivers, 93 given an `sg13g2_buf_4` and 15 buffers resized, after which the setup repair found no violation; 26 delay cells ahead of port registers; 289 hold buffers; 290 macro-input diodes, and 80 more from the router's antenna rounds)
     - 0 violations
   * - 2
     - shift
     - met (+5.213)
     - -3.872
     - 89
     - 234 (17 delay cells on the clock muxes' test inputs, 14 macro output buffers, 19 hold buffers; 1,396 nets held)
     - 0 violations
   * - 3
     - func
     - met
     - +0.033
     - 42
     - stopped in the second electrical repair (1 buffer made `sg13g2_buf_4` by the slow-driver step; the setup repair found no violation; the hold repair found 20 endpoints under its 0.1 ns margin; 2 macro-input diodes)
     - not reached

So after two rounds every functional endpoint met setup in the flow's view,
unlike the fourteenth pass, whose first round had left -0.97 ns behind its
hold cells.

Rounds 3 and 4 again with 4b7c0cc
---------------------------------

The pass's build was copied (build t18c) and its rounds 3 and 4 were run
again from its second-round database and extraction, with the flow of
commit 4b7c0cc (2bd3cf6's hold cells in the slow-driver step and the stale
wires taken off ahead of each repair), at 8 threads, started at 12:05 UTC.
After each round the database was extracted (flow/extract.tcl) and read with
the functional constraints at the slow corner in a separate OpenSTA session
(both corners loaded).

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Setup (ns), before
     - Hold (ns), before
     - Slew and capacitance pins
     - Cells new or changed
     - Routing
     - Functional setup after the round, extracted
   * - 3
     - func
     - met
     - +0.033
     - 42
     - 23 (1 buffer made `sg13g2_buf_4` by the slow-driver step; the setup repair found no violation; the hold repair found 20 endpoints under its 0.1 ns margin and inserted no cell (RSZ-0064); 2 macro-input diodes, 6 more from the router's antenna round; 1 buffer from the second electrical repair). The second electrical repair that stopped the pass ran through.
     - 0 violations
     - met: worst 0.000 ns at a scan lockup latch (`scan_lockup_3_15`, time borrowed), next +0.153 ns at the transform gate's enable; tns 0
   * - 4
     - shift
     - met (+4.684)
     - -0.617
     - 42
     - 23 (2 buffers from the electrical repair, 2 hold buffers, 1,230 nets held; 1 macro-input diode, 2 from the router's antenna round)
     - 0 violations
     - met: the same two endpoints, 0.000 and +0.153 ns; tns 0

The replayed fourth round's database went through the finish stage and the
GDS (`make FLOW=<t18c> -o <t18c>/8_eco.odb <t18c>/final.odb <t18c>/final.gds`,
after copying 8_eco_4 to 8_eco, at 13:04 UTC), and sign-off ran on it with
`--only slack,clocks,electrical` and an `--out` of its own. That is a partial
sign-off run (SIGNOFF FAIL, 2 passed; the other checks not run) on a
database that no clean pass made:

.. list-table::
   :header-rows: 1

   * - Check
     - Replayed fifteenth pass (build t18c, commit 4b7c0cc)
   * - slack
     - fail, 63 of 64 items: every setup, hold, recovery, removal, output and pulse-width item passes in func, shift and bist at all three corners; the one failing item is the pending row for setup at the slow corner, under which nothing fails any more. Setup at slow 0 ns in func and bist (`u_output_unit.tx_clk` to the lockup latch `scan_lockup_3_15`, which borrows), +0.791 ns at typical, +0.802 ns at fast; hold +0.046 ns at worst (shift, slow); recovery +0.825 ns
   * - clocks
     - pass, 27 of 27 items (port skew 1.129 ns against its bound, clock-pin slew 110.6 ps)
   * - electrical
     - pass, 28 of 28 items

The finish stage's own report read -5.780 ns, on the forwarded outputs
against `tx_clk` with both corners in one session, as in the twelfth pass;
sign-off times them one corner at a time and passes them. The final database
has 48,158 cells at 60.8% utilization; mean clock insertion 6.775 ns slow,
4.227 ns typical, 2.804 ns fast (flow/reports/final_clock_*.rpt of build
t18c).

A second partial run on the same database, `--only
routing,antenna,lvs,placement,power,ir` with an `--out` of its own (13:14 to
13:42 UTC), ended SIGNOFF PARTIAL with 5 passed and routing open:

.. list-table::
   :header-rows: 1

   * - Check
     - Replayed fifteenth pass (build t18c)
   * - placement, antenna, lvs (24 of 24 items), ir (2 of 2)
     - pass
   * - power
     - pass, 5 of 5 items, 73.06 mW (the run also ran the bench and coverage for the activity, both passing)
   * - routing
     - open, 5 of 6 items: the top-layer `tool:` row, tried again with signoff 1.6d, counts the same 40 bond-pad TopMetal2 nets

DRC, mutants, the gate-level and equivalence checks, the record and the
project's own checks (standby, scan and BIST on the netlist, four-state,
layout checks, the stricter antenna deck) were not run on this database.
