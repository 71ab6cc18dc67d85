# A copy of the placed database with one spare flop renamed out of the spare pattern
read_db $::env(SOURCE_DB)
set inst [[ord::get_db_block] findInst $::env(SPARE)]
if {$inst eq "NULL"} {
    error "no instance $::env(SPARE)"
}
$inst rename $::env(RENAMED)
write_db $::env(RESULTS_DIR)/4_global_place.odb
