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
