Eighth route
============

The eighth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone
of the repository with an empty build folder (/var/cache/carillon-clean11),
at the Makefile's 8 threads, with no restart. It was started at commit
cc0951f; before its repair stage began, the clone was brought to commit
0d7857f, which changes only `flow/eco_common.tcl`, `flow/eco.tcl` and the
specification, so every stage that ran before it is that of 0d7857f as well.
The RTL, constraints and every stage up to the detailed route are those of
the seventh pass; the changes are in the repair rounds on the extracted
routed database.

Changes
-------

Port skew
  The seventh pass's clock delays were bounded by slack alone, and failed
  sign-off's port skew: the read-register chains left
  `u_frame_buffer.word_q[21]` 2.01 ns after the shift mean (limit 1.2 ns, 28
  registers over), and the mean that the delays raised stood 0.54 ns after
  the `tx_data` registers in the functional mode (limit 0.5 ns). Each
  functional round now reads the registers that only `clk` reaches (the flow
  leaves `test_mode` free, so `clk` also reaches the host and SPI registers
  through their clock muxes; those are left out, as sign-off's functional mode
  leaves them out of the mean) and the 13 registers behind `tx_data` and
  `tx_strobe`, found in the netlist since the flow false-paths those outputs.
  Every read-register or clock-gate delay is bounded so that each delayed
  register stays within the shift limit of the mean at the slow corner, or
  the functional limit for the 13, less the 0.15 ns margin. The 13 are then
  brought to the mean when they lie more than 0.35 ns before it, by delay
  cells ahead of an `sg13g2_buf_8` at each register's clock pin.

Clock-pin slew
  A leaf net with a register clock pin over 0.16 ns at the slow corner now
  gets an `sg13g2_buf_8` for each group of its register loads within 50 um
  of one another, not only one at the slow pin. In the seventh pass the last
  round buffered one such pin on `clknet_4_7_0__23498_`, and the net, routed
  again round symbol 0, left the three registers 230 um away from it at
  292.84 ps at the typical corner.

Clock-gate delay chains
  A gate's chain ends on an `sg13g2_buf_8` at its clock pin, the delay cells
  ahead of it; in the seventh pass a `sg13g2_dlygate4sd1_1` drove the clock
  pin of `_50436_`.

Routing
  The violating nets of a round's detailed route are routed again up to three
  times, from the second time together with the signal nets whose global-route
  guides lie within 10 um (then 20 um) of a violation. In the seventh pass one
  reroute cleared rounds 1 to 3 and left round 4's 7 Metal5 shorts to the
  supply straps over frame 4 and symbol 0.

Antenna at the macros
  Each signal net into a macro input whose pins span more than 150 um
  (half-perimeter) and that has no diode gets an `sg13g2_antennanp` beside
  the macro pin, placed by the round's legalising and joined by its routing.
  The stricter antenna deck failed the seventh pass at 6 gate locations of
  transform bank 0 (24 markers, worst 267.3 against 220), on address nets of
  220 to 260 um with no diode.

Dry runs on the way
-------------------

Each ran the third (functional) round's repairs on the seventh pass's
second-round database at 4 threads, up to the hold repair, without
legalising or routing (build ecotest):

* dry3: the port registers were first taken from the timing paths to the
  outputs and from the inputs; with `test_mode` free in the flow this took the
  host and SPI registers for `clk`'s and gave them up to 4.3 ns (93 delay
  cells), and missed the `tx_data` registers, whose outputs the flow
  false-paths. The 13 registers are since taken from the forwarded outputs'
  fan-in.
* dry3b: 5,755 registers of `clk` alone, 13 port registers, mean 6.244 ns;
  the `tx_data` registers went from 0.58 ns before the mean to 0.15 ns after
  it (24 cells), `tx_strobe` ended 0.04 ns before it; 266 macro-input
  diodes; worst setup before routing -0.035 ns, hold +0.100 ns (flow figures).
* dry3c: as dry3b with the clock gates' clock pins in the slow clock-pin
  repair (the seventh pass's `_50457_` had 0.93 ns of clock-pin slew at the
  slow corner, 533 um from its tree buffer). It gave 57 buffers on 18 leaf
  nets (10 on 7 without), `_50457_`'s enable shortfall after the setup repair
  grew from 0.141 to 0.321 ns and the worst setup before routing from -0.035
  to -0.151 ns, so the gates' pins were left out again. That enable's path
  carries four hold delay cells (3.9 ns) that the hold repair put on shared
  fan-out; the clock-pin slew does not change them.
* dry3d and dry3e, after the pass: with commit 9e0c06a the tx_clk register took
  0.583 ns with the 12 data registers (0.578 to 0.588 ns), 26 cells in all; after
  the delay chains' cell choice became one procedure (commit 5d57ef1) the round
  gave the same 131 read-register cells and 26 port-register cells and ended
  at -0.035 ns before routing.

The reroute loop was run with the router stubbed on the seventh pass's fourth
round: it read the 28 violations of the report, 4 signal nets, and added 236
nets within 20 um.

During the pass
---------------

The pass's first repair round ended with 5 Metal5 shorts to a VSS strap on
one net, `net10280`, from `max_length10281` below symbol 0 to `wire10280`
above it, both within the macro's width: three reroutes, the last two with
37 and 65 neighbouring nets routed again, left them. Commit 76ca969 adds a
step to the reroute's second attempt: a load across a macro row gets an
`sg13g2_buf_8` 20 um beyond the nearer end of the row, at its middle height.
Run on a copy of the first round's database (build detour, 4 threads), it put
the buffer at (1247.0, 779.9) um, legalised it with every other cell held in
place, and one detailed route ended with no violation. (A first try of that
run, with the fill cells left in, could not legalise with the other cells held
and was stopped.) The clone was brought to 76ca969 while the pass's second
round ran, so rounds 3 and 4 source the step; rounds 1 and 2 ran the repair
code of 0d7857f. The clock tree change of 635d024, which that pull also
brought, did not run: the tree was built before it. The second round's own
detailed route had already cleared `net10280`.

Results
-------

The stages ran through without a restart. Global route ended at -1.229 ns
(tns -5.48) at the slow corner (seventh pass -2.764 ns), but its balancing had
raised the mean clock insertion from 4.74 ns to 7.26 ns: the first round's
target was 5.605 ns, and its second round found one group at 8.308 ns and
brought the rest towards it. The four repair rounds read, before their
repairs (flow figures, both corners in one session):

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
     - -1.220
     - -1.563
     - 203
     - 2,396 (155 clock-pin buffers for 345 pins, 25 read-register delay cells, 27 port-register delay cells, 1,709 hold buffers, 281 macro-input diodes)
     - 5 Metal5 shorts left on `net10280` after three reroutes
   * - 2
     - shift
     - +3.954
     - -5.359
     - 212
     - 648 (18 delay cells on the clock muxes' test inputs, 30 macro output buffers, 510 hold buffers, 4 diodes)
     - 0 violations
   * - 3
     - func
     - -3.160
     - -0.063
     - 46
     - 55 (2 read-register delay cells, 22 hold buffers)
     - 0 violations
   * - 4
     - shift
     - +3.784
     - -0.647
     - 44
     - 33 (1 macro output buffer, 23 hold buffers)
     - 0 violations

The first round's read-register delays stayed inside the port-skew room (the
largest, 0.963 ns, against a room of 1.012 ns), and its gate delay gave
`_50354_` 1.0 ns and then stopped at its limit of 1 ns a round. The second round's
legalising could not place `hold12763` with every other cell held and let
every cell move; it moved cells by 338 um in all, 122 um at most. The third
round's setup repair left the frame read gate's enable at -2.106 ns (from
-3.160): the branch gates are not delayed, and their enables are launched
from leaf registers about 7 ns after the root. The final database has 47,759
cells at 60.5% utilization.

Sign-off
--------

The pass's sign-off run (build/flow/signoff of the clone, with `--record`)
ended::

    SIGNOFF FAIL carillon_exc (not signed off): 25 passed; failed: routing,
    lvs, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

and wrote runs/signoff.csv. Routing and LVS failed only on the routing `tool:`
row and on pending rows under which nothing failed any more; clocks also
failed on the stale clock-pin slew row. Power was 71.74 mW and IR drop 0.239%
(VDD) and 0.246% (VSS). Figures from the sign-off run and the project checks
of the same `make signoff`, which ran through its hand-off views and analyses:

.. list-table:: Sign-off, seventh and eighth pass
   :header-rows: 1

   * - Item
     - Seventh pass
     - Eighth pass
   * - setup, slow, func and bist
     - -0.084 ns, 3 endpoints
     - -2.005 ns, 5 of 13,252 endpoints: the four branch gates' enables (frame read -2.005, transform -1.119, BIST -0.790, output -0.698 ns) and frame 3's `read_data[62]` (-0.258 ns)
   * - output setup, slow, func and bist
     - met
     - -0.102 ns at `tx_data[11]`, 6 of 20 endpoints
   * - setup, typical and fast
     - met (+0.497, +0.595)
     - met (+0.723, +1.921)
   * - hold, every mode and corner
     - met, worst +0.083 ns (fast)
     - met, worst +0.092 ns (fast); shift slow +0.116 ns
   * - recovery, pulse width
     - met
     - met (recovery +0.300 ns slow)
   * - clock-pin slew, typical
     - 292.84 ps, 3 pins
     - met, 121.98 ps
   * - port skew
     - shift 2.01 ns slow; func 0.54, bist 0.52 ns
     - shift 1.937 ns slow, 1.553 typ, 1.267 fast against 1.2 ns (42 of 5,811 at slow, worst `u_frame_buffer.word_q[10]`); func and bist met (0.233 and 0.254 ns slow)
   * - slew and capacitance, antenna (sign-off)
     - met; 0 nets
     - met; 0 nets
   * - routing
     - 7 Metal5 shorts; top layer (tool row)
     - 0 router violations; top layer (tool row)
   * - LVS
     - 23 of 24 (one short)
     - every item passes; fails only on the stale pending row
   * - DRC
     - pass
     - pass (591 rules and density)
   * - stricter antenna deck (`make antenna-strict`)
     - 24 markers at 6 gate locations beside bank 0
     - pass, 0 markers
   * - equiv, bench, coverage, gatesim, rtl, mutants, power, ir, grid, macros, crossings, structure, placement, sdc, constraints, exceptions
     - pass
     - pass (mutants 27 of 30 and 18 of 20)
   * - standby power (`make gate-standby`)
     - 10.52%
     - 10.70% (4.670 of 43.634 mW; clock 3.463 mW), pass
   * - scan shift, BIST on the final netlist, four-state
     - pass
     - pass (4 chains, 5,811 flops; BIST done after 5,755 cycles)
   * - layout checks
     - utilization 60.9%, spares 127.6 um, decap 83.2%
     - utilization 60.5%, spares 127.6 um, decap 84.8%, TopMetal2 spacing and routing layers pass
   * - hand-off views, analyses
     - not read when recorded
     - 27 views; peak activity, IR drop at 1.25 times the power and standby share pass

Causes
------

Setup
  The four branch gates sit at the root and are clocked at about 0.34 ns;
  their enables come from leaf registers clocked about 7 ns later, after the
  trunk's balancing chains, so each enable path has about 1 ns. The
  balancing at global route raised the insertion by 2.5 ns (one group chased
  to 8.31 ns), which took that much from those paths. Commit a3d0cd8 puts a
  branch gate's balancing delay ahead of its clock pin; with it, the trial
  builds put no branch gate among the worst paths at global route.

Output setup
  The tx_data registers were delayed to clk's mean and the tx_clk register,
  which launches the forwarded clock, was not. Commit 9e0c06a gives it the
  mean of their delays.

Port skew in shift
  The registers over the limit are not delayed by the repair rounds: the
  worst, `word_q[10]`, sits below symbol 0 behind `_50460_` above it, and its
  leaf net from `clkbuf_4_1_0__23498_` crosses the macro round its end to a
  clock-pin buffer beside the registers. The synthesis gates' nets were not
  divided by region; commit a41df59 divides them (build gatesplit: 61
  register clock pins on 36 nets driven across a macro row's midline at
  global route, against 737 on 219 in this pass).

Clock tree change after the pass
--------------------------------

The pass was started before this change and does not contain it. At global
route of the pass, frames 1, 3 and 4 were clocked 0.25 to 0.48 ns after the
registers within 150 um of them, against the plan's 0.3 to 0.5 ns before:
the tree builder had put each macro's clock pins into its region's leaf
clusters, below the balancing delay at the region's buffer, so no macro could
come before its region's registers. From commit 635d024 each macro clock net
is fed from above its region buffer (or from a tree net up to three levels
higher where that one already drives 8 pins) through an `sg13g2_buf_16`
beside its pins, and `align_macro_clocks` delays it to 0.4 ns before the
registers. On the pass's placed database, at 4 threads:

* after the tree's balancing all 18 macro clock nets were hung and the 11
  macros came 0.32 to 0.48 ns before their registers (the pass itself: frames
  1 and 3 at 0.001 and 0.081 ns after);
* at global route (build hoist2) the worst setup slack was -1.313 ns (tns
  -9.77), on the frame read gate's enable and on recovery paths into the
  envelope registers, with no macro read path among the worst 13; the pass
  itself read -1.229 ns (tns -5.48) there, with frame 2's read paths at up to
  -0.858 ns. The macros came 0.12 to 0.96 ns before their registers after
  the global-route balancing;
* a first version without the climb (build hoist; banks 2 and 3 stayed on
  their leaves) read -0.800 ns at global route, routed with no router
  violation, and its first repair round found no macro read endpoint under
  the 0.15 ns margin on the extracted wires, where the pass's first round
  found 40 with shortfalls up to 0.963 ns. That round read -2.618 ns before
  its repairs (endpoint not read) and was stopped in its detailed route, to
  free the cores for the detour trial below.

* with the branch-gate change as well (build branch, commit a3d0cd8): -0.185
  ns after the tree, -1.640 ns (tns -12.98) at global route on frame 2's read
  paths, no branch gate among the worst 20;
* with the synthesis gates' nets divided by region as well (build gatesplit,
  commit a41df59): 243 balancing groups, -0.569 ns (tns -1.54) at global
  route, on frame 2's read paths, no clock-gate enable under -0.12 ns, mean
  insertion 6.55 ns.

None of these changes has been through the repair rounds or sign-off.
