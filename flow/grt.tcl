# uqa global route, repair on routed estimates and antenna repair, mode func
source flow/setup_corners.tcl
source flow/endpoint_slacks.tcl
load_stage 4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/uqa_func.sdc

# Layer adjustments
# The cells take about a third of the free area, so the router keeps less
# room on met1 and met2 for pin access than on a dense block.
set_global_routing_layer_adjustment met1 $::env(UQA_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(UQA_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3-met4 $::env(UQA_GRT_ADJUST_MET34)
# No met1 in the channels between the core and the north and south die edges
source flow/channels.tcl

# Clock ports
# The wire from each clock port to its root buffer spans half the die, and
# the tree builder's own repair passes it at its default wire length.
# repair_clock_nets buffers with the weakest clock buffer, and it buffers
# long tree nets too, not only the port wires: on r21 a clkbuf_2 from it
# (wire18752) drove 280 to 320 um to the capture read registers, the clock-pin
# slew miss at tt, and on r28's first global route clkbuf_1 and clkbuf_2 from
# it drove 260 to 960 um, two of them to record SRAM clock pins at 2.1 ns at
# ss. Each buffer it adds is therefore a clkbuf_16.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_clock_nets -max_wire_length 400
set sized 0
set clkbuf_16 [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    if {[$inst getMaster] ne $clkbuf_16} {
        $inst swapMaster $clkbuf_16
        incr sized
    }
}
puts "grt: $sized clock-net buffers from repair_clock_nets made clkbuf_16"
detailed_placement {*}$::legalize

# Clock nets
# The tree builder gives its nets a double-spacing rule. In this congestion
# the router lifts those rules a few nets at a time and starts its rounds
# again after each batch, which never ended, so they are taken off first.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "grt: non-default rules taken off $rules clock nets"

# After repair the design is routed again whole. The incremental reroute
# walks the overflow grid for every changed net, and at an overflow of 46,000
# it had not ended after 80 minutes (r08), where a whole route takes 13.
proc reroute {tag} {
    global out
    detailed_placement {*}$::legalize
    tee -quiet -file $out/reports/grt_global_route_$tag.txt [list global_route -allow_congestion \
        -congestion_iterations 10 -verbose -congestion_report_file $out/reports/grt_congestion_$tag.rpt]
}

# Electrical repair
# It runs on the placement estimate ahead of routing. On the routed estimate
# every new repeater reroutes its region and walks the whole overflow grid,
# and at this congestion the first batch of nets had not finished after half
# an hour.
# The scan_en and test_mode trees are freed for it, as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SRAM input pins at the end of long nets
# Each SRAM input pin more than 150 um from its net's driver gets a buf_8 of
# its own beside it, just off the SRAM's edge, which drives that pin alone.
# Without it the pin hangs at the end of the long wire. The SRAM pins carry
# the small gate area of the LEF copies (0.06 um2), so the antenna repair
# piled diodes onto such nets, about 11 a round: on r28, u_rec3 addr0[6]
# had 44 after the detailed route and 55 after the first ECO pass, and
# net8592 (u_rec3 addr1[5]) 65. The load of those diodes and of the long wire
# took 15 SRAM pins over the 0.75 ns slew limit at ss, up to 1.03 ns. Pins
# whose place beside them lies outside the core or within 2 um of another
# SRAM (the capture row's south edge, over the routing margin) are left as
# they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
proc sram_pin_place {x y} {
    global core srams dbu
    set margin [expr {2 * $dbu}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
    foreach sram $srams {
        set box [$sram getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 0 }
    }
    return 1
}
set pin_buffers 0
set pins_left 0
foreach sram $srams {
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$iterm getAvgXY] found px py
        lassign [$driver getAvgXY] found dx dy
        if {abs($px - $dx) + abs($py - $dy) <= 150 * $dbu} continue
        # Off the nearest edge, clear of the rows' 2 um and 5.2 um cut around the SRAM
        set gaps [list [expr {$px - [$box xMin]}] west [expr {[$box xMax] - $px}] east \
            [expr {$py - [$box yMin]}] south [expr {[$box yMax] - $py}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        set width [$pin_buffer getWidth]
        set height [$pin_buffer getHeight]
        switch $edge {
            west { set bx [expr {[$box xMin] - 4 * $dbu - $width}]; set by [expr {$py - $height / 2}] }
            east { set bx [expr {[$box xMax] + 4 * $dbu}]; set by [expr {$py - $height / 2}] }
            south { set bx [expr {$px - $width / 2}]; set by [expr {[$box yMin] - 8 * $dbu - $height}] }
            north { set bx [expr {$px - $width / 2}]; set by [expr {[$box yMax] + 8 * $dbu}] }
        }
        if {![sram_pin_place $bx $by] || ![sram_pin_place [expr {$bx + $width}] [expr {$by + $height}]]} {
            incr pins_left
            continue
        }
        set name "sram_pin_buf_$pin_buffers"
        set buffer [odb::dbInst_create $block $pin_buffer $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        incr pin_buffers
    }
}
global_connect
puts "grt: $pin_buffers SRAM input pins given a buf_8 beside them, $pins_left far pins left without one (no site beside them)"
detailed_placement {*}$::legalize

pin_access
tee -quiet -file $out/reports/grt_global_route.txt [list global_route -allow_congestion \
    -congestion_iterations 10 -verbose -congestion_report_file $out/reports/grt_congestion.rpt]
estimate_parasitics -global_routing

# Timing repair
# One reroute follows both repairs, because each round of rerouting takes
# several minutes at this size.
# UQA_GRT_TIMING_REPAIR=0 (GRT_TIMING_REPAIR in flow.mk) leaves both out, for
# a pass that is to reach the layout whatever its timing; make signoff
# refuses it.
if {$::env(UQA_GRT_TIMING_REPAIR)} {
    # No new buffers here: a rebuffer chain on the routed estimate would need
    # routes that the repair cannot see.
    repair_timing -setup -setup_margin $::setup_margin(grt) -repair_tns 0 -skip_buffering
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    reroute repair
} else {
    puts "grt: timing repair left out (UQA_GRT_TIMING_REPAIR=0)"
}

# Antennas
# The SRAM views carry a gate area for each input, so nets into them are
# repaired too.
# The root-gate enables are kept from repair since placement, and the
# antenna repair stops at a kept net, so they are freed for it alone.
set kept {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept $net
    }
}
# The repair's own reroute stops at any overflow (GRT-0232 in the r10 trial,
# at an overflow of 73 beside the SRAMs' north pins), so it may route with
# congestion as the stage's routes do.
# Where the legalizer finds no site for some diodes, the repair stops with
# its diodes placed in part and the global routes gone. The diodes are then
# taken out and the design is routed again, and the antenna report shows what
# is left. UQA_GRT_ANTENNAS=0 (GRT_ANTENNAS in flow.mk) leaves the repair out,
# for a pass that is to reach the layout whatever its antennas; make signoff
# refuses it.
if {!$::env(UQA_GRT_ANTENNAS)} {
    puts "grt: antenna repair left out (UQA_GRT_ANTENNAS=0)"
} elseif {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
    puts "grt: antenna repair stopped: $message"
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ANTENNA_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "grt: $removed antenna diodes removed"
    detailed_placement {*}$::legalize
    global_route -allow_congestion -congestion_iterations 10
}
foreach net $kept { $net setDoNotTouch 1 }
check_placement -verbose
check_antennas -report_file $out/reports/grt_antennas.txt

estimate_parasitics -global_routing
write_db $out/5_1_grt.odb

# Reports
set summary $out/reports/grt_summary.txt
set handle [open $summary w]
puts $handle "# Generated by flow/grt.tcl, mode func, global-route parasitics"
close $handle
tee -quiet -append -file $summary {report_worst_slack -max -digits 3}
tee -quiet -append -file $summary {report_tns -digits 3}
tee -quiet -append -file $summary {report_worst_slack -min -digits 3}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $out/reports/grt_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $out/reports/grt_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.txt
report_clock_skew -digits 3 > $out/reports/grt_skew.txt
report_clock_min_period > $out/reports/grt_min_period.txt
write_endpoint_slacks $out/reports/endpoints_grt.txt
