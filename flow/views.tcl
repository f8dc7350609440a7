set design scorpius_ce
set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set spef $views/$design.spef
set constraints [file normalize $::env(FLOW_DIR)/../constraints]
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set macro RM_IHPSG13_1P_512x64_c2_bm_bist

# The views are for the functional chip, so the test controls are held by
# case analysis whatever the flow left in the environment.
unset -nocomplain ::env(SDC_TEST_CONTROLS)

proc read_corner { corner } {
  global lib_dir macro
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $lib_dir/sg13g2_stdcell_$cells.lib
  read_liberty $::env(MACRO_VIEWS)/${macro}_$macros.lib
}

switch $step {
  abstract {
    read_corner slow
    read_db $::env(VIEWS_ODB)
    set block [ord::get_db_block]

    # pll keep-out in the database
    set keepout {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if { ![dict exists $keepout $layer] } {
        utl::error FLW 760 "the database has no keep-out obstruction on $layer"
      }
    }

    # Every layer that the block uses is obstructed whole, so the chip routes
    # over the block on TopMetal2 only and never between its wires.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # keep-out obstructed in the abstract
    set dbu [$block getDbUnitsPerMicron]
    set lef [open $views/$design.lef]
    set section ""
    set layer ""
    set covered {}
    while { [gets $lef line] >= 0 } {
      set words [string map {; ""} $line]
      switch -- [lindex $words 0] {
        OBS { set section obstruction }
        END { set section "" }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if { $section ne "obstruction" || ![dict exists $keepout $layer] } {
            continue
          }
          lassign [lmap value [lrange $words 1 4] { expr { round($value * $dbu) } }] rx0 ry0 rx1 ry1
          foreach box [dict get $keepout $layer] {
            lassign $box x0 y0 x1 y1
            if { $rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1 } {
              dict set covered [list $layer $box] 1
            }
          }
        }
      }
    }
    close $lef
    dict for {layer boxes} $keepout {
      foreach box $boxes {
        if { ![dict exists $covered [list $layer $box]] } {
          set microns [lmap value $box { expr { $value / double($dbu) } }]
          utl::error FLW 761 "the abstract leaves the obstruction at $microns on $layer open"
        }
      }
    }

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
    read_corner slow
    read_db $::env(VIEWS_ODB)

    # Extraction needs detailed wires. A database without them gives views
    # for a trial only, with VIEWS_PARASITICS=placement asked for by name.
    if { $::env(VIEWS_PARASITICS) eq "placement" } {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement -spef_file $spef
      utl::warn FLW 762 "parasitics estimated from placement, not extracted"
    } else {
      set routed 0
      foreach net [[ord::get_db_block] getNets] {
        if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
          set routed 1
          break
        }
      }
      if { !$routed } {
        utl::error FLW 763 "the database has no routed signal net to extract"
      }
      define_process_corner -ext_model_index 0 nominal
      extract_parasitics -ext_model_file $::env(VIEWS_RCX)
      write_spef $spef
    }
  }

  slow -
  fast {
    read_corner $step
    read_db $::env(VIEWS_ODB)
    read_spef $spef

    # The SDC's port drivers stand for the pll, the fabric and the
    # neighbours. write_timing_model would put the clock driver's delay into
    # every arc, where the chip counts its own again, so they are left out.
    rename set_driving_cell {}
    proc set_driving_cell { args } { }

    # functional constraints with the tree built
    set ::clock_tree_built 1
    read_sdc $constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]

    # The arcs count from the clock ports. The chip adds its own source
    # latency.
    set_clock_latency -source 0 [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$step -cell_name $design $views/${design}_$step.lib
  }

  func -
  scan_shift {
    read_corner slow
    read_db $::env(VIEWS_ODB)

    # The port budgets take a register's clock pin near the tree's mean
    # arrival as reference, and the wires move that mean.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $constraints/${design}_$step.sdc
    write_sdc -no_timestamp $views/${design}_$step.sdc
  }

  default {
    utl::error FLW 764 "unknown view step $step"
  }
}
