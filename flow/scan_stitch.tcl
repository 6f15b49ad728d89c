# Aloe-LIC scan chain stitching

set block [ord::get_db_block]
set chain_count 16

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chain_count} {
    error "Scan stitching: only [llength $flops] scan flops"
}

# Mark the synchroniser's first stage, reached from rst_n through buffers and inverters only
set first_stage {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
            dict set first_stage [$inst getName] 1
        }
    }
}
puts "Scan stitching: synchroniser first stage [dict keys $first_stage]"

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the tie cells and buffers behind it
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set inst [$iterm getInst]
        if {![regexp {^(TIELO|TIEHI|BUF|INV)} [[$inst getMaster] getName]]} return
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}

# Cut the die into sixteen stripes of equal flop count, left to right
# Each chain climbs the left half of its stripe and comes back down the right half, so that both of its ends lie near the bottom edge.
set flops [lsort -integer -index 1 $flops]
set base [expr {[llength $flops] / $chain_count}]
set extra [expr {[llength $flops] % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]

    # Keep the synchroniser's first stage off the chain's end
    if {[dict exists $first_stage [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # Feed the first flop from scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    [[lindex $order 0] findITerm SI] connect [$scan_in getNet]

    # Chain each QN into the next SI
    for {set index 1} {$index < $length} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        [[lindex $order $index] findITerm SI] connect [pin_net $previous QN]
    }

    # Drive scan_out from the last QN in place of the RTL's constant
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [pin_net [lindex $order end] QN]
    remove_dangling $tied_net

    puts [format "Scan stitching: chain %2d has %d flops, %s to %s" $chain $length \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
