Power and IR-drop analyses
==========================

`carillon_exc` is supplied at 1.2 V over the core rails `VDD` and `VSS`, each
fed from four pad connections on TopMetal2. The pad ring's `IOVDD` and `IOVSS`
feed no logic cell or macro. Two power requirements are checked here beyond
what sign-off judges. The static drop on each core rail must stay within 2% of
the supply at 1.25 times the peak workload's power. Because the drop is linear
in current, sign-off holds the drop at the workload's own power to 1.6%. In
standby the standard cells must draw less than 15% of their power at full load
(Carillon-EXC specification, section Run and standby).

The figures below come from the twenty-first pass (run record Twenty-first
route, the layout of commit 24e9a90 from the RTL of 920aac0), from its
sign-off run and from `make gate-standby` on its final netlist, as `make
signoff` ran them on that pass's databases from a checkout at commit
fbd4701. The sixth pass, release 1.0, the eighteenth pass, the last layout
of the RTL before 920aac0, and the twentieth pass, the last before the
supply pad straps were split into fingers, are named where they are
compared.

Peak workload
-------------

The peak workload is the `workload` run of the testbench `carillon_exc_tb`,
between the figures `peak_from_ns` and `peak_to_ns` that the run prints. The
window opens at the strobe that starts the second loop, with `ITERATIONS`
written as 63 and taken as 32, and with symbol 0 streaming from the same
strobe. It closes at the last `STATUS` poll of the bench that still shows
the loop running. Sign-off's power check counts activity on the final netlist in
this window (`[power]` in the sign-off configuration), and its activity run
is started with exactly these bounds.

`run_activity.sh` builds the RTL testbench under `activity_probe`, a top
module that traces only a few wires taken from inside the bench: the clocks,
the host and SPI handshake pins, `tx_clk` and `tx_strobe`, the loop's
`iteration`, `shadow_iterations` and `loop_busy`, and the enable and write
pins of the eleven SRAM macros. Every count is taken at rising edges of its
own clock from the values just before the edge. A macro is enabled in a cycle
when `A_MEN` (or `B_MEN`, the write port of a transform bank) is high. A tx
sample is a rising edge of `tx_clk` with `tx_strobe` high.

`peak_activity.py` fails unless the loop reaches iteration 32, every macro is
enabled in at least one cycle and at least one tx sample is sent, all within
the window. It also fails when the window in the sign-off report differs from
the one in sign-off's activity run or in the probe's own run, and when any
source that sign-off read differs from the checkout.

.. list-table:: SRAM activity in the peak window (clk cycles)
   :header-rows: 1

   * - Instance
     - Read
     - Write
     - Enabled
   * - `u_core.u_frame_buffer.u_frame_0.u_macro`
     - 2
     - 2
     - 4
   * - `u_core.u_frame_buffer.u_frame_1.u_macro`
     - 2
     - 2
     - 4
   * - `u_core.u_frame_buffer.u_frame_2.u_macro`
     - 2
     - 2
     - 4
   * - `u_core.u_frame_buffer.u_frame_3.u_macro`
     - 2
     - 2
     - 4
   * - `u_core.u_frame_buffer.u_frame_4.u_macro`
     - 4,712
     - 69
     - 4,781
   * - `u_core.u_xform_engine.u_bank_0.u_macro`
     - 176,564
     - 176,360
     - 274,485
   * - `u_core.u_xform_engine.u_bank_1.u_macro`
     - 176,565
     - 176,360
     - 274,454
   * - `u_core.u_xform_engine.u_bank_2.u_macro`
     - 176,564
     - 176,360
     - 274,485
   * - `u_core.u_xform_engine.u_bank_3.u_macro`
     - 176,564
     - 176,360
     - 274,517
   * - `u_core.u_symbol_buffer.u_symbol_0.u_macro`
     - 2,560
     - 565
     - 3,125
   * - `u_core.u_symbol_buffer.u_symbol_1.u_macro`
     - 610
     - 0
     - 610

.. list-table:: Activity in the power windows
   :header-rows: 1

   * - Figure
     - Workload
     - Standby
   * - Window (ns)
     - 3,703,745 to 6,978,590
     - 492,857 to 687,475
   * - clk cycles
     - 380,796
     - 22,630
   * - Loop busy (cycles)
     - 380,795
     - 0
   * - Iteration reached
     - 32
     - 0
   * - tx samples
     - 609
     - 0
   * - SPI frames
     - 1,323
     - 4
   * - Host nibbles
     - 1,209
     - 1,226

All three conditions hold at once in the window. Both tables are the same
as the eighteenth and twentieth passes', cycle for cycle. Note that the frame buffer
macros `u_frame_0` to `u_frame_3` are enabled in only 4 of its 380,796 cycles,
for the host's writes and two reads each, so the window meets "every macro
active" without loading those four.

Static IR drop
--------------

Sign-off solves each core rail statically with the kit's layer resistances,
the typical-corner power of every cell and macro in the peak window, and the
pad connections as ideal sources. The pads' own current is left out, so the
solved power is the 71.660 mW total less 14.421 mW of pads. `ir_drop.py` takes
the power and the worst drop of each rail from the solver's log, checks the
drop against the lowest (or, on `VSS`, highest) node voltage in the rail's
voltage file, and scales the drop by 1.25. It fails when a rail of sign-off's
IR check or one of these figures is missing, when the two drops disagree, or
when the solved power does not match the power check.

.. list-table:: Static drop at the peak workload's power and at 1.25 times it (1.2 V supply)
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Drop (mV)
     - Drop (%)
     - 1.25 x power (mW)
     - Drop (mV)
     - Drop (%)
   * - VDD
     - 57.2
     - 3.333
     - 0.278
     - 71.5
     - 4.166
     - 0.347
   * - VSS
     - 57.2
     - 3.245
     - 0.270
     - 71.5
     - 4.056
     - 0.338

Both rails are well inside the limit (0.272% and 0.269% at the workload's
power in the twentieth pass, whose straps from the supply pads were single
boxes up to 64 um wide; 0.297% and 0.300% in the eighteenth). The worst nodes
lie near (1924, 1221) um on `VDD`, by the clock-balance buffer
`clock_balance_3439966`, and (992, 1119) um on `VSS`, by the hold buffer
`hold8800` (sign-off's IR check).

Standby power
-------------

The standby workload is the `standby` run of the testbench, from its stop
strobe to 400 cycles before the strobe that leaves standby. The loop is halted
and the output parked, while two host blocks arrive at 25 MHz and SPI frames
go on, as the activity table above shows. `make gate-standby`
simulates the final netlist in this window and in the peak window, and reads
the typical Liberty, the SPEF and the activity into OpenSTA. Standard-cell
power is the sum of the `Sequential`, `Combinational` and `Clock` groups.
`standby_power.py` writes the table below from those reports. It fails when a
window, a group or the activity annotation is missing, when the groups do not
add up to the total, or when the share reaches 15%.

.. list-table:: Power in the two windows (mW, typical corner)
   :header-rows: 1

   * - Group
     - Full load
     - Standby
   * - Sequential
     - 14.308
     - 0.905
   * - Combinational
     - 6.383
     - 0.255
   * - Clock
     - 22.898
     - 3.511
   * - Standard cells
     - 43.589
     - 4.671
   * - Share of full load (standard cells)
     - 100 %
     - 10.72 %
   * - Macro (not counted)
     - 14.168
     - 0.403
   * - Pad (not counted)
     - 14.421
     - 0.023
   * - Window (ns)
     - 3,703,745 to 6,978,590
     - 492,857 to 687,475
   * - Pins with activity
     - 151,393
     - 151,393

The twenty-first pass meets the standby requirement: standby draws 10.72%
of full load (10.67% in the twentieth pass, 10.89% in the eighteenth, 10.26%
in the sixth). The clock group is 3.511 mW of the standby figure (3.498 mW in
the twentieth pass, 3.710 mW in the eighteenth, 3.180 mW in the sixth); in
the fourth pass it was
8.022 mW of 11.179 mW (25.25%), and in the fifth 5.62 mW of 7.50 mW (17.6%,
on a renamed copy of its netlist). The frame read gate and read-data
load enables (fifth pass) and the spare flops behind the transform branch gate
(sixth pass) made the difference.

Make targets
------------

.. list-table:: Targets of the analyses
   :header-rows: 1

   * - Target
     - Reads from `FLOW`
     - Writes to `ANALYSES_OUT` (default `build/analyses`)
   * - `analyses-activity`
     - `signoff/report.json`, `signoff/activity/run.log.cmd`, `gate/standby/windows.txt`
     - `activity/` with the traces, logs and `activity.rst`
   * - `analyses-ir`
     - `signoff/report.json`, `signoff/ir/`
     - `ir_drop.rst`
   * - `analyses-standby`
     - `gate/standby/`
     - `standby_power.rst`
   * - `analyses`
     - the three above, each run even after a failure
     -
   * - `analyses-test`
     - the broken inputs below; the first three need the traces of `analyses-activity`
     - `test/`

.. list-table:: Broken inputs of `make analyses-test`
   :header-rows: 1

   * - Test
     - Broken input
     - Expected error
   * - `no-samples`
     - workload trace with `tx_strobe` held at 0
     - no tx sample is sent
   * - `idle-macro`
     - workload trace with the enable of `u_symbol_1` held at 0
     - the macro is never enabled
   * - `short-loop`
     - workload trace with `iteration` held at 16
     - the loop reaches iteration 16, not 32
   * - `other-window`
     - sign-off's activity run with the start of its window multiplied by 1000
     - the activity run counts another window
   * - `missing-rail`
     - IR reports without those of `VSS`
     - no IR report
   * - `missing-drop`
     - `VDD` log without its worst drop
     - no line `Worstcase IR drop`
   * - `other-power`
     - sign-off report with the total power raised by 10%
     - the rail is solved at another power
   * - `missing-group`
     - standby power report without the `Clock` group
     - the group is missing
   * - `other-saif-window`
     - standby gate run with the start of its SAIF window multiplied by 1000
     - the SAIF window differs from the standby window

Each test passes only when its script fails with the expected error. All nine
did on the fourth pass's outputs, on the sixth pass's, on the eighteenth
pass's, on the twentieth pass's and on the twenty-first pass's. Four checks
were never seen to fail: the comparison of the checkout's sources with
sign-off's inputs, the agreement between a rail's log and its voltage file,
the share of annotated pins, and the sum of the power groups. The pass branch
of the standby limit was first seen in the sixth pass.

Limits of the analyses
----------------------

* The activity counts come from an RTL run of the same sources, not from the
  netlist that sign-off simulated for power. `make gate-standby` shows that
  the netlist follows the RTL run's timed lines up to the end of each window.
* The IR drop is static, at the typical corner, with ideal pad sources and
  without the pads' current. No dynamic drop was analysed, and the 1.25 scale
  assumes that the grid is linear, which a resistive solve is.
* The two power runs differ slightly. Sign-off's standard cells add up to
  43.028 mW in the peak window (the sum of its instance table without the
  pads and macros), and `make gate-standby` gives 43.589 mW
  from its own simulation of the same window.
* The standby window covers 22,630 cycles with 4 SPI frames. A standby with
  more SPI traffic was not simulated.
* `make gate-standby` and the sign-off run were not repeated for this
  document. Their outputs were read as the twenty-first pass left them.
