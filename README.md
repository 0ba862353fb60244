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

The design is **not signed off**: only SIGNOFF PASS is, and sign-off's
routing check keeps one item open on a `tool:` row. RTL, reference model,
testbench, constraints and the whole flow to a filled GDS are in place, and
one `make signoff` from a clean checkout builds everything and runs the full
sign-off in all three modes and corners, the project's own checks, the
hand-off views and the analyses.

The latest pass is the eighteenth (runs/eighteenth_route.rst): `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 16ed7ea with an
empty build folder, at the Makefile's 8 threads, with no restart and no
pull. Its sign-off run ended SIGNOFF OPEN with 28 checks passed and one open:
routing, on its `tool:` row alone (the check counts the bond pads' own
TopMetal2 pins on the 40 port nets as routing above Metal5). Setup, hold,
recovery, removal, pulse width, the port skews, clock-pin slew, electrical,
LVS, DRC, antenna, IR drop, power, the gate-level checks, equivalence and
the mutants passed, and so did every project check. It wrote
runs/signoff.csv and the layout picture above. The seventeenth pass
(runs/seventeenth_route.rst), the same flow without `setarch` in a fresh
clone of 29fc308, ran beside it and ended the same way.

Commit 16ed7ea runs every OpenROAD stage with address randomization off
(`setarch -R`), since two runs of the tree stage on the same placed
database had written different databases, and with it two runs wrote the
same one. A stage then repeats exactly only with the same environment,
paths and thread count (run record Eighteenth route, section Repeatability).

The nineteenth pass (runs/nineteenth_route.rst), started as the release
run of release 1.1 from commit 0f482fa, was stopped after its second repair
round, because its rounds took about an hour each on this machine; it gave
no verdict. Its commit adds the LEF and Liberty views and their check to
`make handoff`, which have run only on a routed test database, and the pass
wrote the same databases as a clone at another path through its first
repair round.

Release 1.0 is the sixth pass (runs/sixth_route.rst), `make signoff` in a
fresh clone of commit 91d6e49: SIGNOFF FAIL with 24 checks passed. The
hand-off notes and the analyses describe the eighteenth pass's database;
the metal-only ECO document still describes release 1.0's. Since 91d6e49 the
flow has changed only in the clock tree (flow/cts.tcl,
flow/clock_balance.tcl), in the repair rounds (flow/eco.tcl,
flow/eco_common.tcl, `ECO_ROUNDS` in flow/physical.mk), in
`read_corner_spef` and the stage paths (flow/common.tcl), in the way
OpenROAD is started (flow/openroad.sh), and in the bench's clock generator
(tb/carillon_exc_tb.sv, 6a8aeb7, the same clocks from two initial blocks in
place of a fork); no RTL or constraint file changed.

The routing `tool:` row of `signoff/pending` is its only row. A pass that
misses any other item fails sign-off outright.

RTL freeze is declared here, on the RTL of commit 18f99f8, which every run since
runs/second_route.rst was synthesized from. Later RTL changes
need a reason from a report, a review or a failing test, named in the commit.
Five such changes are on record, each commit naming its reason: the frame read
gate and read-data load enables (standby power), the region reset stages
(recovery), the pps check window (review case P5), the second clip of
positions 0 to 55 (review case P6), and the start decision's frame ready in
920aac0 (a frame completed or realigned in the cycle before a loop-starting
strobe split the strobe). At freeze the cells and
macros take 51.7% of the core at the floorplan; 52% gives a core of 1,937.5 um
and a die of 2,663 um, and the floorplan uses 1,944 um in a 2,670 um die
(Carillon-EXC specification, section RTL freeze).

Figures below come from the eighteenth pass (runs/eighteenth_route.rst,
commit 16ed7ea) unless the column names another run, at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns uncertainty unless named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow corner | WNS >= 0 on the routed layout | eighteenth pass, sign-off: met in every mode and corner; 0.000 ns in func and bist on a lockup latch that borrows 0.133 ns of its 3.124 ns, +0.167 ns into a register or clock gate; +1.460 ns at typical, +1.985 ns at fast; output setup +0.753 ns; recovery +0.711 ns. Seventeenth pass +0.006 ns | runs/eighteenth_route.rst |
| hold, every corner and mode | >= 0 with 50 ps uncertainty | eighteenth pass, sign-off: met in every mode and corner, worst +0.073 ns (func and shift at fast, shift at slow) | runs/eighteenth_route.rst |
| clock-pin slew | at most 150 ps at typical | eighteenth pass, sign-off: 108.7 ps, 0 of 5,966 clock pins over; the flow's clock report, which counts 6,130 pins with the clock gates', finds 56 over 150 ps at typical (worst 691 ps at the frame 0 load gate `_50455_`, on a long tree net) | runs/eighteenth_route.rst |
| port skew | within the port budgets | eighteenth pass, sign-off: met; shift 0.854 ns at slow against 1.2 (the SPI acknowledge synchronizer), 0.540 ns at typical, 0.509 ns at fast; func 0.155 ns against 0.5. Sixteenth pass: 1.329 ns in shift at slow, failed | runs/eighteenth_route.rst |
| clock insertion | reported per corner | eighteenth pass: mean 6.737 ns slow, 4.183 ns typical, 2.762 ns fast; no insertion target is designed for: the tree is balanced to its latest group | build/flow/reports/final_clock_*.rpt |
| macro clock offset | 0.3 to 0.5 ns before the registers within 150 um | eighteenth pass, final, slow: 0.35 to 0.91 ns (banks 0.35 to 0.61, frames 0.46 to 0.75, symbol buffers 0.88 and 0.91), partly outside the plan | build/flow/reports/final_clock_slow.rpt |
| utilization | 52% at RTL freeze | 60.7% final | `make layout-checks` |
| symbol time at 32 iterations | at most 675,000 cycles | 381,125 cycles | sign-off bench |
| standard cells | about 31,000 (limit 62,000) | 32,817 at synthesis (30,380 without buffers and ties), 47,965 final | runs/eighteenth_route.rst |
| static IR drop | at most 1.6% per rail at the workload's power | sign-off 0.297% VDD and 0.300% VSS; `make analyses` 0.371% and 0.374% at 1.25 times the workload's 58.4 mW | sign-off and `make analyses` |
| standby power | standard cells at most 15% of full load | 10.89% (4.878 of 44.797 mW), pass | `make gate-standby` |
| spare cells | a group within 150 um of every site | 128.8 um, 136 groups | `make layout-checks` |
| decap | at least half of the filler area | 85.8% | `make layout-checks` |
| final GDS | no antenna, density, DRC or LVS error | sign-off antenna, LVS and DRC pass, 0 router violations; the stricter antenna deck passes with no marker | sign-off, `make antenna-strict` |
| scan shift, BIST on the final netlist | every chain and every macro | scan and BIST pass | `make gate-scan`, `make gate-bist` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | sign-off |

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
NumPy, `unshare` and `setarch` from util-linux, and the IHP SG13G2 PDK
(`$PDK_ROOT`, with the flow platform under `$FLOW_HOME`).

## Building

| command | result |
| --- | --- |
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off run and the floorplan check, ending with a count of passed and failed steps |
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan, scan, power grid, global and detailed placement |
| `make gds` | clock tree with balancing (each macro clock net fed from above its region buffer, the branch gates' delay ahead of their clock pins, the trunk's and the synthesis gates' nets divided by region), global route with repair, detailed route, the repair rounds on the extracted routed database (functional and shift constraints in turn, until neither finds work, at most `ECO_ROUNDS` = 4, so that the last is a shift round; the functional rounds give the SRAM read registers and late clock-gate enables delay cells on their clocks, within their launch slack and the port skew limits, and bring the tx port registers and the tx_clk register to clk's mean, and every driver over 0.8 ns of slew on a path under 0.05 ns of setup slack gets an sg13g2_buf_4; a second electrical repair with 10% margin follows each round's hold cells and diodes; the shift rounds keep their hold cells off the nets that have under 1.0 ns of functional setup slack; violating nets are routed again up to three times, and long macro inputs get diodes), finish with a clock report per corner, and the GDS with seal ring and fill |
| `make signoff` | the full sign-off run in all modes and corners on the GDS, in build/flow/signoff, then the project checks, the hand-off views and the analyses (`make project-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make project-checks` | layout checks (utilization, spares, decap share, TopMetal2 spacing, net names, clock-pin slew, routing layers), gate-level scan shift, BIST and standby power on the final netlist, the four-state simulation, the fill script's bad-input test, and the stricter antenna deck on the final GDS (`make antenna-strict`, about 30 minutes) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and tables from the final database and the sign-off run, with the check of the LEF and the timing models (doc/handoff.rst), in build/flow/handoff; `make handoff-test` feeds each script a broken input |
| `make analyses` | the peak workload's activity, the IR drop at 1.25 times its power, and the standby share (doc/analyses.rst); `make analyses-test` feeds each script a broken input |
| `make eco-metal` | the metal-only ECO stage on spare cells, run on a copy of the final database in build/eco_metal with the example change of doc/eco.rst; `make eco-metal-signoff` judges its GDS in its own out folder, and `make eco-metal-test` feeds the stage a moved cell and a changed untouched wire. It is outside `make signoff` and `make ci`, and its example was last run on release 1.0's database from a checkout at commit 6032325 |
| `make layout-checks-test`, `make gate-scan-bad`, `make gate-bist-bad`, `make gate-standby-bad`, `make antenna-strict-test` | each project check on a broken input, which it must reject |
| `make model-check` | the reference model's self-checks |
| `make help` | every target |

`build/` holds every generated file and is not committed. `NUM_THREADS` sets
the thread count of every tool (8 unless given), and `SIGNOFF_JOBS` the number
of sign-off jobs (`NUM_THREADS` unless given). Global routing and its repairs
give different results at different thread counts, so a run repeats only at the
same count: the passes in runs/ name theirs, and `make ci` uses 4. OpenROAD
orders some of its work by memory address, and Tcl turns every file name into
an absolute path, so flow/openroad.sh runs each stage with address
randomization off, a fixed environment, and the checkout and the build folder
mounted at fixed paths in a mount namespace of its own (`unshare`, which maps a
user other than root to root in a user namespace). Three clones at paths of
different lengths, one of them started from another shell environment, then
wrote the same tree-stage database, and clones at other paths wrote the
same databases through global and detailed routing and the first repair
round.
