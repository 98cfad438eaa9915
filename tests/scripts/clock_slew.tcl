# The clock transition check passes the final layout and refuses a copy in
# which the most loaded leaf buffer of the tree is cut down to the weakest
# buffer

source scripts/clock_slew.tcl

set block [ord::get_db_block]
set heaviest NULL
set most 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $most} {
        set heaviest $inst
        set most [llength [$net getITerms]]
    }
}
$heaviest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

if {![catch {source scripts/clock_slew.tcl} message]} {
    error "clock_slew.tcl passed [$heaviest getName] as BUFx2 driving [expr {$most - 1}] pins"
}
if {![string match "*pins over 60 ps*" $message]} {
    error "clock_slew.tcl failed for another reason: $message"
}
puts "PASS clock_slew.tcl refuses [$heaviest getName] as BUFx2 driving [expr {$most - 1}] pins"
