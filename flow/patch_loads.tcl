# The ECO's patch puts loads on the outputs of base registers whose paths are tight (PATCH_LOAD_FLOPS, name
# patterns as Tcl's string match reads them). The base flow puts a buffer at each such register after the
# clock tree: every load but the most critical moves behind it, and the ECO stage hangs the patch's loads
# on the buffer's output (flow/9_eco.tcl), so that the register keeps a light load and the ECO spends none
# of its cells on buffering. The buffers are named patch_loads_N and kept from repair.
proc add_patch_load_buffers {} {
    set block [ord::get_db_block]
    set count 0
    set patterns [env_list PATCH_LOAD_FLOPS]
    set matched 0
    foreach inst [$block getInsts] {
        # the database escapes the brackets of a name, which the patterns do not
        set name [string map {\\ ""} [$inst getName]]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted 1 }
        }
        if {!$wanted} continue
        incr matched
        set out [$inst findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL" || $net eq ""} { error "patch loads: $name/QN has no net" }
        set loads {}
        foreach pin [get_pins -of_objects [sta::db_net_to_sta $net] -filter "direction == input"] {
            lappend loads [list [get_property $pin slack_max] [sta::sta_to_db_pin $pin]]
        }
        if {[llength $loads] < 2} {
            puts "patch loads: $name drives [llength $loads] loads, so it gets no buffer"
            continue
        }
        set loads [lsort -real -index 0 $loads]
        incr count
        set buffer [odb::dbInst_create $block [find_master $::env(PATCH_LOAD_BUFFER)] patch_loads_$count]
        set leaf [odb::dbNet_create $block patch_loads_${count}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach load [lrange $loads 1 end] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $leaf
        }
        lassign [$out getAvgXY] - x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        puts [format "patch loads: %s at %s, %d of %d loads behind it, the register keeps the load with %.1f ps of setup slack" \
            [$buffer getName] $name [expr {[llength $loads] - 1}] [llength $loads] [lindex $loads 0 0]]
    }
    if {[llength $patterns] && !$matched} { error "patch loads: no register matches PATCH_LOAD_FLOPS ($patterns)" }
    return $count
}
