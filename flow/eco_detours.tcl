# uqa ECO: new guides for rerouted nets that the incremental global route
# sends far round their pins
#
# Sourced by flow/eco.tcl after global_route -end_incremental, with ::changed
# (the rerouted nets, name -> dbNet) and ::out set.
#
# The incremental global route can detour a rerouted net through the tiles
# round its pins: on r28 the second ECO pass gave u_eq/lanes[3].tap_choice[69]
# (five pins inside a box of 158 um half perimeter) 105 guide boxes that sum
# to 1,414 um, against 16 boxes and 262 um after the detailed route, and the
# wire along them took its five pins to 1.059 ns at ss, over the 0.75 ns
# limit. The layer adjustments of the global-route stage change nothing here
# (the same ECO pass with them set gave the same guides).
#
# A rerouted signal net whose guides on met1 to met4 sum to more than
# UQA_ECO_DETOUR_RATIO times (its pin box's half perimeter plus one tile) gets
# new guides on those layers, in the form that the global router writes and
# reads back (a via guide is one tile on the lower layer with the upper one as
# its via layer): a trunk on met3 along the tile row of the pins' median row,
# one met2 spine for each tile column that holds a pin, from its pins to the
# trunk, and vias met1 to met2 at each pin tile and met2 to met3 where a spine
# meets the trunk. The pin tiles are those of the net's li1 guides (the
# router's pin positions), which stay, and of each pin's centre.
#
# A first version (fae316f) gave each tile row and column of the pin box a
# strip on every layer, without vias. The detailed router routed that (trial
# r28d, and r31's first ECO pass), but the global router reads such guides
# back as unconnected pieces, which the next pass's repairs would estimate
# from. (r31's second pass stopped on RSZ-0074 at one such net, but it stopped
# there without this step too; see flow/eco.tcl.)
# Clock nets keep their guides, since they route on met3 and met4 alone, and
# so do nets to an SRAM pin, which is reached from outside the SRAM's edge.

set detour_ratio 5.0
if {[info exists ::env(UQA_ECO_DETOUR_RATIO)]} { set detour_ratio $::env(UQA_ECO_DETOUR_RATIO) }

proc eco_guide_length {net layers} {
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni $layers} continue
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return $length
}

# Tile index of coordinate c on the tile edges (the last edge is the die's)
proc eco_tile_of {edges c} {
    set last [expr {[llength $edges] - 2}]
    set index 0
    for {set i 0} {$i <= $last} {incr i} {
        if {[lindex $edges $i] <= $c} { set index $i } else { break }
    }
    return $index
}

proc eco_tile_box {c0 r0 c1 r1} {
    global detour_gx detour_gy
    return [odb::new_Rect [lindex $detour_gx $c0] [lindex $detour_gy $r0] \
        [lindex $detour_gx [expr {$c1 + 1}]] [lindex $detour_gy [expr {$r1 + 1}]]]
}

# Tree guides for net: returns the number of guides created
proc eco_tree_guides {net} {
    global detour_gx detour_gy detour_layers detour_tech
    set li1 [$detour_tech findLayer li1]
    set met1 [$detour_tech findLayer met1]
    set met2 [$detour_tech findLayer met2]
    set met3 [$detour_tech findLayer met3]
    # Pin tiles: the li1 guides, and each pin's centre
    set tiles [dict create]
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "li1"} continue
        set box [$guide getBox]
        set c [eco_tile_of $detour_gx [expr {([$box xMin] + [$box xMax]) / 2}]]
        set r [eco_tile_of $detour_gy [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set tiles "$c $r" 1
    }
    set created 0
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        set c [eco_tile_of $detour_gx [expr {([$box xMin] + [$box xMax]) / 2}]]
        set r [eco_tile_of $detour_gy [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![dict exists $tiles "$c $r"]} {
            dict set tiles "$c $r" 1
            set guide [odb::dbGuide_create $net $li1 $met1 [eco_tile_box $c $r $c $r] 0]
            $guide setIsConnectedToTerm 1
            incr created
        }
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in $detour_layers} { odb::dbGuide_destroy $guide }
    }
    # Trunk row: the median of the pin tiles' rows
    set rows {}
    set columns [dict create]
    foreach tile [dict keys $tiles] {
        lassign $tile c r
        lappend rows $r
        dict lappend columns $c $r
    }
    set rows [lsort -integer $rows]
    set trunk [lindex $rows [expr {[llength $rows] / 2}]]
    set cols [lsort -integer [dict keys $columns]]
    set cmin [lindex $cols 0]
    set cmax [lindex $cols end]
    if {$cmax > $cmin} {
        odb::dbGuide_create $net $met3 $met3 [eco_tile_box $cmin $trunk $cmax $trunk] 0
        incr created
    }
    dict for {c pin_rows} $columns {
        foreach r $pin_rows {
            odb::dbGuide_create $net $met1 $met2 [eco_tile_box $c $r $c $r] 0
            incr created
        }
        set spine [lsort -integer [concat $pin_rows $trunk]]
        set r0 [lindex $spine 0]
        set r1 [lindex $spine end]
        if {$r1 > $r0} {
            odb::dbGuide_create $net $met2 $met2 [eco_tile_box $c $r0 $c $r1] 0
            incr created
        }
        odb::dbGuide_create $net $met2 $met3 [eco_tile_box $c $trunk $c $trunk] 0
        incr created
    }
    return $created
}

set detour_block [ord::get_db_block]
set detour_tech [ord::get_db_tech]
set detour_grid [$detour_block getGCellGrid]
set detour_gx [$detour_grid getGridX]
set detour_gy [$detour_grid getGridY]
set die [$detour_block getDieArea]
lappend detour_gx [$die xMax]
lappend detour_gy [$die yMax]
set tile [expr {[lindex $detour_gx 1] - [lindex $detour_gx 0]}]
set detour_layers {met1 met2 met3 met4}
set detour_report [open $::out/reports/eco_detours.txt w]
puts $detour_report "# Generated by flow/eco_detours.tcl: rerouted signal nets whose guides on\n# met1 to met4 sum to more than $detour_ratio times (pin box half perimeter + one tile), given tree guides\n# net pins guide_um half_perimeter_um new_guides"
set detoured 0
dict for {name net} $::changed {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || [llength [$net getBTerms]] > 0} continue
    set macro_pin 0
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} { set macro_pin 1 }
    }
    if {$macro_pin} continue
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set length [eco_guide_length $net $detour_layers]
    if {$length <= $detour_ratio * ($hpwl + $tile)} continue
    set created [eco_tree_guides $net]
    puts $detour_report [format "%s %d %.1f %.1f %d" $name $pins [expr {$length / 1000.0}] [expr {$hpwl / 1000.0}] $created]
    incr detoured
}
close $detour_report
puts "eco: $detoured rerouted nets given tree guides over their pins (reports/eco_detours.txt)"
