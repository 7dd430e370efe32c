# uqa floorplan: outline, SRAMs, channels, pins, taps and power grid
set read_views 1
source flow/setup.tcl
read_verilog $out/1_synth.v
link_design uqa
read_sdc constraints/uqa_func.sdc
source $tech/layer_rc.tcl
set_dont_use [read_list $tech/dont_use.txt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every flop becomes its scan twin now so that the outline is sized with the
# cells placement will see. The chains are stitched after global placement,
# and the shift enable is connected here so that its buffer tree is built
# with the rest.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { $pin connect $scan_enable }
}

# Outline
# The outline was fixed at RTL freeze (the specification, Floorplan): a 1.5:1
# core of (cell area + SRAM area) / 0.46 for the frozen netlist, whose height
# is a whole number of rows with its top about 0.8 um above a multiple of
# 6.9 um, the grid on which SRAM top edges route cleanly. Later netlists keep
# it, so their utilization shows in the report. Sized from the netlist, the
# reduced RTL of r12 gave a core 25 um narrower.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set row_height 2.72
set site_width 0.46
set core_height [expr {807 * $row_height}]
set core_width [expr {7186 * $site_width}]
set gcell 6.9
set edge_offset 1.3

# The routing margin around the core is about 60 um, on the site and row grids
set margin_x [expr {133 * $site_width}]
set margin_y [expr {23 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# SRAM rows
# Capture SRAMs run along the south edge unmirrored, their write port facing
# the south edge. They sit four global-routing tiles (27.6 um) and then 5.2 um
# above the core edge, the least further lift that puts their top edges 1.3 um
# above a global-routing tile edge, counted from the die origin. Ten rows of
# sites then lie under them for buffers and antenna diodes. 5.2 um above the
# edge (to r28), the strip under them had no row, and u_cap0's address nets
# ran 725 to 791 um of met1 in the global-route tiles across the core's south
# edge, round the SRAM from a driver in the channel east of it, with no site
# for a buffer halfway: 0.79 to 0.83 ns at ss, sign-off's four capture misses. The read port's pins on the top edge are
# 1.06 um tall and must lie in one tile: with the top 0.8 um into a tile (r14)
# they straddled the tile edge, and 104 tiles along the capture tops had no
# vertical capacity for them. Record SRAMs
# run along the north edge towards the east side, mirrored about the x axis so
# that their read data face the logic. Every channel is at least 60 um wide.
# The record row stands four global-routing tiles (27.6 um) below the north
# edge and the same distance west of the east edge, so that its top edges keep
# their offset on the tile grid and rows of sites lie beyond its outer pins.
# Flush with both edges (to r24), the write port's pins on the top edge and
# u_rec3's port 1 pins on the east edge faced the channels outside the core:
# their nets ran long met1 or met2 there with no site for a buffer halfway
# (r23: u_rec3 addr0[7] 0.855 ns at ss over 793 um of met1), and antenna
# diodes for them fell 267 to 279 um from any row (r24, r25g: DPL-0036).
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc lift {bottom height} {
    global gcell edge_offset
    set top [expr {fmod($bottom + $height, $gcell)}]
    set bottom [expr {$bottom + fmod($edge_offset - $top + $gcell, $gcell)}]
    return [expr {round($bottom * 200) / 200.0}]
}
set channel [snap 60.0 $site_width]
set sram_width 683.1
set sram_height 416.54
set pre_width 479.78
set pre_height 397.5

set capture {}
set record {}
set preamble {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName]/[$inst getName] {
        sky130_sram_2kbyte_*/*cap* { lappend capture [$inst getName] }
        sky130_sram_2kbyte_*/*rec* { lappend record [$inst getName] }
        sky130_sram_1kbyte_* { lappend preamble [$inst getName] }
    }
}
if {[llength $capture] != 4 || [llength $record] != 4 || [llength $preamble] != 1} {
    error "floorplan: expected 4 capture, 4 record and 1 preamble SRAM, found $capture / $record / $preamble"
}
set capture [lsort -dictionary $capture]
set record [lsort -dictionary $record]

set row_inset [expr {4 * $gcell}]
set capture_y [lift [expr {$core_y0 + $row_inset}] $sram_height]
set x [expr {$core_x0 + $channel}]
foreach name $capture {
    place_macro -macro_name $name -location [list $x $capture_y] -orientation R0 -exact
    set x [expr {$x + $sram_width + $channel}]
}
set capture_east $x
set capture_top [expr {$capture_y + $sram_height}]

set record_inset $row_inset
set record_y [expr {$core_y1 - $record_inset - $sram_height}]
set record_top [expr {$record_y + $sram_height}]
set x [expr {$core_x1 - $record_inset - 4 * $sram_width - 3 * $channel}]
set record_west $x
foreach name $record {
    place_macro -macro_name $name -location [list $x $record_y] -orientation MX -exact
    set x [expr {$x + $sram_width + $channel}]
}
set record_east [expr {$x - $channel}]

# Preamble SRAM on the capture row's channel, east of the equalizer's area
set pre_x [snap [expr {$core_x0 + 0.55 * $core_width}] $site_width]
set pre_y [lift [expr {$capture_top + $channel}] $pre_height]
place_macro -macro_name [lindex $preamble 0] -location [list $pre_x $pre_y] -orientation R0 -exact
set pre_top [expr {$pre_y + $pre_height}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Channels
# Soft blockages keep logic out of the channels and leave them to buffers,
# because the placer otherwise fills them and the SRAM pins become hard to reach.
proc keep_out {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
set x [expr {$core_x0}]
for {set i 0} {$i <= 4} {incr i} {
    keep_out $x $core_y0 [expr {$x + $channel}] $capture_top
    set x [expr {$x + $channel + $sram_width}]
}
keep_out $core_x0 $capture_top $capture_east $pre_y
# The strip under the capture row holds only buffers and diodes
keep_out $core_x0 $core_y0 $capture_east $capture_y
set x [expr {$record_west - $channel}]
for {set i 0} {$i < 4} {incr i} {
    keep_out $x $record_y [expr {$x + $channel}] $core_y1
    set x [expr {$x + $channel + $sram_width}]
}
keep_out [expr {$record_west - $channel}] [expr {$record_y - $channel}] $core_x1 $record_y
# The strips north and east of the record row hold only buffers and diodes
keep_out [expr {$record_west - $channel}] $record_top $core_x1 $core_y1
keep_out $record_east $record_y $core_x1 $record_top
keep_out [expr {$pre_x - $channel}] $pre_y $pre_x [expr {$pre_top + $channel}]
keep_out [expr {$pre_x + $pre_width}] $pre_y [expr {$pre_x + $pre_width + $channel}] [expr {$pre_top + $channel}]
keep_out $pre_x $pre_top [expr {$pre_x + $pre_width}] [expr {$pre_top + $channel}]

# Pins
# Bands in die coordinates: receiver pins in the lower and allocation pins in
# the upper half of the central band on the west edge, with clk and rst_n
# between them, register pins in the strip west of the record row, and scan
# in the east centre. clk entered the east centre until r13, 2.4 mm from the
# root of its tree, which sits among its root gates in the west half.
set band_low [expr {$pre_y}]
set band_high [expr {$record_y - $channel}]
set band_mid [expr {0.5 * ($band_low + $band_high)}]
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}
set east_ports [concat [ports test_mode] [ports scan_*]]
set_io_pin_constraint -pin_names [ports rx_*] -region left:$band_low-[expr {$band_mid - 40}]
set_io_pin_constraint -pin_names [ports alloc_*] -region left:[expr {$band_mid + 40}]-$band_high
set_io_pin_constraint -pin_names [concat [ports clk] [ports rst_n]] -region left:[expr {$band_mid - 40}]-[expr {$band_mid + 40}]
set_io_pin_constraint -pin_names [ports reg_*] -region top:[expr {$core_x0 + 10}]-[expr {$record_west - 10}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$band_mid - 150}]-[expr {$band_mid + 150}]
place_pins -hor_layers met3 -ver_layers {met2 met4}

# Taps
# Rows are cut 5.2 um around every SRAM (2 um at the sides).
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 5.2

# Power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps run out to the die edge as pins: met5 on the west and east edges,
# met4 on the north and south, where the chip grid continues them.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Each SRAM's met4 supply ring is reached by the met5 straps that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Report
set report [open $out/reports/floorplan.txt w]
puts $report "# Generated by flow/floorplan.tcl"
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "die_um %.2f x %.2f" [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]
puts $report [format "capture_row_y %.2f record_row_y %.2f preamble %.2f %.2f" $capture_y $record_y $pre_x $pre_y]
puts $report [format "central_band_um %.1f" [expr {$band_high - $band_low}]]
close $report

write_db $out/2_floorplan.odb
