# Candidate cones for a metal-only change: the gates in front of a register's D input that
# drive nothing else and whose kinds one spare group holds, with the nearest group.
# Environment: DEF_FILE, PLATFORM_DIR, REPORT_FILE; MAX_GATES (default 6).

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set max_gates 6
if {[info exists ::env(MAX_GATES)]} {
    set max_gates $::env(MAX_GATES)
}

# Gates of a spare group, by kind, and how many of each it holds
set kinds {^INVx inv ^NAND2x nand2 ^NOR2x nor2 ^AOI21x aoi21 ^OAI21x oai21 ^XOR2x xor2 ^BUFx buf}
set group_holds {inv 2 nand2 1 nor2 1 aoi21 1 oai21 1 xor2 1 buf 1}

proc kind_of {master} {
    foreach {pattern kind} $::kinds {
        if {[regexp $pattern $master]} {
            return $kind
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Spare groups by their tie-low cell
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d\d_\d\d_tielo$} [$inst getName]]} {
        lappend groups [list [string range [$inst getName] 0 end-6] {*}[$inst getLocation]]
    }
}
if {[llength $groups] == 0} {
    error "the layout has no spare groups"
}

set report [open $::env(REPORT_FILE) w]
set found 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL" || [load_count [$d getNet]] != 1} continue

    # Walk back from D while each net has one load and its driver fits the group
    set frontier [list [$d getNet]]
    set gates {}
    set leaves {}
    set used [dict create]
    set usable 1
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set driver [driver_of $net]
        set kind ""
        if {$driver ne "" && [load_count $net] == 1 && [llength $gates] / 2 < $max_gates} {
            set gate [$driver getInst]
            set kind [kind_of [[$gate getMaster] getName]]
            if {$kind ne "" && [dict exists $used $kind] && [dict get $used $kind] >= [dict get $group_holds $kind]} {
                set kind ""
            }
        }
        if {$kind eq ""} {
            lappend leaves [$net getName]
            continue
        }
        dict incr used $kind
        lappend gates [$gate getName] [[$gate getMaster] getName]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
                set usable 0
            } else {
                lappend frontier $input
            }
        }
    }
    if {!$usable || [llength $gates] / 2 < 3} continue

    lassign [$inst getLocation] x y
    set nearest ""
    foreach group $groups {
        lassign $group name group_x group_y
        set distance [expr {(abs($group_x - $x) + abs($group_y - $y)) / 1000.0}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $name $distance]
        }
    }
    puts $report [format "%-40s %-14s %6.1f um  gates %s  leaves %s" [$inst getName] [lindex $nearest 0] \
        [lindex $nearest 1] $gates $leaves]
    incr found
}
close $report
puts "ECO cones: $found registers with a cone of at least three gates that one spare group can build"
