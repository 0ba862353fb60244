Sixth route
===========

The sixth pass is the release run of release 1.0. It was built in a fresh
clone of the repository at commit 91d6e49 with an empty build folder, by one
`make signoff` at the Makefile's 8 threads, with no restart and no change to
the clone. The RTL is that of the fifth pass.

Changes
-------

Scan
  Each lockup latch stands beside the flop that it feeds, not beside the flop
  in front of it. Its path to that flop starts at the falling edge and has
  half a cycle, the path into it has the whole cycle. In the fifth pass
  `scan_lockup_1_8` reached its flop over about 900 um of wire and missed
  setup by 0.131 ns at the slow corner; after placement of this pass every
  latch lies within 43 um of its flop.

Spare cells
  The spare flops hang on the transform branch's gated clock. On the ungated
  trunk they were 136 of its 333 sinks, spread over the die, and the trunk's
  tree reached regions that held little else. A probe on the fifth pass's
  standby activity (report_power per instance in OpenSTA, a script outside
  the repository) put 0.69 mW of the 7.86 mW in the spare groups and about
  0.66 mW in the clock buffers of seven trunk regions whose sinks were all or
  nearly all spare flops. At the clock tree of this pass the trunk drives
  130 tree buffers, against 263 in the fifth pass.

Clock tree
  A tree buffer with more than 8 loads drives one new `sg13g2_buf_8` for each
  group of up to 8, so that the loads keep equal depth (one buffer of the
  fifth pass drove 16).

Repair rounds
  The functional rounds give a clock-pin buffer from 0.16 ns of slew at the
  slow corner (was 0.18 ns, which left 4 pins at up to 169 ps at typical).
  The shift round sets the delay on each clock mux's test input from the
  middle of its registers' range, not their mean, and reads the arrivals again
  after each pass, up to three passes. On the fifth pass's database the first
  pass gave about 2.5 ns of the 3.5 ns asked, which is how the SPI side's
  earliest register stayed 1.50 ns before the mean. The antenna repair after
  each round's detailed route has three rounds at a 20% margin (was two at
  10%).

Results
-------

The stages ran through without a restart. Global route ended its stage at
-2.10 ns at the slow corner (-0.64 ns right after its repair, before the
route was taken again; fifth pass -2.94 ns). The three repair rounds
read, before their repairs:

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Setup (ns)
     - Hold (ns)
     - Slew and capacitance pins
     - Cells new or changed
     - Decap cells cleared
   * - 1
     - func
     - -3.352
     - -0.574
     - 165
     - 1,208 (288 clock-pin buffers, 123 clock buffers made `sg13g2_buf_16`)
     - 7,605
   * - 2
     - shift
     - +5.890
     - -3.478
     - 93
     - 758 (14 delay cells on the clock muxes' test inputs, 686 hold buffers)
     - 2,611
   * - 3
     - func
     - -0.784
     - +0.011
     - 86
     - 246 (46 clock-pin buffers)
     - 737

Every legalisation held all unchanged cells in place. Each round ended its
third antenna round with one net over the rule. The shift round's three
passes took the SPI side's registers from 1.92..3.65 ns to 4.68..6.41 ns and
the host side's from 2.41..3.09 ns to 5.18..5.85 ns, against a mean of
5.67 ns (the last pass added one more cell to each). The final database has
46,883 cells at 60.2% utilization, 4.51 m of wire and decap in 87.0% of the
filler area.

.. list-table:: Sign-off, fifth and sixth pass
   :header-rows: 1

   * - Item
     - Fifth pass
     - Sixth pass
   * - verdict
     - SIGNOFF FAIL, 17 checks passed (seven could not read the netlist)
     - SIGNOFF FAIL, 24 checks passed; failed slack, clocks, electrical, record; open routing, antenna
   * - setup, slow
     - -0.131 ns, 3 endpoints (lockup latch to an SCD pin)
     - -0.562 ns, 214 endpoints: 211 are frame macros 0 to 3 to their read-data registers
   * - setup, typical and fast
     - met
     - met (+0.512 and +0.589 ns)
   * - recovery, pulse width
     - met
     - met
   * - hold, fast
     - met
     - -0.006 ns, 2 endpoints (`u_host_waveform.next[59]` to `current[59]`) in every mode
   * - hold, shift, slow
     - met
     - -0.652 ns, 6 endpoints: `scan_in[0]` and the host port inputs to registers behind the host clock mux
   * - clock-pin slew, typical
     - 169 ps, 4 pins
     - 290 ps, 3 pins (`u_frame_4.read_data[45]/CLK` worst)
   * - port skew, shift
     - 1.50 ns slow, 3 registers
     - met (worst 1.05 ns)
   * - fanout
     - one clock buffer at 16
     - met
   * - slew and capacitance pins
     - 0 and 0
     - 3 macro inputs at 0.607 ns against 0.595 ns (frame 3 `A_BIST_DIN`), 5 macro outputs up to 72.4 fF against 64 fF (frames 1 and 2 `A_DOUT`)
   * - antenna (sign-off)
     - 1 net at 208 against 200
     - 1 net at 216 against 200, the clock leaf net of `u_regfile.pps_phase_q[8]`
   * - antenna, stricter deck
     - 16 markers at 4 gate locations, worst 270.8
     - 8 markers at 2 gate locations, worst 267.7 (beside transform bank 0)
   * - DRC, LVS
     - pass, 24 of 24
     - pass, 24 of 24
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - error: the netlist does not read
     - pass; power 70.67 mW, IR drop 0.26% (3.11 mV) on VDD and 0.24% (2.94 mV) on VSS
   * - mutants, bench, coverage, macros, grid, goals
     - pass
     - pass (mutants 27 of 30 and 18 of 20)
   * - record
     - not compared
     - fails against the fifth pass's runs/signoff.csv; renewed by the record run below
   * - standby power (`make gate-standby`)
     - 17.6% on a renamed copy
     - 10.26% (4.37 of 42.56 mW), pass
   * - scan shift, BIST on the final netlist
     - pass on a renamed copy
     - pass

The figures come from build/flow/signoff/report.json of the pass; the
standby, scan and BIST figures from `make gate-checks` in the same run.

Causes
------

Setup, slow
  The frame macros' clock pins hang on the trunk's region nets with the
  registers of their region. With the spare flops gone from the trunk the
  region trees came out shallower, the balancing delayed each region's root
  to the target, and the macros were delayed with it: at global route frames 1
  and 3 arrived 1.1 ns after their target, and the final report puts frames 0
  to 3 at 0.20 to 0.79 ns after their registers (final_clock_slow.rpt), where
  the plan wants them 0.3 to 0.5 ns before. `align_macro_clocks` can add delay,
  not take it. A trial that gives each macro a buffer of its own on the split
  net (build/trial7, on this pass's placement) made frames 1 and 3 0.6 ns
  early and frames 0 and 2 0.75 to 0.87 ns late at global route, with the
  global-route slack at -1.92 ns and TNS -133.5 ns (this pass: -2.10 and
  -37.9); it was not kept.

Hold, shift
  The shift round repaired hold to +0.061 ns in its own view, and the third
  round, in the functional mode, then gave the host FIFO's register a
  clock-pin buffer (`clock_pin_buffer_3212402`, 0.20 ns; absent from the
  second round's database) with no shift check after it. The rest of the
  miss is not measured: by reasoning, the second round's new delay cells were
  timed without wires on their new nets, since the round reads the earlier
  extraction. The register's clock arrives at 6.36 ns against the inputs'
  5 ns of hold budget.

  A fourth round in the shift mode, run on a copy of this pass's third-round
  database at 4 threads (build/eco4, `ECO_ROUND=4 ECO_MODE=shift`), read
  -0.652 ns of hold at its start, as sign-off did, changed 34 cells, and
  left +0.060 ns of hold in both modes and -0.733 ns of setup in func on its
  own extraction (flow figures, with both corners in one session; sign-off
  was not run on it).

Clock-pin slew and the macro pins
  The third round's own legalising and rerouting, after its buffers.

Antenna
  The rounds put nine diodes on the net, 10 to 100 um from the violating
  clock pin, 250 um from the net's other registers. A probe on this pass's
  last round database cleared the 38 decap cells beside that net's gates
  before the diode repair, so that a diode could land beside the pin: the net
  still broke the rule after a further round, and the change was not kept.
  The cause is not found.

Record and release runs
-----------------------

`signoff run signoff/carillon_exc.toml -D flow=build/flow --out
build/signoff_record -j 8 --record` on the pass's build wrote runs/signoff.csv.
It ended::

    SIGNOFF FAIL carillon_exc (not signed off): 24 passed; failed: slack,
    clocks, electrical; open: routing, antenna; not applicable: frozen,
    rebuilt, levels, faults, record

Its figures equal those of the pass's own sign-off run, but for the RTL
simulation time (22.2 s against 22.5 s). `signoff run ... --out
build/signoff_release -j 8 --release` then applied the release bars to the
same build, comparing with that record.

Project checks and hand-off
---------------------------

`make signoff` ran the layout checks (utilization 60.2%, spares 127.6 um from
136 groups, decap 87.0%, TopMetal2 spacing, routing layers: no signal or clock
wire above Metal5), the gate-level checks (scan shift on 4 chains, BIST on 11
macros, standby 10.26%), the four-state run, the fill script's bad-input test,
the stricter antenna deck (fails, 8 markers at 2 gate locations beside
transform bank 0, worst 267.7 against 220), `make handoff`, `make
handoff-test`, `make analyses` (peak activity, IR drop 0.324% on VDD and
0.306% on VSS at 1.25 times the power, standby share) and `make
analyses-test` (9 of 9 broken inputs rejected).

`make handoff-test` caught 15 of 16 broken inputs. The scan-cut case was
caught by the script, with the message `chain 1 has 1452 flops listed against
1453 in its header`, but the test expected the fourth pass's count written
into it (`1447`). After the test was changed to match any count (commit
10e7be4), `make handoff-test FLOW=...` from that checkout on the release
build caught 16 of 16.

The metal-only ECO example on a copy of the release database is in the
Carillon-EXC metal-only ECO document: the stage stopped, as its check
requires, on two untouched nets that its detailed route had changed.

The release run ended::

    SIGNOFF FAIL carillon_exc (not signed off): 25 passed; failed: routing,
    antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults

Under the release bars the open routing and antenna items fail as well, and
the record check passes against the record run's figures.
