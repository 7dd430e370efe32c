# uqa channel layer rule for the global router, sourced by flow/grt.tcl and
# flow/eco.tcl ahead of each global route.
# The channels between the core and the die's north and south edges hold no
# rows, so met1 there is free, and the router's layer assignment laid long
# horizontal runs on it: on r21's final route 113 nets ran over 50 um on met1
# in the north channel and 88 in the south one, up to 773 um. met1 has about
# 0.9 ohm/um at its width against 0.16 on met3, and those runs made the ten
# SRAM address slew misses of r21 (u_rec3 addr0[5]: 770 um of met1 over
# u_rec2, 2.17 kohm, 0.957 ns at ss). met1 gets no capacity in those
# channels, so their horizontal runs go on met3. met3 carried 14 tracks'
# worth on average in the north channel, of about 90.
# The regions start at the core's edge, and a region adjustment takes only
# the global-route cells that lie wholly inside it, so the cells that straddle
# the core's edge keep their met1.
# The strip north of the record row (3b1062e) has rows but, under its soft
# blockage, almost no cells. On r28's global route the record address nets ran
# met1 along it: u_rec3 addr0[7] 773 um in the tiles across the core's north
# edge, addr1[5] 752 um in those across the row's top edge, each with 11 to 30
# antenna diodes. The strip loses its met1 too, from one tile below the row's
# top edge (met1 over the SRAM is blocked anyway). Taking that met1 stopped the
# antenna repair while the row was flush with the edge (r24, r25g, r26a: the
# diodes of the top edge's pins fell in the channel, beyond the legalizer's
# reach); the strip's rows now take them.
# The strip under the capture row likewise: on r28 u_cap0's address nets ran
# 725 to 791 um of met1 in the tiles across the core's south edge, under the
# SRAM, at 0.79 to 0.83 ns at ss. The capture row then stood 5.2 um above the
# core's edge; it now stands 32.8 um above it, with rows under it.
proc channel_rule {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]
    set core_lo [expr {double([$core yMin]) / $dbu}]
    set core_hi [expr {double([$core yMax]) / $dbu}]
    set_global_routing_region_adjustment [list 0 $core_hi $die_x $die_y] -layer met1 -adjustment 1.0
    set_global_routing_region_adjustment [list 0 0 $die_x $core_lo] -layer met1 -adjustment 1.0
    puts [format "channels: no met1 capacity above %.2f um and below %.2f um" $core_hi $core_lo]
    set gcell 6.9
    set x0 {}
    set top {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *rec* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMax]) / $dbu}]
        if {$x0 eq {} || $x < $x0} { set x0 $x }
        if {$top eq {} || $y > $top} { set top $y }
    }
    if {$x0 eq {}} { error "channels: no record SRAM found" }
    set x0 [expr {$x0 - 60.0}]
    set y0 [expr {$top - $gcell}]
    set_global_routing_region_adjustment [list $x0 $y0 $die_x $die_y] -layer met1 -adjustment 1.0
    puts [format "channels: no met1 capacity north of the record row, x from %.2f um, y from %.2f um" $x0 $y0]
    # The strip under the capture row, the same way, up to one tile above
    # the row's bottom edge
    set x0 {}
    set x1 {}
    set bottom {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *cap* [$inst getName]]} continue
        set box [$inst getBBox]
        set xl [expr {double([$box xMin]) / $dbu}]
        set xh [expr {double([$box xMax]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        if {$x0 eq {} || $xl < $x0} { set x0 $xl }
        if {$x1 eq {} || $xh > $x1} { set x1 $xh }
        if {$bottom eq {} || $y < $bottom} { set bottom $y }
    }
    if {$x0 eq {}} { error "channels: no capture SRAM found" }
    set x0 [expr {max(0.0, $x0 - 60.0)}]
    set x1 [expr {$x1 + 60.0}]
    set y1 [expr {$bottom + $gcell}]
    set_global_routing_region_adjustment [list $x0 0 $x1 $y1] -layer met1 -adjustment 1.0
    puts [format "channels: no met1 capacity under the capture row, x from %.2f to %.2f um, y up to %.2f um" $x0 $x1 $y1]
}
channel_rule
