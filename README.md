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

The latest pass is the eighth (runs/eighth_route.rst): `make signoff
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder, at the
Makefile's 8 threads, with no restart. It started at commit cc0951f and was
brought to 76ca969 during its second repair round, which changed only the
repair code that rounds 3 and 4 read (the clock-tree change that the same pull
brought came after its tree was built). Its repair rounds bound every clock
delay by the port skew limits, bring the tx_data registers to clk's mean,
give slow clock pins grouped buffers, route violating nets again until clean
and put diodes beside long macro inputs. Its sign-off run ended SIGNOFF FAIL
with 25 checks passed (failed: routing, lvs, slack, clocks) and wrote
runs/signoff.csv. Routing and LVS failed only on the routing `tool:` row and
on pending rows under which nothing failed any more: the seventh pass's
Metal5 shorts are gone, LVS and DRC pass, and the stricter antenna deck passes
with no marker. Hold, clock-pin slew, slew and capacitance, recovery, the
functional port skew and every project check passed. Setup at the slow corner
was -2.005 ns at 5 endpoints (the four branch gates' enables, after the
pass's balancing at global route raised the insertion to 7.26 ns, and one read
path), output setup -0.102 ns at tx_data[11], and shift port skew 1.937 ns
against 1.2.

Three clock-tree changes and one repair change came after the pass and have
been judged only at global route on its placed database (runs/eighth_route.rst,
section Clock tree change after the pass): each macro clock net fed from above
its region buffer (635d024), a branch gate's balancing delay ahead of its clock
pin (a3d0cd8), the synthesis gates' nets divided by region (a41df59), and the
tx_clk register delayed with the tx_data registers (9e0c06a). With the three
tree changes, global route read -0.569 ns against the pass's -1.229 ns. No
pass has yet run them through the repair rounds and sign-off.

Release 1.0 is the sixth pass (runs/sixth_route.rst), `make signoff` in a
fresh clone of commit 91d6e49: SIGNOFF FAIL with 24 checks passed, and 25
under the release bars. The hand-off notes and the metal-only ECO document
describe release 1.0's database. Since 91d6e49 the flow has changed only in
the clock tree (flow/cts.tcl, flow/clock_balance.tcl) and in the repair rounds
(flow/eco.tcl, flow/eco_common.tcl, `ECO_ROUNDS` in flow/physical.mk); no RTL,
constraint or bench file changed.

Open after the eighth pass, each sign-off item a row of `signoff/pending`
with its cause: setup at the slow corner (-2.005 ns), output setup (-0.102
ns), shift port skew (1.937 ns), and the routing `tool:` row.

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

Figures below come from the eighth pass where the column names it, and
otherwise from the release run (sixth pass, commit 91d6e49), at
the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns uncertainty unless
named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow corner | WNS >= 0 on the routed layout | eighth pass, sign-off: -2.005 ns, 5 of 13,252 endpoints (the four branch gates' enables, frame 3's read_data[62]); output setup -0.102 ns at tx_data[11]; met at typical (+0.723) and fast (+1.921); recovery and pulse width met. Seventh pass -0.084 ns | runs/eighth_route.rst |
| hold, every corner and mode | >= 0 with 50 ps uncertainty | eighth pass, sign-off: met in every mode and corner, worst +0.092 ns at fast | runs/eighth_route.rst |
| clock-pin slew | at most 150 ps at typical | eighth pass: met, 121.98 ps | runs/eighth_route.rst |
| port skew | within the port budgets | eighth pass: shift fails, 1.937 ns slow against 1.2 ns (42 scan registers); func and bist met (0.233 and 0.254 ns slow against 0.5); the sixth pass met every mode (shift 1.05 ns) | runs/eighth_route.rst |
| clock insertion | reported per corner | eighth pass: mean 7.21 ns slow, 4.56 ns typical, 3.11 ns fast; no insertion target is designed for: the tree is balanced to its latest group | build/flow/reports/final_clock_*.rpt of the eighth pass |
| macro clock offset | 0.3 to 0.5 ns before the registers within 150 um | eighth pass, final, slow: frames -0.74 to -0.08 ns, symbol buffers 0.87 and 0.59 ns, banks 0.49, 0.60, -0.11 and 0.25 ns; after it, commit 635d024 put all 11 macros at 0.32 to 0.48 ns after the tree on the same placement (not yet through a pass) | build/flow/reports/final_clock_slow.rpt of the eighth pass, runs/eighth_route.rst |
| utilization | 52% at RTL freeze | eighth pass: 60.5% final | runs/eighth_route.rst |
| symbol time at 32 iterations | at most 675,000 cycles | 381,125 cycles | sign-off bench, sixth pass |
| standard cells | about 31,000 (limit 62,000) | 32,817 at synthesis (30,380 without buffers and ties), 47,759 final in the eighth pass | runs/eighth_route.rst |
| static IR drop | at most 1.6% per rail at the workload's power | eighth pass: 0.239% VDD, 0.246% VSS (2.95 mV) at 71.74 mW; at 1.25 times the power `make analyses` passes (doc/analyses.rst) | sign-off, eighth pass |
| standby power | standard cells at most 15% of full load | eighth pass: 10.70% (4.670 of 43.634 mW; clock 3.463 mW), pass | `make gate-standby`, eighth pass |
| spare cells | a group within 150 um of every site | eighth pass: 127.6 um, 136 groups | `make layout-checks`, eighth pass |
| decap | at least half of the filler area | eighth pass: 84.8% | `make layout-checks`, eighth pass |
| final GDS | no antenna, density, DRC or LVS error | eighth pass: sign-off antenna 0 nets; DRC and LVS pass; 0 router violations; the stricter antenna deck 0 markers. Seventh pass: 7 Metal5 shorts, stricter deck 24 markers at 6 gates | runs/eighth_route.rst |
| scan shift, BIST on the final netlist | every chain and every macro | eighth pass: 4 chains (5,811 flops) pass, 11 macros pass | `make gate-scan`, `make gate-bist`, eighth pass |
| mutants | 26 of 30 and 14 of 20 | eighth pass: 27 of 30 and 18 of 20, pass | sign-off, eighth pass |
| coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | sign-off, sixth pass |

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
