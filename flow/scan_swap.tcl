source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn

# Every flop but the synchronizers and the divider's phase register becomes its
# scan twin (SDFH, same QN output), with its scan enable on the scan_en port.
# The scan inputs are joined when the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped, $kept kept out of the chains"

save_stage 3_scan_swap
