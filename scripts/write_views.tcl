# Timing view and abstract of the block

source scripts/read_layout.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set lower [string tolower $corner]

# Write the corner's timing model
write_timing_model -library_name hibiscus_prc_$lower -cell_name hibiscus_prc $view_dir/hibiscus_prc_$lower.lib
puts "write_views: wrote $view_dir/hibiscus_prc_$lower.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hibiscus_prc.lef
    puts "write_views: wrote $view_dir/hibiscus_prc.lef"
}
