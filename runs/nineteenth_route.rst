Nineteenth route
================

The nineteenth pass was started as the release run of release 1.1: one
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 0f482fa at
/tmp/release11/main, with an empty build folder
(/var/cache/carillon-release11), at the Makefile's 8 threads, with the
locked limits beside the clone, at 04:26 UTC. Commit 0f482fa runs every
OpenROAD stage through `flow/openroad.sh` (commit 21eb655), and its
`make handoff` writes the abstract LEF and the Liberty models with their
check and splits the clock group of the power table. No
RTL or constraint file changed since the eighteenth pass.

The pass did not end. Its first repair round alone took 69 minutes and its
second 60 (the eighteenth pass's four rounds took about 1 hour 40 minutes
together, beside another pass), and at that rate its sign-off run could
not have ended in the time available. It was stopped at 07:51, in the third
round's repair. It therefore gives no sign-off verdict, no views and no
release. What it showed is recorded below.

Repeatability
-------------

A clean run of commit c8bc80a in a fresh clone at another path, started as
a new user would, gave 32,777 standard cells at synthesis against the
eighteenth pass's 32,817, and its tree stage and global route differed. On
the present machine that commit's synthesis gave the same netlist to the
byte in three clones: the first at /tmp/s1/main, the second at
/tmp/s3/main, a path of the same length, and the third at
/tmp/s2/longer/path/here/main. The difference in synthesis is therefore
likely to lie with the machine or its tool build, not with the path; the
earlier machine was not available to show it. (Correction, found in the
twentieth pass: the two figures are different counts. 32,777 is the
flow's count of standard cells, and 32,817 is sign-off's size figure, which counts 40 cells more (as many as the signal pads; what it counts was not read). Commit 16ed7ea, synthesized on the present
machine, gave 32,777 in the first and 32,817 in `signoff run --only size`,
so synthesis showed no difference; what made the tree stage and global
route differ was not found.) The OpenROAD stages
of the three clones wrote the same databases through placement, and the
tree stage of the third wrote another database (its log first differs at
the legalisation after the macro clock step), while the first two wrote the
same one.

The stages were then run with paths relative to the checkout and with only
the flow's own variables in the environment. The second clone, started from
another shell environment (another `HOME` and `LANG`, and one more
variable), still wrote the same tree-stage database as the first, and the
third still did not. Tcl turns every file name into an absolute path with
links resolved, so the checkout's path reaches the heap whatever the
scripts pass. `flow/openroad.sh` (commit 21eb655) therefore mounts the
checkout and the build folder at fixed paths in a mount namespace of the
run's own, and runs OpenROAD there with a fixed environment and address
randomization off.

.. list-table:: Databases written with flow/openroad.sh, by sha256 or md5 as compared
   :header-rows: 1

   * - Database
     - Clones compared
     - Result
   * - `2_floorplan.odb` to `6_place.odb`
     - first, second, third, this pass
     - the same
   * - `7_cts.odb`
     - first, second, third, this pass
     - the same
   * - `8_groute.odb`, `8_route.odb`
     - first, third, this pass
     - the same
   * - `8_eco_1.odb` (first repair round)
     - first, this pass
     - the same

The first clone's repair round ran from files copied into it before
commit 21eb655, whose flow, constraints and RTL were the same as the
commit's. No clone was run further than the first round, so the later
rounds, the finish stage and the GDS have not been compared.

Flow
----

Synthesis gave 32,777 standard cells (30,380 without buffers and ties).
The tree stage read -0.571 ns after its repair and put in 1,252 hold
buffers. Global routing read -3.903 ns before its balancing, balancing
targets of 6.730 and 7.873 ns, and -0.872 ns (tns -4.96) at the end of the
stage, against -2.964 ns in the eighteenth pass, with no overflow (Metal2
32.0%, Metal3 32.4% of their resources); its hold at slow was -1.154 ns
(tns -140). Detailed routing ended with 0 violations. The repair rounds
read, before their repairs (flow figures, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Setup (ns)
     - Hold (ns)
     - Electrical misses
     - Cells new or changed
     - Time
   * - 1
     - func
     - -1.516
     - -0.774
     - 132
     - 2,814
     - 69 minutes, extraction included
   * - 2
     - shift
     - met
     - -5.117
     - 77
     - 283
     - 60 minutes, extraction included

The second round's hold repair started from -5.117 ns in shift at slow,
against -4.329 ns in the eighteenth pass. The third and fourth rounds, the
finish stage, the GDS and the sign-off run did not run.

The finish stage was run through `flow/openroad.sh` on a copy of the third
clone's routed database taken as its repair output, and wrote the final
database, its netlist, DEF and SPEF and the clock report of every corner.
That database is not a design result, since no repair round ran on it.

Views on a test database
------------------------

The new hand-off steps were run by hand on the routed database of the first
clone (`8_route.odb`, the same to the byte as this pass's, copied as
`final.odb` of a test folder), with
sign-off's timing run on it (`signoff run ... --only timing`, which ended
SIGNOFF FAIL on that unrepaired database, as expected). The abstract LEF
held 44 ports on a die of 2,670 by 2,670 um and matched the database. The
three Liberty models were written in sessions of their own, and their
black-box slacks were compared with sign-off's flat figures: 136 port
checks in three corners agreed within their windows. The `tx` outputs read
0.223 ns (tx_data) and 0.665 ns (tx_strobe) less in the model than flat at
slow, 0.135 and 0.413 ns at typical, 0.085 and 0.273 ns at fast, the
common-path pessimism of the `clk` tree that `tx_clk` shares with the data
registers. Inputs read up to 0.344 ns more in the model at slow, since the
model carries no derate, and outputs agreed within 26 ps. The five
max-delay ports and the hold of `host_valid` at typical and fast (no
endpoint whose worst path starts there) were listed as not compared. The
new steps took under a minute together.

The clock group's split was first run in OpenSTA on the netlist and
typical SPEF of the same database with the default activity. Its parts
added up to the clock group of report_power once the cells without outputs
(decap, fill and diodes) were counted, as OpenSTA counts them, and the pads
left to their own group. `make gate-standby` was then run on the third
clone's finish outputs (above). Its standby window ran through the power
analysis, and the parts of its clock group added up to the group's
3.427 mW within 0.001%. Its workload run was stopped with the pass, so the
split on the workload's activity has no figure yet. A copy of the table
with the tree row halved was rejected by the hand-off script. `make
handoff` and `make handoff-test` as a whole have not run, since no final
database was built.

Not done
--------

* No sign-off run, project check, hand-off view or analysis of this pass
  ran, and `signoff run --release` was not run.
* The metal-only ECO example was not run again on a new database, so the
  ECO document still describes release 1.0.
* The README, the hand-off notes (apart from the views), the analyses, the
  review table and the verification document still give the eighteenth
  pass's figures.
