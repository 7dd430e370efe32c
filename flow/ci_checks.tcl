# Constraint, macro and supply checks on the placed uqa database
source flow/setup.tcl
read_db $out/3_place.odb
source $tech/layer_rc.tcl
set block [ord::get_db_block]
set failures 0
proc result {group ok message} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $group: $message"
    if {!$ok} { incr failures }
}

# Constraints of the mode named on the command line
# OpenSTA warns, and goes on, where a name matches nothing.
set mode $::env(UQA_MODE)
tee -quiet -variable sdc_log [list read_sdc constraints/uqa_$mode.sdc]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_log]
result sdc [expr {$unmatched == 0}] "$mode: $unmatched names that match nothing [string trim $sdc_log]"

estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose}
result sdc [expr {[string trim $setup_log] eq ""}] "$mode: check_setup [string trim $setup_log]"
tee -quiet -variable unconstrained_log {report_checks -unconstrained -path_delay max -format end}
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained} $unconstrained_log]
result sdc [expr {$unconstrained == 0}] "$mode: $unconstrained unconstrained paths in report_checks"

# Macros: legal, inside the core, on the grid, apart
tee -quiet -variable placement_log {check_placement -verbose}
result macros [expr {![regexp {\[ERROR} $placement_log]}] "check_placement [string trim $placement_log]"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getLocation] x y
    result macros [expr {$inside && $x % 5 == 0 && $y % 5 == 0 && [$inst isFixed]}] \
        "[$inst getName] inside the core, on the 5 nm grid and fixed"
}
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            result macros 0 "[$a getName] overlaps [$b getName]"
        }
    }
}

# Supplies: every supply pin on its net, each net a connected grid
set open {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} { lappend open "[$inst getName]/[[$pin getMTerm] getName]" }
    }
}
result supply [expr {[llength $open] == 0}] "[llength $open] unconnected supply pins [lrange $open 0 9]"
foreach net {VDD VSS} {
    set status [catch {tee -quiet -variable grid_log [list check_power_grid -net $net]} connected]
    set ok [expr {$status == 0 && $connected == 1 && ![regexp {(WARNING|ERROR) PSM} $grid_log]}]
    result supply $ok "check_power_grid $net: [string trim $grid_log]"
}

puts "ci_checks $mode: $failures failures"
exit [expr {$failures > 0}]
