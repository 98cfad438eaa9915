# Scan chains of the sixteen-channel top, stitched by location
# Chain 8 takes the clk_core flops and chain 9 the clk_reg flops, so that
# no chain crosses between the clocks. Each chain runs in columns 10.8 um
# wide from west to east, upwards in even columns and downwards in odd ones.
# ASAP7's scan flops have only an inverted output, so every stage inverts the
# shifted data. Sourced by global.tcl after a first placement, with the
# constraints loaded.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {int(10.8 * $dbu)}]

# Clock of each flop
# The database escapes the brackets of names that are no bus bits, and the
# timer does not, so both are compared without the escapes.
set chain_of [dict create]
foreach {chain clock} {8 clk_core 9 clk_reg} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set chain_of [string map {\\ {}} [get_full_name $cell]] $chain
    }
}

set flops [dict create 8 {} 9 {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $chain_of $name]} {
        error "scan_stitch: $name is clocked by neither clk_core nor clk_reg"
    }
    lassign [$inst getLocation] x y
    set strip [expr {$x / $column}]
    set rise [expr {$strip % 2 ? -$y : $y}]
    dict lappend flops [dict get $chain_of $name] [list $strip $rise $x $name $inst]
}

# No chain may end on a synchronizer stage that feeds another: the scan
# output would be a second reader of that stage that case analysis does not
# cut, and the crossing check refuses it. The synchronizers of the register
# port stand together, so the last flop that is no such stage moves to the
# end.
set inner_stages {*sync*.stage1* *sync*.stage2*}
proc inner_stage {name} {
    global inner_stages
    foreach pattern $inner_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

dict for {chain members} $flops {
    foreach key {3 2 1 0} {
        set members [lsort -dictionary -index $key $members]
    }
    set last [expr {[llength $members] - 1}]
    while {[inner_stage [lindex $members $last 3]]} {
        incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
        set inst [lindex $entry 4]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $entry 3]_scan]
            $output connect $net
        }
    }

    # The RTL ties the scan output low, through a port buffer or a tie cell.
    # A tie cell's net can feed other constant pins, so the port leaves it
    # for a buffer of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set port_net [odb::dbNet_create $block scan_out_net_$chain]
        $port disconnect
        $port connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $net
            }
        }
    }
    puts "scan_stitch: chain $chain holds [llength $members] flops"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}
global_connect
