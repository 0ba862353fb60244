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

The change has not been through the repair rounds or sign-off.
