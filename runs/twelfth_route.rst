Twelfth route
=============

The twelfth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 6ddccaf with an empty build folder
(/var/cache/carillon-clean15), at the Makefile's 8 threads, with no restart
and no pull. Against the tenth and eleventh passes it is the first run of two
repair-round changes: slow drivers on paths under 0.05 ns of setup slack get
an `sg13g2_buf_4` in the functional rounds (`buffer_slow_drivers`), and a
second electrical repair with 10% margin follows each round's hold cells and
diodes. RTL, constraints, placement, tree and global route are those of the
tenth pass.

Results
-------

The stages ran through. The tree stage read -0.578 ns. Global route read
-4.194 ns (tns -107.8) before its balancing, whose rounds aimed at 6.647 and
then 7.134 ns, and -1.381 ns (tns -3.49) at the end of the stage. The repair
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
     - -2.915
     - -0.735
     - 172
     - 2,516 (11 clock buffers made `sg13g2_buf_16`; 68 slow drivers, 59 given a buffer and 9 buffers resized, ahead of the setup repair and none after it; 26 delay cells ahead of port registers; no clock-gate or macro-capture delay; 123 hold buffers; 289 macro-input diodes)
     - 0 violations
   * - 2
     - shift
     - met (+5.148)
     - -4.201
     - 68
     - 224 (19 delay cells on the clock muxes' test inputs, 17 macro output buffers, 163 hold buffers; 1,695 nets held)
     - 0 violations
   * - 3
     - func
     - +0.040
     - +0.073
     - 43
     - 12 (no slow driver, 9 hold buffers, 1 diode)
     - 0 violations
   * - 4
     - shift
     - met (+4.965)
     - -0.508
     - 45
     - 27 (4 buffers from the electrical repair, which found 2 fanout and 6 capacitance violations, 1 macro output buffer, 20 hold buffers; 1,773 nets held)
     - 0 violations

After the first round, read with the functional constraints on its extracted
parasitics, every functional endpoint met setup (worst +0.04 ns), where the
tenth pass's first round had left -1.263 ns for the third. The transform
gate's enable needed no clock delay, so no clock-gate delay spent the shift
port skew bound.

The finish stage read setup at -0.611 ns on
`u_xform_engine.bank_write_data[116]`, 14 functional endpoints under zero, all
from `u_projection.projection_write_enable`. The fourth, shift round's
electrical repair had put `fanout13875`, an `sg13g2_buf_1`, on that enable's
fanout tree, where `fanout13864` drove 9 loads against the limit of 8; the
buffer added 0.76 ns to a path that the third round's database met at
+0.145 ns, and that path also runs through `_40888_`, an `sg13g2_nand4_1`
driving 0.119 pF at 2.12 ns of slew, which the slow-driver step left alone at
+0.145 ns against its margin of 0.05 ns. The held nets are held only from the
shift round's hold repair, not from its electrical repair. The forwarded
outputs read -5.908 ns against tx_clk in the same report, which has both
corners in one session; sign-off times them one corner at a time.

The clock report of the final database, per corner (scripts/clock_corners.tcl):
mean insertion 6.79 ns slow, 4.22 ns typical, 2.78 ns fast; register clock
pins all under 150 ps at typical, and 59 clock-gate clock pins over it
(worst 362 ps, `_50449_`, behind the synthesis gates' tree buffers). The
SRAMs came 0.81 to 1.15 ns (frames), 0.84 and 0.85 ns (symbol buffers) and
0.31 to 0.47 ns (banks) before the registers within 150 um at the slow
corner. Read with the shift constraints at the slow corner, the registers'
arrivals ran from 6.110 to 7.854 ns about a mean of 6.964 ns (0.89 ns after
it at most). The final database has 48,351 cells at 60.8% utilization.

Sign-off
--------

`make signoff` ran sign-off at 8 jobs beside the project checks. Verdict:
SIGNOFF FAIL with 25 checks passed (failed: slack, clocks; open: routing),
and it wrote runs/signoff.csv (setup -0.611 ns, hold +0.069 ns, 72.66 mW,
864,286 um2 of cells). The checks, against the tenth pass's partial run:

.. list-table::
   :header-rows: 1

   * - Check
     - Twelfth pass
   * - design, size, structure, equiv, placement, antenna, crossings, parasitics, corners, coverage, grid, lvs, bench, constrained, exceptions, sdc, macros, power, gatesim, ir, rtl, mutants
     - pass (gatesim, power and ir had not reported in the tenth pass, and failed in the ninth on the netlist)
   * - electrical
     - pass, 28 of 28 items: no slew, capacitance or fanout miss (the tenth pass: one repair buffer at 347.9 fF against 300)
   * - slack
     - fail, 61 of 64 items: setup -0.611 ns at 14 of 13,256 endpoints in func and bist (tns -3.722 ns), under its pending row; the pending row for output setup failed, as nothing failed under it (output setup is met)
   * - clocks
     - fail, 27 of 28 items: only the pending row for shift port skew, as nothing failed under it (port skew now passes in every mode)
   * - routing
     - open, 5 of 6 items: the top-layer `tool:` row (40 nets, the bond pads' TopMetal2 pins); 0 router violations
   * - lock, frozen, rebuilt, levels, faults, record
     - not applicable, as the run reports them; among its reasons: no locked limits beside the clone to compare (lock), no macro is a hardened block (levels), the record's 19 figures written and not compared
   * - drc
     - pass, 3 of 3 items, in 5,369 s (693 markers where a bond pad meets its I/O cell, inside the kit's black boxes, not counted)

Hold is met in every mode and corner, worst +0.069 ns at typical; setup is
met at typical (+0.654 ns) and fast (+0.707 ns). Both stale pending rows
were removed after the run.

Project checks: layout checks pass (utilization 60.8%, spares 128.8 um,
decap 84.9%, TopMetal2 spacing, net names, routing layers), four-state
passes, the fill script's bad-input test and the stricter antenna deck pass
(26 markers, none above 1.1 times its rule). Gate-level scan shift and BIST
on the final netlist pass. The standby power check failed before it
measured: Verilator stopped with an internal error (V3Localize, "AstVarRef
not under function", at the bench's clock generator) while building the
gate-level bench with SAIF tracing, after the RTL bench had built and run.
Run again on the same database with `make gate-standby`, it stopped in the
same way, so standby power is not measured on this pass; the eighth pass's
netlist built and measured 10.70%. The cause in the netlist is not known.

The analyses that follow read the peak activity (pass) and the IR drop (pass:
0.261% on VDD and 0.279% on VSS at 58.1 mW, 0.326% and 0.349% at 1.25 times
it); the standby share and `analyses-test` failed for want of the standby
check's outputs. `make signoff` therefore ended with exit status 2, after
running every step without a restart.

Trials beside the pass
----------------------

Each ran at 6 threads beside the pass, in a worktree of its own commit, and
is judged with the functional constraints on its own extracted parasitics
(both corners in one session).

Placement as the parasitics source, commit e97154d (build t11src)
  The repair rounds from the eleventh pass's routed database. The first round
  buffered 72 slow drivers (62 buffers, 10 resized) and none after the setup
  repair; its second electrical repair put in 29 buffers on 62 nets; 2,674
  cells were new or changed. Its database then read -0.99 ns at one
  endpoint, `_50351_`'s enable, behind `_29468_`, now an `sg13g2_nand2_2`,
  driving 0.419 pF at 2.04 ns of slew after the round's route; every other
  endpoint met (next +0.03 ns). The 6ddccaf trial's first round had read
  -1.11 ns at one endpoint from the same database, so this round shows no
  gain that the run-to-run spread does not cover. The trial was stopped in
  its second round.

Rounds 3 and 4 again, commits e97154d and a431adb (build t12rep)
  The third and fourth rounds from this pass's second-round database, with
  placement as the parasitics source and the slow-driver margin at 0.5 ns.
  The third round buffered 13 slow drivers (9 buffers, 4 resized) and made
  23 cells new or changed; the fourth made 25. After the fourth round the
  database read -0.05 ns at one functional endpoint,
  `u_xform_engine.bank_write_data[121]` (next +0.07 ns), against the pass's
  -0.611 ns at 14, and hold +0.10 ns. Both commits are in the flow since;
  no pass has run them from the start.
