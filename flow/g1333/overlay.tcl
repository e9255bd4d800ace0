# Speed grade 1.333 GHz (release 1.1): release 1.0's flow files, with the grade's own in their place.
#
# Release 1.0's scripts stay as they are, so that its stages keep their inputs. The grade runs them
# through this overlay: a read of flow/sfb_part/NAME or flow/sfb_top/NAME, by source, read_sdc or
# open, takes flow/sfb_part_g1333/NAME or flow/sfb_top_g1333/NAME where the grade has such a file,
# and release 1.0's file where it has none. A grade file that extends release 1.0's own reads it
# with source_release.

proc grade_file {file} {
  if {[regexp {^flow/(sfb_part|sfb_top)/([^/]+)$} $file -> level name] \
    && [file exists flow/${level}_g1333/$name]} {
    return flow/${level}_g1333/$name
  }
  return $file
}

if {[info commands source_release] eq ""} {
  rename source source_release
  proc source {args} {
    set file [grade_file [lindex $args end]]
    uplevel 1 [list source_release {*}[lrange $args 0 end-1] $file]
  }

  rename read_sdc read_sdc_release
  proc read_sdc {args} {
    set file [grade_file [lindex $args end]]
    uplevel 1 [list read_sdc_release {*}[lrange $args 0 end-1] $file]
  }

  rename open open_release
  proc open {file args} {
    return [open_release [grade_file $file] {*}$args]
  }
}
