# Endpoint groups

# Name a unit and a register group after the endpoint's instance, without
# lane numbers, bit indices and the synthesis suffix
proc group_of {name} {
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\.g_[a-z_]+\.} $name {.} name
    return $name
}

# Name the top-level instance of the group, with the lanes as one unit
proc unit_of {name} {
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    set group [regsub {^g_[a-z_]+\.} [group_of $name] {}]
    if {[string first . $group] < 0} {
        return top
    }
    return [lindex [split $group .] 0]
}
