# Views of a hardened block for the level above. The block's own views are used once they exist,
# else the stand-in views in the stub folder, whose Liberty has no timing arcs.
proc block_view {name file} {
  global partition_views stub_views
  foreach folder [list $partition_views $stub_views] {
    if {[file exists $folder/$file]} {
      return $folder/$file
    }
  }
  error "no $file for $name in $partition_views or $stub_views"
}

proc read_block_lef {name} {
  read_lef [block_view $name $name.lef]
}

proc read_block_libs {name} {
  global corners partition_views
  dict for {corner tag} $corners {
    if {[file exists $partition_views/${name}_$corner.lib]} {
      read_liberty -corner $corner $partition_views/${name}_$corner.lib
    } else {
      puts "views: $name has no $corner view, read without timing"
      read_liberty -corner $corner [block_view $name $name.lib]
    }
  }
}

# blocks of the list that have no timing view for some corner
proc untimed_blocks {names} {
  global corners partition_views
  set found {}
  foreach name $names {
    foreach corner [dict keys $corners] {
      if {![file exists $partition_views/${name}_$corner.lib]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Internal clock latency of a block at one corner, in ps, as the rise values of the
# min_clock_tree_path and max_clock_tree_path arcs that its Liberty view gives its clock pin
proc block_clock_latency {name corner} {
  global partition_views
  set file $partition_views/${name}_$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"?1ps"?\s*;} $text]} {
    error "$file does not count time in ps"
  }
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $side]
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] != 2} {
      error "$file has [expr {[llength $found] / 2}] scalar ${side}_clock_tree_path arcs, not one"
    }
    lappend values [lindex $found 1]
  }
  return $values
}
