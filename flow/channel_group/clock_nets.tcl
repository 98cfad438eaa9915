# Clock nets of the built trees
# A leaf net reaches the clock pin of a register or a macro. Every other
# clock net is trunk: the root, the nets between tree buffers and those into
# and out of the clock gates.

proc is_clock_sink {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        return 0
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
            return 1
        }
    }
    return 0
}

proc clock_nets {kind} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {($kind eq "leaf") == [is_leaf_net $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# Buffers that drive leaf nets below the given net, reached through buffers
# alone, so that the walk stops at clock gates
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs 0
        set output NULL
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                incr inputs
            }
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set output [$pin getNet]
            }
        }
        if {$inputs != 1 || $output eq "NULL"} {
            continue
        }
        if {[is_leaf_net $output]} {
            lappend found $inst
        } else {
            lappend found {*}[leaf_buffers $output]
        }
    }
    return $found
}
