Twenty-first route
==================

The twenty-first pass is the first layout with the supply pad straps split
into fingers (commit 24e9a90). It is one `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of that commit with an empty build folder
(/var/cache/carillon-release14), at the Makefile's 8 threads, started at
00:31 UTC on 30 December. It was still in its second repair round when this
record was written, so it gives no GDS and no sign-off verdict, and the
layout picture and runs/signoff.csv stay those of the twentieth pass.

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
the kit's bond pad and pad cells and appear with the old and the new straps,
so a sign-off run with the extra rules may report Pad.kR at every bond pad.
They were not traced further. Every window also breaks well, active,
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
pads. The markers outside the macros were not traced to their cells. The rule
files of the main deck, which sign-off ran on the twentieth pass's GDS with 0
markers, name none of these rules (searched by name), so a sign-off run with the extra rules may fail
on them; whether it treats the kit's macros as black boxes for these rules
was not read.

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
The second round (shift) read 0.000 ns of setup and -3.519 ns of hold at slow
before its repairs (twentieth pass -3.285 ns). The functional setup after the
first round is read by the third round, which had not started.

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

Not run or not checked
----------------------

* The pass has no finish stage, GDS, sign-off run, project checks or
  hand-off yet. Timing, IR drop, power, LVS and DRC of the present flow are
  therefore not known, and neither is the effect of the narrower straps on
  IR drop (the west VDD strap is 20.38 um, where it was 27.0 um, because the
  finger rule counts a VDD line that starts 9.1 um below the stretch; that is
  safe but wider than needed).
* Sign-off with the kit's extra rules has never run. Its time on this die and
  its verdict on the markers listed above are not known.
* The slit check reads the drawing, slit and exempt layers by number. It was
  seen to fail on the straps of 1c7837e and on a 31 um box, and to fail
  without a GDS; it was not compared with the kit's deck on any layout beyond
  the four windows and the whole pdn stage above.

Rounds 2 to 4 and sign-off
--------------------------

Rounds 2 to 4 ran on 30 December from round 1's database in the same build
folder, from a fresh clone of fbd4701 (no flow, constraint or RTL file
differs from 24e9a90), with the commands of the 8_eco recipe. Round 2 read
-3.519 ns of hold before its repairs, as in the first attempt. Rounds ended
at 0 routing violations; the final database has 47,225 cells, 60.3% of the
core. `make signoff SIGNOFF_ARGS=--record` then built the finish stage and
the filled GDS and ran sign-off with the kit's extra rules:
SIGNOFF OPEN, 27 passed; open: routing (its `tool:` row); lock N/A, since
that clone had no locked files beside it. DRC passed with the extra rules
(863 rules, 9,113 s). Setup +0.224 ns at slow, hold +0.082 ns (fast),
recovery +0.577 ns, output setup +0.898 ns, IR drop 0.278%/0.270%, power
71.66 mW, clock-pin slew 121.3 ps, shift port skew 0.768 ns. LVS 24/24.
Layout checks and handoff-test (22/22) passed; the analyses were running
when this was written. README figures are not yet moved to this pass.
