# Scan chains stitched by location
# The flops are taken in columns 10.8 um wide from west to east, upwards in
# even columns and downwards in odd ones, and the run is cut into two chains
# of equal length. ASAP7's scan flops have only an inverted output, so every
# stage inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {int(10.8 * $dbu)}]
set chains 2

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set strip [expr {$x / $column}]
    set rise [expr {$strip % 2 ? -$y : $y}]
    lappend flops [list $strip $rise $x [$inst getName] $inst]
}
foreach key {3 2 1 0} {
    set flops [lsort -dictionary -index $key $flops]
}

# No chain may end on the first stage of a synchronizer: the scan output
# would be a second reader of that stage that case analysis does not cut, and
# the crossing check refuses it. Such a flop trades places with its neighbour.
set first_stage {*sync*.stage1*}

set length [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[string match $first_stage [lindex $members end 3]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
        set inst [lindex $entry 4]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low, through a port buffer or a tie cell.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        $driver disconnect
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
