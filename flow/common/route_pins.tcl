# The nets of the pins listed in a file, one pin a line, or nothing if the
# file is missing: pins that an earlier attempt of a routing stage found
# without an access point (DRT-1231, see route_attempts.sh).
proc route_pin_nets {path} {
    set names {}
    if {![file exists $path]} {
        return $names
    }
    set block [ord::get_db_block]
    set pins [open $path]
    while {[gets $pins pin] >= 0} {
        set slash [string last / $pin]
        # The router prints the database's name; the other two spellings
        # of the brackets are tried too.
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst NULL
        foreach spelling [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
            if {$inst eq "NULL"} {
                set inst [$block findInst $spelling]
            }
        }
        if {$inst eq "NULL"} {
            error "route pins: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "route pins: pin $pin has no net"
        }
        lappend names [[$iterm getNet] getName]
    }
    close $pins
    return $names
}
