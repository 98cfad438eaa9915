# Power grid of the top
# Rails, M5 and M6 straps wherever the top has rows, M7 straps and an M8/M9
# mesh over the whole die, and vias from M7 onto the partitions' M6 pins.
# Sourced by floorplan.tcl, which sets partition_halo and vertical_channels.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh of 1.6 um straps, VDD and VSS a half pitch apart on each layer
set mesh_width 1.6
set mesh_pitch 8.0
set mesh_offset 1.2

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset

# The via arrays need wider cut pitches than pdngen picks. 0.078 um keeps
# V6 cuts 45 nm apart, and 0.114 um keeps the V7 and V8 arrays legal.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, whose supply pins are on M6
define_pdn_grid -name partitions -macro -cells {channel_group} -voltage_domains CORE \
    -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The vertical channels have no rows, and straps on M5 and M6 there would
# only crowd the partitions' side pins. Obstructions keep them out while the
# grid is built.
set strap_stops {}
foreach channel $vertical_channels {
    foreach layer {M5 M6} {
        lappend strap_stops [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$channel]
    }
}
pdngen
foreach stop $strap_stops {
    odb::dbObstruction_destroy $stop
}
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
