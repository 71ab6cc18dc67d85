# LEF abstract of gharial_cce read back and compared with the final DEF, in two sessions.
# Environment: PLATFORM_DIR, SHAPES_FILE, and DEF_FILE (first session: write the DEF's
# pins and the extent of its shapes on each layer) or LEF_FILE (second session: read the
# technology LEF and the block's LEF alone, place the block in a test die, compare).

source [file join [file dirname [file normalize [info script]]] layout_common.tcl]
set platform $::env(PLATFORM_DIR)
set shapes_file $::env(SHAPES_FILE)
set design gharial_cce

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc merge {extent x0 y0 x1 y1} {
    if {$extent eq ""} {
        return [list $x0 $y0 $x1 $y1]
    }
    lassign $extent a0 b0 a1 b1
    return [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}

# Layers that an abstract must block: every layer but the cuts, which lie between two
# blocked metal layers
proc blocking {layer} {
    return [expr {[$layer getType] ne "CUT"}]
}

proc via_layers {via} {
    return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc add_extent {layer x0 y0 x1 y1} {
    global extent
    if {![blocking $layer]} {
        return
    }
    set name [$layer getName]
    if {![info exists extent($name)]} {
        set extent($name) ""
    }
    set extent($name) [merge $extent($name) $x0 $y0 $x1 $y1]
}

# Layers of a master: its pin shapes and obstructions
proc master_layers {master} {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} {
                    continue
                }
                lappend layers [$box getTechLayer]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {![$box isVia]} {
            lappend layers [$box getTechLayer]
        }
    }
    return [lsort -unique $layers]
}

# First session: the final DEF
proc write_def_shapes {} {
    global platform shapes_file extent
    set block [read_layout $::env(DEF_FILE)]
    array set extent {}

    set out [open $shapes_file w]
    puts $out "dbu [$block getDbUnitsPerMicron]"
    puts $out "die [box_text [$block getDieArea]]"

    # Pins
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [$layer getName] [box_text $box]"
                add_extent $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # Instances, by the layers of their masters
    array set layers_of {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![info exists layers_of($name)]} {
            set layers_of($name) [master_layers $master]
        }
        set box [$inst getBBox]
        foreach layer $layers_of($name) {
            add_extent $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    # Supply wiring
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [via_layers $via]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers {
                    add_extent $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }

    # Signal wiring
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [via_layers $via]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach layer $layers {
                    add_extent $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }

    foreach name [lsort [array names extent]] {
        puts $out "shapes $name $extent($name)"
    }
    close $out
    puts "def_pins [llength [$block getBTerms]]"
    puts "def_layers_with_shapes [array size extent]"
}

# Second session: the LEF abstract alone, placed in a test die
proc check_lef {} {
    global platform shapes_file design
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    read_lef $::env(LEF_FILE)
    set db [ord::get_db]
    set failures {}

    # The DEF's figures
    set die {}
    array set def_pins {}
    array set def_shape {}
    set in [open $shapes_file r]
    while {[gets $in line] >= 0} {
        set fields [split $line]
        switch [lindex $fields 0] {
            dbu { set def_dbu [lindex $fields 1] }
            die { set die [lrange $fields 1 4] }
            pin {
                lassign [lrange $fields 1 3] name io use
                set def_pins($name) [list $io $use]
                lappend def_pins($name,shapes) [lrange $fields 4 end]
            }
            shapes { set def_shape([lindex $fields 1]) [lrange $fields 2 5] }
        }
    }
    close $in
    if {$die eq ""} {
        error "$shapes_file holds no die area"
    }
    lassign $die die_x0 die_y0 die_x1 die_y1

    # The block as a macro in an empty die, away from the origin
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "$::env(LEF_FILE) has no macro $design"
    }
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip lef_test]
    set dbu [$block getDbUnitsPerMicron]
    if {$dbu != $def_dbu} {
        lappend failures "database units: LEF $dbu, DEF $def_dbu"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set offset_x [expr {10 * $dbu}]
    set offset_y [expr {20 * $dbu}]
    $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $offset_x}] [expr {$height + 2 * $offset_y}]]
    set inst [odb::dbInst_create $block $master u_block]
    $inst setOrient R0
    $inst setLocation $offset_x $offset_y
    $inst setPlacementStatus FIRM
    puts "lef_class [$master getType]"
    puts "lef_size_um [expr {double($width) / $dbu}]x[expr {double($height) / $dbu}]"
    puts "def_die_um [expr {double($die_x1 - $die_x0) / $dbu}]x[expr {double($die_y1 - $die_y0) / $dbu}]"
    if {![$master isBlock]} {
        lappend failures "macro class [$master getType], not BLOCK"
    }
    if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
        lappend failures "size [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, die [expr {double($die_x1 - $die_x0) / $dbu}] x [expr {double($die_y1 - $die_y0) / $dbu}] um"
    }
    set placed [$inst getBBox]
    if {[box_text $placed] ne "$offset_x $offset_y [expr {$offset_x + $width}] [expr {$offset_y + $height}]"} {
        lappend failures "placed at [box_text $placed], expected its size at ($offset_x, $offset_y)"
    }

    # Pins: direction, use, and each shape on its layer, as the placed instance gives them
    set shift_x [expr {$offset_x - $die_x0}]
    set shift_y [expr {$offset_y - $die_y0}]
    set lef_names {}
    set pin_faults 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set name [$mterm getName]
        lappend lef_names $name
        if {![info exists def_pins($name)]} {
            lappend failures "pin $name: in the LEF, not in the DEF"
            incr pin_faults
            continue
        }
        if {[list [$mterm getIoType] [$mterm getSigType]] ne $def_pins($name)} {
            lappend failures "pin $name: [$mterm getIoType] [$mterm getSigType] in the LEF, $def_pins($name) in the DEF"
            incr pin_faults
        }
        set lef_shapes {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            lappend lef_shapes [list [$layer getName] [expr {[$rect xMin] - $shift_x}] [expr {[$rect yMin] - $shift_y}] \
                [expr {[$rect xMax] - $shift_x}] [expr {[$rect yMax] - $shift_y}]]
        }
        set lef_shapes [lsort $lef_shapes]
        set def_shapes [lsort $def_pins($name,shapes)]
        if {$lef_shapes ne $def_shapes} {
            lappend failures "pin $name: LEF shapes [lrange $lef_shapes 0 1], DEF shapes [lrange $def_shapes 0 1]"
            incr pin_faults
        }
    }
    set def_names [lmap key [array names def_pins] { if {[string match *,shapes $key]} continue; set key }]
    foreach name [lsort $def_names] {
        if {$name ni $lef_names} {
            lappend failures "pin $name: in the DEF, not in the LEF"
            incr pin_faults
        }
    }
    puts "lef_pins [llength $lef_names]"
    puts "def_pins [llength $def_names]"
    puts "pins_differing $pin_faults"

    # Obstructions: each layer that the layout uses is blocked over the extent of its shapes,
    # and nothing else is blocked
    array set obstruction {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$box isVia] || ![blocking $layer]} {
            continue
        }
        set name [$layer getName]
        if {![info exists obstruction($name)]} {
            set obstruction($name) ""
        }
        set obstruction($name) [merge $obstruction($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set obstruction_faults 0
    foreach name [lsort [array names obstruction]] {
        lassign $obstruction($name) x0 y0 x1 y1
        set text [format "%s %.3f x %.3f um" $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        if {![info exists def_shape($name)]} {
            lappend failures "obstruction on $name, where the DEF has no shape"
            incr obstruction_faults
            puts "obstruction $text, no DEF shape"
            continue
        }
        lassign $def_shape($name) a0 b0 a1 b1
        set a0 [expr {$a0 - $die_x0}]
        set b0 [expr {$b0 - $die_y0}]
        set a1 [expr {$a1 - $die_x0}]
        set b1 [expr {$b1 - $die_y0}]
        puts [format "obstruction %s, DEF shapes over %.3f x %.3f um" $text [expr {double($a1 - $a0) / $dbu}] [expr {double($b1 - $b0) / $dbu}]]
        if {$x0 > $a0 || $y0 > $b0 || $x1 < $a1 || $y1 < $b1} {
            lappend failures "obstruction on $name ($x0 $y0 $x1 $y1) leaves DEF shapes uncovered ($a0 $b0 $a1 $b1)"
            incr obstruction_faults
        }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            lappend failures "obstruction on $name ($x0 $y0 $x1 $y1) reaches outside the outline"
            incr obstruction_faults
        }
    }
    foreach name [lsort [array names def_shape]] {
        if {![info exists obstruction($name)]} {
            lappend failures "DEF shapes on $name, which the LEF does not block"
            incr obstruction_faults
        }
    }
    puts "obstruction_layers [array size obstruction]"
    puts "def_layers_with_shapes [array size def_shape]"
    puts "obstructions_differing $obstruction_faults"

    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    if {[llength $failures] > 10} {
        puts "  ... [expr {[llength $failures] - 10}] more"
    }
    if {[llength $failures]} {
        puts "FAIL LEF read-back: [llength $failures] faults"
        exit 1
    }
    puts "PASS LEF read-back: size, pins and obstructions agree with the final DEF"
}

if {[catch {
    if {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
        write_def_shapes
    } else {
        check_lef
    }
} message]} {
    puts "error: $message"
    puts "FAIL LEF read-back: an input is missing or unreadable"
    exit 1
}
