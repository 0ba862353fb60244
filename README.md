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

The latest pass is the twenty-first (runs/twenty_first_route.rst), the
first layout with the supply pad straps split into fingers (commit 24e9a90,
RTL of 920aac0). `make signoff SIGNOFF_ARGS=--record` in a fresh clone of
24e9a90 with an empty build folder, at the Makefile's 8 threads, ran to the
first repair round and was stopped in the second. Rounds 2 to 4 were then
run by hand with the `8_eco` recipe's commands from round 1's database in
the same build folder, and `make signoff SIGNOFF_ARGS=--record` from a clone
of fbd4701 (the same flow, constraint and RTL files) built the finish stage
and the filled GDS with seal ring and ran the rest. The sign-off run, with
the kit's extra DRC rules, ended SIGNOFF OPEN with 27 checks passed and one
open: routing, on its `tool:` row alone (the check counts the bond pads' own
TopMetal2 pins on the 40 port nets as routing above Metal5); lock was not
applicable in that clone, which had no locked files beside it (`make ci`
compares them, with `signoff lock` and in its design run). Setup, hold,
recovery, removal, pulse width, the port skews, clock-pin slew, electrical,
LVS, DRC with the extra rules, antenna, IR drop, power, the gate-level
checks, equivalence and the mutants passed, and so did every project check,
the slit check on the final GDS among them, the hand-off views and the
analyses. It wrote runs/signoff.csv, and the layout picture above is its
final database.

Commit 16ed7ea runs every OpenROAD stage with address randomization off
(`setarch -R`), since two runs of the tree stage on the same placed
database had written different databases, and with it two runs wrote the
same one. A stage then repeats exactly only with the same environment,
paths and thread count (run record Eighteenth route, section Repeatability).

The nineteenth pass (runs/nineteenth_route.rst), started as the release
run of release 1.1 from commit 0f482fa, was stopped after its second repair
round, because its rounds took about an hour each on this machine; it gave
no verdict. Its commit adds the LEF and Liberty views and their check to
`make handoff`, which the twenty-first pass ran on its final database.

Release 1.0 is the sixth pass (runs/sixth_route.rst), `make signoff` in a
fresh clone of commit 91d6e49: SIGNOFF FAIL with 24 checks passed. The
hand-off notes and the analyses describe the twenty-first pass's database;
the metal-only ECO document still describes release 1.0's, and its stage
(`make eco-metal`) was last run on that database from a checkout at
commit 6032325. Since 91d6e49
the flow has changed only in the clock tree (flow/cts.tcl,
flow/clock_balance.tcl), in the repair rounds (flow/eco.tcl,
flow/eco_common.tcl, `ECO_ROUNDS` in flow/physical.mk), in the supply pad
straps (flow/pdn.tcl, 24e9a90), in
`read_corner_spef` and the stage paths (flow/common.tcl), in the way
OpenROAD is started (flow/openroad.sh), and in the bench's clock generator
(tb/carillon_exc_tb.sv, 6a8aeb7, the same clocks from two initial blocks in
place of a fork). The RTL changed in 920aac0 (the start decision's frame
ready), and no constraint file changed.

`flow/pdn.tcl` splits each strap from a supply pad to the core ring into
fingers of at most 29.5 um, so that no TopMetal1 or TopMetal2 area is over
30 um wide, as the kit's slit rules Slt.c.TM1 and Slt.c.TM2 ask. Those rules
are in the kit's extra deck, which sign-off leaves out above 10,000 cells
unless asked, and `signoff/carillon_exc.toml` asks for it. Passes up to the
twentieth broke both rules at five straps (run record Twenty-first route).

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

Figures below come from the twenty-first pass (runs/twenty_first_route.rst,
layout of commit 24e9a90, RTL of 920aac0) unless the column names another
run, at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns
uncertainty unless named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow corner | WNS >= 0 on the routed layout | twenty-first pass, sign-off: met in every mode and corner; +0.224 ns in func (the BIST busy flag into the transform branch clock gate), +0.472 ns in bist; +1.904 ns at typical, +2.357 ns at fast; output setup +0.938 ns; recovery +0.577 ns. Twentieth pass +0.138 ns | runs/twenty_first_route.rst |
| hold, every corner and mode | >= 0 with 50 ps uncertainty | twenty-first pass, sign-off: met in every mode and corner, worst +0.082 ns at fast in func and shift (`peak_sq[5]` into the scan input of `bank_write_data[58]`); +0.149 ns at slow, +0.108 ns at typical. Twentieth pass +0.020 ns | runs/twenty_first_route.rst |
| clock-pin slew | at most 150 ps at typical | twenty-first pass, sign-off: 121.3 ps, 0 of 5,966 clock pins over; the flow's clock report, which counts 6,130 pins with the clock gates', finds 41 over 150 ps at typical (worst 570 ps at the clock gate `_50180_`) | runs/twenty_first_route.rst |
| port skew | within the port budgets | twenty-first pass, sign-off: met; shift 0.768 ns at slow against 1.2, 0.403 ns at typical, 0.332 ns at fast; func at slow 0.104 ns on `clk` against 0.5, 0.222 ns on `host_clk` against 1.2, 1.025 ns on `spi_sck` against 1.5. Sixteenth pass: 1.329 ns in shift at slow, failed | runs/twenty_first_route.rst |
| clock insertion | reported per corner | twenty-first pass: mean 6.143 ns slow, 3.797 ns typical, 2.497 ns fast; no insertion target is designed for: the tree is balanced to its latest group | build/flow/reports/final_clock_*.rpt |
| macro clock offset | 0.3 to 0.5 ns before the registers within 150 um | twenty-first pass, final, slow: 0.37 to 0.79 ns (banks 0.37 to 0.54, frames 0.57 to 0.79, symbol buffers 0.71 and 0.73); seven macros lie outside the plan | build/flow/reports/final_clock_slow.rpt |
| utilization | 52% at RTL freeze | 60.3% final | `make layout-checks` |
| symbol time at 32 iterations | at most 675,000 cycles | 381,125 cycles | sign-off bench |
| standard cells | about 31,000 (limit 62,000) | 32,682 at synthesis in sign-off's count (32,642 in the flow's, 30,245 without buffers and ties), 47,225 final | runs/twenty_first_route.rst |
| static IR drop | at most 1.6% per rail at the workload's power | sign-off 0.278% VDD and 0.270% VSS; `make analyses` 0.347% and 0.338% at 1.25 times the workload's 57.2 mW | sign-off and `make analyses` |
| standby power | standard cells at most 15% of full load | 10.72% (4.671 of 43.589 mW), pass | `make gate-standby` |
| spare cells | a group within 150 um of every site | 130.4 um, 136 groups | `make layout-checks` |
| decap | at least half of the filler area | 87.0% | `make layout-checks` |
| final GDS | no antenna, density, DRC or LVS error | sign-off antenna, LVS and DRC pass with the kit's extra rules (863 rules, Slt.c.TM1 and Slt.c.TM2 among them), 0 router violations; the slit check finds no top-metal area over 30 um wide; the stricter antenna deck passes (8 markers, worst ratio 200.3, none above 1.1 times its rule) | sign-off, `make slits`, `make antenna-strict` |
| scan shift, BIST on the final netlist | every chain and every macro | scan and BIST pass (BIST done after 5,755 cycles) | `make gate-scan`, `make gate-bist` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 (2 others equivalent) and 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | sign-off |

Where `signoff` cannot judge an item, a project check stands in. The routing
check counts the bond pads' own TopMetal2 pins on every port net as routing
above Metal5, so `scripts/check_routing_layers.py` reads the routed DEF and
fails on any signal or clock wire above Metal5; `make signoff` runs it.
Neither `signoff` nor the kit's antenna deck sees a net whose only diode is
joined above the layer being summed, so `make antenna-strict` runs a stricter
copy of the kit's deck, made at run time, on the final GDS. CI builds the
flow only to global placement, where no GDS exists, so
`scripts/check_slits.py` checks its slit rules Slt.c.TM1 and Slt.c.TM2 on
the power grid stage in CI and on the final GDS in `make signoff`.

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
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off run, the floorplan check and the slit check of the power grid stage (`make slits-pdn`), ending with a count of passed and failed steps |
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan, scan, power grid, global and detailed placement |
| `make gds` | clock tree with balancing (each macro clock net fed from above its region buffer, the branch gates' delay ahead of their clock pins, the trunk's and the synthesis gates' nets divided by region), global route with repair, detailed route, the repair rounds on the extracted routed database (functional and shift constraints in turn, until neither finds work, at most `ECO_ROUNDS` = 4, so that the last is a shift round; the functional rounds give the SRAM read registers and late clock-gate enables delay cells on their clocks, within their launch slack and the port skew limits, and bring the tx port registers and the tx_clk register to clk's mean, and every driver over 0.8 ns of slew on a path under 0.05 ns of setup slack gets an sg13g2_buf_4; a second electrical repair with 10% margin follows each round's hold cells and diodes; the shift rounds keep their hold cells off the nets that have under 1.0 ns of functional setup slack; violating nets are routed again up to three times, and long macro inputs get diodes), finish with a clock report per corner, and the GDS with seal ring and fill |
| `make signoff` | the full sign-off run in all modes and corners on the GDS, in build/flow/signoff, then the project checks, the hand-off views and the analyses (`make project-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make project-checks` | layout checks (utilization, spares, decap share, TopMetal2 spacing, net names, clock-pin slew, routing layers), gate-level scan shift, BIST and standby power on the final netlist, the four-state simulation, the fill script's bad-input test, the stricter antenna deck on the final GDS (`make antenna-strict`, about 30 minutes), and the slit check of TopMetal1 and TopMetal2 on the final GDS (`make slits`) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and tables from the final database and the sign-off run, with the check of the LEF and the timing models (doc/handoff.rst), in build/flow/handoff; `make handoff-test` feeds each script a broken input |
| `make analyses` | the peak workload's activity, the IR drop at 1.25 times its power, and the standby share (doc/analyses.rst); `make analyses-test` feeds each script a broken input |
| `make eco-metal` | the metal-only ECO stage on spare cells, run on a copy of the final database in build/eco_metal with the example change of doc/eco.rst; `make eco-metal-signoff` judges its GDS in its own out folder, and `make eco-metal-test` feeds the stage a moved cell and a changed untouched wire. It is outside `make signoff` and `make ci`, and its example was last run on release 1.0's database from a checkout at commit 6032325 |
| `make layout-checks-test`, `make gate-scan-bad`, `make gate-bist-bad`, `make gate-standby-bad`, `make antenna-strict-test`, `make slits-test` | each project check on a broken input, which it must reject; `make slits-pdn` first runs its check with a 31 um wide TopMetal2 box added |
| `make pad-windows` | the kit's extra deck on four windows over the supply pads of each edge, cut out of the final GDS (`PAD_WINDOWS_GDS` names another), listing the rules that fire; a window breaks rules where the cut splits shapes, so it is read by hand and is no check |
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
