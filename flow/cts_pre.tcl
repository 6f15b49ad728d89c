# Aloe-LIC clock tree preparation

# Estimate clock wires on M5, where the trunk runs, instead of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net until the register tree is built
# The tree builder would put them on a macro tree of their own, clocked well ahead of the flops around them.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
