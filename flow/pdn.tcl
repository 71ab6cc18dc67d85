source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 that
# carries the block's supply pins. M6 and M8 both run east-west, so the mesh
# reaches down to the upright M5 straps, and M7 holds only those via stacks.
# The via pitch on the upper stacks keeps the cuts at the deck's spacing.
# M8 stays 0.576 um wide: the stacks from M5 leave M6 pads as tall as M8 is
# wide, and M6 allows 0.64 um (rule M6.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
    -offset [expr {$m8_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
    -offset [expr {$m9_strap_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: wide M5 straps across their M4 supply pins, joined straight up to the M8
# mesh. Each SRAM draws about 8 mA at one place; with thin M5 straps that reached the
# core grid only at the macro's edge it dropped 4.4%.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
