# uqa ECO: register clock pins over the clock slew limit
# Sign-off holds register clock pins to 150 ps at the typical corner. At the
# slow corner with max RC, 0.21 ns marks every pin over 140 ps at typical
# (r17's clock-tree database: typical over slow from 1.36 to 1.64). Such a pin
# hangs on a branch net among the leaf buffers' inputs, or at the far end of a
# wide leaf. Each group of them within 40 um gets a buffer of its own beside
# it. The SRAMs' clock pins have buffers of their own and are left alone.
set clock_slew_limit 0.21
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]

proc pin_location {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slow_pins [dict create]
set sta_pins [dict create]
set sta_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net_name [[$iterm getNet] getName]
    dict lappend slow_pins $net_name $iterm
    dict set sta_pins $iterm $pin
    dict set sta_nets $net_name [get_nets -of_objects $pin]
}

set clock_buffers 0
set moved 0
dict for {net_name iterms} $slow_pins {
    set left $iterms
    while {[llength $left] > 0} {
        lassign [pin_location [lindex $left 0]] x0 y0
        set group {}
        set rest {}
        foreach iterm $left {
            lassign [pin_location $iterm] x y
            if {abs($x - $x0) + abs($y - $y0) <= $reach} { lappend group $iterm } else { lappend rest $iterm }
        }
        set left $rest
        set sx 0
        set sy 0
        set loads {}
        foreach iterm $group {
            lassign [pin_location $iterm] x y
            incr sx $x
            incr sy $y
            lappend loads [dict get $sta_pins $iterm]
        }
        set count [llength $group]
        set location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [dict get $sta_nets $net_name] -load_pins $loads \
            -location $location -buffer_name eco_clock_$clock_buffers
        incr clock_buffers
        incr moved $count
    }
}
puts "eco: $moved register clock pins on [dict size $slow_pins] nets over $clock_slew_limit ns get $clock_buffers clock buffers"
