source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/sfb_part/setup.tcl
set_thread_count 8
load_stage floorplan flow/sfb_part/func.sdc

# port buffers
# buffer_ports leaves out scan_en, which the mode holds constant, so it gets its own buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]
insert_buffer -net [[[[ord::get_db_block] findBTerm scan_en] getNet] getName] \
  -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0] -buffer_name scan_en_buffer
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_[lindex $vt_tags 0]/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_[lindex $vt_tags 0]/L

# global placement
set_routing_layers -signal M2-M5 -clock M4-M5
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains
stitch_scan_chains {0 clk 1 clk 2 clk 3 clk} $build_dir/scan_chains.txt

save_stage global_place
