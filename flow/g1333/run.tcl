# A stage of the speed grade: release 1.0's script GRADE_SCRIPT (or the grade's copy of it) run
# through the overlay.
source flow/g1333/overlay.tcl
source $::env(GRADE_SCRIPT)
