# Procedures that the project's layout checks and pictures share (scripts/check_floorplan.tcl,
# scripts/check_lef.tcl, scripts/spare_report.tcl, flow/image.tcl, flow/image_eco.tcl,
# flow/image_floorplan.tcl): the list of faults, figure lines, units and names, the reading of a
# DEF with the kit's LEFs, and the colours of the units in a picture.

set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc figure {name value} {
    puts "$name $value"
}
proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}

# The technology, the three threshold flavours of the cells and the SRAM from the platform in
# PLATFORM_DIR, then the DEF; returns the block
proc read_layout {def_file {sram_master fakeram_256x128}} {
    set lef_dir [file join $::env(PLATFORM_DIR) lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $lef_dir $sram_master.lef]
    read_def $def_file
    return [ord::get_db_block]
}

# Instance name patterns of the units and the viewer's highlight group that colours each in a
# picture: ingress green, lane 0 yellow, lane 1 cyan, egress magenta, control registers orange,
# AXI slave dark red, cube root blue
set unit_colours {u_ingress.* 0 u_lane0.* 1 u_credit0.* 1 u_lane1.* 2 u_credit1.* 2 u_egress.* 3 u_csr.* 4 u_axi.* 6 u_cbrt.* 7}

# The viewer's plain view for a picture: the whole die, with layers, nets, physical cells and
# instance names hidden, so that only the highlights and the outlines of the cells show
proc plain_view {} {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
}
