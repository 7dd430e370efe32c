# SRAM address and mask pin drivers, placement stage
#
# The SRAMs' Liberty limits the slew on addr0, addr1 and wmask0 to 0.04 ns,
# measured from 10% to 90%, where the standard cells measure 20% to 80%, so a
# pin sees 4/3 of its driver's table slew. That leaves 0.030 ns at the driver.
# No buffer gets there at ss (buf_16 0.050 ns into 10 fF). A clkinv_16 does
# when its own input is fast: 0.0272 ns at a 0.03 ns input, 0.029 ns at 0.06
# ns and 0.031 ns at 0.08 ns, into 10 fF. So each such pin that a signal
# drives gets a buf_16, a clkinv_16 and a clkinv_16 of its own, in a line out
# from the SRAM edge beside it. The buf_16 takes the original net, whatever
# its slew, and the middle inverter gives the last one about 0.06 ns. (Figures
# from the cells' ss_100C_1v60 tables.)
# The two inverters and the nets from the buf_16 on are dont_touch, so no
# later repair sizes, removes or splits them.
#
# Cells of one layer out from one SRAM edge are packed along the edge before
# they are placed: each takes the spot nearest its pin that keeps it clear of
# its neighbours (clusters at the mean of their pins), so the legalizer does
# not push one of two close pins' inverters a row further out. A cluster that
# would move a cell more than a quarter of a clkinv_16 width keeps its
# wanted spots. Targets lie on the rows' sites, as the legalizer wants them. On r34 the
# two u_cap2 addr1[0] and addr1[1] inverters both aimed at one spot, 6.1 um
# apart on the north edge against an 11.04 um cell; addr1[0]'s went one row
# out, and its pin read 0.0470 ns at ss.
#
# A pin tied to a constant keeps its tie cell, moved beside the pin in the
# first layer (a tie cell of its own if the tie net has other loads). Global
# placement had drawn the tie cells of repair_tie_fanout away from their
# pins, up to 356 um on r34; the global route's far-pin rule then gave the
# pin a buf_8, at 0.067 ns into the pin at ss. A pin on a net without a
# driver is left as it is.

# 1-D placement of a row of cells along an edge. items: list of {key ideal
# size}, ideal the wanted centre. Returns a dict key -> centre, in order,
# non-overlapping, each cluster at the mean of its cells' wanted offsets; a
# cluster that would move a cell more than limit keeps its wanted centres.
proc pin_drivers_pack {items limit} {
    set items [lsort -real -index 1 $items]
    set ideals [dict create]
    foreach item $items { dict set ideals [lindex $item 0] [lindex $item 1] }
    set clusters {}
    foreach item $items {
        lassign $item key ideal size
        # cluster: {start total_size sum_of_wanted_starts count keys sizes}
        set cluster [list [expr {$ideal - $size / 2.0}] $size [expr {$ideal - $size / 2.0}] 1 [list $key] [list $size]]
        while {[llength $clusters] > 0} {
            set last [lindex $clusters end]
            lassign $last lstart lsize lsum lcount lkeys lsizes
            lassign $cluster cstart csize csum ccount ckeys csizes
            if {$lstart + $lsize <= $cstart} break
            # Merge: the new cells sit after the last cluster's
            set sum [expr {$lsum + $csum - $ccount * $lsize}]
            set count [expr {$lcount + $ccount}]
            set cluster [list [expr {$sum / $count}] [expr {$lsize + $csize}] $sum $count \
                [concat $lkeys $ckeys] [concat $lsizes $csizes]]
            set clusters [lrange $clusters 0 end-1]
        }
        lappend clusters $cluster
    }
    set centres [dict create]
    foreach cluster $clusters {
        lassign $cluster start total sum count keys sizes
        set at $start
        set packed [dict create]
        set shift 0.0
        foreach key $keys size $sizes {
            set centre [expr {$at + $size / 2.0}]
            dict set packed $key $centre
            set shift [expr {max($shift, abs($centre - [dict get $ideals $key]))}]
            set at [expr {$at + $size}]
        }
        # A dense cluster (two u_cap3 addr1 pins 0.7 um apart) would push its
        # cells more than a quarter of a cell along the edge; the legalizer
        # stacks those a row out instead, which is shorter
        if {$shift > $limit} {
            foreach key $keys { dict set packed $key [dict get $ideals $key] }
        }
        set centres [dict merge $centres $packed]
    }
    return $centres
}

# The site nearest a left edge
proc pin_drivers_site {left base width} {
    return [expr {$base + int(round(double($left - $base) / $width)) * $width}]
}

proc sram_pin_drivers {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set chain [list sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__buf_16]
    set masters {}
    foreach name $chain {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "pin_drivers: no master $name" }
        lappend masters $master
    }
    set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
    if {$tie_master eq "NULL"} { error "pin_drivers: no master sky130_fd_sc_hd__conb_1" }
    # conb_1 keeps one site free on each side (placement padding)
    set site [[lindex [$block getRows] 0] getSite]
    set tie_size [expr {[$tie_master getWidth] + 2 * [$site getWidth]}]
    set handle [open $report w]
    puts $handle "# Generated by flow/pin_drivers.tcl: SRAM address and mask pins and their drivers"
    puts $handle "# sram pin edge driver_cells pin_x_um pin_y_um"

    # Pins, their edge and kind
    set pins {}
    set skipped 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                puts $handle "[$sram getName] $pin skipped: no driver"
                incr skipped
                continue
            }
            set kind [expr {[string match *conb* [[[$driver getInst] getMaster] getName]] ? "tie" : "chain"}]
            lassign [$iterm getAvgXY] found px py
            if {!$found} { error "pin_drivers: no location for [$sram getName]/$pin" }
            set gaps [list [expr {$px - [$box xMin]}] west [expr {[$box xMax] - $px}] east \
                [expr {$py - [$box yMin]}] south [expr {[$box yMax] - $py}] north]
            set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
            lappend pins [list $sram $iterm $net $driver $kind $edge $px $py]
        }
    }

    # Wanted centre of each layer's cell along its edge, packed per SRAM edge
    # and layer: x along a north or south edge (cell widths), y along a west
    # or east edge (one row each)
    set groups [dict create]
    set index 0
    foreach entry $pins {
        lassign $entry sram iterm net driver kind edge px py
        set along [expr {$edge in {north south} ? $px : $py}]
        set layers [expr {$kind eq "tie" ? [list $tie_master] : $masters}]
        set layer 0
        foreach master $layers {
            if {$edge in {north south}} {
                set size [expr {$kind eq "tie" ? $tie_size : [$master getWidth]}]
            } else {
                set size [$master getHeight]
            }
            dict lappend groups "[$sram getName] $edge $layer" [list $index $along $size]
            incr layer
        }
        incr index
    }
    # Rows: the grid that the legalizer snaps to
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set row_base [lindex [$row getOrigin] 1]
    set centre [dict create]
    dict for {group items} $groups {
        lassign $group sram_name edge layer
        # At most a quarter of a clkinv_16 width along the edge
        set limit [expr {[[lindex $masters 0] getWidth] / 4.0}]
        set packed [pin_drivers_pack $items $limit]
        if {$edge in {west east}} {
            # Along a west or east edge each cell takes a row of its own
            set last ""
            foreach {key at} [lsort -real -stride 2 -index 1 $packed] {
                set index [expr {int(round(($at - $row_height / 2.0 - $row_base) / $row_height))}]
                if {$last ne "" && $index <= $last} { set index [expr {$last + 1}] }
                set last $index
                dict set packed $key [expr {$row_base + $index * $row_height + $row_height / 2.0}]
            }
        }
        dict for {key at} $packed { dict set centre "$key $layer" $at }
    }
    # Sites along the rows, for the left edges of cells above and below an SRAM
    set site_width [[$row getSite] getWidth]
    set site_base [lindex [$row getOrigin] 0]

    set count 0
    set ties 0
    set kept {}
    set index 0
    foreach entry $pins {
        lassign $entry sram iterm net driver kind edge px py
        set box [$sram getBBox]
        # Just past the rows' cut around the SRAM (2 um at the sides, 5.2 um
        # above and below), to keep the last wire short; above and below, in
        # the first whole row past the cut, the next layer in the next row
        set cut [expr {26 * $dbu / 5}]
        switch $edge {
            west  { set x [expr {[$box xMin] - 5 * $dbu / 2}] }
            east  { set x [expr {[$box xMax] + 5 * $dbu / 2}] }
            south { set y [expr {$row_base + int(floor(double([$box yMin] - $cut - $row_base) / $row_height)) * $row_height}] }
            north { set y [expr {$row_base + int(ceil(double([$box yMax] + $cut - $row_base) / $row_height)) * $row_height}] }
        }
        if {$kind eq "tie"} {
            set tie [$driver getInst]
            set tie_net $net
            if {[llength [$net getITerms]] > 2} {
                # A tie cell of its own, on the same output
                set name "sram_pin_tie_$ties"
                set tie [odb::dbInst_create $block $tie_master $name]
                set tie_net [odb::dbNet_create $block "${name}_net"]
                $iterm disconnect
                $iterm connect $tie_net
                [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            }
            set width [$tie_master getWidth]
            set height [$tie_master getHeight]
            set along [expr {round([dict get $centre "$index 0"])}]
            switch $edge {
                west  { set bx [expr {$x - $width}]; set by [expr {$along - $height / 2}] }
                east  { set bx $x; set by [expr {$along - $height / 2}] }
                south { set bx [pin_drivers_site [expr {$along - $width / 2}] $site_base $site_width]; set by [expr {$y - $height}] }
                north { set bx [pin_drivers_site [expr {$along - $width / 2}] $site_base $site_width]; set by $y }
            }
            set bx [expr {max([$core xMin], min($bx, [$core xMax] - $width))}]
            set by [expr {max([$core yMin], min($by, [$core yMax] - $height))}]
            $tie setLocation $bx $by
            $tie setPlacementStatus PLACED
            puts $handle [format "%s %s %s tie:%s %.2f %.2f" [$sram getName] [[$iterm getMTerm] getName] $edge \
                [$tie getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
            incr ties
            incr index
            continue
        }
        # Built from the pin outward: each new cell drives what the previous
        # one took, and takes the original net
        set names {}
        set load $iterm
        set layer 0
        foreach master $masters {
            set width [$master getWidth]
            set height [$master getHeight]
            set along [expr {round([dict get $centre "$index $layer"])}]
            switch $edge {
                west  { set bx [expr {$x - $width}]; set by [expr {$along - $height / 2}]; set x $bx }
                east  { set bx $x; set by [expr {$along - $height / 2}]; set x [expr {$x + $width}] }
                south { set bx [pin_drivers_site [expr {$along - $width / 2}] $site_base $site_width]; set by [expr {$y - $height}]; set y $by }
                north { set bx [pin_drivers_site [expr {$along - $width / 2}] $site_base $site_width]; set by $y; set y [expr {$y + $height}] }
            }
            # Keep the target inside the core; the legalizer finds the site
            set bx [expr {max([$core xMin], min($bx, [$core xMax] - $width))}]
            set by [expr {max([$core yMin], min($by, [$core yMax] - $height))}]
            set name "sram_pin_drv_${count}_[llength $names]"
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $load disconnect
            $load connect $output
            [$inst findITerm [expr {[string match *buf* [$master getName]] ? "X" : "Y"}]] connect $output
            [$inst findITerm A] connect $net
            $inst setLocation $bx $by
            $inst setPlacementStatus PLACED
            set load [$inst findITerm A]
            lappend names $name
            # The buf_16 stays free, so that repairs can buffer or size its input side
            if {[string match *buf* [$master getName]]} { lappend kept $output } else { lappend kept $inst $output }
            incr layer
        }
        puts $handle [format "%s %s %s %s %.2f %.2f" [$sram getName] [[$iterm getMTerm] getName] $edge [join $names ,] \
            [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
        incr count
        incr index
    }
    # Kept only once every chain and its supplies are joined: ODB refuses to
    # connect a pin of a kept cell
    global_connect
    foreach object $kept { $object setDoNotTouch 1 }
    puts $handle "# $count pins given drivers, $ties tied pins given their tie cell beside them, $skipped left (undriven)"
    close $handle
    puts "pin_drivers: $count SRAM address and mask pins given a buf_16, clkinv_16, clkinv_16 chain, $ties tied pins their tie cell beside them, $skipped left"
    return $count
}
