# HOLD BUFFER NAMES
# The flow inserts cells for hold in two ways: repair_timing names its
# buffers holdN, and the route after the ECO names its delay cells
# hold_hop_N (flow/common/eco_route.tcl). The stage summaries and the flat
# timing check both count by this rule. Registers such as hold_word do not
# match.
proc is_hold_buffer {name} {
    return [regexp {^hold(_hop_)?\d+$} $name]
}
