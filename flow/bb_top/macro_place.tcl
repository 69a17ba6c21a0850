# ===========================================================================
# macro_place.tcl : bb_top channels, SRAMs, keep-outs and regions
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set die_width   [fp::um [$die xMax]]
set die_height  [fp::um [$die yMax]]
set core_bottom [fp::um [$core yMin]]
set core_top    [fp::um [$core yMax]]
set site_width  [fp::um [$site getWidth]]
set row_height  [fp::um [$site getHeight]]

proc snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc clip {low high value} {
    expr {min($high, max($low, $value))}
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# Antenna n is on u_ch<n>. The abstract's pins lie on its east edge near its
# north end, so these orientations turn all four pin groups to the column
# next to the die's horizontal centre line.
set channel_places {
    u_ch0  south  west  R0
    u_ch1  north  west  MX
    u_ch2  south  east  MY
    u_ch3  north  east  R180
}

set channel_width  [fp::width  [$block findInst u_ch0]]
set channel_height [fp::height [$block findInst u_ch0]]

foreach {name side end orient} $channel_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macro_place.tcl: channel $name is not in the netlist"
    }
    set x 0.0
    if {$end eq "east"} {
        set x [snap_down [expr {$die_width - $channel_width}] 0.0 $site_width]
    }
    set y $core_bottom
    if {$side eq "north"} {
        set y [snap_down [expr {$core_top - $channel_height}] $core_bottom $row_height]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set column_left  [fp::right [$block findInst u_ch0]]
set column_right [fp::left  [$block findInst u_ch2]]
set channel_gap  [expr {[fp::bottom [$block findInst u_ch1]] - [fp::top [$block findInst u_ch0]]}]
puts [format "bb_top: channels %.2f x %.2f um, plain channel %.2f um, column %.2f um" \
    $channel_width $channel_height $channel_gap [expr {$column_right - $column_left}]]

# ---------------------------------------------------------------------------
# Column bands
# ---------------------------------------------------------------------------
# The hub is centred on the die's horizontal centre line, where the four
# channel pin groups meet. The covariance strip takes the column above it,
# and the Kalman datapath, the state memory and the interface band follow
# below it.
set hub_height    180.0
set kalman_height 170.0
set state_height  200.0

set centre_line   [expr {$die_height / 2.0}]
set column_centre [expr {($column_left + $column_right) / 2.0}]
set hub_top       [expr {$centre_line + $hub_height / 2.0}]
set hub_bottom    [expr {$centre_line - $hub_height / 2.0}]
set kalman_bottom [expr {$hub_bottom - $kalman_height}]
set state_bottom  [expr {$kalman_bottom - $state_height}]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Every SRAM pin lies on the bottom edge of the macro, so R0 faces the pins
# south and MX faces them north. Each covariance pair faces one register
# band, and the two pairs stand back to back.
#
# The south band is 8 um taller than the north one, and its pin keep-outs
# take the extra height, so it gains a gcell row of horizontal tracks but no
# rows for cells. The north pair's read words and the merged words for the
# Kalman datapath run along it from the east end of u_cov0, and it overflowed
# where a TopMetal1 stripe crosses it (run top-13).
set sram_cell   RM_IHPSG13_1P_256x64_c2_bm_bist
set halo_back   40.0
set halo_end    40.0
set halo_pins   10.0
set state_pins  30.0
set band_height 80.0
set south_band  88.0
set south_pins  14.0
set pair_gap    20.0

set sram_width  [fp::width  [fp::macro_of u_cov0 $sram_cell]]
set sram_height [fp::height [fp::macro_of u_cov0 $sram_cell]]
set sram_x      [snap_down [expr {$column_centre - $sram_width / 2.0}] 0.0 $site_width]
set pair_height [expr {2 * $sram_height + $band_height}]
set south_pair  [expr {$hub_top + $halo_back}]
set north_pair  [expr {$south_pair + 2 * $sram_height + $south_band + $pair_gap}]

# wrapper     bottom edge                                            orientation
set sram_places [list \
    u_cov0    $south_pair                                            MX \
    u_cov1    [expr {$south_pair + $sram_height + $south_band}]      R0 \
    u_cov2    $north_pair                                            MX \
    u_cov3    [expr {$north_pair + $sram_height + $band_height}]     R0 \
    u_kfstate [expr {$state_bottom + $halo_back}]                    MX \
]

set strip_top [expr {$north_pair + $pair_height}]
puts [format "bb_top: corridors beside the SRAMs %.2f um, covariance strip %.2f to %.2f um" \
    [expr {$sram_x - $column_left}] $south_pair $strip_top]
if {$strip_top > $core_top} {
    error "macro_place.tcl: the covariance strip ends at $strip_top um, beyond the core"
}

foreach {wrapper bottom orient} $sram_places {
    set inst [fp::macro_of $wrapper $sram_cell]
    set y [snap_down $bottom $core_bottom $row_height]
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orient -exact
}

# ---------------------------------------------------------------------------
# SRAM keep-outs
# ---------------------------------------------------------------------------
# The pin edge keeps only a narrow keep-out, because the capture, address and
# write-data registers must sit against it inside the band. The state
# memory faces no band, and its pin edge keeps 30 um, since cells packed
# against it took the Metal2 tracks that its pins and the wires around its
# corners need (run top-11). Keep-outs are clipped to the column, and the
# back keep-outs cover the gap between the pairs.
set pin_keepouts [dict create u_cov0 $south_pins u_cov1 $south_pins \
    u_cov2 $halo_pins u_cov3 $halo_pins u_kfstate $state_pins]

foreach {wrapper bottom orient} $sram_places {
    set inst  [fp::macro_of $wrapper $sram_cell]
    set left  [expr {[fp::left $inst] - $halo_end}]
    set right [expr {[fp::right $inst] + $halo_end}]
    set pins_keepout [dict get $pin_keepouts $wrapper]
    if {$orient eq "R0"} {
        set low  [expr {[fp::bottom $inst] - $pins_keepout}]
        set high [expr {[fp::top $inst] + $halo_back}]
    } else {
        set low  [expr {[fp::bottom $inst] - $halo_back}]
        set high [expr {[fp::top $inst] + $pins_keepout}]
    }
    create_blockage -inst [$inst getName] -region [list \
        [clip $column_left $column_right $left]  [clip $core_bottom $core_top $low] \
        [clip $column_left $column_right $right] [clip $core_bottom $core_top $high]]
}

# ---------------------------------------------------------------------------
# Corridor keep-outs
# ---------------------------------------------------------------------------
# The corridors beside the covariance strip and the rows north of it are
# blocked, so that only the register bands hold cells north of the hub.
# Hub and Kalman logic placed there sent its nets down the corridors and
# overflowed them at the foot of the strip (run top-04).
set strip_left   [expr {$sram_x - $halo_end}]
set strip_right  [expr {$sram_x + $sram_width + $halo_end}]
set strip_bottom [expr {[fp::bottom [fp::macro_of u_cov0 $sram_cell]] - $halo_back}]
set strip_end    [expr {[fp::top [fp::macro_of u_cov3 $sram_cell]] + $halo_back}]

create_blockage -region [list $column_left $strip_bottom $strip_left $core_top]
create_blockage -region [list $strip_right $strip_bottom $column_right $core_top]
if {$strip_end < $core_top} {
    create_blockage -region [list $strip_left $strip_end $strip_right $core_top]
}

# ---------------------------------------------------------------------------
# State memory corners
# ---------------------------------------------------------------------------
# Every net between the interface band and the Kalman band passes an end of
# u_kfstate and turns at its north corners. Cells within 120 um of those
# corners are held to 40% density, so that the turns find free tracks
# (run top-11). The caps begin at the pin keep-out's north edge. The placer
# leaves a capped area all but empty, and caps that reached down beside the
# macro left the corridors between them and the channel strips 67 um wide,
# with cells packed at up to 115% of the rows beside the channels' lowest
# pins.
set corner_reach   120.0
set corner_density 40
set state_inst [fp::macro_of u_kfstate $sram_cell]

foreach corner_x [list [fp::left $state_inst] [fp::right $state_inst]] {
    create_blockage -max_density $corner_density -region [list \
        [expr {$corner_x - $corner_reach}] [expr {[fp::top $state_inst] + $state_pins}] \
        [expr {$corner_x + $corner_reach}] [expr {[fp::top $state_inst] + $corner_reach}]]
}

# ---------------------------------------------------------------------------
# Channel keep-outs
# ---------------------------------------------------------------------------
# Rows cross the plain channels between stacked channels, so they are
# blocked there, as is a strip along each channel's inner edge where the
# top's wires reach the channel pins. The strip is two keep-out widths
# (20.16 um) deep, because pin-access wires of cells against a 10 um strip
# overflowed Metal2 beside the lowest pins of u_ch0 (run top-11).
set channel_space 20.16

foreach {left right} [list 0.0 $column_left $column_right $die_width] {
    create_blockage -region [list $left [fp::top [$block findInst u_ch0]] \
        $right [fp::bottom [$block findInst u_ch1]]]
}
create_blockage -region [list $column_left $core_bottom [expr {$column_left + $channel_space}] $core_top]
create_blockage -region [list [expr {$column_right - $channel_space}] $core_bottom $column_right $core_top]

foreach inst [fp::macros] {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Core reset synchronizer region
# ---------------------------------------------------------------------------
# The core reset reaches every clk register of the column and all four
# channels, so its synchronizer is held at the hub centre, which about halves
# its longest wire compared with a place near the rst_n pin. Other cells may
# share the region.
set reset_box [list [expr {$column_centre - 60.0}] [expr {$centre_line - 40.0}] \
                    [expr {$column_centre + 60.0}] [expr {$centre_line + 40.0}]]

set scale  [fp::dbu]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $reset_box { expr {round($value * $scale)} }]
set group [odb::dbGroup_create $region core_reset]
foreach inst [$block getInsts] {
    if {[regexp {^u_rst_core[./]} [$inst getName]]} {
        $group addInst $inst
    }
}
if {[llength [$group getInsts]] == 0} {
    error "macro_place.tcl: no register of u_rst_core found for its region"
}
