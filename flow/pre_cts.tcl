# Clock wires and macro clock pins before the tree

# The platform's clock wire estimate (51 ohm/um) is far above the M5 the tree
# mostly runs on (19 ohm/um), which makes the tree builder over-buffer
set_wire_rc -clock -layer M5

# The tree builder puts macros on a macro tree of their own, clocked well
# before the registers around them. The register-file clock pins are taken off
# their lane's gated clock here and hung on that lane's register tree in
# flow/post_cts.tcl, next to the registers that talk to them.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/$pin is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: took [llength $::macro_clock_pins] macro clock pins off their nets"
