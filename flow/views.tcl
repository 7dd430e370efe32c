# uqa hand-off views: parasitics and timing model of one corner, or the constraints of one mode
set corner $::env(UQA_VIEW_CORNER)
set views $::env(UQA_VIEWS_DIR)
set mode ""
if {[info exists ::env(UQA_VIEW_MODE)]} { set mode $::env(UQA_VIEW_MODE) }
set libs [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set rules [dict create slow max typical nom fast min]
read_liberty [dict get $libs $corner]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_db build/flow/6_final.odb
set ::clock_tree_built 1

# Constraints of one mode
# They are written as the tool reads them, with the flow's own port drivers
# and the reference pins that at_mean_arrival picks on the corner's parasitics.
if {$mode ne ""} {
    read_spef $views/uqa_$corner.spef
    read_sdc constraints/uqa_$mode.sdc
    write_sdc -no_timestamp $views/uqa_$mode.sdc
    exit
}

# Parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $views/uqa_$corner.spef
read_spef $views/uqa_$corner.spef

# Timing model, mode func
# Each corner has a session of its own, because with several corners loaded
# the model takes the slow corner's delays. The input drivers of the
# constraints are left out (::uqa_model_ports), since write_timing_model
# would count them into every arc.
set ::uqa_model_ports 1
read_sdc constraints/uqa_func.sdc
write_timing_model -library_name uqa_$corner $views/uqa_$corner.lib

if {$corner ne "typical"} { exit }

# Abstract
write_abstract_lef -bloat_occupied_layers $views/uqa.lef

# Netlists
# Physical cells are the masters without signal pins and the kit's taps,
# fill, decap and diodes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        set name [$master getName]
        if {!$signal || [regexp {^sky130_fd_sc_hd__(tap|fill|decap|diode)} $name]} { lappend physical $name }
    }
}
write_verilog -include_pwr_gnd $views/uqa_physical.v
write_verilog -remove_cells $physical $views/uqa.v
