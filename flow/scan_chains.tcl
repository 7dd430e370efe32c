# Scan chains: eight chains of equal length stitched by placement
# The core domain comes first and last, and between rx_clk and reg_clk, so
# that every scan port meets a register of clk, the clock its budget is on.
# A lock-up latch on the launching clock sits at each change, beside the
# launching register, so that the tree clocks it with that register's
# cluster; the long wire is the latch's output, which has half a cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set domain_order {clk rx_clk reg_clk}
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return ""
}

# The clock port that a register's clock pin traces back to, through
# buffers, inverters and clock gates
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        set pin [driver $net]
        if {$pin ne ""} {
            set inst [$pin getInst]
            foreach input {CLK A A_N} {
                set next [$inst findITerm $input]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    set source [clock_source [$next getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $source
    return $source
}

# A first synchronizer stage has a register of another clock in its data
# cone, or a constant there while an input port drives its reset. The cone
# stops at registers, latches, clock gates and SRAMs.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {__(s?e?df|dl[xr]|s?dlclkp)} [$master getName]]}]
}
proc through_buffers {net} {
    set pin [driver $net]
    while {$pin ne "" && [regexp {__(buf|clkbuf|dlygate)_} [[[$pin getInst] getMaster] getName]]} {
        set net [[[$pin getInst] findITerm A] getNet]
        set pin [driver $net]
    }
    return $net
}
proc first_stage {inst domain} {
    set todo [list [[$inst findITerm D] getNet]]
    set seen {}
    set registers 0
    while {[llength $todo] && [dict size $seen] < 2000} {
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
            set clock [$source findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_source [$clock getNet]] ne $domain} { return 1 }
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

# A synchronizer's first stage is the narrower case that the crossing rules
# name: a register that samples another clock's register straight (through
# buffers only) and whose output feeds only the next stage's D, or a reset
# synchronizer's first stage, whose D is constant. Data registers that sample
# a held word under a handshake are first stages by the test above but no
# synchronizer stage.
proc loads_of {net} {
    set loads {}
    set todo [list $net]
    for {set i 0} {$i < [llength $todo] && $i < 200} {incr i} {
        foreach pin [[lindex $todo $i] getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {__(buf|clkbuf|dlygate)_} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            } else {
                lappend loads $pin
            }
        }
        if {[llength [[lindex $todo $i] getBTerms]]} { lappend loads port }
    }
    return $loads
}
proc sync_first_stage {inst domain} {
    if {![first_stage $inst $domain]} { return 0 }
    set pin [driver [through_buffers [[$inst findITerm D] getNet]]]
    if {$pin eq "" || [string match *__conb_* [[[$pin getInst] getMaster] getName]]} { return 1 }
    if {![sequential [$pin getInst]]} { return 0 }
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { return 0 }
    foreach load [loads_of [$q getNet]] {
        if {$load eq "port" || [[$load getMTerm] getName] ne "D" || ![sequential [$load getInst]]} { return 0 }
    }
    return 1
}

# Scan registers by domain, in serpentine order through 30 um bands
# At this register density a band of 30 um gives the shortest shift wire,
# about 20 um a register.
set band [expr {30 * [$block getDbUnitsPerMicron]}]
foreach domain $domain_order { set members($domain) {} }
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni $domain_order} { error "scan: [$inst getName] is clocked from '$domain'" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend members($domain) [list $row $key $inst]
}
foreach domain $domain_order {
    set sorted($domain) {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $members($domain)]] {
        lappend sorted($domain) [list [lindex $item 2] $domain]
    }
}

# A register whose reset or set pin is driven, so that its output is known
# after reset in functional mode
proc has_reset {inst} {
    foreach name {RESET_B SET_B} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return 1 }
    }
    return 0
}

# Tails
# Each chain ends on a clk register that has a reset and is no first stage,
# the qualifying register nearest its scan_out port. The output budget counts
# from the mean clock arrival, so a tail at the far end of the band missed it
# by 0.95 ns (r12, a u_sched register for scan_out[6] on the east edge).
set clk_count [llength $sorted(clk)]
set taken [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    for {set index 0} {$index < $clk_count} {incr index} {
        if {[dict exists $taken $index]} continue
        lassign [[lindex $sorted(clk) $index 0] getLocation] x y
        lappend candidates [list [expr {abs($x - $px) + abs($y - $py)}] $index]
    }
    set found -1
    foreach candidate [lsort -integer -index 0 $candidates] {
        set index [lindex $candidate 1]
        set inst [lindex $sorted(clk) $index 0]
        if {[has_reset $inst] && ![first_stage $inst clk]} {
            set found $index
            break
        }
    }
    if {$found < 0} { error "scan: no clk register with a reset left to end chain $chain on" }
    dict set taken $found 1
    set tail($chain) [lindex $sorted(clk) $found]
}
set rest {}
for {set index 0} {$index < $clk_count} {incr index} {
    if {![dict exists $taken $index]} { lappend rest [lindex $sorted(clk) $index] }
}
set sorted(clk) $rest

# Equal lengths
# Every domain is cut into eight slices in placement order, and the registers
# left over by the division go round the chains, so that lengths differ by one
# register at most.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach domain $domain_order { set slice($chain,$domain) {} }
}
set turn 0
foreach domain $domain_order {
    set items $sorted($domain)
    set base [expr {[llength $items] / $chain_count}]
    set extra [expr {[llength $items] % $chain_count}]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set count [expr {$base + (($chain - $turn + $chain_count) % $chain_count < $extra)}]
        set slice($chain,$domain) [lrange $items $start [expr {$start + $count - 1}]]
        set start [expr {$start + $count}]
    }
    set turn [expr {($turn + $extra) % $chain_count}]
}

# The chain's clk registers are split in three around the other domains.
# rx_clk and reg_clk never meet in the design, so their slices never touch
# either: a shift path between them would be a crossing that the functional
# constraints do not bound.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set core $slice($chain,clk)
    if {[llength $core] < 2} { error "scan: chain $chain has fewer than two clk registers to go between domains" }
    set first [expr {([llength $core] + 2) / 3}]
    set second [expr {(2 * [llength $core] + 2) / 3}]
    set members_of($chain) [concat [lrange $core 0 [expr {$first - 1}]] $slice($chain,rx_clk) \
        [lrange $core $first [expr {$second - 1}]] $slice($chain,reg_clk) [lrange $core $second end] \
        [list $tail($chain)]]
}

# Changes of domain
# The register before each change drives a lock-up latch of its own clock,
# which the crossing rules read as a destination of another clock's path. A
# synchronizer's first stage there is swapped with the nearest register of
# the same run that is none.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set items $members_of($chain)
    set start 0
    for {set index 0} {$index < [llength $items] - 1} {incr index} {
        set domain [lindex $items $index 1]
        if {[lindex $items [expr {$index + 1}] 1] eq $domain} continue
        if {[sync_first_stage [lindex $items $index 0] $domain]} {
            set found -1
            for {set other [expr {$index - 1}]} {$other >= $start} {incr other -1} {
                if {![sync_first_stage [lindex $items $other 0] $domain]} {
                    set found $other
                    break
                }
            }
            if {$found < 0} { error "scan: chain $chain has only synchronizer first stages before its change of domain at $index" }
            set moved [lindex $items $found]
            set items [lreplace $items $found $found [lindex $items $index]]
            set items [lreplace $items $index $index $moved]
            puts "scan: chain $chain: synchronizer first stage [[lindex $items $found 0] getName] moved away from a change of domain"
        }
        set start [expr {$index + 1}]
    }
    set members_of($chain) $items
}

# Heads
# A chain's first register takes scan_in, so sign-off counts it among the
# port registers, whose clocks must lie within 0.5 ns of their mean. Behind
# two clock gates its clock comes about 0.6 ns late (r19: u_eq/taps[19][27]
# at the head of chain 3, 0.625 ns). A head behind more than one gate is
# swapped with the nearest register of the chain's first run that is not.
proc gate_depth {net} {
    set depth 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set pin [driver $net]
        if {$pin eq ""} break
        set inst [$pin getInst]
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { incr depth }
        set next "NULL"
        foreach input {CLK A A_N} {
            set term [$inst findITerm $input]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set next [$term getNet]
                break
            }
        }
        set net $next
    }
    return $depth
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set items $members_of($chain)
    set head [lindex $items 0 0]
    set domain [lindex $items 0 1]
    if {[gate_depth [[$head findITerm CLK] getNet]] <= 1} continue
    set found -1
    for {set index 1} {$index < [llength $items] - 1} {incr index} {
        if {[lindex $items $index 1] ne $domain} break
        if {[lindex $items [expr {$index + 1}] 1] ne $domain} break
        set inst [lindex $items $index 0]
        if {[gate_depth [[$inst findITerm CLK] getNet]] <= 1 && ![sync_first_stage $inst $domain]} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        puts "WARNING: scan: chain $chain: no register behind at most one clock gate in its first run, head [$head getName] kept"
        continue
    }
    set items [lreplace $items $found $found [lindex $items 0]]
    set items [lreplace $items 0 0 [lindex $members_of($chain) $found]]
    set members_of($chain) $items
    puts "scan: chain $chain: head [$head getName] behind nested clock gates swapped with [[lindex $items 0 0] getName]"
}

# The net behind an input port's buffer
proc port_net {port} {
    set net [$port getNet]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend loads $pin }
    }
    if {[llength $loads] == 1 && [regexp {__buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm X]
        if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
    return $net
}

# Remove the buffers and ties that drove a net which now has no load
proc sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set pins [$net getITerms]
        if {[llength $pins] != 1 || ![[lindex $pins 0] isOutputSignal]} break
        set inst [[lindex $pins 0] getInst]
        if {![regexp {__(buf_|conb_)} [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set next [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitching
set latches 0
set report [open $out/reports/scan_chains.txt w]
puts $report "# Generated by flow/scan_chains.tcl"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in_$chain"] }
    set net [port_net $port]
    set previous ""
    set changes {}
    foreach item $members_of($chain) {
        lassign $item inst domain
        if {$previous ne "" && $domain ne $previous} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            incr latches
            $latch setLocation {*}[$last_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$last_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $net
            lappend changes "$previous>$domain"
        }
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm Q] connect $net
        }
        set previous $domain
        set last_inst $inst
    }

    # The scan output's buffer leaves its tie and takes the last register's output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [driver [$port getNet]]
    if {$buffer ne "" && [regexp {__buf_} [[[$buffer getInst] getMaster] getName]]} {
        set input [[$buffer getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old [$port getNet]
        $port disconnect
        $port connect $net
    }
    sweep $old
    puts $report [format "chain %d length %d head %s tail %s changes %s" $chain \
        [llength $members_of($chain)] [[lindex $members_of($chain) 0 0] getName] \
        [$last_inst getName] [join $changes ,]]
}
puts $report "lockup_latches $latches"
close $report
global_connect
