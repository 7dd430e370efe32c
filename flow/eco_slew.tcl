# uqa ECO: slew misses that repair_design leaves
# r17's routed database has them on clock nets that the SRAM clock balance
# and scan hold buffers drive with clkbuf_1 and clkbuf_2 over up to 700 um
# (rx_clk to the capture SRAMs), which repair_design does not touch, and on
# long nets into SRAM data pins behind a buf_12. A buffer or inverter short of
# its family's strongest that drives a pin over the limit is sized up (step
# size); a net whose driver is strongest already gets a buffer beside its far
# loads (step buffer). r17e's buffers, placed at their loads'
# centroid, left a long wire ahead of one of them (2.96 ns).
set slew_limit 0.70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strongest {
    sky130_fd_sc_hd__clkbuf_ sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_ sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__clkinv_ sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__inv_ sky130_fd_sc_hd__inv_16
}

proc family_of {master} {
    regexp {^(sky130_fd_sc_hd__[a-z]+_)[0-9]+$} $master -> family
    if {[info exists family]} { return $family }
    return ""
}

set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
}

set resizes {}
set inserts {}
dict for {net_name net} $slow_nets {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set family [family_of $master]
    if {[dict exists $strongest $family] && $master ne [dict get $strongest $family]} {
        if {"size" in $electrical} { lappend resizes $cell [dict get $strongest $family] }
        continue
    }
    if {"buffer" ni $electrical} continue

    # A buffer beside the loads whose slew is over the limit
    set far {}
    set sx 0
    set sy 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {[get_property $load slew_max] <= $slew_limit} continue
        set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend far $load
    }
    if {[llength $far] == 0} continue
    set count [llength $far]
    set buffer [expr {[string match *clk* $master] ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    lappend inserts $net $far $buffer [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]]
}

# Buffers go in before any cell is resized, since insert_buffer refuses a
# netlist that was edited since the parasitics were read
set added 0
foreach {net far buffer location} $inserts {
    insert_buffer -buffer_cell $buffer -net $net -load_pins $far -location $location -buffer_name eco_slew_$added
    incr added
}
set resized 0
foreach {cell master} $resizes {
    replace_cell $cell $master
    incr resized
}
puts "eco: [dict size $slow_nets] nets with pins over $slew_limit ns, $resized drivers sized up, $added buffers added"
