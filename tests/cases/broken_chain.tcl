# A copy of the PMU netlist with one flop taken out of scan chain 3: the
# next flop's SI is joined to the net before it, so the chain is one stage
# short and its pattern comes out a cycle early and inverted.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set flops {}
set current ""
set file [open $::env(CHECK_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$current eq "3" && [string trim $line] ne ""} { lappend flops [string trim $line] }
}
close $file

set skipped [$block findInst [lindex $flops 10]]
set next [$block findInst [lindex $flops 11]]
set input [$next findITerm SI]
$input disconnect
$input connect [[$skipped findITerm SI] getNet]
puts "chain 3: [$skipped getName] bypassed, [llength $flops] flops listed"

write_verilog $::env(BROKEN_NETLIST)
