source $::env(FLOW_DIR)/geometry.tcl

set geometry [floorplan_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry keepout] keepout_x0 keepout_y0
set column_bottom [dict get $geometry column_bottom]
set column_east [dict get $geometry column_east]
set margin 20

# fft input on the west edge below the macro column
set west [list $core_y0 [expr { $column_bottom - 5 }]]
# equalizer output on the east edge below the keep-out
set east [list $core_y0 [expr { $keepout_y0 - $margin }]]
# bist in the south-west corner, east of the column, so that no bist wire
# runs below the macros
set bist_x0 [expr { $column_east + $margin }]
set bist_x1 [expr { $bist_x0 + 600 }]
set south_west [list $bist_x0 $bist_x1]
# bus, interrupt, scan, fabric clock and reset east of the bist pins
set south_east [list [expr { $bist_x1 + $margin }] [expr { $core_x1 - $margin }]]
# core clock and reset on the north edge beside the keep-out
set north [list [expr { $keepout_x0 - 140 }] [expr { $keepout_x0 - $margin }]]

set pin_groups [list \
  left $west {fft_*} \
  right $east {eq_*} \
  bottom $south_west {bist_*} \
  bottom $south_east {ahb_* irq scan_* test_mode hclk hresetn} \
  top $north {clk rst_n}]

set placed {}
foreach {edge span patterns} $pin_groups {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  lassign $span low high
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high] \
    -group -order
  lappend placed {*}$names
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 701 "port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1
