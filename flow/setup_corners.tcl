# Libraries and wire RC at the slow and fast corners, for the stages after placement
set out build/flow
if {[info exists ::env(UQA_FLOW_DIR)]} { set out $::env(UQA_FLOW_DIR) }
set tech build/flow/tech
set corners_dir build/flow/corners
file mkdir $out/reports
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# The SRAMs' Liberty is the kit's, with its limits as installed
set sram_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Repair buffers on the nets to the SRAMs' outer pins land on the Steiner
# trunk in the margin beside the core edge, where the nearest row lies past
# the SRAM, about 150 rows away: the legalizer may move a cell that far down.
set legalize {-max_displacement {500 200}}

proc read_list {path} {
    set names {}
    foreach line [split [read [open $path]] "\n"] {
        set name [lindex [split [string trim $line]] 0]
        if {$name ne "" && ![string match #* $name]} { lappend names $name }
    }
    return $names
}

# The SRAMs have a typical view only, which serves both corners
define_corners slow fast
dict for {corner lib} $cell_libs {
    read_liberty -corner $corner $lib
    foreach macro $srams { read_liberty -corner $corner $sram_libs/${macro}_TT_1p8V_25C.lib }
}

proc load_stage {db} {
    global out tech corners_dir
    read_db $out/$db
    source $corners_dir/layer_rc_slow.tcl
    source $corners_dir/layer_rc_fast.tcl
    source $tech/margins.tcl
    set_dont_use [read_list $tech/dont_use.txt]
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# Setup repair
# repair_timing can string dozens of buf_1 rebuffers on one path (90 of them,
# 15 ns, on u_eq/slot_previous in the first placement of the frozen netlist)
# and then fail on it. Every rebuffer that drives or follows another is taken
# out again, and a second pass repairs by sizing, swapping and cloning alone.
proc rebuffer_chains {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set linked 0
        foreach pin [[[$inst findITerm A] getNet] getITerms] {
            if {[$pin isOutputSignal] && [string match *rebuffer* [[$pin getInst] getName]]} { set linked 1 }
        }
        foreach pin [[[$inst findITerm X] getNet] getITerms] {
            if {[$pin isInputSignal] && [string match *rebuffer* [[$pin getInst] getName]]} { set linked 1 }
        }
        if {$linked} { lappend chain [sta::find_instance [$inst getName]] }
    }
    return $chain
}
proc repair_setup {margin tns} {
    repair_timing -setup -setup_margin $margin -repair_tns $tns
    set chain [rebuffer_chains]
    if {[llength $chain] == 0} return
    puts "repair: [llength $chain] rebuffers in chains taken out"
    remove_buffers {*}$chain
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $margin -repair_tns $tns -skip_buffering
}
