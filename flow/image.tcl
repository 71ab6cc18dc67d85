# Layout picture from a DEF, drawn by the viewer without a display
source [file join [file dirname [info script]] .. scripts layout_common.tcl]
read_layout $::env(DEF_FILE)

# Cells and SRAMs by unit (unit_colours of scripts/layout_common.tcl), wires hidden
set view {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach {pattern colour} $::unit_colours {
        select -type Inst -name $pattern -highlight $colour
    }
    save_image -width 800 $::env(IMAGE_FILE)
}
gui::show $view false
