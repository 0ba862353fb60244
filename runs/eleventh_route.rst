Eleventh route
==============

The eleventh pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 3848ba0, the tenth pass's flow, with an empty build folder
(/var/cache/carillon-clean14), at the Makefile's 8 threads. It was to give the
tenth pass's sign-off in full (runs/tenth_route.rst, section Sign-off). It was
stopped in its first repair round, once its routed database had shown
the cause of the repair rounds' last misses, so that the twelfth pass could
run with the fix; it has no sign-off.

Results
-------

The stages through detailed routing ran through. Global route read
-2.539 ns (tns -130.4) before its balancing, whose rounds aimed at 6.893 and
then 7.408 ns (the tenth pass: 6.117 and 7.246 ns), and -1.346 ns (tns -4.16)
at the end of the stage (the tenth pass: -0.427 ns, from the same flow and
commit). The stage's setup repair ended at -0.609 ns in its own view and read
-1.341 ns after the incremental route that follows it. The worst path there
was the enable of `_50351_`, a clock gate under the output branch gate,
behind `_29468_`, an `sg13g2_nand2_1` that drove 0.261 pF at 2.43 ns of slew
(1.89 ns of delay), and `fanout5904`, an `sg13g2_buf_1` at 0.94 ns.

The first repair round read -2.924 ns of setup, -0.620 ns of hold and 156
slew and capacitance pins before its repairs. Its clock-gate step gave the
transform gate `_50354_` 0.796 ns of delay, all that the shift port skew
bound left (0.001 ns of room after it), against an enable shortfall of
1.620 ns. Read with the functional constraints on the routed database and
its extracted parasitics, that enable (-2.013 ns) ran through an
`sg13g2_a22oi_1` driving 0.170 pF at 1.60 ns of slew and an
`sg13g2_o21ai_1` driving 0.158 pF at 2.36 ns at the gate's pin, whose slow
edge also took its setup time to 0.538 ns. The repair's own rebuffering
failed on such drivers throughout the round (RSZ-0075, makeBufferedNet
failed, on `_29273_`, `fanout5777` and others), as it had on the tenth
pass's `_40912_`.

Trials on its databases
-----------------------

Slow drivers on the routed database (build t11)
  Each logic cell output under 0.05 ns of setup slack and over 0.8 ns of
  slew at the slow corner was given an `sg13g2_buf_4` beside its cell, and
  each one- or two-unit buffer among them was made an `sg13g2_buf_4`
  (`buffer_slow_drivers`, flow/eco_common.tcl), on the routed database with
  its extracted parasitics, the new nets estimated from placement, and no
  other repair: 80 drivers (68 buffers, 12 resized) took the worst setup from
  -2.92 ns (tns -51.1) to +0.02 ns, and `_50354_`'s enable to +0.596 ns.
  This is the step that commit 6ddccaf put into the functional rounds.

Slow drivers at global route (build t11gr)
  The same step after the global-route stage's setup repair, from the
  pass's tree database at 4 threads, found no driver: the slow edges appear
  only after the incremental route that follows the repair. The stage read
  -0.968 ns (tns -2.42) at its end, on a route of its own (balancing targets
  up to 7.566 ns). The step is not in the global-route stage.

The repair stage, commit 6ddccaf (build t11eco)
  The repair rounds from the pass's routed database at 4 threads. The first
  round buffered 75 slow drivers ahead of the setup repair (65 buffers, 10
  resized) and none after it; the clock-gate step gave four gates 0.035 to
  0.117 ns, none to `_50354_`; its second electrical repair put in 29
  buffers on 75 nets; 2,684 cells were new or changed and the route ended
  with no violation. Read with the functional constraints on its extracted
  parasitics, the round's database met setup everywhere (next worst
  +0.04 ns) but at the transform branch gate's enable, -1.11 ns behind
  `wire11617`, an `sg13g2_buf_1` that one of the round's electrical repairs
  had put on the enable's 0.229 pF, at 1.44 ns of slew. The second round
  read shift setup met (+4.702 ns), shift hold -4.378 ns and 63 slew and
  capacitance pins before its repairs; the trial was stopped in that round.

Parasitics source of the repairs (build t11)
  `repair_design` on the routed database with its extracted parasitics put
  in 17 buffers on 56 nets both with no parasitics source, as the rounds had
  run, and with placement as the source, and found the same violations. With
  no source, 16 of the 17 were `sg13g2_buf_1`: a split net keeps its whole
  extracted wire on the driver's side, and the new part is seen with none.
  With placement as the source, 16 were `sg13g2_buf_8`. Commit e97154d sets
  placement as the source in every round; its trials are in
  runs/twelfth_route.rst, section Trials beside the pass.
