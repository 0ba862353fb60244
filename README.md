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

The latest pass is the seventh (runs/seventh_route.rst): `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit bf87ef1 with an empty build
folder, at the Makefile's 8 threads, with no restart. Its repair rounds put
delay on the SRAM read registers' clocks and on late clock-gate enables, and
end on a shift round. Its sign-off run ended SIGNOFF FAIL with 23 checks
passed (failed: routing, antenna, lvs, slack, clocks, electrical) and wrote
runs/signoff.csv. Hold, the sign-off antenna check, slew and capacitance,
fanout, recovery, pulse width and DRC were met (antenna and electrical failed
only on pending rows under which nothing failed any more); setup at the slow
corner was -0.084 ns at 3 endpoints (sixth pass -0.562 ns at 214), and it
newly failed port skew (shift 2.01 ns against 1.2) and routing and LVS on 7
shorts to the Metal5 straps left by its last round. Its stricter antenna
deck, hand-off views and analyses had not finished when it was recorded.

Release 1.0 is the sixth pass (runs/sixth_route.rst), `make signoff` in a
fresh clone of commit 91d6e49: SIGNOFF FAIL with 24 checks passed, and 25
under the release bars. The hand-off notes and the metal-only ECO document
describe release 1.0's database. Between 91d6e49 and bf87ef1 the flow
changed only in the repair rounds on the extracted routed database
(flow/eco.tcl, flow/eco_common.tcl, `ECO_ROUNDS` in flow/physical.mk); no RTL,
constraint or bench file changed, and commits after bf87ef1 change only the
records, documents and `signoff/pending`.

Open after the seventh pass, each sign-off item a row of `signoff/pending`
with its cause: setup at the slow corner (-0.084 ns: two clock-gate enables
and a scan-data pin), clock-pin slew (292.84 ps at 3 pins), port skew (shift
2.01 ns, func 0.54 ns), the Metal5 supply shorts (routing and LVS), and the
routing `tool:` row.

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

Figures below come from the seventh pass (commit bf87ef1) where the column
names it, and otherwise from the release run (sixth pass, commit 91d6e49), at
the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns uncertainty unless
named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow corner | WNS >= 0 on the routed layout | seventh pass, sign-off: -0.084 ns, 3 of 13,255 endpoints (two clock-gate enables, one scan-data pin); met at typical (+0.497) and fast (+0.595); recovery and pulse width met | runs/seventh_route.rst |
| hold, every corner and mode | >= 0 with 50 ps uncertainty | seventh pass, sign-off: met in every mode and corner, worst +0.083 ns at fast | runs/seventh_route.rst |
| clock-pin slew | at most 150 ps at typical | seventh pass: 292.84 ps, 3 of 5,966 pins over | runs/seventh_route.rst |
| port skew | within the port budgets | seventh pass: fails, shift 2.01 ns slow against 1.2 ns (28 scan registers), func 0.54 ns against 0.5 ns; the sixth pass met every mode (shift 1.05 ns) | runs/seventh_route.rst |
| clock insertion | reported per corner | mean 5.67 ns slow, 3.59 ns typical, 2.44 ns fast; no insertion target is designed for: the tree is balanced to its latest group | build/flow/reports/final_clock_*.rpt of the sixth pass |
| macro clock offset | 0.3 to 0.5 ns before the registers within 150 um | final, slow: banks 0.37 and 0.50 ns (banks 0 and 1), -0.13 and 0.10 ns (banks 2 and 3); frames -0.79 to -0.08 ns; symbol buffers 0.73 and 0.39 ns | build/flow/reports/final_clock_slow.rpt of the sixth pass |
| utilization | 52% at RTL freeze | seventh pass: 60.9% final | runs/seventh_route.rst |
| symbol time at 32 iterations | at most 675,000 cycles | 381,125 cycles | sign-off bench, sixth pass |
| standard cells | about 31,000 (limit 62,000) | 32,817 at synthesis (30,380 without buffers and ties), 46,883 final | runs/sixth_route.rst |
| static IR drop | at most 1.6% per rail at the workload's power | seventh pass: 0.254% (3.04 mV) at 71.44 mW; at 1.25 times the sixth pass's power see doc/analyses.rst | sign-off, seventh pass |
| standby power | standard cells at most 15% of full load | seventh pass: 10.52% (4.561 of 43.354 mW; clock 3.353 mW), pass | `make gate-standby`, seventh pass |
| spare cells | a group within 150 um of every site | seventh pass: 127.6 um, 136 groups | `make layout-checks`, seventh pass |
| decap | at least half of the filler area | seventh pass: 83.2% | `make layout-checks`, seventh pass |
| final GDS | no antenna, density, DRC or LVS error | seventh pass: sign-off antenna 0 nets; DRC passes; LVS 23 of 24 and routing fail on 7 shorts to the Metal5 straps; the stricter antenna deck not read. Sixth pass: DRC and LVS pass, antenna 1 net, stricter deck 2 gate locations beside transform bank 0 | runs/seventh_route.rst, runs/sixth_route.rst |
| scan shift, BIST on the final netlist | every chain and every macro | seventh pass: 4 chains pass, 11 macros pass | `make gate-scan`, `make gate-bist`, seventh pass |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20, pass | sign-off, sixth pass |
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
| `make gds` | clock tree with balancing, global route with repair, detailed route, the repair rounds on the extracted routed database (functional and shift constraints in turn, until neither finds work, at most `ECO_ROUNDS` = 4, so that the last is a shift round; the functional rounds give the SRAM read registers and late clock-gate enables delay cells on their clocks, within their launch slack), finish with a clock report per corner, and the GDS with seal ring and fill |
| `make signoff` | the full sign-off run in all modes and corners on the GDS, in build/flow/signoff, then the project checks, the hand-off views and the analyses (`make project-checks`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make project-checks` | layout checks, gate-level scan shift, BIST and standby power on the final netlist, the four-state simulation, the fill script's bad-input test, and the stricter antenna deck on the final GDS (`make antenna-strict`, about 30 minutes) |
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
