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

# Split the clock gates by location into groups of one leaf cluster
# A gate over more than one cluster needs a subtree of its own, and the builder then delays every other branch
# to match it. Each copy keeps the gate's enables and takes one tile of its flops.
set block [ord::get_db_block]
set group_size 24
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set count [expr {([llength $loads] + $group_size - 1) / $group_size}]
    if {$count < 2} continue
    set rows [expr {int(ceil(sqrt($count)))}]
    set per_row [expr {([llength $loads] + $rows - 1) / $rows}]
    set groups {}
    set loads [lsort -integer -index 2 $loads]
    for {set row 0} {$row < $rows} {incr row} {
        set band [lsort -integer -index 1 [lrange $loads [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
        for {set start 0} {$start < [llength $band]} {incr start $group_size} {
            lappend groups [lrange $band $start [expr {$start + $group_size - 1}]]
        }
    }
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    puts "Clock tree: [$gate getName] split into [llength $groups] gates"
}

# Move the clock gates to SLVT like the tree's buffers
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $gate swapMaster $gate_master
        incr swapped
    }
}
puts "Clock tree: $swapped clock gates moved to SLVT"
