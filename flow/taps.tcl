# Taps and row cuts

# Cut rows clear of the SRAMs and cap every row piece with a tap
set tap $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Count them
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap} {
    incr taps
  }
}
puts "taps: $taps tap cells"
