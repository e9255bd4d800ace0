source flow/sfb_top/setup.tcl
set build_dir build/sfb_top_eco

# the frozen top, and the partition after the signature-match ECO
set frozen_dir build/sfb_top
set partition_views build/sfb_part_eco/views
set partition_gds build/sfb_part_eco/final.gds
