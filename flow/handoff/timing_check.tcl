# Read-back of one level's timing views in the timer, at one corner
# LEVEL, CORNER, NETLIST, MODEL, BLOCKS (the models of the blocks it holds),
# SPEF, SDC and SCRIPTS (the folder of the derate and slew scripts)

set level $::env(LEVEL)
set corner $::env(CORNER)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "timing_check: FAIL $text"
}

# Output of a command, run at the global level
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} error]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "Error: $error\n"
    }
    return $text
}

# A read of a hand-off file fails on any warning.
proc read_clean {what command} {
    set text [captured $command]
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$what: $line"
        }
    }
}

# Kit and macro views of the corner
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

# Models
foreach path $::env(BLOCKS) {
    read_clean "[file tail $path]" [list read_liberty $path]
}
read_clean "[file tail $::env(MODEL)]" [list read_liberty $::env(MODEL)]
set model [get_lib_cells -quiet ${level}_$corner/$level]
if {![llength $model]} {
    fail "[file tail $::env(MODEL)] holds no cell $level in a library ${level}_$corner"
}

# Netlist
# The routed netlist links its taps and fill as black boxes, since they have
# no Liberty view. The logical netlist must link without any.
set logical [string match *.logical.v $::env(NETLIST)]
set text [captured [list read_verilog $::env(NETLIST)]][captured [list link_design $level]]
puts -nonewline $text
if {[regexp -line {^Error.*} $text error]} {
    fail "[file tail $::env(NETLIST)]: $error"
}
set boxes [regexp -all -inline {module (\S+) not found} $text]
foreach {match name} $boxes {
    if {$logical || (![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name])} {
        fail "[file tail $::env(NETLIST)]: no model for $name"
    }
}
set counts [dict create]
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
}
set unmodelled 0
dict for {name count} $counts {
    if {![llength [get_lib_cells -quiet */$name]]} {
        incr unmodelled $count
    }
}
puts "timing_check: [file tail $::env(NETLIST)] [llength [get_cells *]] cells of [dict size $counts] kinds,\
    $unmodelled taps and fill without a model"

# The model's pins are the netlist's ports
set ports [lmap port [get_ports *] {get_full_name $port}]
if {[llength $model]} {
    foreach port $ports {
        if {![llength [get_lib_pins -quiet ${level}_$corner/$level/$port]]} {
            fail "the model has no pin $port"
        }
    }
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        set name [get_full_name $pin]
        if {![llength [get_ports -quiet $name]] && ![llength [get_ports -quiet $name\[*\]]]} {
            fail "the model's pin $name is no port of the netlist"
        }
    }
}

# Parasitics
# A driver whose net has no load has no wire, so it needs none.
read_clean "SPEF" [list read_spef $::env(SPEF)]
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    fail "no count of unannotated drivers"
    set unannotated 0
    set partial 0
}
set loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        # An input port drives the net of its own name.
        set driver [get_pins -quiet $name]
        set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $net] || [llength $loads]} {
            lappend loaded $name
        }
    }
}
puts "timing_check: SPEF leaves $unannotated drivers unannotated ([llength $loaded] with loads) and $partial in part"
if {[llength $loaded] || $partial} {
    fail "drivers with loads lack parasitics: [lrange $loaded 0 4]"
}

# Constraints with the derates and slew limits of the corner
set SIGNOFF_CORNER $corner
read_clean "SDC" [list read_sdc $::env(SDC)]
read_clean "derate script" [list source $::env(SCRIPTS)/derate.tcl]
read_clean "transition script" [list source $::env(SCRIPTS)/transition.tcl]
set setup [captured {check_setup -verbose}]
if {[string trim $setup] ne ""} {
    puts $setup
    fail "check_setup is not clean"
}
set name "$level [file tail $::env(SDC)] $corner"
puts [format "timing_check: %s setup %.1f ps, hold %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

puts "timing_check: $name [expr {[llength $failures] ? "FAIL" : "PASS"}]"
if {[llength $failures]} {
    exit 1
}
