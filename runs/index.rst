Runs
====

Every run of the flow that decided something is listed here, with the stage
it reached. Setup figures are at the slow corner (1.08 V, 125 C) for the clk
path group, with ideal clocks before the clock tree. Hold is not analysed
before the clock tree. Area is the standard-cell area without the macros and
pads. Each run that changed the design or the flow has its record in this
folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial netlist (two butterfly units), density 0.60
     - placement, global route
     - -0.65
     - not kept
     - not run
     - 626
     - not run
     - not kept
     - First placement
   * - first synthesis, density 0.45
     - placement, global route
     - -0.93
     - not kept
     - not run
     - 132
     - not run
     - not kept
     - First placement
   * - soft blockages between the bands, region guides as moves
     - placement, global route
     - +0.001
     - 0
     - not run
     - 0
     - not run
     - 549,302 after global placement
     - First placement
   * - RTL of commit edc47c7, flow of commit 2571212
     - placement, global route estimate
     - +0.311 (global route estimate -4.0)
     - 0 (clk group)
     - not run
     - 0
     - not run
     - 663,348 after repair
     - placement_excerpt.txt
   * - first synthesis netlist, clock tree with a hand-built root at the south centre
     - clock tree
     - -0.005
     - not kept
     - met in the flow
     - not run
     - not run
     - not kept
     - First route
   * - same, global and detailed route, finish, GDS, full sign-off (build/flow3)
     - GDS and sign-off, SIGNOFF FAIL with 18 checks passed
     - -11.95 (sign-off, slow)
     - -1,289 (flow, extracted)
     - -0.83 slow, -0.44 fast, -1.02 shift
     - 0
     - 0 router; KLayout M5.b 1,082, TV2.a 228, TV2.b 708, density
     - 658,150
     - First route
   * - same with electrical repair at global route (build/flow3/pass2)
     - routed, timing and electrical checks only
     - -2.44 (sign-off, slow)
     - -80.8 (flow, extracted)
     - -0.90 slow
     - 0
     - not run
     - not kept
     - First route
   * - RTL of commit 18f99f8, balanced tree, repair at global route and on the routed database (build/flow)
     - GDS and sign-off, SIGNOFF FAIL with 23 checks passed
     - -6.35 (sign-off, slow)
     - -74.1 (flow, extracted)
     - met in func and bist; -1.85 shift
     - 0
     - 0 router; KLayout 0
     - 814,395
     - Second route
   * - same with hold repair in the shift constraints (build/flow2)
     - GDS; sign-off started, not complete in the session
     - -5.18 (flow, extracted)
     - -74.3 (flow, extracted)
     - 0.000 slow, -0.010 fast (flow, func)
     - 0
     - 0 router
     - 816,074 (flow)
     - Second route
