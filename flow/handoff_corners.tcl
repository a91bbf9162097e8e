# Corners of the hand-off package, for its OpenROAD sessions
source [file join [file dirname [info script]] common.tcl]

set package $::env(HANDOFF_DIR)
set corners {
  ss_100C_1v60 slow
  tt_025C_1v80 typical
  ff_n40C_1v95 fast
}

# Liberty of the session's one corner. The SRAMs have a typical view only, which serves every corner, as in the
# views.
proc read_corner_liberty {corner} {
  global cell_dir sram_masters build
  read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty $build/macros/$master.lib
  }
}

proc read_corner_spef {corner} {
  global package design corners
  read_spef $package/${design}_[dict get $corners $corner].spef
}

# The corner named by CORNER, the one corner of a session
proc session_corner {} {
  global corners
  set corner $::env(CORNER)
  if {![dict exists $corners $corner]} {
    error "CORNER is '$corner', not one of [dict keys $corners]"
  }
  return $corner
}

# The package's database at one corner with the committed SDC of a mode. With the tree counted as built, the port
# delays take the reference registers that sign-off takes at this corner: sign-off too times one corner at a
# time, and with several corners in one session the clock arrivals mix the corners' delays. Every level is timed
# with cid_top's SDC files, which serve them all.
proc read_package_corner {corner mode} {
  global package design project_dir
  read_db $package/$design.odb
  read_corner_liberty $corner
  read_corner_spef $corner
  set ::clock_tree_built 1
  read_constraints $project_dir/constraints/cid_top.$mode.sdc
}

proc clock_names {} {
  lsort [lmap clock [all_clocks] {get_name $clock}]
}

# Worst slack of the paths that a clock captures, for max (setup) or min (hold), at the session's one corner
proc worst_slack {check clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}
