source flow/common.tcl
source flow/scan.tcl
set base $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set ::clock_tree_built 1
read_db $base/6_route.odb
read_constraints
dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports $build/scan

# The base's logic cells with their masters and places, so that the stage counts its cells as sign-off
# does: each cell added, resized or moved counts once a change.
set base_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    dict set base_cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
}
proc eco_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
        if {![dict exists $::base_cells [$inst getName]]} {
            incr count
            continue
        }
        lassign [dict get $::base_cells [$inst getName]] base_master base_location base_orient
        if {$master ne $base_master} { incr count }
        if {[$inst getLocation] ne $base_location || [$inst getOrient] ne $base_orient} { incr count }
    }
    return $count
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
remove_fillers
global_route -start_incremental

# patch records
set new_cells {}
set new_flops {}
set drives {}
proc eco_cell {name master connections} { lappend ::new_cells [list eco_$name $master $connections] }
proc eco_flop {name master data clock} { lappend ::new_flops [list $name $master $data $clock] }
proc eco_drive {inst pin net} { lappend ::drives [list $inst $pin $net] }
proc eco_mask {inst pin net} { lappend ::masks [list $inst $pin $net] }
set masks {}
source $patch_file

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} { error "pin $name/$pin has no net" }
    return $net
}

# the layout's net behind a reference of the patch
proc resolve {reference} {
    set block [ord::get_db_block]
    set value [string range $reference [expr {[string first : $reference] + 1}] end]
    switch -glob -- $reference {
        new:* {
            set net [$block findNet $value]
            if {$net eq "NULL" || $net eq ""} { set net [odb::dbNet_create $block $value] }
            return $net
        }
        q:* {
            # a buffer that the base flow put at the register for the patch's loads takes them
            # (flow/patch_loads.tcl); a base without one gives the register's own net
            set net [pin_net $value QN]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match patch_loads_* [$load getName]]} {
                    return [[$load findITerm Y] getNet]
                }
            }
            return $net
        }
        port:* {
            # an input port reaches logic only through its input buffer, as sign-off requires; hold repair
            # may have made that buffer a hold buffer (HB*), as at rst_core_n
            set net [port_net $value]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [$out getNet] }
                    }
                }
            }
            error "port $value has no input buffer for the patch to take"
        }
        net:* {
            set net [$block findNet $value]
            if {$net eq "NULL" || $net eq ""} { error "no net $value" }
            return $net
        }
        pin:* {
            if {![info exists ::pin_nets($value)]} {
                set slash [string last / $value]
                set ::pin_nets($value) [pin_net [string range $value 0 [expr {$slash - 1}]] [string range $value [expr {$slash + 1}] end]]
            }
            return $::pin_nets($value)
        }
        default { error "reference $reference not understood" }
    }
}

# nets on pins that the patch rewires are taken before any change
foreach drive $drives {
    lassign $drive inst pin net
    resolve pin:$inst/$pin
}
foreach cell $new_cells {
    foreach connection [lindex $cell 2] {
        if {[string match pin:* [lindex $connection 1]]} { resolve [lindex $connection 1] }
    }
}

# new registers: scan flops on the scan enable of their neighbours
set scan_enable [port_net scan_en]
foreach flop $new_flops {
    lassign $flop name master data clock
    set inst [odb::dbInst_create $block [find_master $master] $name]
    [$inst findITerm QN] connect [odb::dbNet_create $block eco_q_[incr ::eco_q_count]]
}

# new gates
set touched {}
foreach cell $new_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach connection $connections {
        lassign $connection pin reference
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}
foreach flop $new_flops {
    lassign $flop name master data clock
    set inst [find_inst $name]
    set net [resolve $data]
    [$inst findITerm D] connect $net
    dict set touched [$net getName] 1
    dict set touched [[[$inst findITerm QN] getNet] getName] 1
}

# changed registers and gates take the patch's outputs
foreach drive $drives {
    lassign $drive inst_name pin reference
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [resolve $reference]
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
}

# Masks: a flop's next state is forced to 0 by an input of its last gate that alone forces the output
# low, taken from the one with most slack, so that the late input keeps its path; other gates get an AND.
set forcing_pins {NOR2 {A B} NOR3 {A B C} NOR4 {A B C D} NOR5 {A B C D E} AOI21 {B} AOI211 {B C} AOI31 {B}
    AOI311 {B C} AOI221 {C} AOI321 {C} AOI331 {C}}
set mask_count 0
foreach mask $masks {
    lassign $mask inst_name pin reference
    set mask_net [resolve $reference]
    set d_net [pin_net $inst_name $pin]
    set gate ""
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set function ""
    if {$gate ne ""} { regexp {^(.*?)x\d} [[$gate getMaster] getName] -> function }
    set best ""
    if {[dict exists $forcing_pins $function]} {
        set best_slack -1e9
        foreach candidate [dict get $forcing_pins $function] {
            set slack [get_property [get_pins [$gate getName]/$candidate] slack_max]
            if {$slack > $best_slack} {
                set best $candidate
                set best_slack $slack
            }
        }
    }
    set name eco_mask[incr mask_count]
    if {$best ne ""} {
        set iterm [$gate findITerm $best]
        set old [$iterm getNet]
        set cell [odb::dbInst_create $block [find_master OR2x2_ASAP7_75t_R] $name]
        [$cell findITerm A] connect $old
        [$cell findITerm B] connect $mask_net
        set out [odb::dbNet_create $block ${name}_out]
        [$cell findITerm Y] connect $out
        $iterm disconnect
        $iterm connect $out
        puts "mask of $inst_name folded into [$gate getName]/$best ($function)"
        lappend new_cells [list $name OR2x2_ASAP7_75t_R {}]
        foreach net [list $old $mask_net $out] { dict set touched [$net getName] 1 }
    } else {
        set invert [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_R] ${name}_inv]
        set keep [odb::dbNet_create $block ${name}_keep]
        [$invert findITerm A] connect $mask_net
        [$invert findITerm Y] connect $keep
        set cell [odb::dbInst_create $block [find_master AND2x2_ASAP7_75t_R] $name]
        set flop_pin [[find_inst $inst_name] findITerm $pin]
        $flop_pin disconnect
        set out [odb::dbNet_create $block ${name}_out]
        [$cell findITerm A] connect $d_net
        [$cell findITerm B] connect $keep
        [$cell findITerm Y] connect $out
        $flop_pin connect $out
        puts "mask of $inst_name as a gate ahead of its D pin ($function)"
        lappend new_cells [list ${name}_inv INVx1_ASAP7_75t_R {}] [list $name AND2x2_ASAP7_75t_R {}]
        foreach net [list $d_net $mask_net $keep $out] { dict set touched [$net getName] 1 }
    }
}

# places: each new cell at the mean of the placed cells that it connects to, three rounds for chains
set new_names [concat [lmap cell $new_cells {lindex $cell 0}] [lmap flop $new_flops {lindex $flop 0}]]
set placed_new {}
for {set round 0} {$round < 4} {incr round} {
    foreach name $new_names {
        set inst [find_inst $name]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || (![$peer isPlaced] && ![dict exists $placed_new [$peer getName]])} continue
                lassign [$peer getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            dict set placed_new $name 1
        }
    }
}
foreach name $new_names {
    if {![dict exists $placed_new $name]} { error "new cell $name connects to nothing placed" }
}

# spare gates first: a new gate with few loads takes the place of an unused spare of its function within 40 um
# A spare has the weakest drive, so gates that drive more than two pins are left to the new cells, which
# repair can size.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\w+_gate\d+$} [$inst getName]]} { lappend spares $inst }
}
set reach [expr {round(40.0 * $dbu)}]
set spares_used 0
foreach cell $new_cells {
    set name [lindex $cell 0]
    set inst [find_inst $name]
    regexp {^(.*?)x\d} [[$inst getMaster] getName] -> function
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
    if {$loads > 2} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $reach
    foreach spare $spares {
        regexp {^(.*?)x\d} [[$spare getMaster] getName] -> spare_function
        if {$spare_function ne $function} continue
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    set spares [lsearch -all -inline -not -exact $spares $best]
    unset_dont_touch [get_cells [$best getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
        set twin [$best findITerm [[$iterm getMTerm] getName]]
        $twin disconnect
        $twin connect $net
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    dict unset placed_new $name
    incr spares_used
}
puts "spare gates used $spares_used"
set spare_names_left [lmap spare $spares {$spare getName}]

# clock: each new register on the leaf of the nearest register behind the same gate, at most two new
# registers a leaf, since eight on one leaf took its clock slew past the limit
set leaf_new {}
set moved_to_leaf 0
set domains [scan_flop_clocks {clk_core clk_ctrl}]
foreach flop $new_flops {
    lassign $flop name master data clock
    set inst [find_inst $name]
    set root ""
    if {[string match pin:* $clock]} {
        set gate [string range $clock 4 [expr {[string last / $clock] - 1}]]
    } else {
        set gate -
        set root [string range $clock 5 end]
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {other found} $domains {
        if {[lindex $found 1] ne $gate} continue
        if {$root ne "" && [lindex $found 0] ne $root} continue
        set leaf [[pin_net $other CLK] getName]
        if {[dict exists $leaf_new $leaf] && [dict get $leaf_new $leaf] >= 2} continue
        lassign [[find_inst $other] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register behind $clock for $name" }
    dict incr leaf_new [[pin_net $best CLK] getName]
    # A new register placed far from its neighbour hangs a long clock wire on the leaf: active[174], 86 um
    # away, took its leaf's slew at SS from 44 to 77 ps. It moves towards its neighbour, to within reach.
    lassign [[find_inst $best] getLocation] bx by
    set clock_reach [expr {round($::env(ECO_CLOCK_REACH) * $dbu)}]
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$distance > $clock_reach} {
        set share [expr {double($clock_reach) / $distance}]
        $inst setLocation [expr {round($bx + ($x - $bx) * $share)}] [expr {round($by + ($y - $by) * $share)}]
        incr moved_to_leaf
    }
    [$inst findITerm CLK] connect [pin_net $best CLK]
    [$inst findITerm SE] connect [pin_net $best SE]
    dict set flop_clock $name [lindex [dict get $domains $best] 0]
    dict set flop_neighbour $name $best
}

puts "new registers moved towards their clock neighbour $moved_to_leaf"

# scan: each new register goes into the chain of its clock neighbour, just ahead of it, so that its scan
# hop is as short as its clock leaf; chains that take several new registers grow by as many flops
set chains {}
set file [open $base/scan/chains.tsv]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    lappend chains [list [lindex $fields 0] [lindex $fields 1] [split [lindex $fields 2] " "]]
}
close $file
foreach flop $new_flops {
    set name [lindex $flop 0]
    set neighbour [dict get $flop_neighbour $name]
    set found 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] number clock members
        set place [lsearch -exact $members $neighbour]
        if {$place < 0} continue
        if {$clock ne [dict get $flop_clock $name]} { error "chain $number of $neighbour is on $clock" }
        set inst [find_inst $name]
        set next [[find_inst $neighbour] findITerm SI]
        set scan_net [$next getNet]
        $next disconnect
        [$inst findITerm SI] connect $scan_net
        $next connect [[$inst findITerm QN] getNet]
        dict set touched [$scan_net getName] 1
        lset chains $index 2 [linsert $members $place $name]
        set found 1
        break
    }
    if {!$found} { error "$neighbour is in no chain" }
}
set file [open $build/scan/chains_stitched.tsv w]
foreach chain $chains {
    lassign $chain number clock members
    puts $file "$number\t$clock\t[join $members " "]"
}
close $file

# The new registers lengthen the chains of the pursuit region by up to 18 flops (1,127 to 1,145 in run
# R10). Neighbouring chains swap segments at points where both new links join flops under one clock gate
# at most 5 um apart, so that every clk_core chain ends within one flop of the others with no cell added or
# moved (flow/chain_balance.py). A link through a buffer, and the new registers, keep their links.
write_scan_flops $build/scan/flops.tsv {clk_core clk_ctrl}
set file [open $build/scan/chains_fixed.txt w]
foreach flop $new_flops { puts $file [lindex $flop 0] }
set before {}
foreach chain $chains {
    set members [lindex $chain 2]
    foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
        dict set before $second $first
        if {[[[find_inst $second] findITerm SI] getNet] ne [[[find_inst $first] findITerm QN] getNet]} {
            puts $file $second
        }
    }
}
close $file
exec python3 flow/chain_balance.py $build/scan --stitched $build/scan/chains_stitched.tsv \
    --avoid $build/scan/chains_fixed.txt --out $build/scan/chains.tsv >@ stdout 2>@ stderr
set relinked {}
set file [open $build/scan/chains.tsv]
foreach line [split [string trim [read $file]] \n] {
    set members [split [lindex [split $line \t] 2] " "]
    foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
        if {[dict get $before $second] eq $first} continue
        set scan_in [[find_inst $second] findITerm SI]
        dict set touched [[$scan_in getNet] getName] 1
        $scan_in disconnect
        set link [[[find_inst $first] findITerm QN] getNet]
        $scan_in connect $link
        dict set touched [$link getName] 1
        lappend relinked $second
    }
}
close $file
puts "scan links changed by balancing [llength $relinked]"

# legal places for the new cells only
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![dict exists $placed_new [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[dict exists $placed_new [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
puts "cells added [dict size $placed_new] with [llength $new_flops] registers"

# nets whose pins changed are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The patch is mapped for area with the weakest cells, so a gate with three or more loads, and a new
# register with two or more, is given the next stronger drive of its function before repair, which would
# otherwise buffer its net.
set upsized 0
foreach name [dict keys $placed_new] {
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*?)x(\d+)(_ASAP7_75t_\w+)$} $master -> function drive flavor]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
    if {$loads < ([string match SDFH* $master] ? 2 : 3)} continue
    foreach stronger {2 3 4 6} {
        if {$stronger <= $drive} continue
        set twin [[ord::get_db] findMaster ${function}x${stronger}$flavor]
        if {$twin ne "NULL" && $twin ne ""} {
            $inst swapMaster $twin
            incr upsized
            break
        }
    }
}
puts "patch cells given a stronger drive $upsized"

# repair on global routes, where only the patch's cells and the nets on their pins may change
# The base's nets keep their extracted timing at sign-off, so repair must not act on the estimates here.
set new_cells_now [lmap name [dict keys $placed_new] {get_cells $name}]
set patch_nets {}
foreach name [dict keys $placed_new] {
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} { dict set patch_nets [$net getName] 1 }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch $new_cells_now
unset_dont_touch [lmap name [dict keys $patch_nets] {get_nets $name}]
# cells are sized before any buffer is added, since every added cell counts against the ECO's limit
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size swap vt_swap}
# Slew is repaired to the limits themselves, without the flow's margin, because every buffer counts.
repair_design -slew_margin 0
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size swap vt_swap}

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $spare_names_left { set_dont_touch [get_cells $name] }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_route -output_drc $build/reports/9_eco.drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement [env_list FILL_CELLS]
global_connect
check_placement -verbose
check_antennas
write_scan_flops $build/scan/flops.tsv {clk_core clk_ctrl}
file copy -force $base/scan/ports.tsv $build/scan/ports.tsv
write_stage 6_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef

read_spef $build/6_route.spef
puts "eco cells after routing [eco_cell_count]"

# A new register that is late on the extracted wires first gets faster base cells at the start of its
# path: the base's flop and gate there drive the loads that the patch added to their nets (a slew of
# 250 ps at the flop of cand_word[4] with 13 loads). From the path's start, each base cell takes the SLVT
# twin of its footprint, which has the same pins and wires and so needs no routing; each counts as one
# resized cell, and the stage stops at the ECO's cell limit.
set limit $::env(ECO_CELL_LIMIT)
set base_swaps 0
foreach name [lsort [dict keys $placed_new]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    while {[get_property [get_pins $name/D] slack_max] < 0} {
        set path [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max] 0]
        set candidate ""
        foreach point [get_property $path points] {
            set cell [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {[dict exists $placed_new [$cell getName]]} continue
            set master [[$cell getMaster] getName]
            if {![regsub {_(R|L)$} $master _SL twin_name]} continue
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin eq "NULL" || $twin eq "" || [$twin getWidth] != [[$cell getMaster] getWidth]} continue
            set candidate $cell
            break
        }
        if {$candidate eq ""} break
        if {[eco_cell_count] + 1 > $limit} {
            puts "cell limit reached before [$candidate getName] could be made faster"
            break
        }
        puts "base cell [$candidate getName] [[$candidate getMaster] getName] -> $twin_name on the path to $name"
        $candidate swapMaster $twin
        incr base_swaps
    }
}
puts "base cells made faster $base_swaps"
if {$base_swaps} { write_stage 6_route }

# Where a new register is still late on the extracted wires, the patch's cells in its fan-in are sized
# again on those wires; the estimates of global routing read these paths tens of ps too late, and repair
# with buffers on them added 30 to 50 cells.
set late_cone {}
foreach name [dict keys $placed_new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[get_property [get_pins $name/D] slack_max] >= 0} continue
    set queue [list $inst]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
            if {[dict exists $late_cone [$net getName]]} continue
            dict set late_cone [$net getName] 1
            foreach driver [$net getITerms] {
                set from [$driver getInst]
                if {[$driver isOutputSignal] && [dict exists $placed_new [$from getName]] && \
                    ![string match SDFH* [[$from getMaster] getName]]} { lappend queue $from }
            }
        }
    }
}
puts "nets of late new registers' fan-in [dict size $late_cone]"
if {[dict size $late_cone]} {
    remove_fillers
    global_route -start_incremental
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [lmap name [dict keys $placed_new] {get_cells $name}]
    unset_dont_touch [lmap name [dict keys $late_cone] {get_nets $name}]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence {size swap vt_swap}
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    foreach name $spare_names_left { set_dont_touch [get_cells $name] }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed_new [$inst getName]] && \
            ![string match rebuffer* [$inst getName]] && ![string match split* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/9_eco_late.drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
    filler_placement [env_list FILL_CELLS]
    global_connect
    check_placement -verbose
    check_antennas
    write_scan_flops $build/scan/flops.tsv {clk_core clk_ctrl}
    write_stage 6_route
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_route.spef
    read_spef $build/6_route.spef
}
puts "eco cells [eco_cell_count] (limit $limit)"
# The balancing's new links are timed here with scan_en free, on the extracted wires at both corners.
set worst_link 1e9
foreach name $relinked {
    set slack [get_property [get_pins $name/SI] slack_min]
    if {$slack < $worst_link} { set worst_link $slack; set worst_name $name }
}
if {[llength $relinked]} {
    puts [format "worst hold slack of a balancing link %.1f ps at %s/SI" $worst_link $worst_name]
    if {$worst_link < 0} { error "a scan link of the balancing misses hold" }
}
mission_mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing $build/reports/6_route.timing
