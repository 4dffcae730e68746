# Top settings that only the slew repair after the ECO reads
# (flow/common/eco_fix.tcl sources this file after level.tcl), so that a
# change here reruns that stage and not the routes before it.
#
# On the top of commit 5944e4e (flow of commit 791a82c) this stage swapped
# 749 drivers to stronger twins, added 49 buffers and routed 1,988 nets
# again with the rest of the routing in place. Its detailed route stopped
# in iteration 1 with DRT-1231 on u_slice3/rd_data[246] SE, a pin of a
# scan enable net (25 pins) that the stage had not touched, with 17 swapped
# cells within 6 um of the flop; the attempt had run about 45 minutes. The
# swaps change the neighbours from which the router computes a pin's access
# points, so old wires meet pins that have no access point where they end,
# as on the route after the ECO (flow/pmu_cluster/eco_route.tcl). The top
# therefore routes every net again here too.
set eco_fix_route_all 1
