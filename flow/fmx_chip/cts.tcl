# Chip clock trunks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
# A trunk buffer every 800 um: a wire that long adds little against a buffer's own
# delay, so fewer stages keep the insertion down
set trunk_step 800.0

proc pin_place {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lay a chain of buffers along a path of corners in um, every $trunk_step or less,
# from the driver's net; return the net after each buffer
proc lay_trunk {name source corners} {
    global block dbu trunk_master trunk_step
    set points {}
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length == 0} continue
        set count [expr {max(1, int(ceil($length / $trunk_step)))}]
        for {set k 1} {$k <= $count} {incr k} {
            lappend points [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]
        }
    }
    set points [linsert $points 0 {*}[lrange $corners 0 1]]
    set net $source
    set nets {}
    set index 0
    foreach {x y} $points {
        set buffer [odb::dbInst_create $block $trunk_master ${name}_$index]
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lappend nets $net
        incr index
    }
    puts "cts: $name, [llength $nets] buffers"
    return $nets
}

# Find the core clock at its pad, and the scan clock's inputs of the three domain
# multiplexers on the same net
set pad [$block findInst u_pad_core_clk.u_cell]
set core_net [[$pad findITerm p2c] getNet]
set mux_inputs {}
set sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *u_clk_rst.u_mux_*.u_mux [$inst getName]]} {
        lappend mux_inputs $iterm
    } else {
        lappend sinks $iterm
    }
}

# Set the core root at the centre of the core domain's sinks
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
    lassign [pin_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set root_x [expr {$sum_x / [llength $sinks] / $dbu}]
set root_y [expr {$sum_y / [llength $sinks] / $dbu}]
puts [format "cts: %d core sinks, root at %.0f %.0f um" [llength $sinks] $root_x $root_y]

# Both trunks run east in the north band and south in the channel east of the RAM
# column, clear of every macro. The core trunk ends at the root
lassign [pin_place [$pad findITerm p2c]] pad_x pad_y
set pad_x [expr {$pad_x / $dbu + 40.0}]
set band_y [expr {[[$block getCoreArea] yMax] / $dbu - 30.0}]
# The channel runs between the RAM column, which ends at 1,102 um, and the audio RAM
# from 1,222 um
set channel_x 1165.0
set core_trunk [lay_trunk core_trunk $core_net \
    [list $pad_x $band_y $channel_x $band_y $channel_x $root_y $root_x $root_y]]
set root_net [lindex $core_trunk end]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}

# The scan trunk runs beside it past the pixel multiplexer and on to the two in the
# south band. Its nets get no tree, so that the core tree does not balance the
# multiplexers as its own sinks and shift insertion stays short
set south_mux [$block findInst u_core.u_clk_rst.u_mux_wide.u_mux]
set pixel_mux [$block findInst u_core.u_clk_rst.u_mux_pix.u_mux]
lassign [pin_place [$south_mux findITerm A2]] south_x south_y
lassign [pin_place [$pixel_mux findITerm A2]] pixel_x pixel_y
set south_x [expr {$south_x / $dbu}]
set south_y [expr {$south_y / $dbu}]
set pixel_y [expr {$pixel_y / $dbu}]
set scan_x [expr {$channel_x + 20.0}]
set scan_trunk [lay_trunk scan_trunk $core_net \
    [list [expr {$pad_x + 20.0}] [expr {$band_y - 20.0}] $scan_x [expr {$band_y - 20.0}] \
         $scan_x $pixel_y $scan_x $south_y $south_x $south_y]]

# Hang each multiplexer on the trunk net nearest to it
foreach iterm $mux_inputs {
    lassign [pin_place $iterm] x y
    set best ""
    set best_distance 1e12
    foreach net $scan_trunk {
        lassign [pin_place [$net getFirstOutput]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
}

# Put a strong buffer right at each domain multiplexer. The multiplexer is a weak
# cell, and left to drive the wire to the tree's first buffer it added 0.7 ns
set pending [list $root_net]
foreach name {u_mux_wide u_mux_ret u_mux_pix} {
    set mux [$block findInst u_core.u_clk_rst.$name.u_mux]
    set mux_net [[$mux findITerm X] getNet]
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_root_$name]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    set domain_net [odb::dbNet_create $block ${name}_root]
    $domain_net setSigType CLOCK
    foreach iterm [$mux_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $domain_net
    }
    [$buffer findITerm A] connect $mux_net
    [$buffer findITerm X] connect $domain_net
    set_dont_touch [get_cells clkbuf_root_$name]
    lappend pending $domain_net
}

# Name the nets that get a tree: the core root, each domain's root and every net
# behind a clock gate on these
set clock_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}

# Keep the trunk buffers as laid
foreach net [concat $core_trunk $scan_trunk] {
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
puts "cts: trees on [llength $clock_nets] nets"
