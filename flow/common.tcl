# Shared loading and saving for the stage scripts

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc open_stage {name} {
    read_libraries
    read_db $::pnr_dir/$name.odb
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
}

# Settings of the place-and-route tool's own, kept with the tool's command line
proc run_hook {name} {
    set variable PNR_HOOK_[string toupper $name]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        puts "Hook $name: $::env($variable)"
        uplevel #0 $::env($variable)
    }
}

proc save_stage {name} {
    write_db $::pnr_dir/$name.odb
    write_def $::pnr_dir/$name.def
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc to_um {value} {
    return [ord::dbu_to_microns $value]
}
