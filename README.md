# Carillon-EXC

Carillon-EXC is a hybrid AM in-band on-channel exciter on one IHP SG13G2 die,
`carillon_exc`, clocked at 116.28 MHz. It takes coded bits and delayed analog
audio over a 4-bit host port, maps QPSK, 16-QAM and 64-QAM onto the sideband
subcarriers, refines each 1,024-sample OFDM symbol in up to 32 clip-and-project
iterations, and streams it to the transmitter as 12-bit magnitude and phase on
a DDR port. The die is flat, with 11 SRAM macros, about 31,000 standard cells
and 56 pads.

![routed layout](runs/routed.png)

## Status

The design is **not signed off**. RTL, reference model, testbench,
constraints and the whole flow to a filled GDS are in place, and one `make
signoff` from a clean checkout builds everything and runs the full sign-off in
all three modes and corners, the project's own checks, the hand-off views and
the analyses.

The latest pass is the twelfth (runs/twelfth_route.rst): `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 6ddccaf with an empty build
folder, at the Makefile's 8 threads, with no restart and no pull. Its repair
rounds buffer the slow drivers on failing functional paths, which met every
functional endpoint after the first round, and follow each round's hold
cells and diodes with a second electrical repair. Its sign-off run ended
SIGNOFF FAIL with 25 checks passed (failed: slack, clocks; open: routing, on its `tool:` row) and wrote runs/signoff.csv. Electrical (slew, capacitance,
fanout), hold in every mode and corner, the shift port skew (0.89 ns after the
mean in the flow's own reading, against 1.2), LVS, gate-level scan and BIST,
IR drop, DRC and the mutants now pass; two
checks failed only on pending rows under which nothing failed any more
(output setup and shift port skew, both removed since). Setup at the slow
corner was -0.611 ns at 14 endpoints, all behind
`u_projection.projection_write_enable`: the last, shift round's electrical
repair put an `sg13g2_buf_1` into that enable's fanout tree on a path that
the round before had met at +0.145 ns.

Three later passes did not finish. The thirteenth (runs/thirteenth_route.rst,
commit b91a7a3) was stopped in its first repair round for the fourteenth.
The fourteenth (runs/fourteenth_route.rst, commit 6a8aeb7) stopped in its
second repair round, when a separate timing session rewrote a scaled SPEF
copy that the round was reading (`read_corner_spef` now writes a copy for
each session, 4e29fed); its first round left functional setup at -0.97 ns,
behind five of that round's own hold cells on a BIST collar's compare path,
whose routed output nets outgrew the hold repair's estimate. The fifteenth
(runs/fifteenth_route.rst, commit 77651c2, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone) met every functional endpoint in the
flow's view after two repair rounds, and stopped in its third on a resizer
error (RSZ-0074) on a net that the round's macro-input diodes had just
joined, whose detailed wire missed the new pin.

Two flow changes follow from them. Commit 2bd3cf6 lets the functional
rounds' slow-driver step give hold cells over 0.3 ns of slew an
`sg13g2_buf_4` (a functional round replayed on the fourteenth pass's
first-round database then met functional setup at +0.17 ns, against
-0.174 ns without it), and commit 4b7c0cc takes the wire off every net on a
new, moved or resized cell ahead of each repair, so that the resizer
estimates such nets from placement. With both, the fifteenth pass's rounds 3
and 4 ran again from its second-round database (build t18c), through the
finish stage and the GDS, and a partial sign-off run on that database
(`--only slack,clocks,electrical`) passed every setup, hold, recovery,
removal and pulse-width item in all three modes and corners (setup at slow
0 ns at a lockup latch that borrows, +0.791 ns at typical; hold +0.046 ns),
clocks and electrical. Its one failing item was the pending row for setup,
under which nothing failed, and that row is removed. A second partial run on
the same database passed placement, antenna, LVS, power (73.06 mW) and IR,
with routing open on its `tool:` row only. This database was not made by a
clean pass, and DRC, mutants, the gate-level checks and the project's checks
were not run on it: no full pass of 4b7c0cc has finished yet.

Release 1.0 is the sixth pass (runs/sixth_route.rst), `make signoff` in a
fresh clone of commit 91d6e49: SIGNOFF FAIL with 24 checks passed, and 25
under the release bars. The hand-off notes and the metal-only ECO document
describe release 1.0's database. Since 91d6e49 the flow has changed only in
the clock tree (flow/cts.tcl, flow/clock_balance.tcl) and in the repair rounds
(flow/eco.tcl, flow/eco_common.tcl, `ECO_ROUNDS` in flow/physical.mk), in
`read_corner_spef` (flow/common.tcl), and in the bench's clock generator
(tb/carillon_exc_tb.sv, 6a8aeb7, the same clocks from two initial blocks in
place of a fork); no RTL or constraint file changed.

Open after the twelfth pass: setup at the slow corner (-0.611 ns) and the
routing `tool:` row. The setup row of `signoff/pending` is removed after the
replayed fifteenth pass met setup at sign-off; until a clean pass of
4b7c0cc or later reports, setup stands at the twelfth pass's -0.611 ns. The
routing `tool:` row stays. The
twelfth pass's standby check stopped on a Verilator internal error, so its
standby share and `make analyses-test` failed and `make signoff` exited with
status 2; with 6a8aeb7's bench the same netlist passes `run_standby.sh`
(runs/thirteenth_route.rst).

RTL freeze is declared here, on the RTL of commit 18f99f8, which every run since
runs/second_route.rst was synthesized from. Later RTL changes
need a reason from a report, a review or a failing test, named in the commit.
Four such changes are on record, each commit naming its reason: the frame read
gate and read-data load enables (standby power), the region reset stages
(recovery), the pps check window (review case P5) and the second clip of
positions 0 to 55 (review case P6). At freeze the cells and
macros take 51.7% of the core at the floorplan; 52% gives a core of 1,937.5 um
and a die of 2,663 um, and the floorplan uses 1,944 um in a 2,670 um die
(Carillon-EXC specification, section RTL freeze).

Figures below come from the twelfth pass (runs/twelfth_route.rst, commit
6ddccaf) where the column names it, and otherwise from the release run
(sixth pass, commit 91d6e49), at the slow corner (1.08 V, 125 C) with 5%
derates and 0.25 ns uncertainty unless named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow corner | WNS >= 0 on the routed layout | twelfth pass, sign-off: -0.611 ns, 14 of 13,256 endpoints (tns -3.722 ns), all behind u_projection.projection_write_enable, func and bist; output setup met; met at typical (+0.654) and fast (+0.707); recovery met. Tenth pass -0.231 ns at 3, eighth -2.005 ns at 5. The fifteenth pass's rounds 3 and 4 replayed with 4b7c0cc (build t18c, not a clean pass), partial sign-off run: met in every mode and corner, 0 ns at slow at a lockup latch that borrows, +0.791 ns at typical | runs/twelfth_route.rst, runs/fifteenth_route.rst |
| hold, every corner and mode | >= 0 with 50 ps uncertainty | twelfth pass, sign-off: met in every mode and corner, worst +0.069 ns at typical | runs/twelfth_route.rst |
| clock-pin slew | at most 150 ps at typical | twelfth pass: sign-off clocks passed on every item but the stale port skew row; the flow's clock report puts every register clock pin under 150 ps at typical, and 59 synthesis clock-gate clock pins over it (worst 362 ps) | runs/twelfth_route.rst |
| port skew | within the port budgets | twelfth pass: sign-off met in every mode, shift included (the flow reads the shift arrivals at most 0.89 ns from their mean at slow, against 1.2); the eighth pass failed shift at 1.937 ns | runs/twelfth_route.rst |
| clock insertion | reported per corner | twelfth pass: mean 6.79 ns slow, 4.22 ns typical, 2.78 ns fast; no insertion target is designed for: the tree is balanced to its latest group | build/flow/reports/final_clock_*.rpt of the twelfth pass |
| macro clock offset | 0.3 to 0.5 ns before the registers within 150 um | twelfth pass, final, slow: banks 0.31 to 0.47 ns; frames 0.81 to 1.15 ns and symbol buffers 0.84 and 0.85 ns, outside the plan | build/flow/reports/final_clock_slow.rpt of the twelfth pass |
| utilization | 52% at RTL freeze | twelfth pass: 60.8% final | runs/twelfth_route.rst |
| symbol time at 32 iterations | at most 675,000 cycles | 381,125 cycles | sign-off bench, sixth pass |
| standard cells | about 31,000 (limit 62,000) | 32,817 at synthesis (30,380 without buffers and ties), 48,351 final in the twelfth pass | runs/twelfth_route.rst |
| static IR drop | at most 1.6% per rail at the workload's power | twelfth pass: sign-off ir passes; `make analyses` reads 0.261% VDD and 0.279% VSS at 58.1 mW, and 0.326% and 0.349% at 1.25 times it, pass | sign-off and `make analyses`, twelfth pass |
| standby power | standard cells at most 15% of full load | twelfth pass: not measured in the pass, the gate-level bench build stopped on a Verilator internal error (V3Localize) with SAIF tracing, twice; the twelfth pass's netlist with 6a8aeb7's bench: 11.14% (4.962 of 44.558 mW), pass (runs/thirteenth_route.rst); eighth pass 10.70% (4.670 of 43.634 mW), pass | `make gate-standby` |
| spare cells | a group within 150 um of every site | twelfth pass: 128.8 um, 136 groups | `make layout-checks`, twelfth pass |
| decap | at least half of the filler area | twelfth pass: 84.9% | `make layout-checks`, twelfth pass |
| final GDS | no antenna, density, DRC or LVS error | twelfth pass: sign-off antenna passes; LVS and DRC pass; 0 router violations; the stricter antenna deck passes (26 markers, none above 1.1 times its rule) | runs/twelfth_route.rst |
| scan shift, BIST on the final netlist | every chain and every macro | twelfth pass: scan and BIST pass | `make gate-scan`, `make gate-bist`, twelfth pass |
| mutants | 26 of 30 and 14 of 20 | twelfth pass: sign-off mutants passes; eighth pass 27 of 30 and 18 of 20 | sign-off |
| coverage | 90% of lines and branches | twelfth pass: sign-off coverage passes; 99.4% of lines, 99.2% of branches in the sixth pass | sign-off |

Where `signoff` cannot judge an item, a project check stands in. The routing
check counts the bond pads' own TopMetal2 pins on every port net as routing
above Metal5, so `scripts/check_routing_layers.py` reads the routed DEF and
fails on any signal or clock wire above Metal5; `make signoff` runs it.
Neither `signoff` nor the kit's antenna deck sees a net whose only diode is
joined above the layer being summed, so `make antenna-strict` runs a stricter
copy of the kit's deck, made at run time, on the final GDS.

## Documents

| document | contents |
| --- | --- |
| doc/specification.rst | the function, formats, memories, schedule, clocks, resets, modes, floorplan and sizes |
| doc/interface.rst | ports, registers, host blocks, SPI, transmitter and the outcome of simultaneous requests |
| doc/design_review.rst | the review table of the plan |
| doc/verification.rst | the testbench runs and what they cover |
| doc/test_vectors.rst | the reference model's vectors |
| runs/ | the table of flow runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with
NumPy and the IHP SG13G2 PDK (`$PDK_ROOT`, with the flow platform under
`$FLOW_HOME`).

## Building

| command | result |
| --- | --- |
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off run and the floorplan check, ending with a count of passed and failed steps |
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan, scan, power grid, global and detailed placement |
| `make gds` | clock tree with balancing (each macro clock net fed from above its region buffer, the branch gates' delay ahead of their clock pins, the trunk's and the synthesis gates' nets divided by region), global route with repair, detailed route, the repair rounds on the extracted routed database (functional and shift constraints in turn, until neither finds work, at most `ECO_ROUNDS` = 4, so that the last is a shift round; the functional rounds give the SRAM read registers and late clock-gate enables delay cells on their clocks, within their launch slack and the port skew limits, and bring the tx port registers and the tx_clk register to clk's mean, and every driver over 0.8 ns of slew on a path under 0.05 ns of setup slack gets an sg13g2_buf_4; a second electrical repair with 10% margin follows each round's hold cells and diodes; the shift rounds keep their hold cells off the nets that have under 1.0 ns of functional setup slack; violating nets are routed again up to three times, and long macro inputs get diodes), finish with a clock report per corner, and the GDS with seal ring and fill |
| `make signoff` | the full sign-off run in all modes and corners on the GDS, in build/flow/signoff, then the project checks, the hand-off views and the analyses (`make project-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make project-checks` | layout checks (utilization, spares, decap share, TopMetal2 spacing, net names, clock-pin slew, routing layers), gate-level scan shift, BIST and standby power on the final netlist, the four-state simulation, the fill script's bad-input test, and the stricter antenna deck on the final GDS (`make antenna-strict`, about 30 minutes) |
| `make handoff` | the hand-off views and tables from the final database and the sign-off run (doc/handoff.rst), in build/flow/handoff; `make handoff-test` feeds each script a broken input |
| `make analyses` | the peak workload's activity, the IR drop at 1.25 times its power, and the standby share (doc/analyses.rst); `make analyses-test` feeds each script a broken input |
| `make eco-metal` | the metal-only ECO stage on spare cells, run on a copy of the final database in build/eco_metal with the example change of doc/eco.rst; `make eco-metal-signoff` judges its GDS in its own out folder, and `make eco-metal-test` feeds the stage a moved cell and a changed untouched wire |
| `make layout-checks-test`, `make gate-scan-bad`, `make gate-bist-bad`, `make gate-standby-bad`, `make antenna-strict-test` | each project check on a broken input, which it must reject |
| `make model-check` | the reference model's self-checks |
| `make help` | every target |

`build/` holds every generated file and is not committed. `NUM_THREADS` sets
the thread count of every tool (8 unless given), and `SIGNOFF_JOBS` the number
of sign-off jobs (`NUM_THREADS` unless given). Global routing and its repairs
give different results at different thread counts, so a run repeats only at the
same count: the passes in runs/ name theirs, and `make ci` uses 4.
