# uqa ECO: detailed route of the repaired database, then antenna repair
source flow/setup_corners.tcl
set start $::env(UQA_ECO_START)
set round $::env(UQA_ECO_ROUND)
load_stage $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets that an earlier session of this start found at a pin without access
# point are routed again from their guides
set reroute $out/eco_reroute_[file rootname $start].txt
if {[file exists $reroute]} {
    set count 0
    foreach name [read_list $reroute] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "eco_route: $count nets of $reroute lose their wires"
}

set tag [file rootname $start]
set report $out/reports/eco_violations_$tag.rpt
set log $out/logs/eco_detailed_route_$tag.log
if {[catch {tee -file $log [list detailed_route -output_drc $report \
        -or_seed 42 -droute_end_iter $::env(UQA_DRT_END_ITER) -verbose 1]} message]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {Pin (\S+) does not have access point} $text -> name]} {
        error "eco_route: detailed_route stopped: $message"
    }
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} { set pin [$block findITerm [string map {\\ {}} $name]] }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "eco_route: $message, and no net found for $name" }

    # The pin's net and the nets of every cell within 2 um of its cell
    set box [[$pin getInst] getBBox]
    set margin [expr {2 * $dbu}]
    set names [list [[$pin getNet] getName]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin} continue
        if {[$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
        foreach other_pin [$inst getITerms] {
            set net [$other_pin getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} { lappend names [$net getName] }
        }
    }
    set handle [open $reroute a]
    foreach net_name [lsort -unique $names] { puts $handle $net_name }
    close $handle
    puts "eco_route: $name has no access point, [llength [lsort -unique $names]] nets around it go to $reroute"
    exit 3
}

set violations 0
if {[file exists $report]} {
    set handle [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco_route: $tag routed with $violations violations"
if {$violations > 0} { error "eco_route: $violations router violations remain, see $report" }

# Rerouted long nets can break the antenna rules again. r15's first ECO run
# went from 183 nets to 24, 8 and 2 in three rounds, so five are allowed.
set antennas [check_antennas -report_file $out/reports/eco_antennas_$round.txt]
puts "eco_route: $antennas antenna nets after round $round"
if {$antennas == 0 || $round >= 5} {
    write_db $out/5_3_eco.odb
    exit 0
}
repair_antennas -iterations 1 -ratio_margin 30
write_db $out/5_3_eco_antennas_[expr {$round + 1}].odb
exit 4
