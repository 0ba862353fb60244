Runs
====

Every run of the flow that decided something is listed here, with the stage
it reached. Setup figures are at the slow corner (1.08 V, 125 C) for the clk
path group, with ideal clocks before the clock tree. Hold is not analysed
before the clock tree. Area is the standard-cell area without the macros and
pads. Each run that changed the design or the flow has its record in this
folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial netlist (two butterfly units), density 0.60
     - placement, global route
     - -0.65
     - not kept
     - not run
     - 626
     - not run
     - not kept
     - First placement
   * - first synthesis, density 0.45
     - placement, global route
     - -0.93
     - not kept
     - not run
     - 132
     - not run
     - not kept
     - First placement
   * - soft blockages between the bands, region guides as moves
     - placement, global route
     - +0.001
     - 0
     - not run
     - 0
     - not run
     - 549,302 after global placement
     - First placement
   * - RTL of commit edc47c7, flow of commit 2571212
     - placement, global route estimate
     - +0.311 (global route estimate -4.0)
     - 0 (clk group)
     - not run
     - 0
     - not run
     - 663,348 after repair
     - placement_excerpt.txt
   * - first synthesis netlist, clock tree with a hand-built root at the south centre
     - clock tree
     - -0.005
     - not kept
     - met in the flow
     - not run
     - not run
     - not kept
     - First route
   * - same, global and detailed route, finish, GDS, full sign-off (build/flow3)
     - GDS and sign-off, SIGNOFF FAIL with 18 checks passed
     - -11.95 (sign-off, slow)
     - -1,289 (flow, extracted)
     - -0.83 slow, -0.44 fast, -1.02 shift
     - 0
     - 0 router; KLayout M5.b 1,082, TV2.a 228, TV2.b 708, density
     - 658,150
     - First route
   * - same with electrical repair at global route (build/flow3/pass2)
     - routed, timing and electrical checks only
     - -2.44 (sign-off, slow)
     - -80.8 (flow, extracted)
     - -0.90 slow
     - 0
     - not run
     - not kept
     - First route
   * - RTL of commit 18f99f8, balanced tree, repair at global route and on the routed database (build/flow)
     - GDS and sign-off, SIGNOFF FAIL with 23 checks passed
     - -6.35 (sign-off, slow)
     - -74.1 (flow, extracted)
     - met in func and bist; -1.85 shift
     - 0
     - 0 router; KLayout 0
     - 814,395
     - Second route
   * - same with hold repair in the shift constraints (build/flow2)
     - GDS; sign-off started, not complete in the session
     - -5.18 (flow, extracted)
     - -74.3 (flow, extracted)
     - 0.000 slow, -0.010 fast (flow, func)
     - 0
     - 0 router
     - 816,074 (flow)
     - Second route
   * - third pass's tree, Metal2 and Metal3 holdbacks 0.5 and 0.3 (build/grtry)
     - global route only
     - -6.29 (flow)
     - -244 (flow)
     - -0.38 slow (flow)
     - 0
     - not run
     - not written
     - Fourth route
   * - collar compare guides, no hold repair at global route, on the third pass's grid (build/try1)
     - global route with repair
     - -0.75 (flow)
     - -1.25 (flow)
     - -0.78 slow, -0.76 fast (flow)
     - 0
     - not run
     - 778,494
     - Fourth route
   * - new repair stages on the third pass's routed database (build/try2)
     - GDS of the third pass reused; parasitics, slack, clocks and electrical checks of sign-off only
     - -0.86 (sign-off, slow)
     - -13.9 (sign-off, sum of 92 endpoints)
     - -0.22 shift, -0.008 fast (sign-off)
     - 0
     - 0 router
     - 819,681 (flow)
     - Fourth route
   * - diodes at every SRAM input before global route (build/try3), not adopted
     - global route with repair
     - -0.70 (flow)
     - -0.72 (flow)
     - -0.67 slow, -0.60 fast (flow)
     - 0
     - not run
     - 779,533
     - Fourth route
   * - collar guides, scan stretch rule, holdbacks 0.5 and 0.3, new repair stages; fresh clone (fourth pass)
     - GDS and sign-off, SIGNOFF OPEN with 24 checks passed
     - -6.40 (sign-off, slow)
     - -95.3 (flow, extracted, with 13 tx outputs)
     - -0.030 fast, -0.027 shift slow (sign-off)
     - 0
     - 0 router; KLayout 0
     - 799,802
     - Fourth route
   * - fp_edge: fourth pass's netlist and tree, macros on the core edges, holdbacks 0.65 and 0.5 (build/exp_a)
     - first global route only
     - -6.94 (flow, before repair)
     - -260.6 (flow)
     - -1.04 slow (flow)
     - 0 (wire 5.29 m)
     - not run
     - not kept
     - Fifth route
   * - fp_outlet: macros 80 um off the west and east core edges, bank gap 88 um (build/exp_b)
     - global route with repair
     - -3.52 before repair, -1.83 final (flow)
     - -4.2 (flow)
     - -0.64 slow, -0.88 fast (flow)
     - 0 (wire 5.04 m)
     - not run
     - 781,012
     - Fifth route
   * - fp_outlet with the clock tree by regions between the macro rows (build/exp_c)
     - global route with repair
     - -3.79 before repair, -0.58 final (flow)
     - -1.0 (flow)
     - -0.36 slow, -0.61 fast (flow)
     - 0 (wire 4.97 m)
     - not run
     - 785,338
     - Fifth route
   * - last RTL changes, outlets, clock regions, corner scales, repair rounds; fresh clone (fifth pass)
     - GDS and sign-off, SIGNOFF FAIL with 17 checks passed (seven checks could not read the netlist)
     - -0.131 (sign-off, slow)
     - -0.28 (sign-off, sum of 3 endpoints)
     - met (sign-off, worst +0.011 fast)
     - 0
     - 0 router; KLayout 0
     - 823,888 (sign-off)
     - Fifth route
   * - fifth pass's repair round 2 again with the shift delays read after each pass (build/ecotest, 4 threads)
     - one shift repair round on the fifth pass's first-round database
     - not compared
     - not compared
     - +0.061 in its own view
     - 0
     - 0 router
     - not kept
     - Sixth route
   * - lockups beside their flops, spares behind the transform gate (build/trial6, fifth pass's power grid)
     - clock tree
     - -0.258 (flow)
     - -0.258 (flow)
     - 0.000 (flow)
     - not run
     - not run
     - 765,296
     - Sixth route
   * - release run: lockups, spares, clock fanout split, shift delay passes; fresh clone at 91d6e49 (sixth pass)
     - GDS and sign-off, SIGNOFF FAIL with 24 checks passed
     - -0.562 (sign-off, slow)
     - -36.0 (sign-off)
     - -0.652 shift slow, -0.006 fast (sign-off)
     - 0
     - 0 router; KLayout 0
     - 840,151 (sign-off)
     - Sixth route
   * - each macro's clock pins on a buffer of their own on the split net (build/trial7, sixth pass's placement)
     - global route with repair
     - -1.92 final (flow)
     - -133.5 (flow)
     - -2.77 slow, -1.51 fast (flow)
     - not read
     - not run
     - not read
     - Sixth route
   * - a fourth repair round, shift mode, on a copy of the sixth pass's third-round database (build/eco4)
     - one repair round and its extraction
     - -0.733 func (flow)
     - -36.6 func (flow)
     - +0.060 shift and func (flow)
     - 0
     - 0 router
     - not read
     - Sixth route
   * - delay chains ahead of the SRAM read registers, probe on a copy of the sixth pass's second-round database, no routing (build/skewprobe)
     - timing on the round's extraction
     - read paths -0.784 to above +0.10 (flow); worst -0.725 at the frame read gate's enable
     - not read
     - +0.011 before, -0.191 after (flow)
     - not run
     - not run
     - not read
     - Seventh route
   * - read-data chains in a third repair round on a copy of the sixth pass's second-round database, 4 threads (build/eco9)
     - one repair round, routed, not extracted
     - -0.204 after setup repair (flow, `_50354_` enable)
     - -0.6 (flow)
     - +0.060 after hold repair (flow)
     - 0
     - 0 router; antenna 0 nets after the gate buffer
     - not read
     - Seventh route
   * - clock-gate delay ahead of the setup repair, fresh clone at 1fc7a03 (build clean8)
     - first repair round; stopped
     - +0.037 after setup repair (flow)
     - 0.0 (flow)
     - -1.888 after hold repair (flow, RSZ-0064)
     - 0
     - not run
     - not read
     - Seventh route
   * - clock-gate delay after the setup repair, bounded by the enable's hold; probe on the sixth pass's second-round database, no routing
     - timing on the round's extraction
     - -0.050 (flow, the frame read gate's enable)
     - not read
     - +0.100 after hold repair, 656 buffers (flow)
     - not run
     - not run
     - not read
     - Seventh route
   * - fresh clone at e1e27ad (build clean9), stopped in its first repair round with its make process
     - first repair round, before routing
     - -1.636 after setup repair, `_50354_` enable from -0.924 to +0.036 by its 1.0 ns delay (flow)
     - -8.2 (flow)
     - +0.100 after hold repair, 1,288 buffers (flow)
     - 0
     - not run
     - not read
     - Seventh route
   * - seventh pass: read-register and clock-gate delay after routing, four repair rounds; fresh clone at bf87ef1
     - GDS and sign-off
     - -0.084 (sign-off, slow; 3 endpoints)
     - -0.21 (sign-off, slow)
     - met in every mode and corner, worst +0.083 fast (sign-off)
     - 0
     - 0 router
     - 865,589 (flow)
     - Seventh route
   * - port-skew bounds, port registers found by timing paths; dry third round on the seventh pass's second-round database, no routing (build ecotest, dry3)
     - the round's repairs, before legalising
     - -0.035 before routing (flow)
     - not read
     - +0.100 after hold repair (flow)
     - not run
     - not run
     - not read
     - Eighth route
   * - the same, port registers taken from the forwarded outputs' fan-in (dry3b)
     - the round's repairs, before legalising
     - -0.035 before routing (flow)
     - not read
     - +0.100 after hold repair (flow)
     - not run
     - not run
     - not read
     - Eighth route
   * - the same, with the clock gates' clock pins in the slow clock-pin repair (dry3c)
     - the round's repairs, before legalising
     - -0.151 before routing (flow); `_50457_` enable shortfall 0.321 after the setup repair
     - not read
     - +0.100 after hold repair (flow)
     - not run
     - not run
     - not read
     - Eighth route
   * - macro clock nets hung above their region buffers, without the climb past a full net (banks 2 and 3 stayed on their leaves); the eighth pass's placed database, 4 threads (build hoist)
     - global route; then detailed route, extraction and a first repair round, stopped in that round's detailed route
     - -0.800 at global route (flow; a clock gate's enable, no macro read path among the worst 20); first repair round before its repairs -2.618 (flow), 0 macro read endpoints under 0.15 ns
     - -1.14 at global route (flow)
     - -0.930 before the first round's repairs (flow)
     - 0
     - 0 router violations after the detailed route
     - not read
     - Eighth route
   * - the same with the climb (commit 635d024), 4 threads (build hoist2)
     - clock tree, global route
     - -1.313 at global route (flow; the frame read gate's enable, recovery of envelope registers at -0.93; no macro read path among the worst 13)
     - -9.77 (flow)
     - -1.133 (flow)
     - 0
     - not run
     - not read
     - Eighth route
   * - a buffer beside symbol 0's east end for net10280, on the eighth pass's first-round database, 4 threads (build detour)
     - the reroute's detour step: legalising, incremental global route, detailed route
     - not read
     - not read
     - not read
     - not read
     - 0 router violations after one detailed route (5 Metal5 shorts before)
     - not read
     - Eighth route
   * - eighth pass: port-skew bounds, grouped clock-pin buffers, reroute loop, macro-input diodes; fresh clone at cc0951f, brought to 76ca969 during its second repair round
     - GDS and sign-off
     - -2.005 (sign-off, slow; 5 endpoints, the four branch gates' enables and one read path); output setup -0.102
     - -4.87 (sign-off, slow, func)
     - met in every mode and corner, worst +0.092 fast (sign-off)
     - 0
     - 0 router; DRC and LVS pass
     - 850,480 (flow)
     - Eighth route
   * - balancing delay ahead of the branch gates, with the macro clock change; the eighth pass's placed database, 4 threads (build branch, commit a3d0cd8)
     - clock tree, global route
     - -1.640 at global route (flow; frame 2's read paths, no branch gate among the worst 20); -0.185 after the tree
     - -12.98 (flow)
     - -1.367 (flow)
     - 0
     - not run
     - not read
     - Eighth route
   * - synthesis gates' nets divided by region as well (build gatesplit, commit a41df59)
     - clock tree, global route
     - -0.569 at global route (flow; frame 2's read paths, no gate enable under -0.12)
     - -1.54 (flow)
     - -0.658 (flow)
     - 0
     - not run
     - not read
     - Eighth route
   * - ninth pass: macro clocks fed from above their region buffers, branch-gate delay ahead of the clock pin, gates' nets divided by region, tx_clk register delayed; fresh clone of f78c3d2, 8 threads
     - GDS and sign-off
     - -0.327 (sign-off, slow; 4 endpoints, `_50351_`'s enable behind a shift-round hold cell); output setup met; -1.955 at global route (flow)
     - -0.40 (sign-off, slow)
     - met, +0.100 (sign-off)
     - 0
     - 0 router; DRC and LVS pass; the netlist checks could not read the final netlist (macro clock nets named like their buffers)
     - 861,750 (sign-off)
     - Ninth route
   * - global-route balancing traced on the eighth pass's tree, 4 threads (build trace8)
     - global route balancing
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - Ninth route
   * - read registers at their macro pins, from the ninth pass's power grid database, 4 threads (build readpin)
     - clock tree, global route
     - -2.343 at global route (flow; read-data outputs to the read merge and the BIST compare; no SRAM read path among the worst); -0.401 after the tree
     - -6.33 (flow)
     - -0.695 (flow)
     - 0
     - not run
     - not read
     - Ninth route
   * - shift-round hold repair with functionally critical nets held, dry, on the ninth pass's third-round database, 4 threads (build dry4, commit 5da1a8c)
     - the round's repairs, before legalising
     - not read (shift mode)
     - not read
     - +0.100 after hold repair (flow); 28 hold cells, none on the 2,465 held nets
     - not run
     - not run
     - not read
     - Ninth route
   * - tenth pass: macro clock nets named apart from their buffers, shift rounds hold the functionally critical nets; fresh clone of f3dc0a8, brought to 3848ba0 before its repair stage, 8 threads
     - GDS; sign-off cut off by the machine's shutdown
     - -0.231 (sign-off, slow; 3 endpoints behind an `sg13g2_nand4_1`); -0.427 at global route (flow)
     - -0.307 (sign-off, slow)
     - not read
     - 0
     - 0 router; one repair buffer at 347.9 fF against 300; DRC and LVS: LVS pass, DRC not seen
     - not read
     - Tenth route
   * - eleventh pass: the tenth's commit again, fresh clone of 3848ba0, 8 threads
     - first repair round, stopped
     - -2.924 before the first round (flow); -1.346 at global route (flow)
     - -4.16 at global route (flow)
     - -0.620 before the first round (flow)
     - 0
     - not run
     - not read
     - Eleventh route
   * - slow drivers buffered on the eleventh pass's routed database, no other repair (build t11)
     - one repair step, not routed
     - +0.02 (flow, new nets estimated from placement), from -2.92
     - 0.00 (flow), from -51.1
     - not read
     - not run
     - not run
     - not read
     - Eleventh route
   * - slow drivers at global route, from the eleventh pass's tree database, 4 threads (build t11gr)
     - global route
     - -0.968 (flow); no slow driver found after the stage's repair
     - -2.42 (flow)
     - -0.547 (flow)
     - 0
     - not run
     - not read
     - Eleventh route
   * - repair rounds of commit 6ddccaf from the eleventh pass's routed database, 4 threads (build t11eco)
     - first repair round, routed; stopped in the second
     - -1.11 after the first round (functional constraints, its extraction; the transform branch gate's enable behind an `sg13g2_buf_1`), next +0.04
     - not read
     - -4.378 before the second, shift round (flow)
     - 0
     - 0 router
     - not read
     - Eleventh route
   * - twelfth pass: slow drivers buffered in the functional rounds, second electrical repair; fresh clone of 6ddccaf, 8 threads
     - GDS and sign-off
     - -0.611 (sign-off, slow; 14 endpoints behind `projection_write_enable`); -1.381 at global route (flow)
     - -3.722 (sign-off, slow)
     - met (sign-off)
     - 0
     - 0 router; DRC and LVS pass
     - 861,368 (flow)
     - Twelfth route
   * - repair rounds with placement as the parasitics source (e97154d), from the eleventh pass's routed database, 6 threads (build t11src)
     - first repair round, routed; stopped in the second
     - -0.99 after the first round (functional constraints, its extraction; `_50351_`'s enable), next +0.03
     - not read
     - -4.359 before the second, shift round (flow)
     - 0
     - 0 router
     - not read
     - Twelfth route
   * - rounds 3 and 4 again with e97154d and a 0.5 ns slow-driver margin (a431adb), from the twelfth pass's second-round database, 6 threads (build t12rep)
     - repair rounds 3 and 4, routed
     - -0.05 after round 4 (functional constraints, its extraction; 1 endpoint)
     - not read
     - +0.10 (flow)
     - 0
     - 0 router
     - not read
     - Twelfth route
   * - thirteenth pass: fresh clone of b91a7a3 (e97154d, a431adb), 8 threads
     - first repair round; stopped for the fourteenth
     - -0.800 at global route, -1.690 before the first round (flow)
     - -2.34 at global route (flow)
     - -0.679 before the first round (flow)
     - 0
     - not reached
     - not read
     - Thirteenth route
   * - rounds 3 and 4 again with strengthened repair buffers (6a8aeb7), from the twelfth pass's second-round database, 6 threads (build t12str)
     - repair rounds 3 and 4, routed
     - +0.040 after round 4 (functional constraints, its extraction; no violation)
     - 0.00
     - not read
     - 0
     - 0 router
     - not read
     - Thirteenth route
   * - fourteenth pass: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 6a8aeb7, 8 threads
     - second repair round; stopped there on a SPEF copy rewritten by a separate timing session
     - -1.489 at global route (flow); -0.97 after the first round (functional constraints, its extraction)
     - -8.49 at global route (flow); -2.47 after the first round
     - -4.265 before the second, shift round (flow)
     - 0
     - 0 router after route and round 1
     - not read
     - Fourteenth route
   * - round 1 again with `-setup_margin 0.5` on the hold repair, from the fourteenth pass's routed database, 6 threads (build t14r1)
     - repair round 1, routed
     - -1.00 after the round (functional constraints, its extraction; the same BIST collar path; the hold repair inserted the same 160 hold buffers as the pass's round)
     - -2.34
     - not read
     - 0
     - 0 router
     - not read
     - Fourteenth route
   * - a functional round as round 3 on the fourteenth pass's first-round database, with 77651c2, 4 threads (build t18r3)
     - repair round 3, routed
     - -0.174 after the round (functional constraints, its extraction; the BIST collar path of round 1, through three of its hold cells)
     - -0.17
     - not read
     - 0
     - 0 router
     - not read
     - Fourteenth route
   * - the same with hold cells in the slow-driver step (2bd3cf6), 4 threads (build t18r3b)
     - repair round 3, routed
     - +0.17 after the round (functional constraints, its extraction)
     - 0.00
     - not read
     - 0
     - 0 router
     - not read
     - Fourteenth route
   * - fifteenth pass: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 77651c2, 8 threads
     - third repair round; stopped there on RSZ-0074 in the second electrical repair
     - -2.312 at global route (flow); met before the third round (flow)
     - -5.89 at global route (flow)
     - +0.033 before the third round (flow)
     - 0
     - 0 router after route and rounds 1 and 2
     - 858,496 after round 2 (flow)
     - Fifteenth route
   * - rounds 3 and 4 again with 4b7c0cc from the fifteenth pass's second-round database, then finish, GDS and a partial sign-off run (slack, clocks, electrical), 8 threads (build t18c)
     - finish stage and GDS; partial sign-off
     - 0 at slow (sign-off, a lockup latch that borrows; +0.791 typical, +0.802 fast); met after rounds 3 and 4 (functional constraints, extraction)
     - 0 (sign-off)
     - +0.046 (sign-off, shift, slow)
     - 0
     - 0 router
     - 859,153 (flow)
     - Fifteenth route
   * - sixteenth pass: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 088145f, 8 threads
     - sign-off run and the project's checks; SIGNOFF FAIL on shift port skew at slow (1.329 ns against 1.2)
     - +0.147 (sign-off, every mode and corner met); -1.523 at global route (flow)
     - 0 (sign-off)
     - +0.048 (sign-off, shift, slow)
     - 0
     - 0 router, 0 DRC markers
     - 864,596 (sign-off)
     - Sixteenth route
   * - rounds 3 and 4 again with the group delays (850edba) from the sixteenth pass's second-round database, then finish, GDS and a whole sign-off run, 6 threads (build t19r3)
     - sign-off run, layout and gate-level checks; every sign-off item passed but the record, routing open on its `tool:` row
     - +0.147 (sign-off)
     - 0 (sign-off)
     - +0.048 (sign-off, shift, slow)
     - 0
     - 0 router, 0 DRC markers
     - 865,226 (sign-off)
     - Sixteenth route
   * - seventeenth pass: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 29fc308, 8 threads, beside the eighteenth
     - sign-off run and the project's checks; SIGNOFF OPEN, on the routing `tool:` row alone
     - +0.006 (sign-off, a lockup latch; every mode and corner met); -2.471 at global route (flow)
     - 0 (sign-off)
     - +0.077 (sign-off, func and shift, typical)
     - 0
     - 0 router, 0 DRC markers
     - 864,865 (sign-off)
     - Seventeenth route
   * - eighteenth pass: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 16ed7ea (OpenROAD with address randomization off), 8 threads, beside the seventeenth
     - sign-off run and the project's checks; SIGNOFF OPEN, on the routing `tool:` row alone
     - 0 at slow (sign-off, a lockup latch that borrows 0.133 ns; +0.167 at a register or gate; every mode and corner met); -2.964 at global route (flow)
     - 0 (sign-off)
     - +0.073 (sign-off, func and shift, fast)
     - 0
     - 0 router, 0 DRC markers
     - 858,946 (sign-off)
     - Eighteenth route
   * - nineteenth pass, the release run of release 1.1: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 0f482fa (OpenROAD stages through flow/openroad.sh), 8 threads, beside a clone's first repair round until 05:31
     - second repair round; stopped in the third, so no finish, GDS or sign-off run
     - -0.872 at global route, -1.516 before the first repair round (flow)
     - -4.957 at global route (flow)
     - -5.117 in shift before the second round (flow)
     - 0
     - 0 router violations after routing and after rounds 1 and 2
     - 869,658 after round 2 (flow)
     - Nineteenth route
   * - twentieth pass, the first layout of the RTL of 920aac0: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 920aac0, 8 threads; sign-off, project checks and hand-off run again on its databases from a clone of 5909cf3
     - sign-off run and the project's checks; SIGNOFF OPEN, on the routing `tool:` row alone
     - +0.138 (sign-off, every mode and corner met); -1.636 at global route (flow)
     - 0 (sign-off)
     - +0.020 (sign-off, shift, slow)
     - 0
     - 0 router, 0 DRC markers
     - 846,135 (sign-off)
     - Twentieth route
   * - twenty-first pass, the first with the supply pad straps split into fingers: `make signoff SIGNOFF_ARGS=--record`, fresh clone of 24e9a90, 8 threads, to the first repair round; rounds 2 to 4 by hand with the recipe's commands, then `make signoff SIGNOFF_ARGS=--record` from a clone of fbd4701 on the same build
     - sign-off run with the kit's extra rules, the project's checks, hand-off and analyses; SIGNOFF OPEN, on the routing `tool:` row alone
     - +0.224 (sign-off, every mode and corner met); -4.484 at global route (flow)
     - 0 (sign-off)
     - +0.082 (sign-off, fast)
     - 0
     - 0 router, 0 DRC markers with the extra deck; no slit area
     - 846,407 (sign-off)
     - Twenty-first route
