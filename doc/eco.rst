Carillon-EXC metal-only ECO
===========================

A metal-only ECO changes the function of `carillon_exc` after tapeout data
exists by rewiring spare cells, so that only the metal and via layers of the
released layout change. The spare cells are placed at global placement in
groups on a grid of at most 200 um, so every core site lies within 150 um of
a group. The fourth pass has 124 groups, and the sixth pass (release 1.0) 136. Each group contains the cells below,
all named `spare_G_...` after the group number `G`.

.. list-table:: Spare-cell group
   :header-rows: 1

   * - Instance
     - Cell
     - Connection as placed
   * - `spare_G_tielo`
     - `sg13g2_tielo`
     - drives `spare_G_low`
   * - `spare_G_tiehi`
     - `sg13g2_tiehi`
     - drives `spare_G_high`
   * - `spare_G_1`, `spare_G_2`
     - `sg13g2_nand2_1`
     - inputs on `spare_G_low`, output open
   * - `spare_G_3`, `spare_G_4`
     - `sg13g2_nor2_1`
     - inputs on `spare_G_low`, output open
   * - `spare_G_5`, `spare_G_6`
     - `sg13g2_inv_1`
     - input on `spare_G_low`, output open
   * - `spare_G_7`
     - `sg13g2_mux2_1`
     - inputs on `spare_G_low`, output open
   * - `spare_G_8`
     - `sg13g2_sdfrbpq_1`
     - `CLK` on the transform branch's gated clock, `RESET_B` on `spare_G_high`, other inputs on `spare_G_low`

Every spare cell except the flop is marked dont_touch, so the repair stages
never use or resize them. The flop is an ordinary sink of the clock tree
behind the transform branch gate (`u_transform_gate`), is timed with the rest
of the design, and stops with that branch in standby. A change that needs a
flop on the ungated clock moves its `CLK` pin to a trunk leaf net in the same
metal ECO.

Running the stage
-----------------

The stage works on a copy of a released database in its own folder. The
default source is the flow's own folder (`build/flow`), and any other
released folder is named with `ECO_SOURCE`::

    make eco-metal ECO_SOURCE=FOLDER NUM_THREADS=3
    make eco-metal-signoff ECO_SOURCE=FOLDER SIGNOFF_JOBS=3

Every target of one ECO folder must be given the same `ECO_SOURCE`, because
the stage runs again whenever the released files differ from those copied.

.. list-table:: Settings
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - `ECO_SOURCE`
     - `build/flow`
     - folder of the released `final.odb`, `final.sdc` and `synth/carillon_exc.v`
   * - `ECO_FLOW`
     - `build/eco_metal`
     - folder of the copies, the ECO database, its GDS and its sign-off
   * - `ECO_CHANGE`
     - `flow/eco_metal_example.tcl`
     - change file
   * - `ECO_SIGNOFF_OUT`
     - `build/eco_metal/signoff`
     - sign-off output folder
   * - `SIGNOFF_ARGS`
     - empty
     - extra sign-off options, such as `--only lvs,drc`

The released files are copied into `ECO_FLOW/released` and
`ECO_FLOW/synth` before every run, and the stage opens only those copies.
The released database is never written. A checksum of the released files is
kept in `ECO_FLOW/released/inputs.sha256`, and a new release reruns the stage.

The stage `flow/eco_metal.tcl` runs these steps:

1. Read the copied `final.odb` and `final.sdc` at the slow and fast corners.
2. Record every instance's master, location and orientation, every signal
   net's connections and every signal net's wire encoding.
3. Start an incremental global route and source the change file.
4. Take every net whose connections changed, new nets included, as touched.
5. Check the instances and the untouched wires against the record.
6. Remove the wires of the touched nets, end the incremental global route
   and clear the guides' congestion marks.
7. Route in detail, count routing and antenna violations, and write
   `final.odb`, `final.sdc`, `final.def` and `final.v`.
8. Check the instances and the untouched wires again, and that every touched
   net with two or more pins has a wire.
9. Extract the parasitics, write `final.spef`, and write the timing reports.

The GDS is then streamed from `final.def` by `flow/gds.py`, and the seal ring
and fill are added exactly as for the released GDS. The sign-off target runs
`signoff run signoff/carillon_exc.toml -D flow=ECO_FLOW`, which reads the
ECO folder's `final.odb`, `final.gds` and `synth/carillon_exc.v`.

The incremental global route marks the guides of regions that overflowed
already in the released database as congested, and the detailed router would
then refuse the whole design (DRT-0352). The marks are cleared as in the
repair stages. Antenna violations are counted and fail the stage, because a
repair with diodes would add cells.

Checks
------

The stage fails on any of these results. The checks before routing stop the
run at once, and those after routing stop it once the database is written.
Make then deletes `final.odb`, so no failed ECO reaches sign-off.

.. list-table:: Stage checks
   :header-rows: 1

   * - Check
     - Fails when
   * - instances
     - an instance is added or removed, or its master, location or orientation differs
   * - untouched wires
     - a signal net whose connections did not change has a different wire encoding
   * - touched nets
     - the change touches no net, removes a net, or leaves a touched net without a wire
   * - routing
     - the detailed router's report lists a violation
   * - antennas
     - `check_antennas` finds a net over the rule

`make eco-metal-test` feeds the stage two bad change files, each the example
with one extra edit: one moves the first instance of the block by one site,
and one removes the wire of the first routed signal net. The target passes
only when the stage fails on each and names exactly one offender.

Writing a change
----------------

A change file is a Tcl script that the stage sources after the incremental
global route has started. The block is `$block`, and two commands are
provided.

.. list-table:: Change commands
   :header-rows: 1

   * - Command
     - Action
   * - `eco_net NAME`
     - creates a signal net, and fails if the name exists
   * - `eco_connect INSTANCE PIN NET`
     - moves the pin from its net, if any, to `NET`

`eco_connect` refuses supply and clock nets. It lifts the dont_touch mark of
a spare cell for the edit and sets it again after, because odb refuses to
reconnect a pin of a marked instance (ODB-0369, ODB-0370). The same holds for
a marked net (ODB-0372, ODB-0373), and such a mark must be lifted in the
change file. No net of the fourth pass is marked, and 1,116 instances are
(the nine spare cells of each group other than the flop). A change must only
reconnect pins. Cells are never added, removed, moved or resized, and wires
are left to the stage. Instance and net names are written as the database
holds them, with the escaped brackets of the synthesised netlist in braces
(for example `{u_core.u_output_unit.phase_rounded\[0\]}`).

A real change is prepared as follows:

1. Find the net and pin to change in `final.v` of the released database.
2. Pick the spare group nearest to the loads. The spare cells' locations are
   in `final.def`.
3. Check the timing of the paths through the net in the released database,
   and leave enough slack for the spare cells and their wires.
4. Write the edits with `eco_net` and `eco_connect`, and run the stage with
   `ECO_CHANGE` set to the new file.
5. Read `reports/eco_metal_paths.rpt` and run sign-off on the ECO folder.

A change of function also needs the RTL changed, so that sign-off's
comparison of the final netlist with the RTL holds.

Example change
--------------

`flow/eco_metal_example.tcl` puts the two inverters of a spare group in
series ahead of the D input of `u_core.u_output_unit.result_phase[0]`. The
function is unchanged, so the equivalence checks against the synthesised
netlist and the RTL, and LVS against the ECO database, apply as for the
release. On the fourth pass it used group 9, about 10 um from the register,
whose D input had 7.2 ns of setup slack at the slow corner. On release 1.0
(sixth pass) it uses group 19, about 54 um from the register, whose D input
has 6.75 ns (flow estimate on the release's SPEF at the slow corner). The
tables below name the fourth pass's group 9; on the release the same nets
change with group 19.

.. list-table:: Nets touched by the example
   :header-rows: 1

   * - Net
     - Change
   * - `u_core.u_output_unit.phase_rounded[0]`
     - drives `spare_9_5/A` in place of the register's D input
   * - `eco_phase_rounded_0_n`
     - new, from `spare_9_5/Y` to `spare_9_6/A`
   * - `eco_phase_rounded_0`
     - new, from `spare_9_6/Y` to the register's D input
   * - `spare_9_low`
     - loses `spare_9_5/A` and `spare_9_6/A`

On the fourth pass's database at three threads, the stage took 638 s and the
GDS a further 4.5 minutes. Two wires were removed (the new nets had none),
the router ended with no violation, and check_antennas found none. No
instance changed, and no untouched net's wires changed.

.. list-table:: Example on the fourth pass
   :header-rows: 1

   * - Figure
     - Released
     - ECO
   * - worst setup slack, slow corner
     - -5.006 ns
     - -5.006 ns
   * - worst hold slack, fast corner
     - -0.059 ns
     - -0.059 ns
   * - setup slack at `result_phase[0]/D`, slow corner
     - 7.20 ns
     - 7.08 ns

On release 1.0 (the sixth pass's final database, copied to its own folder)
the first attempt used group 11, the nearest (11 um). The stage stopped after
its detailed route, as its check requires: the router had changed the wires
of two nets that the change does not touch, `u_core.u_output_unit.angle[3]`
and `net6867`. With group 19 the route left every untouched net as it was,
but the stage stopped on the one net over the antenna rule, the release's own
clock leaf net of `u_regfile.pps_phase_q[8]`, which no metal-only change can
mend. The stage now lists the nets over the rule in the released database
and fails on a net that breaks the rule after the change and did not before;
sign-off still judges every net. With that, the example ran through on the
release in 824 s at four threads: 4 nets touched, 2 wires removed, no routing
violation, no new net over the antenna rule, no instance changed and no
untouched net's wires changed. In its own flow report the setup slack at
`result_phase[0]/D` is 6.56 ns at the slow corner (6.75 ns in the release,
read in a session of its own) and the hold slack there 0.34 ns at the fast
corner. `make eco-metal-test` on the release's copy stopped on both bad
changes, a moved cell (`_25926_`) and a changed untouched wire (`_00000_`),
each with its one offender.

`make eco-metal-signoff` judged the release example's GDS in its own out
folder (six jobs, 54 minutes) with the configuration and pending list of the
checkout at commit 6032325. It ended::

    SIGNOFF OPEN carillon_exc (not signed off): 25 passed; open: routing,
    antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults

Each open item is a pending row of the release. Against the release run's
sign-off: placed cells 47,149 and cell area 840,151 um2 in both, wire
4,512,813 against 4,512,913 um, vias 336,193 against 336,200, no router or DRC
violation in either, worst setup -0.562 ns and worst hold -0.652 ns in both,
power 70.666 and 70.667 mW, and the record check passed against the release's
runs/signoff.csv.

The worst slacks are the flow's own figures, with both corners in one
session. The released slack at the D input was read at the slow corner alone.
Its hold slack in the ECO database is 0.22 ns at the fast corner, where the
released value was not read. Sign-off judges the ECO database with the
design's own configuration.

Sign-off of the example
-----------------------

On the fourth pass, the whole sign-off was run on the example's ECO folder with three jobs and
took 76 minutes::

    signoff run signoff/carillon_exc.toml -D flow=build/eco_metal --out build/eco_metal/signoff -j 3

It ended SIGNOFF OPEN, with 25 checks passed and mutants, routing, slack,
clocks and electrical open. Every check gave the same status, with the same
failing items, as the release's own run, apart from record, which passed
here and had nothing to compare in the release's run. Each open item is a
row of the pending list, so the ECO adds no new miss.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Released
     - ECO
   * - placed cells
     - 45,452
     - 45,452
   * - cell area
     - 802,730 um2
     - 802,730 um2
   * - wire length
     - 4,777,864.9 um
     - 4,777,883.8 um
   * - vias
     - 338,454
     - 338,459
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - LVS
     - 24 of 24 items
     - 24 of 24 items
   * - worst setup slack (func, slow)
     - -6.400 ns
     - -6.400 ns
   * - worst hold slack (shift, slow)
     - -0.0272 ns
     - -0.0273 ns
   * - power
     - 72.667 mW
     - 72.667 mW

Limitations
-----------

The wire check compares the encoding of signal-net wires only. Supply nets
are not compared, and a change that edits the power grid goes unseen by the
stage. The checks after routing run the same procedures as those before it,
and only the latter are exercised by `make eco-metal-test`. The routing and
unrouted-net checks have not been seen to fail on a bad input. The antenna
check failed once on the release, in its earlier form that counted every
net; its present form, which fails only on a new net over the rule, has not
been seen to fail.

The sign-off configuration has no [frozen] table, so sign-off does not
compare the ECO database with the released one, and its frozen check reads
N/A. The base layers of the ECO GDS are not compared with those of the
released GDS.
