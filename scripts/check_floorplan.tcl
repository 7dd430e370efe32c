# Floorplan and scan-plan rules on the placed uqa database
set placed build/flow/3_place.odb
set floorplan build/flow/2_floorplan.odb
if {[info exists ::env(UQA_PLACED)]} { set placed $::env(UQA_PLACED) }
if {[info exists ::env(UQA_FLOORPLAN)]} { set floorplan $::env(UQA_FLOORPLAN) }

set failures 0
proc result {group ok message} {
    global failures
    if {$ok} {
        puts "PASS $group: $message"
    } else {
        puts "FAIL $group: $message"
        incr failures
    }
}
proc um {value} { return [expr {$value / 1000.0}] }

# Utilization at the floorplan stage
# Cells and SRAMs over the core, taps left out as in the sizing rule
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
result utilization [expr {abs($utilization - 0.46) <= 0.02}] \
    [format "%.1f%% of %.0f um2 at the floorplan stage, planned 46%%" [expr {100 * $utilization}] $core_area]

read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1

# SRAMs: rows, orientation, edges and grid
set capture {}
set record {}
set preamble {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    switch -glob [[$inst getMaster] getName]/[$inst getName] {
        sky130_sram_2kbyte_*/*cap* { lappend capture $inst }
        sky130_sram_2kbyte_*/*rec* { lappend record $inst }
        sky130_sram_1kbyte_* { lappend preamble $inst }
    }
}
result macros [expr {[llength $capture] == 4 && [llength $record] == 4 && [llength $preamble] == 1}] \
    "[llength $capture] capture, [llength $record] record and [llength $preamble] preamble SRAMs"

proc box {inst} {
    set b [$inst getBBox]
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}
proc row_order {insts} {
    return [lsort -real -index 0 [lmap inst $insts { list [lindex [box $inst] 0] $inst }]]
}

foreach {group insts orient} [list capture $capture R0 record $record MX preamble $preamble R0] {
    foreach inst $insts {
        set o [$inst getOrient]
        result macros [expr {$o eq $orient}] "[$inst getName] orientation $o, planned $orient"
    }
}

# The capture row stands four global-routing tiles and 5.2 um above the
# core's south edge, so that rows of sites lie under its south-edge pins
set bottoms [lsort -unique [lmap inst $capture { lindex [box $inst] 1 }]]
result macros [expr {[llength $bottoms] == 1 && abs([lindex $bottoms 0] - $cy0 - 32.8) < 0.01}] \
    "capture row 32.8 um above the south edge at [join $bottoms ,] um, core edge at $cy0"
set tops [lsort -unique [lmap inst $record { lindex [box $inst] 3 }]]
# Four global-routing tiles (27.6 um) inside the north and east edges, so
# that rows of sites lie beyond the row's outer pins
result macros [expr {[llength $tops] == 1 && abs($cy1 - [lindex $tops 0] - 27.6) < 0.01}] \
    "record row 27.6 um below the north edge at [join $tops ,] um, core edge at $cy1"
set east [lindex [box [lindex [row_order $record] end 1]] 2]
result macros [expr {abs($cx1 - $east - 27.6) < 0.01}] "record row 27.6 um inside the east edge at $east um, core edge at $cx1"

foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set offset [expr {fmod($y1 - $cy0, 6.9)}]
    result macros [expr {abs($offset - 0.8) <= 0.2}] \
        [format "%s top edge %.2f um above a multiple of 6.9 um" [$inst getName] $offset]
    result macros [expr {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1}] "[$inst getName] inside the core"
    lassign [$inst getLocation] lx ly
    result macros [expr {$lx % 5 == 0 && $ly % 5 == 0}] "[$inst getName] on the 5 nm manufacturing grid"
    result macros [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getName] placement status [$inst getPlacementStatus]"
}

# Keep-outs: 60 um between SRAMs, and soft blockages around each one
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        lassign [box $a] ax0 ay0 ax1 ay1
        lassign [box $b] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < 60.0} { result keep-out 0 [format "%s and %s %.1f um apart" [$a getName] [$b getName] $gap] }
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
proc covered {x y} {
    global soft dbu
    foreach b $soft {
        if {$x * $dbu >= [$b xMin] && $x * $dbu <= [$b xMax] && $y * $dbu >= [$b yMin] && $y * $dbu <= [$b yMax]} { return 1 }
    }
    return 0
}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set open 0
    set samples 0
    foreach d {10 30 50} {
        for {set x [expr {$x0 - $d}]} {$x <= $x1 + $d} {set x [expr {$x + 20}]} {
            foreach y [list [expr {$y0 - $d}] [expr {$y1 + $d}]] {
                if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} continue
                incr samples
                if {![covered $x $y]} { incr open }
            }
        }
        for {set y [expr {$y0 - $d}]} {$y <= $y1 + $d} {set y [expr {$y + 20}]} {
            foreach x [list [expr {$x0 - $d}] [expr {$x1 + $d}]] {
                if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} continue
                incr samples
                if {![covered $x $y]} { incr open }
            }
        }
    }
    result keep-out [expr {$open == 0}] "[$inst getName] channel ring: $open of $samples points without a soft blockage"
}
# Repair buffers may sit in the channels, logic may not
set in_channels 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[_0-9]} [$master getName]]} continue
    incr logic
    lassign [$inst getLocation] x y
    if {[covered [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]} { incr in_channels }
}
result keep-out [expr {$in_channels <= 0.01 * $logic}] "$in_channels of $logic logic cells inside the channels, at most 1% allowed"
# The strip under the capture row is a soft blockage like the channels, so
# the rule above covers it: since the row stands 32.8 um above the core's
# edge, rows lie under it.


# Pins on their edges by name
set capture_top [lindex [box [lindex $capture 0]] 3]
set record_bottom [lindex [box [lindex $record 0]] 1]
set record_west [lindex [box [lindex [row_order $record] 0 1]] 0]
set band_low [expr {$capture_top + 60}]
set band_high [expr {$record_bottom - 60}]
set band_mid [expr {0.5 * ($band_low + $band_high)}]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] dx0 dy0 dx1 dy1
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bbox [$bterm getBBox]
    set x [expr {0.5 * [um [expr {[$bbox xMin] + [$bbox xMax]}]]}]
    set y [expr {0.5 * [um [expr {[$bbox yMin] + [$bbox yMax]}]]}]
    incr pins
    switch -glob $name {
        rx_* { set ok [expr {$x - $dx0 < 1 && $y >= $band_low - 10 && $y <= $band_mid + 10}] }
        alloc_* { set ok [expr {$x - $dx0 < 1 && $y >= $band_mid - 10 && $y <= $band_high + 10}] }
        reg_* { set ok [expr {$dy1 - $y < 1 && $x <= $record_west}] }
        clk - rst_n { set ok [expr {$x - $dx0 < 1 && abs($y - $band_mid) <= 50}] }
        test_mode - scan_* { set ok [expr {$dx1 - $x < 1 && abs($y - $band_mid) <= 200}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend misplaced [format "%s (%.1f, %.1f)" $name $x $y] }
}
result pins [expr {[llength $misplaced] == 0}] \
    "[expr {$pins - [llength $misplaced]}] of $pins pins on their planned edge [join [lrange $misplaced 0 9] {, }]"

# Scan chains traced from scan_in to scan_out
proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}
proc clock_of {net} {
    global clock_memo
    if {[info exists clock_memo($net)]} { return $clock_memo($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    set pin [driver $net]
    if {$source eq "" && $pin ne ""} {
        foreach input {CLK A A_N} {
            set next [[$pin getInst] findITerm $input]
            if {$next ne "NULL" && [$next getNet] ne "NULL"} { set source [clock_of [$next getNet]]; break }
        }
    }
    set clock_memo($net) $source
    return $source
}
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {__(s?e?df|dl[xr]|s?dlclkp)} [$master getName]]}]
}
proc domain {inst} { return [clock_of [[$inst findITerm CLK] getNet]] }
proc through_buffers {net} {
    set pin [driver $net]
    while {$pin ne "" && [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[[$pin getInst] getMaster] getName]]} {
        set net [[[$pin getInst] findITerm A] getNet]
        set pin [driver $net]
    }
    return $net
}
# A first stage samples a register of another clock within its data cone, or
# a constant while an input port drives its reset.
proc first_stage {inst} {
    set mine [domain $inst]
    set todo [list [[$inst findITerm D] getNet]]
    set seen {}
    set registers 0
    while {[llength $todo] && [llength $seen] < 2000} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} { incr registers; continue }
        set pin [driver $net]
        if {$pin eq ""} continue
        set source [$pin getInst]
        if {[sequential $source]} {
            incr registers
            if {[$source findITerm CLK] ne "NULL" && [domain $source] ne $mine} { return 1 }
            continue
        }
        foreach input [$source getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
        }
    }
    if {$registers == 0} {
        foreach reset {RESET_B SET_B} {
            set pin [$inst findITerm $reset]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [llength [[through_buffers [$pin getNet]] getBTerms]]} { return 1 }
        }
    }
    return 0
}

# A synchronizer's first stage, as the crossing rules name it: it samples
# another clock's register straight (through buffers only) and feeds only the
# next stage's D, besides the scan path; or its D is constant (a reset
# synchronizer).
proc functional_loads {net} {
    set loads {}
    set todo [list $net]
    for {set i 0} {$i < [llength $todo] && $i < 200} {incr i} {
        if {[llength [[lindex $todo $i] getBTerms]]} { lappend loads port }
        foreach pin [[lindex $todo $i] getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set name [[$pin getMTerm] getName]
            if {$name eq "SCD" || ($name eq "D" && [string match *dlxtn* $master])} continue
            if {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[_0-9]} $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            } else {
                lappend loads $pin
            }
        }
    }
    return $loads
}
proc sync_first_stage {inst} {
    if {![first_stage $inst]} { return 0 }
    set pin [driver [through_buffers [[$inst findITerm D] getNet]]]
    if {$pin eq "" || [string match *__conb_* [[[$pin getInst] getMaster] getName]]} { return 1 }
    if {![sequential [$pin getInst]]} { return 0 }
    foreach load [functional_loads [[$inst findITerm Q] getNet]] {
        if {$load eq "port" || [[$load getMTerm] getName] ne "D" || ![sequential [$load getInst]]} { return 0 }
    }
    return 1
}

# The next chain element on a net, through any repair buffers
proc successor {net} {
    set todo [list $net]
    for {set i 0} {$i < [llength $todo] && $i < 50} {incr i} {
        foreach pin [[lindex $todo $i] getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set name [[$pin getMTerm] getName]
            if {$name eq "SCD" || ($name eq "D" && [string match *dlxtn* $master])} { return $inst }
            if {$name eq "A" && [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[_0-9]} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend todo $output }
            }
        }
    }
    return ""
}

set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_registers }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
        result chains 0 "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set last_domain ""
    set problems {}
    set guard 0
    set ends [list [$out getNet] [through_buffers [$out getNet]]]
    while {$net ni $ends && [incr guard] < 100000} {
        set next [successor $net]
        if {$next eq ""} { lappend problems "ends at net [$net getName]"; break }
        if {[string match *dlxtn* [[$next getMaster] getName]]} {
            # The register before a change of domain drives the lock-up
            # latch, which the crossing rules read as another clock's stage.
            if {$last ne "" && [sync_first_stage $last]} {
                lappend problems "synchronizer first stage [$last getName] drives lock-up latch [$next getName]"
            }
            set latch $next
            set net [[$next findITerm Q] getNet]
            continue
        }
        set this_domain [domain $next]
        if {$last_domain ne "" && $this_domain ne $last_domain && ![info exists latch]} {
            lappend problems "no lock-up latch between $last_domain and $this_domain"
        }
        unset -nocomplain latch
        set last_domain $this_domain
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$last ne "" && [first_stage $last]} { lappend problems "ends on first synchronizer stage [$last getName]" }
    lappend lengths $length
    incr chained $length
    result chains [expr {[llength $problems] == 0}] "chain $chain: $length registers [join $problems {; }]"
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result chains [expr {[llength $lengths] == 8 && $spread <= 1}] "[llength $lengths] chains, lengths $lengths"
}
result chains [expr {$chained == $scan_registers}] "$chained of $scan_registers scan registers on a chain"

# Root clock gates: the enable flop beside the gate
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {![string match */u_gate [$inst getName]]} continue
    set enable [[$inst findITerm GATE] getNet]
    set pin [driver $enable]
    if {$pin eq "" || ![sequential [$pin getInst]]} {
        result gates 0 "[$inst getName] enable not driven straight by a flop"
        continue
    }
    lassign [$inst getLocation] gx gy
    lassign [[$pin getInst] getLocation] fx fy
    set distance [expr {(abs($gx - $fx) + abs($gy - $fy)) / double($dbu)}]
    result gates [expr {$distance <= 20.0}] [format "%s enable flop %.1f um away, at most 20 allowed" [$inst getName] $distance]
}

# Routing layers: signals on met1 to met4, the grid on met1, met4 and met5
set tech [[ord::get_db] getTech]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set names [lmap level [list $min_layer $max_layer] {
    expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}
}]
result layers [expr {$names eq {met1 met4}}] "signal routing layers [join $names -]"
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            # Fill patches inside via stacks are not straps
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} { lappend grid_layers [[$shape getTechLayer] getName] }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
result layers [expr {$grid_layers eq {met1 met4 met5}}] "power grid on [join $grid_layers {, }]"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
