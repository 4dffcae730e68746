# Top settings that only the route after the ECO reads (flow/common/eco_route.tcl
# sources this file after level.tcl), so that a change here reruns that stage
# and not the global and detailed routes before it.
#
# On the top's second routing (commit f1417b2) this stage's detailed route,
# on the routed database with the changed nets' wires destroyed, stopped in
# its third iteration with DRT-1231 twice: on u_switch read FIFO flop pins
# (g_read[1].g_entry[10].word[122] D, then with that net routed again
# g_read[0].g_entry[10].word[50] SE, on a scan enable net that the stage
# had not touched), each attempt after about 45 minutes; the pin access of
# both runs had found an access point for every pin (stdCellPinNoAp 0). The
# route from the guides with no wire (the detailed route stage) met no such
# stop in 87 minutes. So the top routes every net again here.
set eco_route_all 1
