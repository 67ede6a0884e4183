set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# OUTLINE
# The outline was fixed at RTL freeze: cells (with scan) and macros at the start utilization of
# the core less the keep-out and its halo, whole rows, and a 4:3 die on the site grid. It is held
# as fixed, since a resynthesis that grows the cells by a few um2 would otherwise add a row.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# The keep-out is placed by the block outline, which the top sees as the die, and is snapped
# outward to the site and row grid of the core.
proc keepout_region {die_width die_height halo} {
  global keepout_box site_width row_height core_margin
  lassign $keepout_box west south east north
  return [list \
    [expr {$core_margin + [snap_down [expr {$west * $die_width - $halo - $core_margin}] $site_width]}] \
    [expr {$core_margin + [snap_down [expr {$south * $die_height - $halo - $core_margin}] $row_height]}] \
    [expr {$core_margin + [snap_up [expr {$east * $die_width + $halo - $core_margin}] $site_width]}] \
    [expr {$core_margin + [snap_up [expr {$north * $die_height + $halo - $core_margin}] $row_height]}]]
}

set die_width 177.822
set die_height 133.380
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

set core_west $core_margin
set core_south $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]

# MONITOR KEEP-OUT
# The box and its halo are snapped outward to the site and row grid. Rows are removed under both,
# so no cell is placed there and the M1 and M2 rails stop at the halo's edge. M1 to M3 are closed
# over the keep-out itself. Closing them over the halo as well would cut the rails of the rows
# that border it, which run along its edge.
set keepout_halo_box [keepout_region $die_width $die_height $keepout_halo]
create_blockage -region $keepout_halo_box
set keepout [keepout_region $die_width $die_height 0.0]
foreach layer {M1 M2 M3} {
  create_obstruction -region $keepout -layer $layer
}
set keepout_dbu {}
foreach value $keepout_halo_box {
  lappend keepout_dbu [expr {round($value * $dbu)}]
}
remove_rows_in $keepout_dbu
puts "Keep-out: $keepout, with halo: $keepout_halo_box"

# MACROS
# Retry banks in the north-east, flush with the north and east edges. Age banks in the
# north-west, flush with the north and west edges. Both rows are two facing pairs.
set retry_banks [find_macros fakeregfile_128x64 u_retry]
set age_banks [find_macros fakeregfile_64x64 u_age]
set wait_queue [find_macros fakeregfile_64x64 u_persist]
set drain_log [find_macros fakeregfile_32x46 u_drain]
if {[llength $retry_banks] != 4 || [llength $age_banks] != 4 || [llength $wait_queue] != 1 || [llength $drain_log] != 1} {
  error "Floorplan: expected 4 retry, 4 age, 1 wait-queue and 1 drain-log macro"
}

set retry_width [expr {double([[[lindex $retry_banks 0] getMaster] getWidth]) / $dbu}]
set retry_west [expr {$core_east - 4 * $retry_width - 2 * $macro_channel}]
place_macro_pairs $retry_banks $retry_west $core_north $macro_channel
set age_east [place_macro_pairs $age_banks $core_west $core_north $macro_channel]

# The drain log sits at the middle of the north edge, between the rows and under the drn_ pins.
set log_master [[lindex $drain_log 0] getMaster]
set log_width [expr {double([$log_master getWidth]) / $dbu}]
set log_height [expr {double([$log_master getHeight]) / $dbu}]
set log_west [snap_down [expr {$core_west + 0.5 * $core_width - 0.5 * $log_width}] $site_width]
place_macro -macro_name [[lindex $drain_log 0] getName] -location [list $log_west [snap_down [expr {$core_north - $log_height}] $macro_pin_pitch]] -orientation R0
[lindex $drain_log 0] setPlacementStatus LOCKED

# The wait queue sits on the east edge one channel below the retry row, pins facing west.
set queue_master [[lindex $wait_queue 0] getMaster]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set retry_south [expr {double([[[lindex $retry_banks 0] getBBox] yMin]) / $dbu}]
set queue_south [snap_down [expr {$retry_south - $macro_channel - $queue_height}] $macro_pin_pitch]
place_macro -macro_name [[lindex $wait_queue 0] getName] -location [list [expr {$core_east - $queue_width}] $queue_south] -orientation R0
[lindex $wait_queue 0] setPlacementStatus LOCKED

# PINS
# Directory request under the keep-out, verdict beside it, completion toward the retry banks.
set south_request [concat dir_req_valid [bus_bits dir_req_data 64]]
set south_verdict [concat dir_vrd_valid [bus_bits dir_vrd_code 2] [bus_bits dir_vrd_core 6] [bus_bits dir_vrd_txn 4] dir_ready]
set south_completion [concat dir_cpl_valid [bus_bits dir_cpl_data 64]]
spread_pins $south_request south [expr {$core_west + 0.22 * $core_width}] [expr {$core_west + 0.46 * $core_width}] $pin_layer_vertical
spread_pins $south_verdict south [expr {$core_west + 0.47 * $core_width}] [expr {$core_west + 0.53 * $core_width}] $pin_layer_vertical
spread_pins $south_completion south [expr {$core_west + 0.54 * $core_width}] [expr {$core_west + 0.78 * $core_width}] $pin_layer_vertical

# Network link on the east edge, below the wait queue.
set east_top [expr {$queue_south - $macro_halo}]
set east_inputs [concat net_tx_ready net_ack_valid [bus_bits net_ack_core 6] [bus_bits net_ack_slot 4] net_ack_phase]
set east_outputs [concat net_tx_valid [bus_bits net_tx_data 128]]
set east_split [expr {$core_south + 0.1 * ($east_top - $core_south)}]
spread_pins $east_inputs east [expr {$core_south + 2.0}] $east_split $pin_layer_horizontal
spread_pins $east_outputs east $east_split $east_top $pin_layer_horizontal

# Drain interface on the north edge, between the age and retry rows.
set north_pins [concat drn_rd_valid [bus_bits drn_rd_index 6] drn_rd_ready drn_rsp_valid [bus_bits drn_rsp_data 61]]
spread_pins $north_pins north [expr {$age_east + 4.0}] [expr {$retry_west - 4.0}] $pin_layer_vertical

# Scan, clocks and resets, and the register port on the west edge, below the age row.
set west_top [expr {$core_north - [expr {double([[[lindex $age_banks 0] getMaster] getHeight]) / $dbu}] - $macro_halo}]
set west_scan [concat scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
set west_clocks {rst_n clk reg_clk reg_rst_n}
set west_register [concat reg_req reg_we [bus_bits reg_addr 12] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
spread_pins $west_scan west [expr {$core_south + 0.08 * $core_height}] [expr {$core_south + 0.26 * $core_height}] $pin_layer_horizontal
spread_pins $west_clocks west [expr {$core_south + 0.28 * $core_height}] [expr {$core_south + 0.32 * $core_height}] $pin_layer_horizontal
spread_pins $west_register west [expr {$core_south + 0.34 * $core_height}] $west_top $pin_layer_horizontal
