# hibiscus_prc scan flop swap

source flow/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build_dir/pins.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the netlist has no net scan_en"
}

# Replace each flop by its scan twin under the same name, with the scan
# enable on scan_en; the chains are stitched after global placement
set swapped 0
dict for {plain twin} $scan_twins {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "scan: no master $twin"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin_master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $term] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
}

# Stop if any plain flop is left
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        puts "scan: $master [$inst getName] has no scan twin"
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flops are left without a scan twin"
}
puts "scan: $swapped flops swapped to scan flops"

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
