Twenty-first route
==================

The twenty-first pass is the first layout with the supply pad straps split
into fingers (commit 24e9a90), and the layout that the README, the hand-off
notes and the analyses describe. It ran in two parts in one build folder
(/var/cache/carillon-release14), at the Makefile's 8 threads:

1. `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 24e9a90 with an
   empty build folder, started at 00:31 UTC on 30 December. It ran synthesis,
   the floorplan, placement, the tree, routing and the first repair round
   (ended 04:00), and was stopped in the second repair round.
2. From a fresh clone of fbd4701, whose flow, constraint and RTL files are
   those of 24e9a90 (it adds run records, documents and the pad-window
   script), with `build` linked to the same folder and every tracked file
   dated before the stage outputs, so that make took the stages up to round 1
   as built. The `8_eco` recipe always starts again at round 1, so rounds 2
   to 4 were run by hand with the recipe's own commands, in its order, from
   round 1's database (06:04 to 08:25). `make signoff SIGNOFF_ARGS=--record`
   in that clone then built the finish stage and the filled GDS, and ran the
   sign-off, the project checks, the hand-off views and the analyses (ended
   11:32).

So the pass is one flow from one synthesis, but not one uninterrupted make
run. Synthesis was not run again in the second part (its content stamp
matched). The hand-off tables name "commit fbd4701 with local changes": the
one change in that clone was runs/signoff.csv, written by `--record`.

Cause
-----

Each supply pad is joined to its ring line by a strap that `flow/pdn.tcl`
draws across the pad, on TopMetal2, or on TopMetal1 for VSS on the north and
south edges. Up to the twentieth pass a strap was as wide as the stretch of
the pad that is clear of the other net, up to 64 um. The kit's rules
Slt.c.TM1 and Slt.c.TM2 ask for slits in any TopMetal1 or TopMetal2 area over
30 um wide. They are in the kit's extra deck only, which sign-off leaves out
above 10,000 cells unless its configuration asks for it, and the
configuration did not. So the twentieth pass passed sign-off's DRC with five
such areas in its GDS.

Fix
---

`flow/pdn.tcl` splits each strap into fingers 5 um apart (the wide-line
spacing of TM2.bR). The net's own lines that run along the strap join the
finger they touch, so each finger with those lines is kept at 29.5 um or
less. On the west VSS pad, pdngen's own 13.3 um pad connection lies in the
middle of the stretch and bridged the first, plain split into two fingers,
which the check below found. `signoff/carillon_exc.toml` now sets
`extra_rules`, so sign-off's DRC runs the kit's extra deck.

`scripts/check_slits.py` takes TopMetal1 and TopMetal2 of a GDS, less their
slits, Recog, MIM (TopMetal1 only) and the bond pad openings, sizes them down
by 3 and then 12 um and back up by 15 um as the kit's rule does, and fails on
any area left. `make slits-pdn`, a step of `make ci`, streams the database of
the pdn stage with the kit's cells, pads and bond pads through
`flow/gds.py`, runs the check with a 31 um wide TopMetal2 box added (it must
fail), and then on the GDS as it is. `make slits-test` and `make slits` do the
same on the final GDS in `make signoff`.

The pdn stage was built twice from the same synthesis in one checkout (32,642
cells in the flow's count, as in the twentieth pass), with `flow/pdn.tcl` of
commit 1c7837e and with the present one:

.. list-table:: Supply pad straps at the pdn stage
   :header-rows: 1

   * - Pad
     - Layer
     - Clear stretch (um)
     - Strap, 1c7837e (um)
     - Fingers, present (um)
   * - VDD west
     - TopMetal2
     - 27.0
     - 27.0
     - 20.38 (a VDD line 9.1 um below the stretch joins it)
   * - VSS west
     - TopMetal2
     - 33.7
     - 33.7
     - 29.50 (pdngen's 13.3 um connection inside it)
   * - VDD north
     - TopMetal2
     - 64.0
     - 64.0
     - 29.50, 29.50
   * - VSS north
     - TopMetal1
     - 64.0
     - 64.0
     - 29.50, 29.50
   * - VDD east
     - TopMetal2
     - 27.0
     - 27.0
     - 27.00
   * - VSS east
     - TopMetal2
     - 40.3
     - 40.3
     - 29.50, 5.84
   * - VDD south
     - TopMetal2
     - 64.0
     - 64.0
     - 29.50, 29.50
   * - VSS south
     - TopMetal1
     - 29.6
     - 29.6
     - 29.50

The check on the two pdn stages::

    1c7837e:
    slits FAIL  TopMetal1: 1 areas over 30 um wide without a slit
      TopMetal1 (1348.00, 2310.80) to (1412.00, 2370.00) um
    slits FAIL  TopMetal2: 4 areas over 30 um wide without a slit
      TopMetal2 (1213.00, 281.50) to (1277.00, 342.88) um
      TopMetal2 (300.00, 1371.66) to (357.88, 1405.38) um
      TopMetal2 (2311.88, 1571.66) to (2370.00, 1612.00) um
      TopMetal2 (1258.00, 2325.80) to (1322.00, 2388.50) um

    present:
    slits pass  TopMetal1: 109 merged shapes, 1990924 um2, none over 30 um wide
    slits pass  TopMetal2: 235 merged shapes, 2929299 um2, none over 30 um wide

With the kit's seal ring added to the present pdn stage's GDS
(`sealring.py` of the kit), the check passes as well.

The kit's extra deck itself (`sg13g2_maximal.drc`, deep mode, 2 threads) was
run on four windows, one per edge over its two supply pads, their straps and
the core ring, cut by `scripts/pad_windows.py` (`make pad-windows`): from the
pdn stage with the straps of 1c7837e, and from the routed database of this
pass (8_route.odb streamed by `flow/gds.py`, without seal ring and fill). It
took 96 to 163 s a window on the pdn stage and 183 to 297 s on the routed
database.

.. list-table:: Slit and pad rules of the kit's extra deck in the pad windows
   :header-rows: 1

   * - Window
     - Straps of 1c7837e, pdn stage
     - Present straps, routed
   * - south
     - Slt.c.TM2 1, Pad.kR 312, Pad.d1R 3
     - Pad.kR 312, Pad.d1R 3
   * - west
     - Slt.c.TM2 1, Pad.kR 288, Pad.d1R 3
     - Pad.kR 288, Pad.d1R 3
   * - north
     - Slt.c.TM1 1, Slt.c.TM2 1, Pad.kR 288, Pad.d1R 3
     - Pad.kR 288, Pad.d1R 3
   * - east
     - Slt.c.TM2 1, Pad.kR 216, Pad.d1R 2
     - Pad.kR 216, Pad.d1R 2

The deck finds the same five slit areas as `scripts/check_slits.py` on the old
straps and none on the new, and no TopMetal1, TopMetal2, TopVia1 or TopVia2
rule fires in any window. Its Pad.kR markers (TopVia2 under the passivation
opening, a recommended rule) lie in the bond pad cell, whose own layout holds
144 TopVia2 cuts under its opening, and its Pad.d1R markers (pad to Activ
space, recommended) are reported in a pad cell's coordinates. Both come with
the kit's bond pad and pad cells and appear with the old and the new straps.
Sign-off's run with the extra rules treats those cells as black boxes and
gave 0 for both rules (section Sign-off). Every window also breaks well, active,
gate, implant and metal enclosure rules where the cut splits shapes; those
were not traced either.

The same deck on the whole pdn stage of the present flow (streamed GDS, no
signal routing, seal ring or fill; 4 threads) ran for 7,244 s. It found no
Slt, TopMetal1, TopMetal2, TopVia1 or TopVia2 marker. It found well, active,
gate, implant, contact, contact bar (CntB) and Metal1 enclosure markers:
17,325 reported at the top cell, of which 14,268 lie in the boxes of the
kit's two-port SRAMs and 3,057 outside any macro or pad (CntB.a1 1,623,
Act.e 576, Cnt.f 387, Cnt.j 132, Gat.c 132 and fewer of others), 445 more
in the two-port SRAM's own subcells, and Pad.kR 576 and Pad.d1R 4 in the bond
pads. The rule files of the main deck, which sign-off ran on the twentieth
pass's GDS with 0 markers, name none of these rules (searched by name). The
markers outside the macros come from tie cells not yet legalized on that
stage (section Extra deck before sign-off), and sign-off's run of the deck
on the final GDS gave none.

Pass
----

Synthesis gave 32,642 standard cells in the flow's count, and placement read
-3.190 ns (tns -37.85) at its end, both as in the twentieth pass. The tree
stage put in 1,121 hold buffers (twentieth pass 1,116) and ended at 0.000 ns,
so from the tree stage on this pass takes its own course, as the nineteenth
pass's clone did at the same stage. Whether the new straps cause this was not
found. Global routing read -3.022 ns before its balancing, -3.822 ns after
it, and -4.484 ns (tns -13.72) at the end of the stage, with no overflow
(Metal2 31.8%, Metal3 32.2%); the twentieth pass read -1.636 ns there. The
worst path runs inside the host waveform, from `prefix` to `following[2]`,
where an `sg13g2_a22oi_1` drives 0.448 pF at 5.8 ns of slew, the kind of
driver that the repair rounds give an `sg13g2_buf_4`. Detailed routing ended
at 01:48 with 0 violations. The routed database (8_route.odb), streamed by
`flow/gds.py`, passes the slit check with the same figures as the pdn stage.
The first repair round started at 01:49 and read -5.434 ns of setup, -0.318
ns of hold and 169 electrical misses before its repairs (twentieth pass
-3.877 ns, -0.439 ns and 164).

The first round (func) gave 10 clock buffers an `sg13g2_buf_16`, 13 drivers
an `sg13g2_buf_16` and 74 slow drivers an `sg13g2_buf_4` (64 new, 10
resized), put 26 delay cells ahead of the port registers and 282 diodes
beside macro inputs, and changed 1,791 cells in all. Three antenna rounds
followed (44, 7 and 1 nets over the rule), and the round ended at 04:00, after
131 minutes, with 0 routing violations, 46,933 cells and 60.2% of the core.
The second round (shift) read no setup miss (worst slack +5.849 ns) and
-3.519 ns of hold at slow
before its repairs (twentieth pass -3.285 ns), in the first part and again
when it was run in the second.

.. list-table:: Against the twentieth pass (flow figures, slow corner)
   :header-rows: 1

   * - Point
     - Twentieth pass
     - Twenty-first pass
   * - placement, setup
     - -3.190 ns
     - -3.190 ns
   * - tree stage, hold buffers
     - 1,116
     - 1,121
   * - global route, end of stage
     - -1.636 ns (tns -8.03)
     - -4.484 ns (tns -13.72)
   * - round 1, before repairs
     - -3.877 ns, 164 electrical misses
     - -5.434 ns, 169 electrical misses
   * - round 1, time
     - 93 minutes
     - 131 minutes
   * - round 2, hold before repairs
     - -3.285 ns
     - -3.519 ns

Repair rounds and GDS
---------------------

Rounds 2 to 4 ran in the second part of the pass (flow figures, slow corner
unless named). Each ended with 0 routing violations.

.. list-table:: Repair rounds 2 to 4
   :header-rows: 1

   * - Round
     - Before its repairs
     - Repairs
     - Time
   * - 2 (shift)
     - hold -3.519 ns, 62 slew and capacitance misses
     - 16 delay cells on the clock muxes' test inputs, 69 hold buffers, 261 cells changed; one antenna round (15 nets)
     - 50 minutes
   * - 3 (func)
     - setup +0.224 ns, hold +0.070 ns, 42 misses
     - 3 delay cells ahead of the port registers, 25 cells changed
     - 47 minutes
   * - 4 (shift)
     - hold -0.082 ns, 42 misses
     - 6 hold buffers, 18 cells changed
     - 42 minutes

The final database has 47,225 cells, 843,408 um2 of cells and 60.3% of the
core (`make layout-checks`). The finish stage and the GDS with seal ring and
fill took 14 minutes. The finish stage's own report reads +0.224 ns in the
`clk` group at slow, as sign-off does, and -5.345 ns in the `tx_clk` group,
the known artifact of reading the forwarded clock with both corners loaded
(-5.355 ns in the twentieth pass, -5.780 ns in the eighteenth); sign-off,
one corner at a time, gives +0.938 ns at the `tx` outputs.

The flow's clock report of the final database (`final_clock_*.rpt`, func
constraints, 6,130 clock pins with the clock gates' own):

.. list-table:: Clock tree of the final database
   :header-rows: 1

   * - Corner
     - Insertion, mean
     - Spread, 1% to 99%
     - Worst clock-pin slew
     - Pins over 150 ps
   * - slow
     - 6.143 ns
     - 4.914 ns
     - 783 ps at `_50180_`
     - 83
   * - typical
     - 3.797 ns
     - 3.030 ns
     - 570 ps at `_50180_`
     - 41
   * - fast
     - 2.497 ns
     - 2.082 ns
     - 439 ps at `_50180_`
     - 24

`_50180_` is frame 4's read-data load gate (`sg13g2_slgcp_1` at (867, 601)
um). The macros' clock pins come 0.368 to 0.788 ns before the mean of their
registers at slow: banks 0.368 to 0.544, frames 0.572 to 0.788, symbol
buffers 0.705 and 0.729. The plan asks for 0.3 to 0.5 ns, so the frames, the
symbol buffers and bank 3 lie outside it.

Sign-off
--------

`signoff run` (signoff 1.6d) with the kit's extra rules ran for 9,113 s and
ended::

    SIGNOFF OPEN carillon_exc (not signed off): 27 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Routing's one failing item is the `top_layer` row of `signoff/pending`
(40 port nets on the bond pads' TopMetal2 pins), as in every pass since the
sixth. The lock check was not applicable because the clone had no locked
files beside it; `signoff lock` and CI compare them. DRC ran 863 rules,
the extra deck among them, with no marker; the kit's SRAMs, pads, corners,
pad fillers and bond pads are black boxes, and 693 Pad.fR markers where a
bond pad meets its I/O cell were noted and not counted. The extra deck's
logs on the final GDS give 0 for Slt.c.TM1, Slt.c.TM2, M2.c1, CntB.a1,
Act.e, Cnt.f, Cnt.j, Gat.c, Pad.kR and Pad.d1R. LVS compared 164,031
instances, 47,992 nets and 44 ports (24 of 24 items). Antenna, electrical,
equivalence with the synthesized netlist and with the RTL, the bench (12
runs), gate-level simulation (24 runs), coverage (99.43% of lines, 99.23% of
branches) and mutants (26 of 30 with 2 equivalent, and 18 of 20) passed.

.. list-table:: Timing at sign-off, worst slack in ns
   :header-rows: 1

   * - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - setup, func
     - 0.224
     - 1.904
     - 2.357
   * - setup, bist
     - 0.472
     - 1.904
     - 2.357
   * - output setup, func and bist
     - 0.938
     - 0.899
     - 0.919
   * - hold, func
     - 0.149
     - 0.108
     - 0.082
   * - setup, shift
     - 15.870
     - 17.198
     - 17.793
   * - hold, shift
     - 0.149
     - 0.108
     - 0.082
   * - recovery, func and bist
     - 0.577
     - 3.732
     - 5.461
   * - removal, func and bist
     - 0.844
     - 0.436
     - 0.227

The worst setup path is the BIST busy flag into the transform branch clock
gate (`u_mbist_ctrl.bist_busy` to `u_transform_gate/GATE`); the worst hold
is `u_envelope.peak_sq[5]` into the scan input of
`u_xform_engine.bank_write_data[58]` at fast, in func and shift alike.

.. list-table:: Clocks and power at sign-off
   :header-rows: 1

   * - Figure
     - Twenty-first pass
     - Limit
   * - clock-pin slew, typical
     - 121.3 ps, 0 of 5,966 pins over
     - 150 ps
   * - port skew, func, slow: clk, host_clk, spi_sck
     - 0.104, 0.222, 1.025 ns
     - 0.5, 1.2, 1.5 ns
   * - port skew, shift: slow, typical, fast
     - 0.768, 0.403, 0.332 ns
     - 1.2 ns
   * - power, func, typical, workload
     - 71.66 mW
     -
   * - static IR drop, VDD and VSS
     - 0.278% and 0.270%
     - 1.6%

Project checks, hand-off and analyses
-------------------------------------

All passed in the second part's `make signoff`:

* `make layout-checks`: utilization 60.3%, farthest site 130.4 um from a
  spare group (136 groups), decap 87.0% of the filler area, no net named as
  an instance, TM2 spacing, and no signal or clock wire above Metal5
  (`scripts/check_routing_layers.py`, 46,336 routed nets).
* `make gate-checks`: every chain returns its bits after its length
  (1,452, 1,453, 1,453 and 1,453 flops; 5, 6, 4 and 4 lockup latches);
  BIST done after 5,755 cycles with every macro passing; standby draws
  10.72% of full load (4.671 of 43.589 mW).
* `make four-state`, `make fill-check-test`.
* `make antenna-strict`: 8 markers, worst ratio 200.3 against 220, none
  above 1.1 times its rule; `make antenna-strict-test` failed its three bad
  inputs.
* `make slits` on the final GDS: TopMetal1 110 merged shapes and TopMetal2
  236, none over 30 um wide; `make slits-test` failed on the added 31 um box.
* `make handoff` (about two minutes): 44 LEF pins, 135 port slacks within
  tolerance in 3 corners; the logical views keep 47,348 of the 164,031
  instances. `make handoff-test` caught 22 of 22 broken inputs.
* `make analyses`: the peak window holds iteration 32 and every macro; IR
  drop 0.347% (VDD) and 0.338% (VSS) at 1.25 times the workload's 57.2 mW;
  standby 10.72%. `make analyses-test` failed on all 9 broken inputs.

Extra deck before sign-off
--------------------------

The FEOL markers that the extra deck found on the pdn stage (section Fix)
come from the tie cells that `repair_tie_fanout` in `flow/floorplan.tcl`
puts down before placement legalizes them: on that stage 272 `tielo`
cells overlap SRAM boxes and 1,439 `tiehi` cells lie within 10 um of them,
and the markers lie along the SRAM edges. A small GDS of standard cells
alone gave no marker. The deck on the routed database before the repair
rounds (8_route, deep mode, 4 threads, about 4 hours) found only M2.c1 6,
Pad.kR 576 and Pad.d1R 4; the M2.c1 markers were not traced, and the rounds
rerouted nets after it. Sign-off's run of the same deck on the final GDS,
with the kit's SRAMs, pads and bond pads as black boxes, gives 0 for M2.c1
and for each FEOL rule above, so no flow change was made for them. The
Pad.kR and Pad.d1R markers lie inside the bond pads and pad cells, which
sign-off does not check inside.

.. list-table:: Against the twentieth pass (sign-off and project checks)
   :header-rows: 1

   * - Figure
     - Twentieth pass
     - Twenty-first pass
   * - setup, slow
     - +0.138 ns
     - +0.224 ns
   * - hold, worst
     - +0.020 ns (shift, slow)
     - +0.082 ns (fast)
   * - clock-pin slew, typical
     - 104.0 ps
     - 121.3 ps
   * - shift port skew, slow
     - 0.767 ns
     - 0.768 ns
   * - IR drop, VDD and VSS
     - 0.272%, 0.269%
     - 0.278%, 0.270%
   * - power
     - 71.75 mW
     - 71.66 mW
   * - final cells
     - 47,212
     - 47,225
   * - stricter antenna deck
     - 10 markers, worst 201.2
     - 8 markers, worst 200.3
   * - DRC
     - main deck only
     - main and extra decks

Not run or not checked
----------------------

* The pass is not one uninterrupted `make signoff`: rounds 2 to 4 were run
  by hand with the recipe's commands. A clean `make signoff` of the present
  tree would run all four rounds in one go; it was not run.
* From the tree stage on, the pass took another course than the twentieth
  (1,121 hold buffers for 1,116, -4.484 ns at global route for -1.636 ns).
  Whether the new straps cause this was not found.
* The M2.c1 markers on the routed database before the rounds were not traced.
* The slit check reads the drawing, slit and exempt layers by number. It was
  seen to fail on the straps of 1c7837e and on a 31 um box, and agreed with
  the extra deck on the four pad windows, the whole pdn stage and the final
  GDS (no area, no marker); it was not compared on any other layout.
* The frame 4 read-data load gate `_50180_` sees 570 ps of slew at typical on
  its `CLK` pin, which sign-off's clock-pin slew, counting registers and
  macros only, does not judge. The macro clock offsets exceed the plan's
  0.5 ns at seven macros. Neither was worked on in this pass.
