set spare_gates {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
}

# one cluster: gates with every input on its own tie cell, and one free flop on the given clock
proc add_spare_cluster {name x y clock} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_R] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set count 0
    foreach master $::spare_gates {
        set gate [odb::dbInst_create $block [find_master $master] ${name}_gate[incr count]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend cells $gate
    }
    set flop [odb::dbInst_create $block [find_master DFFHQNx1_ASAP7_75t_R] ${name}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect [port_net $clock]
    lappend cells $flop

    # a loose block of cells that legalization spreads into the rows
    set column 0
    set row 0
    foreach inst $cells {
        $inst setLocation [expr {round(($x + 1.1 * $column) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
        $inst setPlacementStatus PLACED
        if {[incr column] == 4} { set column 0; incr row 2 }
    }
    foreach inst [lrange $cells 0 end-1] {
        set_dont_touch [get_cells [$inst getName]]
    }
    return [llength $cells]
}

# spares in the pursuit region on each side of the keep-out, and beside the register file
proc add_spares {keepout} {
    lassign $keepout x0 y0 x1 y1
    set gap 6.0
    set xc [expr {($x0 + $x1) / 2}]
    set yc [expr {($y0 + $y1) / 2}]
    set total 0
    foreach {side x y} [list north [expr {$xc - 2}] [expr {$y1 + $gap}] south [expr {$xc - 2}] [expr {$y0 - $gap - 1.5}] \
                            west [expr {$x0 - $gap - 4.4}] $yc east [expr {$x1 + $gap}] $yc] {
        incr total [add_spare_cluster spare_$side $x $y clk_core]
    }

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match u_regs.* [$inst getName]] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { error "no placed cell of u_regs for the spare cluster" }
    incr total [add_spare_cluster spare_regs [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] clk_ctrl]
    return $total
}
