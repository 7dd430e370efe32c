# uqa's own timing at its ports, in the terms of the hand-off timing model
set corner $::env(UQA_VIEW_CORNER)
set views $::env(UQA_VIEWS_DIR)
set report $::env(UQA_PORT_TIMING)
set libs [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty [dict get $libs $corner]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_db build/flow/6_final.odb
read_spef $views/uqa_$corner.spef

# Constraints of the model: mode func without the input drivers
set ::clock_tree_built 1
set ::uqa_model_ports 1
read_sdc constraints/uqa_func.sdc

# Each figure is taken from the paths themselves, so that the port budgets,
# their reference pins and the clock uncertainty drop out. A setup figure is
# data delay from the pin less capture clock latency plus the register's
# setup time, a hold figure the other way round, and a clock-to-output figure
# the output's arrival after the launching clock edge.
proc launch_time {path} {
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} {
        error "no launching clock in path tag '[$path tag]'"
    }
    return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc input_figures {port rf side} {
    set found {}
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
            -group_path_count 500 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_unconstrained]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set figure [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        set key [get_name [$edge clock]],[expr {[$edge transition] eq "^" || [$edge transition] eq "rise" ? "rise" : "fall"}]
        if {![dict exists $found $key] || $figure > [lindex [dict get $found $key] 0]} {
            dict set found $key [list $figure [get_full_name [$end pin]]]
        }
    }
    return $found
}

proc output_figures {port rf} {
    set found {}
    foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max \
            -group_path_count 500 -endpoint_path_count 20] {
        if {[$end is_unconstrained]} continue
        set start [[$end path] start_path]
        regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$start tag] -> clock mark
        set key $clock,[expr {$mark eq "^" ? "rise" : "fall"}]
        set figure [expr {[$end data_arrival_time] - [launch_time $start]}]
        if {![dict exists $found $key] || $figure > [lindex [dict get $found $key] 0]} {
            dict set found $key [list $figure [get_full_name [$start pin]]]
        }
    }
    return $found
}

# Ports
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
proc names {objects} {
    set names {}
    foreach object $objects { lappend names [get_full_name $object] }
    return [lsort $names]
}
set out [open $report w]
puts $out "# uqa port timing at corner $corner, written by scripts/check_views.tcl: kind port rf clock edge derate ns start_or_end"
foreach derate {constraints none} {
    if {$derate eq "none"} { unset_timing_derate }
    foreach port [names [all_inputs]] {
        if {$port in $clocks} continue
        foreach side {max min} kind {setup hold} {
            foreach rf {rise fall} {
                set figures [input_figures $port $rf $side]
                if {![dict size $figures]} { puts $out "$kind $port $rf - - $derate none -" }
                dict for {key value} $figures {
                    lassign [split $key ,] clock edge
                    puts $out [format "%s %s %s %s %s %s %.5f %s" $kind $port $rf $clock $edge $derate \
                        [expr {[lindex $value 0] * 1e9}] [lindex $value 1]]
                }
            }
        }
    }
    foreach port [names [all_outputs]] {
        foreach rf {rise fall} {
            set figures [output_figures $port $rf]
            if {![dict size $figures]} { puts $out "clock_to_output $port $rf - - $derate none -" }
            dict for {key value} $figures {
                lassign [split $key ,] clock edge
                puts $out [format "clock_to_output %s %s %s %s %s %.5f %s" $port $rf $clock $edge $derate \
                    [expr {[lindex $value 0] * 1e9}] [lindex $value 1]]
            }
        }
    }
}
puts $out "# end"
close $out
