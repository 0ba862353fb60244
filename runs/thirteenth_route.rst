Thirteenth route
================

The thirteenth pass is one `make signoff` in a fresh clone of commit b91a7a3
with an empty build folder (/var/cache/carillon-clean16), at the Makefile's 8
threads. It is the first full run of placement as the repairs' parasitics
source (e97154d) and of the 0.5 ns slow-driver margin (a431adb). It was
stopped in the routing of its first repair round, to give the machine to the
fourteenth pass, which carries the fixes below; its build was not kept.

Results
-------

Flow figures (slow corner, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - tree
     - -0.571
     - met
     - the twelfth pass read -0.578 ns here
   * - global route, before balancing
     - -2.029 (tns -81.5)
     - -0.861
     - no overflow
   * - global route, balanced
     - -5.208 (tns -192.0)
     - -0.736
     - balancing rounds aimed at 6.773 and 7.016 ns (twelfth pass: 6.647 and 7.134)
   * - global route, end of stage
     - -0.800 (tns -2.34)
     - -0.747
     - twelfth pass: -1.381 ns
   * - repair round 1 (func), before its repairs
     - -1.690 (tns -19.8)
     - -0.679
     - 158 slew and capacitance pins; 98 slow drivers, 85 given an `sg13g2_buf_4` and 13 buffers resized; 2,107 cells new or changed

The same commit and inputs read a different tree and global route from the
twelfth pass's (the tree's -0.571 against -0.578 ns), so the flow's runs still
differ from one to the next.

Replay of rounds 3 and 4 with strengthened repair buffers
---------------------------------------------------------

The twelfth pass's last, shift round put `fanout13875` (`sg13g2_buf_1`,
+0.76 ns) into `u_projection.projection_write_enable`'s fanout tree. Its
rounds 3 and 4, replayed with e97154d and a431adb from its second-round
database (build t12rep), ended at -0.047 ns at one endpoint,
`u_xform_engine.bank_write_data[121]` (functional constraints on the round's
extraction, slow corner). The path then ran through `fanout13884`
(`sg13g2_buf_1`, 10 loads, 0.834 ns at 0.933 ns of slew), which round 4's
first electrical repair had inserted on a net that the round's list held as
functionally critical; its launch clock arrived 1.49 ns after the capture
clock.

Commit 6a8aeb7 makes every new `sg13g2_buf_1` or `sg13g2_buf_2` of a round's
repairs on a functionally critical net an `sg13g2_buf_4`
(`strengthen_repair_buffers`, flow/eco_common.tcl): in a shift round on the
nets of its list (functional setup slack under 1.0 ns at its input), before
its hold repair and after its second electrical repair; in a functional round
after the second electrical repair, under 0.5 ns of slack. Hold buffers and
the scan-input buffers on held nets stay as they are. The same replay with it
(build t12str, 6 threads) strengthened `fanout13884` in round 4 and found no
other, and functional setup at the slow corner after round 4 read +0.040 ns
(a lockup latch's path; no violation), read with the functional constraints
on the round's extraction by a separate OpenSTA session. Hold after round 4
was not read in that session.

Gate-level standby bench
------------------------

On the twelfth pass's final netlist, the gate bench's Verilator 5.046 build
with `--trace-saif` stopped with an internal error ("AstVarRef not under
function", V3Localize) at the bench's clock generator, a fork of the clk and
host-clock loops. These were tried on that netlist:

.. list-table::
   :header-rows: 1

   * - Build
     - Result
   * - without `--trace-underscore`
     - same internal error
   * - with `-fno-localize`
     - Verilator internal fault
   * - without tracing
     - built
   * - tracing off for the bench's files (configuration file)
     - built, but the netlist below the bench was not traced either (the activity file held no pins, and the power analysis annotated none)
   * - tracing off for the bench's top scope only (configuration file)
     - same internal error
   * - the clock block between tracing-off and tracing-on comments
     - same internal error
   * - the host clock in an initial block of its own, no fork (6a8aeb7)
     - built

With 6a8aeb7's bench, `tests/gate/run_standby.sh` on the twelfth pass's final
netlist and SPEF (from a scratch copy of the tree at that commit, with the RTL
bench rebuilt) ended `GATE STANDBY PASS`:

.. list-table:: Standby, the twelfth pass's final netlist, 6a8aeb7's bench
   :header-rows: 1

   * - Group
     - Workload (mW)
     - Standby (mW)
   * - Sequential
     - 14.316
     - 0.911
   * - Combinational
     - 6.410
     - 0.267
   * - Clock
     - 23.832
     - 3.785
   * - Macro
     - 14.168
     - 0.403
   * - Pad
     - 14.445
     - 0.027
   * - standard cells
     - 44.558
     - 4.962 (11.14%, limit 15%)

The workload's gate simulation took 2,133 s beside the other runs on the
machine, the standby's 28 s; the RTL windows were those of the twelfth pass
(standby 492,857 to 687,475 ns, workload 3,703,745 to 6,978,590 ns).

Routing tool row, tried again
-----------------------------

`signoff run --only routing` (signoff 1.6d) on the twelfth pass's final files
read the same: 5 of 6 items passed, `top_layer` open on 40 nets on TopMetal2,
the bond pads' pins (alarm at 1650, 2565 um; clk at 1335, 105 um; host_clk at
105, 1200 um; and 37 more). The pending row stays a `tool:` row.

CI
--

`.ci/run` in a fresh clone of 6a8aeb7 with an empty HOME passed 8 of 8 steps
in 1,114 s, beside the fourteenth pass.
