# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES..
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Libraries
# LVT comes first: it sets the units and gives the flops. SLVT adds faster
# logic. RVT is read for the kit cells that the RTL names (the clock gate) and
# for the port drivers of the constraints. The macros come last.
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$vt eq "SLVT" && $group eq "SEQ"} {
            continue
        }
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
set macros {fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# A level that was hardened on its own is a black box here, timed by its
# slow view once the partition's layout has written one: in HARDENED_VIEWS,
# or else in the release folder build/BLOCK/views.
set hardened [expr {[info exists ::env(HARDENED)] ? $::env(HARDENED) : {}}]
foreach block $hardened {
    set view_dir [expr {[info exists ::env(HARDENED_VIEWS)] ? $::env(HARDENED_VIEWS) : "build/$block/views"}]
    set view $view_dir/${block}_slow.lib
    if {[file exists $view]} {
        read_liberty $view
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Cells
# Scan flops come in after the floorplan, and DFFHQx4 has no scan twin. Clock
# gates stay as the RTL places them. Flops with a clear serve the reset
# synchronizers alone. The thinnest cells crowd the pins.
# FAx1 is barred because placement puts a buffer behind each of its weak
# inverted carry outputs: its ripple sums then missed the clock by 178 ps,
# where carry networks of plain gates left 96 ps for 12% more area.
set_dont_use {*_R SDF* ICG* FAx1* DFFHQx4* DFFL* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(THREADS)

# Registers
# Every register of the RTL keeps its own cell and polarity, so that the
# structural checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach block $hardened {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$sources

# Constraints at the slow corner
set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc -read_dir /opt/signoff $sdc

# Layout estimate
# Building for 80% of the period, with no price on leakage, takes about 20% of
# the cells into SLVT at no cost in area.
set_layout_estimate -figures {aim 0.8 leak_price 0.0}

# A clock gate that is always open would else be taken out.
set gates [get_cells -quiet -hierarchical *.u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_reference $out_dir/reference.v
