set design scorpius_ce
set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set constraints [file normalize $::env(FLOW_DIR)/../constraints]

# The views are for the functional chip, so the test controls are held by
# case analysis whatever the flow left in the environment.
unset -nocomplain ::env(SDC_TEST_CONTROLS)

# libraries of the step's corner alone
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# master-coordinate box of a placed instance in block coordinates
proc placed_box { orient offset box } {
  lassign $offset x y
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0 { return [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]] }
    MX { return [list [expr { $x + $x0 }] [expr { $y - $y1 }] [expr { $x + $x1 }] [expr { $y - $y0 }]] }
    MY { return [list [expr { $x - $x1 }] [expr { $y + $y0 }] [expr { $x - $x0 }] [expr { $y + $y1 }]] }
    R180 { return [list [expr { $x - $x1 }] [expr { $y - $y1 }] [expr { $x - $x0 }] [expr { $y - $y0 }]] }
    default { utl::error FLW 771 "no transform for orientation $orient" }
  }
}

# overlap of two boxes, empty where they only touch
proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr { max($ax0, $bx0) }]
  set y0 [expr { max($ay0, $by0) }]
  set x1 [expr { min($ax1, $bx1) }]
  set y1 [expr { min($ay1, $by1) }]
  if { $x0 >= $x1 || $y0 >= $y1 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc microns { box dbu } {
  return [join [lmap value $box { format %.3f [expr { $value / double($dbu) }] }]]
}

switch $step {
  abstract {
    read_db $::env(VIEWS_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # pll keep-out in the database
    set keepout_boxes {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend keepout_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if { ![dict exists $keepout_boxes $layer] } {
        utl::error FLW 760 "the database has no keep-out obstruction on $layer"
      }
    }
    set keepout [lindex [dict get $keepout_boxes Metal1] 0]
    dict for {layer boxes} $keepout_boxes {
      if { [lsort -unique $boxes] ne [list $keepout] } {
        utl::error FLW 772 "the keep-out obstruction on $layer is [microns [lindex $boxes 0] $dbu], on Metal1 [microns $keepout $dbu]"
      }
    }
    lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    if { $keepout_x1 != $die_x1 || $keepout_y1 != $die_y1 } {
      utl::error FLW 773 "the keep-out [microns $keepout $dbu] does not reach the die's north-east corner"
    }

    # The cells of the rows that end at the keep-out reach a little into it
    # (the Metal1 rails of the row below it), so each layer's obstruction
    # takes in that layer's own shapes there.
    set reach {}
    set near [list [expr { $keepout_x0 - 2 * $dbu }] [expr { $keepout_y0 - 2 * $dbu }] $keepout_x1 $keepout_y1]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $near] eq {} } {
        continue
      }
      set transform [$inst getTransform]
      set orient [$transform getOrient]
      set offset [$transform getOffset]
      set master [$inst getMaster]
      set shapes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend shapes {*}[$mpin getGeometry]
        }
      }
      lappend shapes {*}[$master getObstructions]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
          continue
        }
        set placed [placed_box $orient $offset [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        set inside [overlap $placed $keepout]
        if { $inside ne {} } {
          dict lappend reach [$layer getName] $inside
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { [$wire isVia] } {
            continue
          }
          set inside [overlap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $keepout]
          if { $inside ne {} } {
            dict lappend reach [[$wire getTechLayer] getName] $inside
          }
        }
      }
    }
    set reach [dict map {layer boxes} $reach {
      list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    }]
    dict for {layer box} $reach {
      utl::info FLW 774 "the block's own $layer shapes reach into the keep-out over [microns $box $dbu]"
    }

    # abstract with every layer that the block uses obstructed whole
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.whole

    # The obstructions and the OVERLAP outline leave the keep-out open on
    # every layer, so that the chip can place the PLL there. Over the rest of
    # the block the chip routes on TopMetal2 only.
    set outline [list \
      [list $die_x0 $die_y0 $die_x1 $keepout_y0] \
      [list $die_x0 $keepout_y0 $keepout_x0 $die_y1]]
    set input [open $lef.whole]
    set output [open $lef w]
    set section header
    set obstructed {}
    while { [gets $input line] >= 0 } {
      set words [string map {; ""} $line]
      switch $section {
        header {
          if { [lindex $words 0] eq "OBS" } {
            set section obstruction
          } else {
            puts $output $line
          }
        }
        obstruction {
          switch [lindex $words 0] {
            LAYER {
              lappend obstructed [lindex $words 1]
            }
            RECT {
              set box [lmap value [lrange $words 1 4] { expr { round($value * $dbu) } }]
              if { $box ne $die_box } {
                utl::error FLW 775 "write_abstract_lef obstructed [microns $box $dbu], not the die"
              }
            }
            END {
              set section trailer
            }
          }
        }
      }
    }
    close $input
    if { $section ne "trailer" || $obstructed eq {} } {
      utl::error FLW 776 "no obstruction found in the written abstract $lef.whole"
    }
    puts $output "  OBS"
    foreach layer $obstructed {
      puts $output "    LAYER $layer ;"
      set boxes $outline
      if { [dict exists $reach $layer] } {
        lappend boxes [dict get $reach $layer]
      }
      foreach box $boxes {
        puts $output "     RECT  [microns $box $dbu] ;"
      }
    }
    puts $output "    LAYER OVERLAP ;"
    foreach box $outline {
      puts $output "     RECT  [microns $box $dbu] ;"
    }
    puts $output "  END"
    puts $output "END $design"
    puts $output "END LIBRARY"
    close $output
    file delete $lef.whole

    # keep-out open in the abstract
    set input [open $lef]
    set section ""
    set layer ""
    set overlap_area 0
    while { [gets $input line] >= 0 } {
      set words [string map {; ""} $line]
      switch -- [lindex $words 0] {
        OBS { set section obstruction }
        END { set section "" }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if { $section ne "obstruction" } {
            continue
          }
          set box [lmap value [lrange $words 1 4] { expr { round($value * $dbu) } }]
          set inside [overlap $box $keepout]
          if { $layer eq "OVERLAP" } {
            if { $inside ne {} } {
              utl::error FLW 761 "the abstract's outline takes in [microns $inside $dbu] of the keep-out"
            }
            lassign $box x0 y0 x1 y1
            set overlap_area [expr { $overlap_area + ($x1 - $x0) * ($y1 - $y0) }]
          } elseif { $inside ne {} } {
            if { ![dict exists $reach $layer] || [overlap $inside [dict get $reach $layer]] ne $inside } {
              utl::error FLW 761 "the abstract obstructs [microns $inside $dbu] of the keep-out on $layer"
            }
          }
        }
      }
    }
    close $input
    set open_area [expr { ($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) }]
    if { $overlap_area != $open_area } {
      utl::error FLW 777 [format "the abstract's outline covers %.2f um2, the die less the keep-out %.2f um2" \
        [expr { $overlap_area / double($dbu) / $dbu }] [expr { $open_area / double($dbu) / $dbu }]]
    }
    utl::info FLW 778 "abstract: die [microns $die_box $dbu] with the keep-out [microns $keepout $dbu] left open on [join $obstructed {, }] and OVERLAP"

    # netlists, with and without supplies
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] ni {POWER GROUND} } {
            set signal 1
          }
        }
        if { !$signal } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_lvs.v
  }

  parasitics {
    # Each corner's SPEF is sign-off's own extraction at that corner, whose
    # capacitance is the nominal one scaled for slow and fast.
    if { $::env(VIEWS_PARASITICS) eq "placement" } {
      read_db $::env(VIEWS_ODB)
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      set first $views/${design}_[lindex $corners 0].spef
      estimate_parasitics -placement -spef_file $first
      utl::warn FLW 762 "parasitics estimated from placement, not extracted"
      foreach corner [lrange $corners 1 end] {
        file copy -force $first $views/${design}_$corner.spef
      }
    } else {
      foreach corner $corners spef $::env(VIEWS_SPEFS) {
        if { $spef eq "" || ![file isfile $spef] || [file size $spef] == 0 } {
          utl::error FLW 763 "no sign-off extraction for the $corner corner ($spef); make final-parasitics writes it"
        }
        file copy -force $spef $views/${design}_$corner.spef
        utl::info FLW 779 "$corner parasitics: $spef"
      }
    }
  }

  slow -
  typ -
  fast {
    read_db $::env(VIEWS_ODB)
    read_spef $views/${design}_$step.spef

    # The SDC's port drivers stand for the pll, the fabric and the
    # neighbours. write_timing_model would put the clock driver's delay into
    # every arc, where the chip counts its own again, so they are left out.
    rename set_driving_cell {}
    proc set_driving_cell { args } { }

    # The output loads stand for the neighbours' pins. write_timing_model
    # keeps them in the clock-to-output delay and then adds the chip's load
    # again through the load axis, so they are left out too.
    rename set_load {}
    proc set_load { args } { }

    # functional constraints with the tree built
    set ::clock_tree_built 1
    read_sdc $constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]

    # write_timing_model launches every input unclocked, so the clock-based
    # hold exception between the fabric and the core does not reach bist_en,
    # which the fabric drives on hclk. It is given for the port here.
    set_false_path -hold -from [get_ports bist_en] -to [get_clocks {clk clk_macro}]

    # The arcs count from the clock ports. The chip adds its own source
    # latency.
    set_clock_latency -source 0 [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    set model $views/${design}_$step.lib
    write_timing_model -library_name ${design}_$step -cell_name $design $model

    # write_timing_model gives each clock-to-output arc the latest arrival
    # alone. The early model is the same model with those arcs moved to the
    # earliest arrival, for the chip's minimum analysis. Both arrivals are
    # read here without derates, as the model was written.
    unset_timing_derate
    set moves {}
    foreach port [get_ports -filter "direction == output"] {
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          set related [get_full_name $source]
          if { [llength [get_ports -quiet $related]] == 0 } {
            continue
          }
          foreach clock_edge {rise fall} {
            foreach edge {rise fall} {
              # a search frees the paths of the one before
              set arrivals {}
              foreach delay {max min} {
                foreach path [find_timing_paths -${clock_edge}_from $clock -${edge}_to $port -path_delay $delay] {
                  dict set arrivals $delay [$path data_arrival_time]
                }
              }
              if { [dict size $arrivals] == 0 } {
                continue
              }
              if { [dict size $arrivals] == 1 } {
                utl::error FLW 791 "[get_full_name $port] from $related $clock_edge has only one of its arrivals"
              }
              set move [sta::time_sta_ui [expr { [dict get $arrivals min] - [dict get $arrivals max] }]]
              dict set moves [list [get_full_name $port] $related $clock_edge $edge] $move
            }
          }
        }
      }
    }

    set input [open $model]
    set output [open $views/${design}_${step}_early.lib w]
    set pin ""
    set related ""
    set type ""
    set group ""
    set moved {}
    while { [gets $input line] >= 0 } {
      if { [regexp {^library \(} $line] } {
        set line "library (${design}_${step}_early) \{"
      } elseif { [regexp {^(\s*)comment\s*:} $line -> indent] } {
        set line "${indent}comment : \"the model of ${design}_$step with the earliest clock-to-output arrivals, written by flow/views.tcl\";"
      } elseif { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin] } {
      } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
      } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
      } elseif { [regexp {^\s*(\w+)\(.*\)\s*\{\s*$} $line -> group] } {
        if { $group eq "timing" } {
          set related ""
          set type ""
        }
      } elseif { $type in {rising_edge falling_edge} && $group in {cell_rise cell_fall}
                 && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values] } {
        set key [list $pin $related [string map {rising_edge rise falling_edge fall} $type] \
          [string map {cell_rise rise cell_fall fall} $group]]
        if { ![dict exists $moves $key] } {
          utl::error FLW 792 "the model's arc $key has no arrival in the block"
        }
        set move [dict get $moves $key]
        set line "${indent}values(\"[join [lmap value [split $values ,] { format %.5f [expr { $value + $move }] }] ,]\");"
        dict set moved $key $move
      }
      puts $output $line
    }
    close $input
    close $output
    if { [dict size $moved] == 0 || [dict size $moved] != [dict size $moves] } {
      utl::error FLW 793 "[dict size $moves] clock-to-output arrivals in the block, [dict size $moved] arcs moved in the model"
    }
    set earliest [tcl::mathfunc::min {*}[dict values $moved]]
    utl::info FLW 794 [format "early model: %d clock-to-output arcs moved, by up to %.3f ns" [dict size $moved] [expr { -$earliest }]]
  }

  func -
  scan_shift {
    read_db $::env(VIEWS_ODB)

    # The port budgets take a register's clock pin near the tree's mean
    # arrival as reference, and the wires move that mean.
    read_spef $views/${design}_slow.spef
    set ::clock_tree_built 1
    read_sdc $constraints/${design}_$step.sdc
    write_sdc -no_timestamp $views/${design}_$step.sdc
  }

  default {
    utl::error FLW 764 "unknown view step $step"
  }
}
