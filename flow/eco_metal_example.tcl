# two spare inverters ahead of result_phase[0]
# The register's D input has 6.75 ns of setup slack at the slow corner in the sixth pass (release
# 1.0, flow estimate on its SPEF), and the inverters of spare group 19 stand about 54 um from it.
# With group 11, 11 um away, the detailed route changed two untouched neighbour nets and the stage
# stopped. (The fourth pass's example used group 9, then the nearest.) The pair keeps the
# function, so the equivalence checks still hold against the RTL.
eco_net eco_phase_rounded_0_n
eco_net eco_phase_rounded_0

eco_connect spare_19_5 A {u_core.u_output_unit.phase_rounded\[0\]}
eco_connect spare_19_5 Y eco_phase_rounded_0_n
eco_connect spare_19_6 A eco_phase_rounded_0_n
eco_connect spare_19_6 Y eco_phase_rounded_0
eco_connect {u_core.u_output_unit.result_phase\[0\]$_DFF_PN0_} D eco_phase_rounded_0
