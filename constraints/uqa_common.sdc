# Sphalerite-UQA: constraints shared by the func and scan modes

# Clock uncertainty
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which is used at every corner, so they
# carry twice the derate of the standard cells, on their delays and on their
# setup and hold checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_check [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_check [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads
# The hand-off timing models are written with ::uqa_model_ports set, without
# the driver, because write_timing_model would count it into every arc and
# the parent brings its own.
if {![info exists ::uqa_model_ports] || !$::uqa_model_ports} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Slew limit
# Every pin is held to 0.75 ns, half the standard cells' own limit. The SRAMs'
# address and mask pins keep their Liberty's 0.04 ns, which the timer applies
# with this one; the placement stage drives each of them from an inverter
# beside it (flow/pin_drivers.tcl).
set_max_transition 0.75 [current_design]
