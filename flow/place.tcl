# uqa placement at the slow corner, mode func
source flow/setup.tcl
read_db $out/2_floorplan.odb
read_sdc constraints/uqa_func.sdc
source $tech/layer_rc.tcl
source $tech/margins.tcl
# Repairs here keep off the clock and delay cells, which the clock tree and
# hold repair place later.
set_dont_use [read_list $tech/synth_dont_use.txt]
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Ports and ties
# Every port gets its own buffer. buffer_ports passes over inputs under case
# analysis, so scan_en and test_mode are freed for it. Each tie load gets its
# own tie cell beside it.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Synthesis buffers some constant outputs: rec_web0 reached the four record
# SRAMs across 2.9 mm through one buf_4, at a slew of 3.6 ns (r13). Timing
# repair leaves constant nets alone, so such buffers are taken out and every
# load gets its own tie cell below.
set tied_buffers {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$pin getInst] getMaster] getName]]} {
            lappend tied_buffers [sta::find_instance [$inst getName]]
        }
    }
}
if {[llength $tied_buffers] > 0} { remove_buffers {*}$tied_buffers }
puts "place: [llength $tied_buffers] buffers behind tie cells removed"
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Unit guides
# Every cell starts at the centre of its unit's guide, in the data-flow order
# of the specification (Floorplan), and global placement starts from there
# without its own initial placement. Left to itself the placer split units
# and put u_sched several hundred micrometres from its pins (r09).
source flow/guides.tcl
seed_guides $block

# Global placement
# Pins move to their cells once these are seeded. The target density of
# 0.33 fills about 80% of the free area, where the cells alone would take 27%
# of it: at 0.5 the logic packed into the middle of the central band and met2
# overflowed there, since only met1 to met4 carry signals.
set density 0.33
place_pins -hor_layers met3 -ver_layers {met2 met4}

# Static nets
# scan_en and test_mode reach every scan register and clock gate. Left whole,
# the parasitic estimate of a net of 14,000 pins crawls through one huge tree
# for each of its loads, which held repair_design for over 40 minutes. Both get
# a plain two-level buffer tree here, by 100 um and then 1,000 um tiles, which
# repair_design then sizes.
proc split_by_tile {net tile master prefix} {
    set block [ord::get_db_block]
    set size [expr {round($tile * [$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" $pin
    }
    set count 0
    dict for {key pins} $groups {
        set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
        set output [odb::dbNet_create $block "${prefix}_${count}_net"]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $pin disconnect
            $pin connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr count
    }
    return $count
}
proc split_net {net prefix} {
    set leaves [split_by_tile $net 100 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] ${prefix}_leaf]
    set trunks [split_by_tile $net 1000 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${prefix}_trunk]
    puts "$prefix: $leaves leaf and $trunks trunk buffers"
}
proc port_load_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [regexp {__buf_} [[[$pin getInst] getMaster] getName]]} {
            set net [[[$pin getInst] findITerm X] getNet]
        }
    }
    return $net
}
# A tree is taken out again by moving the loads of its leaves, then of its
# trunks, back to the net above.
proc unsplit {prefix} {
    set block [ord::get_db_block]
    set removed 0
    foreach kind {leaf trunk} {
        foreach inst [$block getInsts] {
            if {![string match "${prefix}_${kind}_*" [$inst getName]]} continue
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            foreach pin [$output getITerms] {
                if {[$pin isInputSignal]} {
                    $pin disconnect
                    $pin connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}
foreach port {scan_en test_mode} {
    split_net [port_load_net $port] $port
}
global_connect

# CI stops at global placement, without timing-driven passes or repair, so
# that the checks on constraints, macros and supplies run in minutes.
set place_mode full
if {[info exists ::env(UQA_PLACE_MODE)]} { set place_mode $::env(UQA_PLACE_MODE) }

# The full flow places timing-driven with a single reweighting, at 40%
# overflow: each round repairs and rebuffers the whole design, about 45
# minutes at 140,000 instances.
# Both modes are routability-driven: the placer routes globally and inflates
# the cells of overflowed tiles, at most to twice their area and to a local
# density of 0.6. On the frozen netlist in mode global, the estimate after
# placement fell from an overflow of 57,886 to 31,571 (r09). Inflation by
# the router's own estimate (-routability_use_grt) did better there than by
# the wire-density estimate (34,614).
# On this netlist the placer reports a divergence at about 19% overflow and
# returns to its snapshot of least wirelength there. A smaller step limit
# (-max_phi_coef 1.03) lets it converge to 10%, but the estimate then doubled
# to quadrupled (120,369 with routability, 130,221 without, r09), so the stock
# step stays.
set routability {-routability_driven -routability_use_grt -routability_max_inflation_ratio 2 \
    -routability_max_density 0.6}
if {$place_mode eq "global"} {
    global_placement -skip_initial_place -density $density {*}$routability
} else {
    global_placement -skip_initial_place -timing_driven -density $density \
        -timing_driven_net_reweight_overflow {40} {*}$routability
}

# Static and reset trees
# The cells started at their guides' centres, so the trees built above group
# the loads by where they started. They are built again by where the loads are
# now. The resets are split the same way: left to repair_design, the core
# reset became a chain of about 60 buffers, 10 ns long, and failed recovery at
# u_sched by 3.3 ns (r10 trial).
foreach port {scan_en test_mode} {
    set removed [unsplit $port]
    puts "$port: $removed buffers of the first tree taken out"
    split_net [port_load_net $port] $port
}
set resets 0
foreach net [$block getNets] {
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {RESET_B SET_B}} { incr loads }
    }
    if {$loads < 100} continue
    puts "reset tree: [$net getName] with $loads reset loads"
    split_net $net reset_$resets
    incr resets
}
global_connect

# Scan chains
source flow/scan_chains.tcl

# Root clock gates
# Each root gate's enable comes straight from a flop, which is moved beside
# the gate, because the gate's clock pin is early and leaves the enable a
# cycle less the insertion delay. The net between them is kept from repair so
# that no buffer comes after the flop. Detailed placement legalizes both.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {![string match */u_gate [$inst getName]]} continue

    # Back past any buffer that placement put on the enable
    set gate [$inst findITerm GATE]
    set pin [driver_of [$gate getNet]]
    while {$pin ne "" && [regexp {__(buf|clkbuf)_} [[[$pin getInst] getMaster] getName]]} {
        set pin [driver_of [[[$pin getInst] findITerm A] getNet]]
    }
    if {$pin eq "" || [[$pin getInst] findITerm CLK] eq "NULL"} {
        puts "WARNING: [$inst getName] enable is not driven by a flop"
        continue
    }
    set flop [$pin getInst]
    set enable [$pin getNet]
    set old [$gate getNet]
    if {$old ne $enable} {
        $gate disconnect
        $gate connect $enable
        while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set buffer [[lindex [$old getITerms] 0] getInst]
            set next [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $next
        }
    }

    # The enable's other loads move behind a buffer beside the flop, so that
    # the kept net stays short and the far loads get repaired.
    set others {}
    foreach pin [$enable getITerms] {
        if {[$pin isInputSignal] && $pin ne $gate} { lappend others $pin }
    }
    lassign [$inst getLocation] x y
    if {[llength $others]} {
        set name "[$flop getName]_fanout"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
        set fanout [odb::dbNet_create $block "${name}_net"]
        foreach pin $others {
            $pin disconnect
            $pin connect $fanout
        }
        [$buffer findITerm A] connect $enable
        [$buffer findITerm X] connect $fanout
        $buffer setLocation [expr {$x + 2 * [[$inst getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
    }
    $flop setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    foreach size {4 2} {
        regsub {_[0-9]+$} [[$flop getMaster] getName] _$size strong
        set master [[ord::get_db] findMaster $strong]
        if {$master ne "NULL"} {
            $flop swapMaster $master
            break
        }
    }
    $enable setDoNotTouch 1
    puts "placed [$flop getName] beside [$inst getName]"
}

# SRAM read registers
# A register that takes an SRAM's read data alone is moved beside its pin,
# because the data leave the SRAM after the falling edge and have half a cycle.
# Global placement pulled the preamble registers back toward u_csr's read
# select, 1.5 mm away, and their data path crossed 29 wire buffers (-2.76 ns
# in r14).
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    foreach pin [$sram getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} continue
        set flop [[lindex $loads 0] getInst]
        if {[[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        if {[$flop findITerm CLK] eq "NULL" || [$flop isFixed]} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} continue
        if {$y > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + 2 * $row}]
        } else {
            set y [expr {[$box yMin] - 3 * $row}]
        }
        $flop setLocation $x $y
        incr moved
    }
}
puts "placed $moved SRAM read registers beside their pins"

# Lane output registers
# A register of an equalizer lane whose output leaves the lane is moved beside
# the cell that drives its D pin. Global placement put lane 1's product
# registers beside their loads in the shared accumulator, 1.2 mm from the
# lane, and their data path crossed 15 wire buffers (-0.13 ns after the
# detailed route in r17), while the accumulator path from their output had
# 7.9 ns to spare.
set moved 0
foreach flop [$block getInsts] {
    if {![regexp {^(u_eq/lanes\\?\[[0-9]+\\?\]\.u_lane)/} [$flop getName] -> lane]} continue
    set clock [$flop findITerm CLK]
    set d [$flop findITerm D]
    set q [$flop findITerm Q]
    if {$clock eq "NULL" || $d eq "NULL" || $q eq "NULL" || [$flop isFixed]} continue
    if {[$d getNet] eq "NULL" || [$q getNet] eq "NULL"} continue
    set inside 0
    set outside 0
    foreach load [[$q getNet] getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $flop} continue
        if {[string first "$lane/" [[$load getInst] getName]] == 0} { incr inside } else { incr outside }
    }
    if {$outside == 0 || $inside > 0} continue
    set driver [driver_of [$d getNet]]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    $flop setLocation $x $y
    incr moved
}
puts "placed $moved lane output registers beside their drivers"

# Port buffers
# Each port's own buffer is moved to the core edge beside its pin, so that
# the wire between pin and buffer is short and the hand-off timing model,
# which cannot hold a long wire behind its output pin, times the port as the
# block does. Global placement had pulled the register port's output
# buffers to their flops, 300 to 776 um from their pins on the north edge:
# the model of r18 then read reg_rdata[2] 0.23 ns early, since the buffer
# drove 0.126 pF of wire with 0.15 ns of wire delay to the pin. The long wire
# now lies inside, between the flop and the buffer, where repair sees it.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$inst isFixed] || ![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
        if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
        lappend buffers $inst
    }
    if {[llength $buffers] != 1} continue
    set buffer [lindex $buffers 0]
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    incr moved
}
puts "placed $moved port buffers beside their pins"

# The nets built by odb since global placement (the trees, the chains and the
# lock-up latch outputs) were never repaired in this session: repair_design
# passed over them (r10 trial: lock-up outputs at 7 ns slew, leaf buffers of
# 99 loads). Repair therefore runs in a session of its own.
write_db $out/3_1_place_gp.odb
