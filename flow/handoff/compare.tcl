# Port timing of one level at one corner, from its routed layout or its model
# SIDE routed takes LAYOUT (a DEF or a netlist), SPEF, LEF and LIBERTY; SIDE
# model takes MODEL and WRAPPER, a netlist with one instance of the model.

set side $::env(SIDE)
set level $::env(LEVEL)
set corner $::env(CORNER)

# Design and parasitics
if {$side eq "routed"} {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach path [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
        read_lef $path
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64} {
        read_lef $lef_dir/$macro.lef
    }
    foreach path $::env(LEF) {
        read_lef $path
    }
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            if {$vt eq "SLVT" && $group eq "SEQ"} {
                continue
            }
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64} {
        read_liberty $lib_dir/$macro.lib
    }
    foreach path $::env(LIBERTY) {
        read_liberty $path
    }
    if {[string match *.def $::env(LAYOUT)]} {
        read_def $::env(LAYOUT)
    } else {
        read_verilog $::env(LAYOUT)
        link_design $level
    }
    if {$::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    }
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design ${level}_wrapper
}

# Constraints
# Both sides read the derates, since the model's delay arcs carry none.
set SIGNOFF_CORNER $corner
read_sdc $::env(SDC)
source $::env(SCRIPTS)/derate.tcl
source $::env(SCRIPTS)/transition.tcl
# The test pins are free, as when the models were written.
foreach pin [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $pin
}
if {$side eq "routed" && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# The timer leaves out paths through a flop's asynchronous clear unless told
# to, and the reset pins reach the outputs through the synchronizers' clears.
set sta_preset_clear_arcs_enabled 1

# Worst slack of the paths that the arguments select, in ps, or nothing
proc worst {args} {
    set found ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}

# Figures of every port, check and clock, and of each reset pin to each output
set clocks [lmap clock [all_clocks] {get_name $clock}]
set rows {}
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    foreach clock $clocks {
        foreach {check delay} {setup max hold min} {
            set slack [worst -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
            if {$slack ne ""} {
                lappend rows [list $port $check $clock $slack]
            }
        }
    }
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach clock $clocks {
        foreach {check delay} {output_late max output_early min} {
            set slack [worst -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
            if {$slack ne ""} {
                lappend rows [list $port $check $clock $slack]
            }
        }
    }
}
foreach reset [lsort [lmap port [get_ports -quiet rst*] {get_full_name $port}]] {
    foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
        set slack [worst -from [get_ports $reset] -to [get_ports $port] -path_delay max]
        if {$slack ne ""} {
            lappend rows [list $port reset $reset $slack]
        }
    }
}

set table [open $::env(FIGURES) w]
foreach row $rows {
    puts $table [format "%s\t%s\t%s\t%.2f" {*}$row]
}
close $table
puts "compare: $side $level $corner, [llength $rows] figures"
