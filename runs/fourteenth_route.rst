Fourteenth route
================

The fourteenth pass is one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 6a8aeb7 with an empty build folder
(/var/cache/carillon-clean17), at the Makefile's 8 threads, with the locked
limits beside the clone, started at 04:51 UTC. Against the twelfth pass it
adds placement as the repairs' parasitics source (e97154d), the 0.5 ns
slow-driver margin (a431adb), the strengthened repair buffers on functionally
critical nets and the bench's host clock in an initial block of its own
(6a8aeb7). A first start of the same commit without `SIGNOFF_ARGS=--record`
was stopped after 25 minutes and its build removed, since
sign-off's record check would then have compared the run with the twelfth
pass's figures.

The pass stopped in its second repair round, at 07:08 UTC: the round's list
of functionally critical nets (flow/func_critical.tcl) could not be read,
because its OpenSTA session met a syntax error in 8_eco_1.fast.spef
(STA-1670, line 2,005,469). A separate OpenSTA session had been started on the
pass's first-round database at the same time, to read its functional setup,
and `read_corner_spef` (flow/common.tcl) rewrote that scaled copy of the
SPEF beside the database while the round read it. After this pass each
session writes a copy of its own and removes it once read (commit
4e29fed). The pass has no finish stage, GDS or sign-off run; its build was
kept.

Results
-------

The stages ran through to the repair rounds. The tree stage read -0.578 ns
(the twelfth pass read the same, the thirteenth -0.571). Global route read
-2.300 ns (tns -141.5) before its balancing, whose rounds aimed at 6.660 and
then 7.219 ns, -2.846 ns after it, and -1.489 ns (tns -8.49) at the end of
the stage, with no overflow. Detailed routing ended with 0 violations. The
repair rounds read, before their repairs (flow figures, both corners in one
session):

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
     - -3.043 (tns -28.2)
     - -0.516
     - 135
     - 2,354 (13 clock buffers made `sg13g2_buf_16`; 106 slow drivers, 91 given an `sg13g2_buf_4` and 15 buffers resized, after which the setup repair found no violation; no strengthened buffer; 160 hold buffers for 1,926 hold endpoints; 289 macro-input diodes, and 80 more from the router's antenna rounds)
     - 0 violations
   * - 2
     - shift
     - met (+4.766)
     - -4.265
     - 75
     - stopped before its hold repair (18 delay cells on the clock muxes' test inputs, 14 buffers from the electrical repair, 9 drivers made `sg13g2_buf_16`, 14 macro output buffers)
     - not reached

Read with the functional constraints on the first round's extraction (a
separate OpenSTA session, slow corner), functional setup after round 1 was
-0.97 ns (tns -2.47), where the twelfth pass's first round had met every
functional endpoint (+0.04 ns). The worst path runs from
`u_frame_buffer.u_frame_2.read_data[47]` to
`u_frame_2.u_collar.bist_fail`, and five of its eleven stages are hold
buffers of the round (`hold11942` to `hold11946`, `sg13g2_dlygate4sd3_1`,
0.75 to 1.32 ns each at the slow corner; `hold11942` drives three loads and
0.111 pF at 0.70 ns of slew). The round's hold repair had started from
-0.516 ns at `u_frame_0.u_collar.bist_fail`, and its setup repair, before
it, had found no setup violation in the round's view. So on this pass the
first round's hold repair, not its electrical repairs, broke functional
setup, by more than the round's own view showed.

Round 1 again with a setup margin on the hold repair
----------------------------------------------------

Round 1 was run again from the pass's routed database (build t14r1, 6
threads) with `-setup_margin 0.5` added to the round's
`repair_timing -hold`. The hold repair's log was the same as the pass's
(1,926 endpoints, from -0.516 ns, 160 hold buffers), so the margin did not
change what it inserted; the change is not in the flow. Its routing ended
with 0 violations, and read with the functional constraints on its
extraction (slow corner) functional setup was -1.00 ns (tns -2.34) on the
same path, `u_frame_2.read_data[47]` to `u_frame_2.u_collar.bist_fail`,
behind a hold buffer that drives 0.114 pF at 0.72 ns of slew (`hold11940`).
The first round's result therefore repeats from the same routed database.

Round 3 on the first round's database
-------------------------------------

A functional round was run as round 3 on the pass's first-round database
and its extraction (8_eco_1, skipping the shift round 2), at 4 threads, once
with the flow of commit 77651c2 (build t18r3) and once with commit 2bd3cf6
(build t18r3b), whose slow-driver step also takes hold cells
(`sg13g2_dlygate*`) over 0.3 ns of slew on paths under its 0.5 ns setup
margin. Each round's database was extracted (flow/extract.tcl) and read with
the functional constraints at the slow corner in a separate OpenSTA session
(both corners loaded).

.. list-table::
   :header-rows: 1

   * - Build
     - Slow drivers given an `sg13g2_buf_4`
     - Setup repair after them (round's view)
     - Hold buffers
     - Routing
     - Functional setup, extracted
   * - t18r3 (77651c2)
     - 3 (`_49831_`, `_50067_`, `_38867_`; no hold cell)
     - 2 endpoints from -0.272 ns, met at +0.011 ns
     - 63 for 58 endpoints
     - 0 violations
     - -0.174 ns (tns -0.17), `u_frame_2.read_data[47]` to `u_frame_2.u_collar.bist_fail`, through the same `hold11942`, `hold11944` and `hold11946` at 0.111, 0.085 and 0.078 pF
   * - t18r3b (2bd3cf6)
     - 6: the same 3 and the hold cells `hold11942`, `hold11944`, `hold11946` (0.50 to 0.70 ns of slew, setup slack -0.966 ns)
     - 1 endpoint, repaired
     - 63
     - 0 violations
     - +0.17 ns (tns 0), `u_symbol_0.u_collar.expect_pending` to `u_symbol_0.u_collar.bist_fail`

So a functional round repairs most of what the first round's hold cells cost
(-0.97 to -0.174 ns) with 77651c2, and with 2bd3cf6 it meets functional
setup on this database. Neither replay runs the shift round 2 that the flow
puts between them.

Why the first round needs so much hold repair
---------------------------------------------

Read on the pass's routed database (8_route and its extraction, functional
constraints, a separate OpenSTA session with both corners), 1,910 endpoints
had hold slack under 0.1 ns at the fast corner before any repair round.
The worst of the BIST collar's, `u_frame_0.u_collar.bist_fail` from
`u_frame_0.read_data[29]`, misses by 0.210 ns: at the fast corner the
capture register's clock arrives 0.69 ns after the launch register's
(3.345 against 2.656 ns), where at the slow corner the difference is
0.23 ns. The two clocks part at the root buffer: the launch register sits
under the frame read gate's branch (`clock_gates_2`, a synthesis clock gate
and four balancing delay cells), the capture register under the BIST gate's
branch, whose path has 0.56 ns of wire delay at the fast corner on the net
from `clkbuf_1_1_2_clock_split_7_7254` (an `sg13g2_buf_8`) to its region
buffer. The balancing (flow/clock_balance.tcl) matches the groups' mean
arrivals at the slow corner only, and wire delay shrinks less from the slow to
the fast corner than the delay cells' and buffers' delays, so the groups
drift apart at the fast corner. On the same database, 49 clock nets of the
tree carried more than 0.25 pF at the slow corner, the largest 0.927 pF
(`clknet_1_0_2_clock_split_3_7250`, an `sg13g2_buf_8` with 8 loads). This
is read from the database, not yet acted on in the flow.
