Seventh route
=============

The seventh pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone
of the repository at commit bf87ef1 with an empty build folder, at the
Makefile's 8 threads, with no restart and no change to the clone. The RTL,
constraints and every stage up to the detailed route are those of the sixth
pass; the changes are in the repair rounds on the extracted routed database.

Changes
-------

Repair rounds
  The stage has four rounds, so that it ends on a shift round (the sixth
  pass ended on a functional round whose clock-pin buffers left shift hold
  at -0.652 ns with no shift check after them). Clock-pin slew is mended in
  both modes. Hold is repaired with a 100 ps margin (was 60 ps; the sixth
  pass's last round repaired to +0.060 ns in the flow's view and sign-off read
  -0.006 ns after the round's routing).

Read-data registers
  In each functional round, before the setup repair, every leaf clock net of
  registers that capture an SRAM read path with less than 0.15 ns of slack at
  the slow corner gets a delay chain ahead of those registers, as long as
  the worst shortfall among them and no longer than the least setup slack of
  the paths that they launch, less the margin. The chains are measured again
  after each pass and topped up ahead of their first cell, up to three passes.
  The steps are the cells' slow-corner delays read from the sixth pass's
  sign-off paths (`sg13g2_dlygate4sd3_1` 0.62 ns, `sd2` 0.30, `sd1` 0.245,
  `sg13g2_buf_8` 0.10). On the sixth pass's second-round database a probe
  took the read paths from -0.784 ns to within 0.05 ns of the margin with
  162 cells on 64 leaf nets, the launch slack of the delayed registers
  staying above 2.2 ns.

Clock-gate enables
  After the setup repair of each functional round, a synthesis clock gate
  whose enable still misses 0.15 ns gets delay cells ahead of its clock pin,
  bounded by the launch slack of the registers and macros behind it, by the
  enable's own hold slack (each less the margin) and by 1 ns a round. The
  branch gates at the root are left to sizing. In a trial of this pass (build
  clean8, not kept) the delay came ahead of sizing: it gave `_50354_` 3.47 ns,
  and the round's hold repair then ended at -1.89 ns (RSZ-0064). On the
  sixth pass's second-round database, after the setup repair, a probe gave four
  gates 4 cells and left the worst setup at -0.050 ns (the frame read gate,
  a branch gate), and the hold repair then reached +0.100 ns with 656 buffers.

Antenna
  A gate that three diode rounds leave over the rule gets an
  `sg13g2_buf_8` beside it (three times a register clock pin's gate area), and
  the round routes again. On the sixth pass's second-round database, as a
  third round at 4 threads (build/eco9), this closed the clock leaf net of
  `u_regfile.pps_phase_q[8]`: 0 nets over the rule after it, 0 routing
  violations.

Trials on the way
-----------------

Three fresh clones ran before this pass and were stopped (runs/index.rst).
Build clean8 (commit 1fc7a03) gave the clock-gate delay ahead of the setup
repair; its first round gave `_50354_` 3.47 ns and ended its hold repair at
-1.888 ns (RSZ-0064), so the delay was moved after the setup repair and
bounded by the enable's hold slack and 1 ns a round (commit e1e27ad). Build
clean7 (commit 5af097d, without the clock-gate delay) and build clean9 (commit
e1e27ad) were stopped in their second and first repair rounds when their make
processes were ended together by a process-name match; clean9's first round
had given `_50354_` 1.0 ns, taking its enable from -0.924 to +0.036 ns, and
repaired hold to +0.100 ns with 1,288 buffers (flow figures). This pass was
then started from scratch, so that it runs through in one `make signoff`.

Results
-------

The stages ran through without a restart. Global route ended its stage at
-2.764 ns of setup at the slow corner (sixth pass -2.10 ns) and 45,056 cells.
The four repair rounds read, before their repairs (flow figures, both corners
in one session):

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
     - -3.393
     - -1.182
     - 214
     - 2,459 (271 clock-pin buffers, 116 read-register delay cells, 5 gate delay cells, 1,854 hold buffers)
     - 13,225
   * - 2
     - shift
     - +5.487
     - -4.061
     - 142
     - 828 (14 delay cells on the clock muxes' test inputs, 36 macro output buffers, 682 hold buffers)
     - 2,158
   * - 3
     - func
     - -2.325
     - -0.207
     - 47
     - 298 (131 read-register delay cells, 8 gate delay cells, 106 hold buffers)
     - 486
   * - 4
     - shift
     - +5.331
     - -0.104
     - 46
     - 147 (3 macro output buffers, 133 hold buffers)
     - 619

Every legalisation held all unchanged cells in place. The antenna repair left
2 nets over the rule after three diode rounds in round 1 and 1 in round 2;
their gates got a buffer each and the rounds ended with no net over the rule.
Rounds 3 and 4 ended with none after two and three diode rounds. The third
round's setup repair left the enable of `_50436_` at -0.210 ns; the gate delay
then put 8 cells ahead of the gates under the margin, and none ahead of
`_50457_`, whose registers launch at -0.037 ns. The finish stage's own report
reads -0.084 ns at that gate's enable (its tx_clk figure of -5.484 ns mixes
the two corners of its session, as the sixth pass's -5.130 ns did). The final database has
48,570 cells at 60.9% utilization.

Sign-off
--------

The pass's sign-off run (build/flow/signoff of the clone, with `--record`)
ended::

    SIGNOFF FAIL carillon_exc (not signed off): 23 passed; failed: routing,
    antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

and wrote runs/signoff.csv. The antenna and electrical checks failed only on
pending rows under which nothing failed any more. DRC passed (the kit's extra
rules left out above 10,000 cells, as before). Power was 71.44 mW and IR drop
0.254% (3.04 mV). The stricter antenna deck, `make handoff` and `make
analyses` had not finished when this record was written, and are not
reported here. Figures from the sign-off run and the project checks of the
same `make signoff`:

.. list-table:: Sign-off, sixth and seventh pass
   :header-rows: 1

   * - Item
     - Sixth pass
     - Seventh pass
   * - setup, slow, func and bist
     - -0.562 ns, 214 endpoints (211 frame macro read paths)
     - -0.084 ns, 3 of 13,255 endpoints: `_50457_` enable, the frame read gate's enable (-0.055), `u_frame_buffer.word_q[12]/SCD` (-0.066)
   * - setup, typical and fast
     - met (+0.512, +0.589)
     - met (+0.497, +0.595)
   * - hold, every mode and corner
     - -0.652 ns shift slow, -0.006 ns fast
     - met; worst +0.083 ns (fast), shift slow +0.100 ns
   * - clock-pin slew, typical
     - 290 ps, 3 pins
     - 292.84 ps, 3 pins (`u_frame_buffer.word_q[45]/CLK` worst)
   * - port skew
     - met (shift worst 1.05 ns)
     - fails: shift 2.01 ns slow, 1.63 typ, 1.35 fast against 1.2 (28 scan registers over at slow); func 0.54 and bist 0.52 ns against 0.5 on the tx_data registers
   * - slew and capacitance
     - 3 macro input and 5 macro output pins
     - met (28 of 30 items; the two failing items are the stale pending rows)
   * - antenna (sign-off)
     - 1 net, 216 against 200
     - 0 nets
   * - routing
     - 0 router violations; top layer (tool row)
     - 7 Metal5 shorts to the supply straps on 4 nets rerouted by the last round (rules/Short/Metal5, shorts); top layer (tool row)
   * - LVS
     - 24 of 24
     - 23 of 24: one short, VDD with VSS with `u_frame_0.write_data[38]`
   * - equiv, bench, coverage, gatesim, rtl, mutants, power, ir, grid, macros, crossings, structure, placement, sdc, constraints, exceptions
     - pass
     - pass
   * - standby power (`make gate-standby`)
     - 10.26%
     - 10.52% (4.561 of 43.354 mW; clock 3.353 mW), pass
   * - scan shift, BIST on the final netlist, four-state
     - pass
     - pass (4 chains, 11 macros, BIST done after 5,755 cycles)
   * - layout checks
     - utilization 60.2%, spares 127.6 um, decap 87.0%
     - utilization 60.9%, spares 127.6 um from 136 groups, decap 83.2%, TopMetal2 spacing and routing layers pass

Four rows of `signoff/pending` (hold at fast and in shift, the antenna net,
macro pin slew and capacitance) failed as "nothing fails under the pending
row"; they are removed, and rows for the port skew and the supply shorts are
added with their causes.

Causes
------

Setup
  The read-register delay closed the macro read paths. What remains are two
  clock-gate enables that the gate delay may not take (`_50457_`, whose
  registers launch at -0.037 ns; the frame read gate, a branch gate) and one
  scan-data pin.

Port skew
  The delay that the rounds put on gated registers' clocks counts against
  the port skew limits: in shift every scan register is a port register, and
  the limit is 1.2 ns from their mean. The bounds that the rounds apply are
  setup and hold slack only. By reasoning, a bound on each delayed register's
  arrival against the mean of its mode's port registers is the next step;
  it was not tried.

Supply shorts
  The fourth round's detailed route ended with 21 violations on 4 nets, near
  the Metal5 straps east of frame 0, and the round's single reroute of those
  nets left 7 shorts to the straps. The sixth pass's rounds ended with 0
  violations. The cause of the router's failure there is not found; a loop of
  reroutes until the report is empty, or a stage that fails on a routing
  violation, is the next step.
