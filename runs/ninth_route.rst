Ninth route
===========

The ninth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone
of commit f78c3d2 with an empty build folder (/var/cache/carillon-clean12),
at the Makefile's 8 threads, with no restart and no pull. Against the eighth
pass it is the first run of the four changes made after that pass: each macro
clock net fed from above its region buffer (635d024), a branch gate's
balancing delay ahead of its clock pin (a3d0cd8), the synthesis gates' nets
divided by region (a41df59) and the tx_clk register delayed with the tx_data
registers (9e0c06a). RTL, constraints and placement scripts are those of the
eighth pass.

Results
-------

The stages ran through. The tree's balancing ended at a mean insertion of
5.30 ns at the slow corner (243 groups). Global route read -2.921 ns (tns
-131.2) before its balancing and -1.955 ns (tns -2.54) at the end of the
stage (eighth pass -1.229 ns, tns -5.48); its balancing rounds aimed at
6.420 and then 7.088 ns. The worst paths there were the frame read merge,
whose AND-OR gates drove 0.3 to 0.4 pF of unbuffered wire after the stage's
own repair (for example `_42346_`, an `sg13g2_a221oi_1`, at 8.2 ns of slew),
a transform clock-gate enable at -0.319 ns and frame 2's `A_DOUT[5]` read at
-0.190 ns. The repair rounds read, before their repairs (flow figures, both
corners in one session):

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
     - -2.516
     - -0.736
     - 180
     - 2,095 (27 clock-pin buffers for 45 pins, 1,671 hold buffers)
     - 0 violations
   * - 2
     - shift
     - met
     - -3.991
     - 170
     - 366 (284 hold buffers)
     - 0 violations
   * - 3
     - func
     - -1.134
     - -0.080
     - 46
     - 53 (29 hold buffers)
     - 0 violations
   * - 4
     - shift
     - met
     - -0.245
     - 43
     - 33 (27 hold buffers)
     - 0 violations

The first round found one SRAM read endpoint under its 0.15 ns margin (the
eighth pass's first round found 40): the macro clocks fed from above their
region buffers came early enough. The finish stage's clock report read the
macros 0.42 to 1.03 ns before the registers within 150 um at the slow corner,
a mean insertion of 6.66 ns slow and 4.15 ns typical, and setup at -0.327 ns
(clk group) on one clock-gate enable, with three more endpoints under
-0.04 ns. The final database has 48,081 cells at 60.7% utilization.

The last round undid the enable
-------------------------------

The worst path at the finish stage runs from `u_symbol_timer.output_start_q`
to the enable of `_50351_`, a synthesis clock gate behind the output branch.
Its first cell after the register is `hold13605`, an `sg13g2_dlygate4sd3_1`
of 0.87 ns that the fourth round put in. That round repairs hold with the
shift constraints, in which the register's functional fan-out has no setup
path, and it put the cell on the register's output net ahead of the fan-out
tree, for hold endpoints further down; in the dry round below the same repair, kept off that net, put its
cells at the data inputs of `u_output_unit.position[0]` and `[1]`. The
third round's database gives the net under 0.9 ns of functional slack.

Commit 5da1a8c holds such nets: each shift round first reads its input
database in a child session with the functional constraints
(flow/func_critical.tcl) and lists the signal nets whose functional setup
slack at the slow corner is under 1.0 ns (the 0.87 ns cell and its wire); the
hold repair may not touch those nets, and a scan data input on one of them
that misses hold would first get a buffer of its own. A dry fourth round on
the pass's third-round database (4 threads, no legalising or routing, build
dry4) held 2,465 nets, inserted 28 hold cells, none on a held net (the two
for the `position` registers went to their data pins), gave no scan input a
buffer of its own, and ended with hold at +0.100 ns in the flow's view. The
child session stops on a missing input database (run on `8_eco_9`, which
does not exist: exit 1, no list written).

Macro clock nets named like their buffers
------------------------------------------

Reading the pass's extracted parasitics, OpenSTA printed 2,578 STA-1652
warnings such as `pin clock_macro_13:10 not found`, in the routed, repair and
final SPEF files alike. The macro clock step of commit 635d024 named each new
buffer and its output net both `clock_macro_N`, so a SPEF node of the net,
`clock_macro_13:10`, reads as pin 10 of the instance `clock_macro_13`, and the
reader drops the resistors and capacitors on that node. The 18 macro clock
nets were therefore timed with part of their wire missing, in the flow's
rounds and, from the same database, in the sign-off run. Commit f3dc0a8 names
the nets `clock_macro_net_N`, and the layout checks gain `net-names`
(commit 00228e7), which fails a database in which any net shares its name with
an instance: it passes the eighth pass's final database (0 of 47,099 nets),
fails this pass's (18 of 47,401, `clock_macro_6` and others) and fails a copy
of the eighth's with one net renamed to its driver (`make
layout-test-net-name`). This pass's layout checks ran the script of f78c3d2,
without that check.

Sign-off
--------

The pass's sign-off run (with `--record`, in the clone; its runs/signoff.csv
is not committed) ended::

    SIGNOFF FAIL carillon_exc (not signed off): 17 passed; failed: gatesim,
    equiv, rtl, structure, crossings, power, ir, parasitics, slack,
    electrical; open: routing, clocks; not applicable: frozen, rebuilt,
    levels, faults, record

Most of the failures come from the shared names above: Yosys refused the
final netlist (`Cannot add cell \clock_macro_0 because a signal with the same
name was already created`), so rtl, structure, equiv, crossings, power, ir and
gatesim could not run, and the parasitics check found 17 loaded nets,
`clock_macro_6` and others, with no or partial parasitics at every corner.
The project's gate-level checks stopped on the same names (Icarus:
`'clock_macro_16' has already been declared in this scope`), and the hand-off
views and analyses, which read the sign-off run's power, did not run. What
the run could judge:

.. list-table:: Sign-off, eighth and ninth pass
   :header-rows: 1

   * - Item
     - Eighth pass
     - Ninth pass
   * - setup, slow, func and bist
     - -2.005 ns, 5 endpoints
     - -0.327 ns, 4 of 13,255 endpoints: `_50351_`'s enable (above); the branch gates' enables no longer among them
   * - output setup, slow
     - -0.102 ns at `tx_data[11]`
     - met (the pending row is stale)
   * - hold, every mode and corner
     - met, +0.092 ns
     - met, +0.100 ns
   * - port skew, shift, slow
     - 1.937 ns, 42 registers
     - 1.310 ns, 9 of 5,811 registers (worst `u_symbol_buffer.address[1][4]` at 7.813 ns against a mean of 6.502 ns); func and bist met
   * - capacitance
     - met
     - shift, slow: `fanout13591/X` (`sg13g2_buf_1`) 348.3 fF, typical 313.3 fF, against 300 fF; the fourth round's repair put it in to drive a diode-laden net
   * - routing
     - 0 router violations; top layer (tool row)
     - the same
   * - LVS, DRC
     - pass
     - pass (DRC 3,036 s)
   * - bench, coverage, grid, macros, mutants, placement, antenna, corners, sdc, constraints, exceptions
     - pass
     - pass; mutants name the same five survivors
   * - layout checks, four-state, stricter antenna deck
     - pass
     - pass (utilization 60.7%, decap 85.7%, 0 antenna markers)
   * - gate-level scan, BIST, standby power
     - pass
     - not run: the final netlist did not compile

The register over the shift limit sits behind `_50354_`, a transform clock
gate, whose clock the first round delayed by 1.0 ns for its enable, up to
0.036 ns short of the 1.05 ns that the port skew bound allowed (1.2 ns less
the 0.15 ns margin). In the final database the flow reads that register
1.379 ns after the shift mean at the slow corner (8.203 against 6.824 ns);
the later rounds' hold cells, reroutes and the loaded tree buffer above the
gate (`clkbuf_2_0_2_clock_gates_6_7253`, 0.58 pF) added 0.37 ns. Sign-off
read the same register 1.310 ns after its mean; its arrivals are about 0.952
of the flow's (6.502 against 6.824 ns for the mean). The 0.15 ns margin does
not cover what the later rounds add.


Trials beside the pass
----------------------

Each ran at 3 or 4 threads beside the pass, from its databases, and is judged
at global route only.

Balancing targets at global route (build trace8)
  The global-route balancing of the current flow was run on the eighth pass's
  tree (its 7_cts.odb), printing the groups' mean arrivals before and after
  each round. Round 1 aimed at 5.605 ns. After its cells were legalised and the
  design routed again, the groups of `_50453_` and `_50455_`, the frame 2 and
  frame 0 read-data gates (64 registers each, spread over 700 um along their
  macros' pins), read 6.523 and 6.449 ns; round 2 aimed at 6.523 ns and gave
  294 cells to the other groups, and after its own route the same two groups
  read 5.355 and 5.313 ns. Their wires' delay moves by over 1 ns from one
  global route to the next, and the target follows the latest group. The
  ninth pass's own rounds aimed at 6.420 and 7.088 ns. A cap that keeps a later
  round's target at the first round's plus the tolerance was written and has
  not been run; it is not in the flow.

Read registers at their pins (build readpin)
  A guide put each register that a macro output pin drives alone (576: 64 for
  each frame and symbol macro, 32 for each bank) into one of three rows outside
  the pin edge's keep-out, under its pin, after global placement; the flow then
  ran from the pass's power grid database through global route. The
  registers came 33 to 39 um from their pins on average after the tree (this
  pass: 42 to 158 um, up to 311 um), and no SRAM read path remained among the
  worst at global route. But the read-data registers' outputs then crossed the
  macro's 760 um to the read merge and to the BIST compare: global route read
  -2.343 ns (tns -6.33) against the pass's -1.955 ns (tns -2.54), on frame 2's
  `read_data[26]` to `data_q[26]` (an `sg13g2_a221oi_1` driving 0.338 pF of
  unbuffered wire) and on symbol 0's compare (-1.309 ns). The guide is not in
  the flow.

Global route of one database, twice
  A new global route of the pass's saved global-route database at 3 threads
  read -2.921 ns (tns -29.0) before any repair, against -1.955 ns at the end of
  the pass's own stage. A repair on that route (remove fill, repair_design,
  incremental route) was stopped after 40 minutes in its incremental global
  route, in both this and the readpin database. Differences of this size
  between global routes of one placement limit what one global-route trial can
  decide.
