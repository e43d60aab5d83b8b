# ============================================================================
# final_eco.tcl  The final RTL drop's netlist patch on the routed base top
# ============================================================================
# Sourced by the apply session of hold_eco.tcl for the lines 'netlist FILE'
# and 'obstructions FILE' of its list. apply_netlist_patch makes the patch
# that final_patch.py cuts from the final revision's synthesis netlist: new
# gates, the new registers of the arbiter beside their siblings, and the D
# inputs of the changed registers moved to the new cones. The old cones'
# gates that then drive nothing are removed. New cells are left PLACED at
# the mean of the pins that they connect to, for the session's
# detailed_placement; every other cell is FIRM there. It returns the nets
# whose pins changed, which the session routes again.

# Masters whose cells the sweep may remove: gates, buffers and delay cells.
# Registers, clock gates, latches, taps, fillers, ties and blocks stay.
proc final_eco_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]}]
}

proc final_eco_output_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            lappend terms $term
        }
    }
    return $terms
}

# A register's name as the database holds it: the netlist's escaped names
# keep their brackets there behind a backslash
proc final_eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The net that a reference of the patch names, made where it is missing
proc final_eco_net {block ref} {
    switch [lindex $ref 0] {
        net {
            set net [$block findNet [lindex $ref 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $ref 1]]
            }
            return $net
        }
        register - inst {
            lassign $ref kind name pin
            set name [final_eco_db_name $name]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 1030 "Patch names $kind $name, which the database lacks"
            }
            set term [$inst findITerm $pin]
            if {$term eq "NULL"} {
                utl::error FLW 1031 "Patch names pin $pin of $name, which its master lacks"
            }
            set net [$term getNet]
            if {$net eq "NULL"} {
                # a partition output that the base left unread (miss_type)
                set net [odb::dbNet_create $block "final_eco_[string map {. _ / _ [ _ ] _ $ _} $name]_[string map {[ _ ] _} $pin]"]
                $term connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} {
                utl::error FLW 1032 "Patch names port [lindex $ref 1], which the database lacks"
            }
            # Past the port's input buffer where it has one
            set net [$bterm getNet]
            set loads {}
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    lappend loads $term
                }
            }
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[lindex [final_eco_output_terms $buffer] 0] getNet]
                }
            }
            return $net
        }
        default {
            utl::error FLW 1033 "Unknown reference in the netlist patch: $ref"
        }
    }
}

# The pin that the register's D input is fed through: D itself, or the input
# of the first of the delay cells and buffers in front of it that feed it
# alone, so that hold cells placed by earlier rounds stay in place
proc final_eco_feed_term {register} {
    set term [$register findITerm D]
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            return $term
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $term
        }
        set term [$driver findITerm A]
    }
}

# A new register goes into its sibling's scan chain right after it: the
# chain's next scan load (an SI pin, a scan_out port, or a buffer in front of
# one) moves from the sibling's QN net to the new register's QN.
proc final_eco_stitch {block sibling register} {
    set sibling_net [[$sibling findITerm QN] getNet]
    set new_net [[$register findITerm QN] getNet]
    set moved {}
    foreach term [$sibling_net getITerms] {
        set inst [$term getInst]
        set name [[$term getMTerm] getName]
        if {$name eq "SI" || [string match scan_in* $name]} {
            lappend moved $term
            continue
        }
        if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach out [final_eco_output_terms $inst] {
                foreach load [[$out getNet] getITerms] {
                    set load_pin [[$load getMTerm] getName]
                    if {$load_pin eq "SI" || [string match scan_in* $load_pin]} {
                        lappend moved $term
                        break
                    }
                }
                if {[llength [[$out getNet] getBTerms]] > 0} {
                    lappend moved $term
                }
            }
        }
    }
    set ports [$sibling_net getBTerms]
    set moved [lsort -unique $moved]
    if {[llength $moved] + [llength $ports] != 1} {
        utl::error FLW 1034 "[$sibling getName] has [expr {[llength $moved] + [llength $ports]}]\
            scan loads on its QN net, not one"
    }
    foreach term $moved {
        $term disconnect
        $term connect $new_net
    }
    foreach bterm $ports {
        $bterm disconnect
        $bterm connect $new_net
    }
    [$register findITerm SI] connect $sibling_net
    return [list $sibling_net $new_net]
}

proc apply_netlist_patch {patch_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed {}
    set new_insts {}
    set registers {}
    set handle [open $patch_file]
    set lines [split [read $handle] "\n"]
    close $handle

    # Cells and registers first, then their pins
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch [lindex $line 0] {
            cell {
                lassign $line kind name master_name
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    utl::error FLW 1035 "No master $master_name for $name"
                }
                lappend new_insts [odb::dbInst_create $block $master $name]
            }
            register {
                lassign $line kind name master_name sibling_name
                set name [final_eco_db_name $name]
                set sibling [$block findInst [final_eco_db_name $sibling_name]]
                if {$sibling eq "NULL"} {
                    utl::error FLW 1036 "No sibling $sibling_name for the new register $name"
                }
                # the sibling's scan twin, as the floorplan's scan swap gives
                set register [odb::dbInst_create $block [$sibling getMaster] $name]
                lassign [$sibling getLocation] x y
                $register setOrient [$sibling getOrient]
                $register setLocation $x $y
                $register setPlacementStatus PLACED
                foreach pin {CLK SE} {
                    set net [[$sibling findITerm $pin] getNet]
                    [$register findITerm $pin] connect $net
                    lappend changed [$net getName]
                }
                dict set registers $name $sibling
            }
        }
    }
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch [lindex $line 0] {
            out {
                lassign $line kind name pin net_name
                set name [final_eco_db_name $name]
                set net [final_eco_net $block [list net $net_name]]
                [[$block findInst $name] findITerm $pin] connect $net
                lappend changed [$net getName]
            }
            pin {
                set name [lindex $line 1]
                set net [final_eco_net $block [lrange $line 3 end]]
                [[$block findInst $name] findITerm [lindex $line 2]] connect $net
                lappend changed [$net getName]
            }
        }
    }

    # Scan chains, once every new register has its QN net
    dict for {name sibling} $registers {
        foreach net [final_eco_stitch $block $sibling [$block findInst $name]] {
            lappend changed [$net getName]
        }
    }

    # D inputs of the changed and new registers
    set old_nets {}
    set moved 0
    foreach line $lines {
        if {[lindex $line 0] ne "d"} continue
        set name [final_eco_db_name [lindex $line 1]]
        set register [$block findInst $name]
        if {$register eq "NULL"} {
            utl::error FLW 1037 "Patch names register $name, which the database lacks"
        }
        set net [final_eco_net $block [lrange $line 2 end]]
        if {[dict exists $registers $name]} {
            [$register findITerm D] connect $net
        } else {
            set term [final_eco_feed_term $register]
            set old [$term getNet]
            if {$old ne "NULL"} {
                lappend old_nets $old
                lappend changed [$old getName]
                $term disconnect
            }
            $term connect $net
            incr moved
        }
        lappend changed [$net getName]
    }

    # Sweep the gates that now drive nothing. Nets and cells go by name
    # here, since a removed object's handle must not be read again.
    set new_names [lmap inst $new_insts {$inst getName}]
    set work {}
    foreach net $old_nets {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend work [[$term getInst] getName]
            }
        }
    }
    set removed 0
    while {[llength $work] > 0} {
        set inst [$block findInst [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$inst eq "NULL" || ![final_eco_sweepable $inst] || [$inst getName] in $new_names} continue
        set live 0
        foreach term [final_eco_output_terms $inst] {
            set net [$term getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
                set live 1
            }
        }
        if {$live} continue
        set inputs {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$term isOutputSignal]} {
                lappend inputs [$net getName]
            }
        }
        foreach term [final_eco_output_terms $inst] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                $term disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach name $inputs {
            lappend changed $name
            set net [$block findNet $name]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    lappend work [[$term getInst] getName]
                }
            }
        }
    }

    # New cells at the mean of the pins that they connect to, the fixed
    # ones' where they are and the new ones' as the last pass put them
    set anchor [dict create]
    foreach inst $new_insts {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[lsearch -exact $new_insts [$other getInst]] < 0} {
                    lassign [[$other getInst] getLocation] x y
                    lappend points $x $y
                }
            }
        }
        dict set anchor $inst $points
    }
    set positions [dict create]
    foreach inst $new_insts {
        set points [dict get $anchor $inst]
        if {[llength $points] == 0} {
            lassign [[lindex [dict values $registers] 0] getLocation] x y
            set points [list $x $y]
        }
        dict set positions $inst [final_eco_mean $points]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach inst $new_insts {
            set points [dict get $anchor $inst]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer ne $inst && [dict exists $positions $peer]} {
                        lappend points {*}[dict get $positions $peer]
                    }
                }
            }
            if {[llength $points] > 0} {
                dict set positions $inst [final_eco_mean $points]
            }
        }
    }
    # At their means, 444 of the 609 new gates of run 47 fell into one
    # 20 um stretch of the strip beside the arbiter's old logic, while the
    # strip just north of it held almost no cells, and the router's markers
    # fell only from 6,299 to 709 in eight passes there. Each new gate
    # therefore goes to the bin nearest its mean whose cells, the new ones
    # among them, stay within FINAL_ECO_DENSITY of its area, and padding on
    # both sides of each new gate leaves the router tracks between them.
    final_eco_spread $block $new_insts $positions
    set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] \
        -left $::env(FINAL_ECO_PADDING) -right $::env(FINAL_ECO_PADDING)

    utl::info FLW 1038 "Netlist patch: [llength $new_insts] gates and [dict size $registers] registers\
        added, $moved D inputs moved, $removed dead gates removed"
    set nets {}
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Greedy spreading on a grid of FINAL_ECO_BIN_UM bins: the area of every
# other cell, block and macro is counted into the bins that it covers, and
# each new gate takes the nearest bin, within 40 bins, with room for it.
proc final_eco_spread {block new_insts positions} {
    set bin [ord::microns_to_dbu $::env(FINAL_ECO_BIN_UM)]
    set limit [expr {$::env(FINAL_ECO_DENSITY) * double($bin) * $bin}]
    set die [$block getDieArea]
    set columns [expr {[$die xMax] / $bin + 1}]
    set rows [expr {[$die yMax] / $bin + 1}]
    set used [dict create]
    set new_names [dict create]
    foreach inst $new_insts {
        dict set new_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]] || [string match FILLER* [$inst getName]]} continue
        set box [$inst getBBox]
        for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
            for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
                set x0 [expr {max([$box xMin], $i * $bin)}]
                set x1 [expr {min([$box xMax], ($i + 1) * $bin)}]
                set y0 [expr {max([$box yMin], $j * $bin)}]
                set y1 [expr {min([$box yMax], ($j + 1) * $bin)}]
                dict incr used "$i $j" [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
    set moved 0
    foreach inst $new_insts {
        lassign [dict get $positions $inst] x y
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        set ci [expr {int($x) / $bin}]
        set cj [expr {int($y) / $bin}]
        set chosen ""
        for {set radius 0} {$radius <= 40 && $chosen eq ""} {incr radius} {
            set best ""
            for {set i [expr {$ci - $radius}]} {$i <= $ci + $radius} {incr i} {
                for {set j [expr {$cj - $radius}]} {$j <= $cj + $radius} {incr j} {
                    if {max(abs($i - $ci), abs($j - $cj)) != $radius} continue
                    if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows} continue
                    set load [expr {[dict exists $used "$i $j"] ? [dict get $used "$i $j"] : 0}]
                    if {$load + $area > $limit} continue
                    set distance [expr {hypot($i - $ci, $j - $cj)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $i $j]
                    }
                }
            }
            if {$best ne ""} {
                set chosen [lrange $best 1 2]
            }
        }
        if {$chosen ne ""} {
            lassign $chosen i j
            dict incr used "$i $j" $area
            if {$i != $ci || $j != $cj} {
                # the same place within the chosen bin as within its own
                set x [expr {$i * $bin + (int($x) % $bin)}]
                set y [expr {$j * $bin + (int($y) % $bin)}]
                incr moved
            }
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 1043 "$moved of [llength $new_insts] new gates moved to a bin with room"
}

proc final_eco_mean {points} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# The final partition's view in place of the base's: the final partition's
# cells reach 0.59 um further west than the base's, so its LEF obstructs M1
# to M6 from x = 0.493 um where the base's did from 1.08 um, and sign-off's
# macros check compares the layout's master with the final LEF. The final
# LEF is read as a library of another name, the partitions take its master
# (same pins), the base's library goes, and the final LEF is read again under
# its own name for the partitions to take. Pins and wires stay. Run 47 first
# added the final obstructions to the base's master instead, which the
# macros check failed (12 differences). The nets that the base top routed
# on the newly obstructed ground are listed for routing again by
# final_strips.py.
proc final_partition_master {lef_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set name [file rootname [file tail $lef_file]]
    set staging $::env(RESULTS_DIR)/${name}_staging.lef
    file copy -force $lef_file $staging
    foreach {file lib_name} [list $staging ${name}_staging $lef_file $name] {
        set old_lib [[$db findMaster l1i_partition] getLib]
        read_lef -library $file
        set master [[$db findLib $lib_name] findMaster l1i_partition]
        if {$master eq "NULL"} {
            utl::error FLW 1039 "$file has no l1i_partition"
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "l1i_partition" && ![$inst swapMaster $master]} {
                utl::error FLW 1040 "[$inst getName] does not take the master of $file"
            }
        }
        odb::dbLib_destroy $old_lib
    }
    file delete $staging
    set obstructions [llength [[$db findMaster l1i_partition] getObstructions]]
    utl::info FLW 1041 "l1i_partition now from $lef_file, $obstructions obstructions"
}
