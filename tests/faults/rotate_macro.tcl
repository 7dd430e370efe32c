# Fault for the floorplan check: one capture SRAM turned by 180 degrees in a scratch copy
set out build/flow
if {[info exists ::env(UQA_FLOW_DIR)]} { set out $::env(UQA_FLOW_DIR) }
read_db $out/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sky130_sram_2kbyte_* [[$inst getMaster] getName]] && [string match *cap* [$inst getName]]} {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
        $inst setPlacementStatus FIRM
        puts "rotated [$inst getName]"
        break
    }
}
file mkdir $out/faults
write_db $out/faults/rotated.odb
