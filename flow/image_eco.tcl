# Picture of a metal-only change from its routed DEF, drawn by the viewer without a display:
# the nets that the change routed
# (NETS_FILE, one name a line) and the spare cells that it used (CHANGE_FILE, the instances of
# its connect lines whose names follow the spare pattern) in yellow over the outlines of the
# cells, so that the new wiring shows across the die.
source [file join [file dirname [info script]] .. scripts layout_common.tcl]
set block [read_layout $::env(DEF_FILE)]

set nets {}
set handle [open $::env(NETS_FILE) r]
while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name ne ""} {
        lappend nets $name
    }
}
close $handle
if {[llength $nets] == 0} {
    error "no net in $::env(NETS_FILE)"
}
set spares {}
set handle [open $::env(CHANGE_FILE) r]
while {[gets $handle line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "connect" && [regexp {^spare_\d\d_\d\d_[a-z0-9]+$} [lindex $words 1]]} {
        if {[lindex $words 1] ni $spares} {
            lappend spares [lindex $words 1]
        }
    }
}
close $handle
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name of $::env(NETS_FILE) is not in $::env(DEF_FILE)"
    }
}
foreach name $spares {
    if {[$block findInst $name] eq "NULL"} {
        error "spare $name of $::env(CHANGE_FILE) is not in $::env(DEF_FILE)"
    }
}
puts "picture: [llength $nets] nets, [llength $spares] spares"

# The cells of the base in the viewer's plain outline, the SRAMs among them; the changed nets
# and the used spares in yellow (highlight group 1)
set view {
    plain_view
    foreach name $nets {
        select -type Net -name $name -highlight 1
    }
    foreach name $spares {
        select -type Inst -name $name -highlight 1
    }
    save_image -width 800 $::env(IMAGE_FILE)
}
gui::show $view false
