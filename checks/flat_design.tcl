source flow/lib/platform.tcl

# signed runs of each level
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "sfb_top"}]
set hardened_blocks {sfb_part}
set corner_tags {slow SS fast FF}

# The ECO's runs are named after the level with a suffix (sfb_top_eco, sfb_part_eco).
set run_suffix [expr {[info exists ::env(RUN_SUFFIX)] ? $::env(RUN_SUFFIX) : ""}]

# SDC_DIR names another configuration's constraint folder (flow/sfb_top_g1333). A mode with no
# file there is read from release 1.0's folder, as the grade's overlay does.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/$top"}]

proc mode_sdc {mode} {
  set file $::sdc_dir/$mode.sdc
  if {![file isfile $file]} {
    set file flow/$::top/$mode.sdc
  }
  if {![file isfile $file]} {
    error "missing $file"
  }
  puts "flat: $mode constraints: $file"
  return $file
}

proc level_file {name path} {
  set file $::signoff_dir/$name$::run_suffix/$path
  if {![file isfile $file]} {
    error "missing $file"
  }
  return $file
}

# The kit's clock gates put a condition on their clock-to-output fall arc, which OpenSTA takes as
# closed while SE is held at 1, so the gated registers go untimed in shift. The copies in build/
# leave the condition out and are otherwise the kit's.
proc gate_library {lib} {
  if {![string match *_SEQ_* $lib]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text "" text]
  if {!$count} {
    error "no clock gate condition found in $lib"
  }
  set copy build/checks/liberty/[file tail $lib]
  file mkdir [file dirname $copy]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# A flat layout's SPEF may give | as its divider, so that a slash stays part of a name.
proc read_level_spef {spef path} {
  set handle [open $spef]
  set divider ""
  while {[gets $handle line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $handle
  if {$divider eq ""} {
    error "no divider in $spef"
  }
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

proc read_flat_design {corner} {
  global top hardened_blocks corner_tags
  set tag [dict get $corner_tags $corner]

  # libraries and netlists
  foreach lib [corner_libs $tag {L R SL}] {
    read_liberty [gate_library $lib]
  }
  read_liberty [macro_lib fakeregfile_128x64]
  read_verilog [level_file $top layout/final.v]
  foreach block $hardened_blocks {
    if {$block ne $top} {
      read_verilog [level_file $block layout/final.v]
    }
  }
  link_design $top

  # parasitics
  read_level_spef [level_file $top parasitics/$tag.spef] ""
  set copies 0
  foreach cell [get_cells *] {
    set block [get_property $cell ref_name]
    if {$block in $hardened_blocks} {
      read_level_spef [level_file $block parasitics/$tag.spef] [get_full_name $cell]
      incr copies
    }
  }
  puts "flat: $top$::run_suffix with $copies hardened copies at the $corner corner"
}

# Every driver of a loaded net must carry parasitics, or a path name in a SPEF has missed its net.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $text -> count names]} {
    error "unparsed annotation report: $text"
  }
  set missing {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics, [lrange $missing 0 4]"
  }
}
