Tenth route
===========

The tenth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone
with an empty build folder (/var/cache/carillon-clean13), at the Makefile's 8
threads, with no restart. It was started at commit f3dc0a8, which names the
macro clock nets apart from their buffers (runs/ninth_route.rst, section Macro
clock nets named like their buffers); the clone was brought to 00228e7 (the
`net-names` layout check) during its floorplan stage and to 3848ba0 (shift rounds hold
the functionally critical nets) during its global route, before its repair
stage, so every stage that ran after the pull is that of 3848ba0 and every
stage before it that of f3dc0a8, whose flow differs from 3848ba0 only in the
repair stage and the layout checks. Everything else is the ninth pass's.

Results
-------

The stages ran through. No STA-1652 warning was printed in the whole run
(2,578 in the ninth pass). The tree's balancing ended at a mean insertion of
5.30 ns at the slow corner, as in the ninth pass. Global route read -2.518 ns
(tns -116.1) before its balancing and -0.427 ns (tns -1.68) at the end of the
stage (ninth pass -1.955 ns), on the transform gate `_50354_`'s enable, the
frame read merge (-0.400 ns) and two host-waveform paths; its balancing
rounds aimed at 6.117 and then 7.246 ns, the same jump after the first
round's new route as in the ninth pass (runs/ninth_route.rst, section Trials
beside the pass), and left a mean insertion of 6.75 ns. The repair rounds
read, before their repairs (flow figures, both corners in one session):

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
     - -3.263
     - -1.298
     - 163
     - 2,443 (23 clock-pin buffers for 40 pins, 2,018 hold buffers, 291 macro-input diodes)
     - 0 violations
   * - 2
     - shift
     - met
     - -4.265
     - 114
     - 305 (19 delay cells on the clock muxes' test inputs, 27 macro output buffers, 232 hold buffers; 2,582 nets held, 1 scan input given a buffer of its own)
     - 0 violations
   * - 3
     - func
     - -1.263
     - met
     - 45
     - 35 (13 hold buffers)
     - 0 violations
   * - 4
     - shift
     - met
     - -0.402
     - 45
     - 33 (2 macro output buffers, 25 hold buffers; 2,288 nets held)
     - 0 violations

Neither functional round found an SRAM read endpoint under its 0.15 ns
margin. The third round's setup repair brought -1.263 ns (tns -22.6, at
`u_xform_engine.bank_write_data[81]`) to -0.104 ns before routing; it could not
buffer the output of `_40912_`, an `sg13g2_nand4_1` on that path
(RSZ-0075, makeBufferedNet failed). The finish stage read setup at -0.231 ns
(clk group) on that endpoint, with `_40912_` driving 0.109 pF at 1.96 ns of
slew, -0.063 ns at `bank_write_data[23]` and -0.013 ns on a host-waveform
path; the clock-gate enables are met. The macros came 0.44 to 0.95 ns before
the registers within 150 um at the slow corner, the mean insertion was 6.78 ns
slow and 4.20 ns typical. The final database has 48,307 cells at 60.8%
utilization.

Sign-off
--------

The sign-off run did not end: the machine was shut down during it, and its
build folder (and with it the logs, reports and databases of the whole pass)
was lost. The figures above and below come from the pass's own log and
sign-off log as read before the shutdown; no `runs/signoff.csv` was written.
The checks that had reported by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, structure, antenna, equiv, crossings, placement, lvs, bench, parasitics, corners, grid, coverage
     - pass
     - equiv, structure, crossings, parasitics and gatesim's netlist compile had failed in the ninth pass on the macro clock nets' names
   * - routing
     - open
     - the top-layer `tool:` row
   * - electrical
     - fail
     - capacitance, shift mode: `fanout13819/X` (`sg13g2_buf_1`) 347.9 fF at the slow corner and 312.9 fF at the typical one, against 300 fF, the same pattern as the ninth pass's `fanout13591`
   * - slack
     - fail
     - setup, func and bist, slow corner: -0.231 ns at 3 of 13,259 endpoints (tns -0.307 ns), `u_xform_engine.bank_write_data[81]` worst, behind `_40912_`; the pending row for output setup failed as stale ("remove the row")
   * - clocks, mutants, gatesim, power, ir, drc, record
     - not seen
     - the run stopped before they reported

The eleventh pass (runs/eleventh_route.rst) runs the same commit from an
empty build folder again, so that every check reports.
