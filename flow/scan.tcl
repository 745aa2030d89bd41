proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} { error "no master $name" }
    return $master
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan swap: DFFHQNxN becomes SDFHxN of the same drive and flavor
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$flavor] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL" && $net ne ""} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# clock and clock gate of every scan flop, traced from the clock ports through gates and buffers
proc scan_flop_clocks {clocks} {
    set found {}
    foreach clock $clocks {
        set queue [list [list [port_net $clock] -]]
        set seen {}
        while {[llength $queue]} {
            lassign [lindex $queue 0] net gate
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    dict set found [$inst getName] [list $clock $gate]
                } elseif {[regexp {^(ICG|BUF|HB|CKINV|INV)} $master]} {
                    set behind [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $behind] }
                    }
                }
            }
        }
    }
    return $found
}

# ports and flops in the fan-in of a pin, through a few levels of logic
proc fanin_sources {iterm} {
    set sources {}
    set queue [list [list $iterm 0 1]]
    set visited 0
    while {[llength $queue] && [incr visited] < 400} {
        lassign [lindex $queue 0] pin depth direct
        set queue [lrange $queue 1 end]
        set net [$pin getNet]
        if {$net eq "NULL" || $net eq ""} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend sources [list [expr {$direct ? "port" : "far_port"}] [$bterm getName]] }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend sources [list flop [$inst getName]]
            } elseif {$depth < 6 && ![[$inst getMaster] isBlock]} {
                set through [expr {$direct && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend queue [list $input [expr {$depth + 1}] $through] }
                }
            }
        }
    }
    return [lsort -unique $sources]
}

proc write_scan_flops {path clocks} {
    set domains {}
    set gates {}
    dict for {name found} [scan_flop_clocks $clocks] {
        dict set domains $name [lindex $found 0]
        dict set gates $name [lindex $found 1]
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set out [open $path w]
    puts $out "name\tdomain\tgate\tx\ty\tfirst_stage"
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $domains $name]} { error "scan flop $name is on no clock port" }
        set domain [dict get $domains $name]
        # A flop fed from a reset port or from the other clock may be a synchronizer's first stage.
        set first 0
        foreach source [fanin_sources [$inst findITerm D]] {
            lassign $source kind origin
            if {$kind eq "port" && [string match rst_* $origin]} { set first 1 }
            if {$kind eq "flop" && [dict exists $domains $origin] && [dict get $domains $origin] ne $domain} { set first 1 }
        }
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
        set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
        puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" $name $domain [dict get $gates $name] $cx $cy $first]
    }
    close $out
}

proc write_scan_ports {path count} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set out [open $path w]
    puts $out "name\tx\ty"
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set box [[$block findBTerm $port] getBBox]
            puts $out [format "%s\t%.3f\t%.3f" $port [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        }
    }
    close $out
}

# chain file: index, clock and the flops from scan_in to scan_out
proc stitch_scan_chains {path} {
    set block [ord::get_db_block]
    set file [open $path]
    set stitched 0
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] chain domain names
        set previous [port_net "scan_in\[$chain\]"]
        foreach name [split $names " "] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst eq ""} { error "no scan flop $name" }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [odb::dbNet_create $block "scan_${chain}_[incr stitched]"]
                [$inst findITerm QN] connect $previous
            }
        }
        # the output's own buffer moves from the tie cell to the last flop
        set out_net [port_net "scan_out\[$chain\]"]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            [$driver findITerm A] connect $previous
        } else {
            foreach iterm [$out_net getITerms] { $iterm disconnect }
            set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
        }
    }
    close $file

    # tie cells left without loads
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
        if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
}

# buffers and the largest fanout of the tree behind a port
proc report_port_tree {port} {
    set queue [list [port_net $port]]
    set buffers 0
    set widest 0
    set sinks 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "$port tree: $sinks sinks, $buffers buffers and inverters, at most $widest loads on a net"
}
