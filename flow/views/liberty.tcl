# One corner a session, because with several corners loaded the fast view takes the slow corner's clock-to-output.
foreach file $::env(LIBERTY_FILES) { read_liberty $file }
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} { error "no Liberty for $master" }
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ANNOTATION
# Drivers without a load, such as the write ports' DOUT pins and the tree's dummy loads, have no wire to annotate.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "no annotation report" }
set block [ord::get_db_block]
set missing 0
foreach name [lrange [split [string trim $annotation] \n] 1 $unannotated] {
    set name [string trim $name]
    set term [$block findITerm $name]
    if {$term eq "NULL"} { set term [$block findBTerm $name] }
    if {$term eq "NULL"} { error "no pin or port $name in the database" }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "no parasitics: $name"
        incr missing
    }
}
utl::report "$unannotated drivers unannotated, $missing of them with loads"
if {$missing} { error "$missing driven nets have no parasitics in $::env(SPEF)" }

# TIMING MODEL
write_timing_model -library_name $::env(LIBRARY) -cell_name mardan_mud $::env(LIBERTY)
