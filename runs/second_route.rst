Second route
============

The netlist was synthesized again from the RTL of this record's commits (32,422
standard cells, 5,793 flops) and taken through the whole flow in `build/flow`:
floorplan, scan, grid, placement, the clock tree, global route with repair,
detailed route, the repair stage on the routed database, finish, GDS with the
project's fill, and the full sign-off in all three modes with the project's
checks.

Power grid
----------

The first routed database had 1,082 M5.b markers at every crossing of a
TopMetal1 stripe with a Metal5 strap. pdngen takes a stripe's offset as the
position of its centre line, so the straps were half a width (0.7 um) below
the middle of their rows and stood 0.18 um from the Metal5 landing of each
rail's stacked via, against 0.21 um. With the offset at the middle of the row
the gap is 0.88 um on both sides. The 936 TopVia2 markers (TV2.a, TV2.b) lay
under the pad straps, where pdngen's own via array at a stripe's end on the
ring overlapped the strap's. The strap arrays now leave out every cut nearer
than 1.06 um to one of pdngen's (between 5 and 72 cuts a strap).

Clock tree
----------

The tree builder balances each net on its own. In the first routed database
the registers behind the branch gates and the synthesis clock gates arrived up
to 2 ns after those on the trunk, so register insertion ran from 0.6 to 5.2 ns
and hold had to be bought with buffers. The tree is now built and balanced in
four steps:

- the trunk and each branch gate drive only two `sg13g2_buf_16` beside them,
  one for their registers and one for their clock gates, so that no gate
  drives a long wire and the registers can be delayed apart from the gated
  subtrees;
- the tree builder works on those nets and on every synthesis gate's net;
- `flow/clock_balance.tcl` groups the registers by the nearest gate or root
  above them and puts a delay chain (`sg13g2_dlygate4sd*`, `sg13g2_buf_8`) at
  each group's root, top down, until every group's mean arrival is within
  0.08 ns of the latest;
- each macro's clock pins that share a net get a chain that puts them 0.3 to
  0.5 ns ahead of the registers within 150 um.

At the tree stage, with placement parasitics at the slow corner, the register
insertion came to a mean of 4.40 ns (the latest group 4.49 ns) and every macro
was 0.30 to 0.42 ns ahead of its registers, with 1,034 delay cells in the
chains and 715 hold buffers. The clk group met setup by 0.132 ns.

Global route
------------

Routed clock wires detour around the macro rows, where no vertical layer
crosses an SRAM. With global-route parasitics the register insertion spread
again to 0.9 to 6.7 ns (mean 5.14 ns), and setup read -5.18 ns and hold
-0.74 ns (slow) and -0.75 ns (fast). A second balancing on global-route
parasitics (two rounds, each routed again in full) brought setup to -4.14 ns
but left hold at -1.19 ns, since each new global route moved the detours. The
electrical repair then inserted 1,113 buffers on 776 nets, setup repair
resized 20 cells, and hold repair took 59 minutes on global-route parasitics.
The stage took 66 minutes.

Hold repair on global-route parasitics is not worth its time here: it ran for
59 minutes, inserted 10 buffers and left hold at -0.61 ns (slow) and -0.66 ns
(fast). The repair stage on the routed database then mended hold with 232
buffers in a few minutes.

.. list-table:: Timing in the flow's sessions, both corners loaded, tx outputs left out
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS slow (ns)
     - Hold WNS slow, fast (ns)
     - Cells, utilization
   * - tree, placement parasitics
     - +0.132 (clk), 0
     - met, met
     - 42,450, 57.8%
   * - global route, before repair
     - -5.18, -239
     - -0.74, -0.75
     - not written
   * - global route, after the second balancing
     - -4.14, -361
     - -1.19, -1.02
     - not written
   * - global route, after repair
     - -3.75, -11.6
     - -0.77, -0.79
     - 45,476, 59.4%
   * - routed, extracted, before the repair stage
     - -5.97, -26.3
     - -0.69, -0.45
     - 45,476, 59.4%
   * - final, extracted
     - -5.09, -74.1 (clk, with 13 tx outputs)
     - -0.05, met
     - 45,752, 59.6%

Detailed route and repair
-------------------------

Detailed routing converged on 8 threads in 13 minutes (violations by
iteration 16,757, 2,436, 2,031, 35, 6, 6, 2, 2, then 1), with one Metal5 short
left and 26 nets over the antenna rule. The repair stage (`flow/eco.tcl`)
reads the extracted SPEF, removes every fill cell and every third decap cell,
makes 65 slow clock buffers `sg13g2_buf_16`, repairs electrical rules
(44 buffers), setup (83 cells resized) and hold (232 buffers) with the tx
outputs left out, routes the touched nets again and repairs antennas (45 nets
after its route, none after one round of diodes). Its route left two Metal5
shorts of one net against a VSS strap, and `flow/clean.tcl` routed that net
again with no violation left. Decap then covers 63.6% of the filler area.

Fill and GDS
------------

`flow/fill.py` fills in 4 minutes. Its own density summary on the final GDS:

.. list-table:: Densities of the final GDS (flow/fill.py summary)
   :header-rows: 1

   * - Layer
     - Global
     - Lowest 800 um window
   * - Activ
     - 42.39%
     - 35.19%
   * - GatPoly
     - 23.57%
     - 20.07%
   * - Metal1
     - 44.71%
     - 38.15%
   * - Metal2
     - 44.30%
     - 35.39%
   * - Metal3
     - 45.87%
     - 31.14%
   * - Metal4
     - 51.00%
     - 42.80%
   * - Metal5
     - 51.41%
     - 42.66%

The kit's density deck and fill rules were run on a GDS of this fill by the
fill's own development, and the sign-off DRC below passed on the final GDS.

Sign-off
--------

`signoff run signoff/carillon_exc.toml -D flow=build/flow --record` judged the
final database in all three modes and at the three corners in 58 minutes on
12 jobs, 57 of them in the density deck. The verdict::

    SIGNOFF FAIL carillon_exc (not signed off): 23 passed; failed: crossings,
    slack, clocks, electrical; open: mutants, routing; not applicable: frozen,
    rebuilt, levels, faults, record

Passed: lock, design, size, equiv, rtl, structure, placement, macros, grid,
antenna, power (72.5 mW), ir, drc (all 591 rules and the density table, with
the 693 Pad.fR markers where a bond pad meets its I/O cell left inside the
kit's cells), lvs (24 of 24), corners, parasitics, sdc, constrained,
exceptions, bench, coverage, gatesim (24 of 24, synthesis and final netlist)
and goals. Against the first routed database this is five more: rtl,
structure, antenna, drc and gatesim.

.. list-table:: Failing items of the second routed database
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, func and bist, slow
     - -6.35 ns, 95 of 13,204 endpoints; -0.07 ns at typical
     - frame 4's read-data registers at the macro pins feed the collar's 64-bit compare (`bist_fail`) through 12 levels placed away from them
   * - recovery, func and bist, slow
     - -0.47 ns, 61 endpoints
     - the datapath reset from the south centre to the frame buffer registers in the north band
   * - output setup, func and bist, slow
     - -0.32 ns, 2 endpoints
     - frame 1 collar register to `scan_out[2]` across the die
   * - hold, shift
     - -1.85 ns slow, -0.57 ns typical, -0.42 ns fast
     - no repair session read the shift constraints; tester inputs at 5 ns meet about 6 ns of clock insertion
   * - removal, shift, slow
     - -0.90 ns, 4 endpoints
     - `rst_n` at the tester's 5 ns against the reset synchronizers' insertion
   * - clock-pin slew, typical
     - 886 ps, 99 of 5,933 pins over 150 ps
     - leaf clock wires that detour around the macro rows
   * - port skew, shift
     - 1.29 ns against 1.2 ns, 14 port registers
     - frames 0, 2 and 4 came out of the routed tree late
   * - electrical
     - 51 slew pins (slow), worst 9.36 ns; up to 37 pins over 300 fF
     - nets that the repair on the routed database changed were estimated with wire loads
   * - crossings, `pps`
     - the first synchronizer stage feeds `scan_lockup_2_11`
     - the scan stitch puts a lockup latch right after the first stage

Project checks on the same database (`make project-checks`): every layout
check passes (utilization 59.6%, spares 130.5 um, decap 63.6%, TopMetal2
spacing, no wire above Metal5); the clock-transition check is not applicable,
since no SDC sets a clock-path limit, and reads a worst clock-pin slew of
0.885 ns at typical; the scan shift passes on all four chains and BIST on all
11 macros; the four-state simulation passes; standby standard-cell power is
10.79 mW, 24.5% of the workload's 44.04 mW, and fails the 15% limit, mostly in
the clock (7.63 mW), since the trunk's registers and its balancing chains stay
clocked in standby.

Third pass (build/flow2)
------------------------

The shift stage (`flow/eco_shift.tcl`) reads the shift constraints on the
extracted routed database, repaired 681 nets for hold and electrical rules,
left no routing or antenna violation, and the final extraction then read hold
0.000 ns (slow) and -0.010 ns (fast) in func with the same setup. Its sign-off
run (`-D flow=build/flow2`) was started late in the session on a GDS whose
metal fill keeps 10 um from the bond pads, and had not finished its decks when
this record was written. Its timing checks had reported:

.. list-table:: Timing of the third pass against the second, sign-off at the slow corner
   :header-rows: 1

   * - Item
     - Second route (build/flow)
     - Third pass (build/flow2)
   * - setup, func
     - -6.35 ns, 95 endpoints
     - -6.45 ns, 98 endpoints
   * - hold, shift
     - -1.85 ns, 50 endpoints; typical and fast fail
     - -0.19 ns, 4 endpoints (host_data inputs); typical and fast pass
   * - removal, shift
     - -0.90 ns, 4 endpoints
     - passes
   * - recovery, func
     - -0.47 ns, 61 endpoints
     - -0.46 ns, 47 endpoints
   * - electrical, slow
     - 51 slew pins, worst 9.36 ns
     - 41 slew pins, worst 9.46 ns

runs/signoff.csv and `signoff/pending` follow the second route's complete run.

Not checked
-----------

- No sign-off run has been made with the rows of `signoff/pending` in place,
  so the OPEN verdict that they should give is not shown by a run.
- The stricter antenna deck was not run, nor were the kit's extra DRC rules.
- Setup at global route and after routing was repaired by sizing only on the
  frame 4 compare, and the clock slew at typical was not repaired beyond
  upsizing drivers.
