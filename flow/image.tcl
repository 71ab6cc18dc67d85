# Layout picture from a DEF, drawn by the viewer without a display
source [file join [file dirname [info script]] .. scripts layout_common.tcl]
read_layout $::env(DEF_FILE)

# Cells and SRAMs by unit (unit_colours of scripts/layout_common.tcl), wires hidden
set view {
    plain_view
    foreach {pattern colour} $::unit_colours {
        select -type Inst -name $pattern -highlight $colour
    }
    save_image -width 800 $::env(IMAGE_FILE)
}
gui::show $view false
