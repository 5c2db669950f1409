# Cell power of a sign-off run, recomputed

source flow/settings.tcl

set run [file normalize $::env(POWER_RUN)]
set table_file $::env(POWER_TABLE)
set pass $::env(POWER_PASS)
if {$pass ni {workload held}} {
    error "power_breakdown: pass $pass is neither workload nor held"
}
fconfigure stdout -buffering line

# Take the file names from the sign-off run's power script
set power_script $run/power/power.tcl
if {![file exists $power_script]} {
    error "power_breakdown: no $power_script"
}
namespace eval ::so {}
set script [open $power_script]
foreach line [split [read $script] \n] {
    if {[regexp {^set ::so::(here|libs|odb|spef|annotate) } $line]} {
        eval $line
    }
}
close $script
foreach name {here libs odb spef annotate} {
    if {![info exists ::so::$name]} {
        error "power_breakdown: $power_script sets no ::so::$name"
    }
}

# Take the run's own files from the folder given, which may be a copy
set origin [file dirname $::so::here]
proc run_file {path} {
    if {[string first "$::origin/" $path] == 0} {
        return $::run/[string range $path [string length $::origin/] end]
    }
    return $path
}
set libs [lmap lib $::so::libs { run_file $lib }]
set database [run_file $::so::odb]
set spef [run_file $::so::spef]
set activity [run_file $::so::annotate]
set ports_sdc $run/power/ports.sdc
foreach path [list {*}$libs $spef $activity $ports_sdc] {
    if {![file exists $path]} {
        error "power_breakdown: no $path"
    }
}

foreach lib $libs {
    read_liberty $lib
}

# Read the database, or the DEF beside it where the database can't be read
if {[catch {read_db $database} message]} {
    puts "power_breakdown: $database not read ($message), reading the DEF"
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    set database [file rootname $database].def
    read_def $database
}
puts "power_breakdown: layout $database"

# Read the parasitics, whose divider must be the layout's
set spef_file [open $spef]
set divider ""
while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $spef_file
if {$divider ne "/"} {
    error "power_breakdown: $spef has divider '$divider', where / was expected"
}
read_spef $spef
puts "power_breakdown: parasitics $spef"

# Set the activity in the timer's units. The annotation calls the timer's
# internal setters, which are missing from some builds, so each missing one
# is made from set_power_activity, whose density counts per user time unit.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set per_unit [sta::time_ui_sta 1.0]
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins [list $pin] -density [expr {$density * $::per_unit}] -duty $duty
    }
    puts "power_breakdown: pin activity set through set_power_activity"
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports [list $port] -density [expr {$density * $::per_unit}] -duty $duty
    }
}
source $ports_sdc
source $activity
puts "power_breakdown: activity $activity"

# Find the corner command of this timer
if {[info commands ::sta::cmd_scene] ne ""} {
    set scene [sta::cmd_scene]
} else {
    set scene [sta::cmd_corner]
}

# List the flops and their clock pins, leaving out the SRAMs
set flops {}
foreach inst [all_registers -cells -edge_triggered] {
    if {[get_property $inst ref_name] in $macro_masters} {
        continue
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        error "power_breakdown: [get_full_name $inst] has [llength $clock_pin] clock pins"
    }
    lappend flops [list $inst [get_property $clock_pin lib_pin_name]]
}
puts "power_breakdown: [llength $flops] flops"

# Hold every data, scan and output pin of the flops at its workload level.
# This comes ahead of the first power figure, because each change of
# activity after it costs seconds.
if {$pass eq "held"} {
    set held 0
    foreach flop $flops {
        foreach pin [get_pins -of_objects [lindex $flop 0]] {
            if {[get_property $pin is_register_clock]} {
                continue
            }
            set name [string map {\\ {} / .} [get_full_name $pin]]
            if {![info exists ::so::activity($name)]} {
                error "power_breakdown: no workload activity of $name"
            }
            sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
            incr held
        }
    }
    puts "power_breakdown: $held flop pins held"
}

set table [open $table_file w]
puts $table "pass\tinstance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
proc write_power {inst} {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $::scene]
    if {[llength $power] != 4} {
        error "power_breakdown: no power for $name ($power)"
    }
    puts $::table [join [list $::pass $name [get_property $inst ref_name] {*}$power] \t]
}

# Compute every cell with the workload activity, or the flops with their
# data held
if {$pass eq "workload"} {
    foreach flop $flops {
        puts $table [join [list clock [string map {\\ {}} [get_full_name [lindex $flop 0]]] [lindex $flop 1]] \t]
    }
    set count 0
    foreach inst [sta::network_leaf_instances] {
        write_power $inst
        incr count
    }
    puts "power_breakdown: $count instances with the workload activity"
} else {
    foreach flop $flops {
        write_power [lindex $flop 0]
    }
    puts "power_breakdown: [llength $flops] flops with their data held"
}
close $table
puts "power_breakdown: done"
