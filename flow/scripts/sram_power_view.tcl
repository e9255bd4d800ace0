# Usage: tclsh flow/scripts/sram_power_view.tcl KIT_LIB OUT_LIB
# A copy of an SRAM's Liberty view for power analysis, with the same timing. The kit's view states
# placeholder energy on both clock pins, and power analysis counts each SRAM by a fixed estimate
# in its place, so the copy has no internal_power group and no leakage.
lassign $argv source_file target_file
set handle [open $source_file]
set text [read $handle]
close $handle

# Remove each internal_power group by matching its braces.
set kept ""
set removed 0
set position 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
  lassign $match start open_end
  append kept [string range $text $position [expr {$start - 1}]]
  set depth 1
  set index [expr {$open_end + 1}]
  while {$depth > 0} {
    if {$index >= [string length $text]} {
      error "internal_power group at offset $start has no end"
    }
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {incr depth -1}
    }
    incr index
  }
  set position $index
  incr removed
}
append kept [string range $text $position end]
if {!$removed} {
  error "no internal_power group in $source_file"
}

set leakages [regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $kept {cell_leakage_power : 0;} kept]
if {$leakages != 1} {
  error "$source_file has $leakages cell leakage statements, not one"
}

# The timing groups must come through whole.
foreach word {timing related_pin cell_rise cell_fall rise_constraint fall_constraint} {
  if {[regexp -all $word $text] != [regexp -all $word $kept]} {
    error "the copy lost $word statements"
  }
}

file mkdir [file dirname $target_file]
set handle [open $target_file w]
puts -nonewline $handle "/* written by flow/scripts/sram_power_view.tcl from [file tail $source_file] */\n$kept"
close $handle
puts "sram view: $removed internal_power groups removed, leakage set to 0, written to $target_file"
