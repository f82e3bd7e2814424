# Libraries and views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# One corner a session unless CORNERS names several, the first of which sets $corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]}]
set corner [lindex $corners 0]

# Read the technology and cell abstracts
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    if {$lef ne ""} { read_lef $lef }
}

# Read the timing views of each corner
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach name $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $name]
    set io_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $name]
    set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $name]
    read_liberty {*}$scene $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$corner_suffix.lib
    read_liberty {*}$scene $kit/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
    foreach sram $srams {
        read_liberty {*}$scene $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
    }

    # A hardened block's views are named by corner, and the level lists the slow one
    foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
        if {$lib ne ""} { read_liberty {*}$scene [regsub {_slow\.lib$} $lib _$name.lib] }
    }
}
