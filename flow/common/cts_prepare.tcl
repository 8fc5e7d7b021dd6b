set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers that feed them. They are taken off the clock here and hung on the register tree later.
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach pattern $::env(CTS_SRAM_MASTERS) {
        if { [string match $pattern [[$inst getMaster] getName]] } {
          lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
          $iterm disconnect
          break
        }
      }
    }
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
