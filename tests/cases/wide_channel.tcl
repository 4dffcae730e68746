# A copy of the placed cluster with u_pmu1 moved 5 um east, which widens its
# channel to u_pmu0 beyond the limit.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pmu [$block findInst u_pmu1]
lassign [$pmu getLocation] x y
$pmu setPlacementStatus PLACED
$pmu setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
$pmu setPlacementStatus FIRM
write_db $::env(BROKEN_DB)
