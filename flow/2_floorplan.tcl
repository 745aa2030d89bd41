source flow/common.tcl
read_physical_libraries
read_verilog $build/synth/csi_engine.v
link_design csi_engine
read_constraints
source $build/floorplan/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc dbu {value} { return [expr {round($value * $::dbu)}] }

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros by master and name
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {kind pattern} $macro_patterns {
        lassign $pattern kind_master expression
        if {$master ne $kind_master || ![regexp $expression [$inst getName] -> point antenna]} continue
        if {$antenna eq ""} { set antenna - }
        set same [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $macro_places $point] $antenna]
        set place [lsearch -inline -index 0 $same $kind]
        if {$place eq ""} { error "no place for [$inst getName]" }
        lassign $place - - - x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        incr placed
    }
}
if {$placed != [llength $macro_places]} {
    error "placed $placed macros of [llength $macro_places]"
}

# keep-out without rows, cells or wires below M5
# Rows stop a halo short of the keep-out, so that no rail or tap lies on its edge.
lassign [lmap value $keepout { dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
set cut_x0 [expr {$keep_x0 - [dbu $::env(MACRO_HALO)]}]
set cut_x1 [expr {$keep_x1 + [dbu $::env(MACRO_HALO)]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keep_y1 || [$box yMax] < $keep_y0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set x_min [$box xMin]
    set left [expr {($cut_x0 - $x_min) / $site_width}]
    set right_x [expr {$x_min + (($cut_x1 - $x_min + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {([$box xMax] - $right_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$left > 0} {
        odb::dbRow_create $block ${name}_w $site $x_min $origin_y $orient HORIZONTAL $left $site_width
    }
    if {$right > 0} {
        odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right $site_width
    }
}
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

if {[env_list PIN_PLACES] ne ""} {
    # every pin where another layout has it (scripts/pin_places.py wrote the file from that layout's DEF)
    set file [open $::env(PIN_PLACES)]
    set pinned 0
    foreach line [split [string trim [read $file]] \n] {
        if {[string index $line 0] eq "#"} continue
        lassign [split $line \t] name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr pinned
    }
    close $file
    if {$pinned != [llength [$block getBTerms]]} {
        error "PIN_PLACES gives $pinned pins, the design has [llength [$block getBTerms]]"
    }
    puts "pins placed from $::env(PIN_PLACES): $pinned"
} else {
    # pins by interface
    lassign $clock_pin clock_name clock_x clock_y
    place_pin -pin_name $clock_name -layer $::env(PIN_LAYER_VERTICAL) -location [list $clock_x $clock_y] \
        -force_to_die_boundary
    foreach region $pin_regions {
        lassign $region names edge
        set_io_pin_constraint -pin_names [get_ports $names] -region $edge
    }
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 4
}

write_stage 2_floorplan
