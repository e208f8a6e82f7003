# Clock tree set-up

set block [ord::get_db_block]

# Price clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree. The tree builder would put them on a
# macro tree of their own, clocked well before the registers, and hold repair
# into the SRAMs would then need a chain of delay cells on every input.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  dict set ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts: [dict size $::sram_clocks] SRAM clock pins taken off the tree"
