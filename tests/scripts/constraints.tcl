# Derate and slew scripts: every corner's figures, and a clear stop on bad input
# sta -no_init -exit tests/scripts/constraints.tcl, from the project's root

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog tests/cases/constraint_probe.v
link_design probe
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports {q r}]

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

# The slack query brings the timing up to date; the arrival query alone
# does not.
proc arrival {pin} {
    get_property [get_pins $pin] slack_max
    get_property [get_pins $pin] arrival_max_rise
}

proc expect_error {script pattern} {
    if {![catch {uplevel #0 [list source $script]} message]} {
        fail "$script ran on a bad input"
    } elseif {![string match $pattern $message]} {
        fail "$script stopped with '$message'"
    } else {
        puts "PASS $script stops: $message"
    }
}

# Late derates by corner: clock cells, data cells, and the macro with a
# typical view only
set plain [lmap pin {last/CLK last/D read/D} {arrival $pin}]
foreach {corner expected} {
    SS {1.1235 1.1235 1.23585} slow {1.1235 1.1235 1.23585} WC {1.1235 1.1235 1.23585}
    FF {1.092 1.05 1.155} fast {1.092 1.05 1.155} BC {1.092 1.05 1.155}
    TT {1.05 1.05 1.155} typical {1.05 1.05 1.155}
} {
    set SIGNOFF_CORNER $corner
    source constraints/derate.tcl
    set ratios [lmap pin {last/CLK last/D read/D} before $plain {expr {[arrival $pin] / $before}}]
    set off 0
    foreach ratio $ratios want $expected {
        set off [expr {$off || abs($ratio - $want) > 1e-4}]
    }
    if {$off} {
        fail "$corner: late derates $ratios, not $expected"
    } else {
        puts [format "PASS %s: late derates %.4f on the clock, %.4f on data, %.4f on the macro" $corner {*}$ratios]
    }
}

# Bad corners
set SIGNOFF_CORNER XX
expect_error constraints/derate.tcl "*unknown corner 'XX'*"
unset SIGNOFF_CORNER
unset -nocomplain ::env(SIGNOFF_CORNER) ::env(SIGNOFF_ROLE)
expect_error constraints/derate.tcl "*no corner given*"

# Slew limits
source constraints/transition.tcl
puts "PASS constraints/transition.tcl on a clocked design"
set_cmd_units -time ns
expect_error constraints/transition.tcl "*time unit*"
set_cmd_units -time ps
delete_clock [all_clocks]
expect_error constraints/transition.tcl "*no clock is defined*"

if {$failures} {
    error "$failures constraint script tests failed"
}
