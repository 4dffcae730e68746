# A deliberately broken copy of the placed PMU for the floorplan check: one
# macro turned to face its neighbour and the clock pin moved off centre.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set macro $inst
        break
    }
}
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {[[$block getDieArea] yMax] - $height}] $width [[$block getDieArea] yMax]

write_db $::env(BROKEN_DB)
