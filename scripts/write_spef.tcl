# Parasitics of the routed layout by corner

source flow/settings.tcl

set spef_dir $::env(CHECK_SPEF_DIR)
file mkdir $spef_dir

# Read the layout from its DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# Stop if the rules hold more than one model, because each corner would
# then need its own
set rules [open $extraction_rules]
set models [regexp -all -line {^DensityModel } [read $rules]]
close $rules
if {$models != 1} {
    error "write_spef: $extraction_rules holds $models models, where one was expected"
}

# Give the cut layers the kit's via resistance. The technology LEF has none
# and the extraction takes it from the cut layers, in ohms, while setRC.tcl
# gives it in kilo-ohms.
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach {line layer value} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
    incr cuts
}
close $rc_file
if {$cuts == 0} {
    error "write_spef: no via resistance found in $platform/setRC.tcl"
}
puts "write_spef: via resistance of $cuts cut layers from setRC.tcl"

# Extract once with the one model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules

# Write the same extraction for every corner
write_spef $spef_dir/hibiscus_prc_ss.spef
puts "write_spef: wrote $spef_dir/hibiscus_prc_ss.spef"
foreach corner {tt ff} {
    file copy -force $spef_dir/hibiscus_prc_ss.spef $spef_dir/hibiscus_prc_$corner.spef
    puts "write_spef: wrote $spef_dir/hibiscus_prc_$corner.spef, equal to the SS file"
}
