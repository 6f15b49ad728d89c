# Clock tree corner check

set check_name clock_tree
set allow_estimate 1
set corner $::env(CHECK_CORNER)

proc finish {verdict} {
    global corner
    puts "CORNER $corner $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {source scripts/load_corner.tcl} message]} {
    finish "FAIL: $message"
}

# Count clock buffers from the core_clk port to a pin
# Clock gates pass the clock on and are not counted. Any other cell on the way is a fault.
proc buffers_ahead {pin} {
    global depth_of_net
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "[get_full_name $pin] has no clock net"
    }
    set net_name [get_full_name $net]
    if {[info exists depth_of_net($net_name)]} {
        return $depth_of_net($net_name)
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
        if {[get_full_name [get_ports -of_objects $net]] ne "core_clk"} {
            error "clock net $net_name reaches port [get_full_name [get_ports -of_objects $net]]"
        }
        set depth_of_net($net_name) 0
        return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "clock net $net_name has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set depth [expr {1 + [buffers_ahead [get_pins -of_objects $cell -filter "direction == input"]]}]
    } elseif {[regexp {^ICG} $master]} {
        set depth [buffers_ahead [get_pins [get_full_name $cell]/CLK]]
    } else {
        error "clock net $net_name is driven by $master"
    }
    set depth_of_net($net_name) $depth
    return $depth
}

# Collect the sinks
# The macros' Liberty makes them registers too, so they are taken out of the register list and counted by pin.
set sram_pins {}
set sram_masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set sram_masters [[$inst getMaster] getName] 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $sram_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
puts "$check_name: $corner, [llength $register_pins] register and [llength $sram_pins] SRAM clock pins, parasitics $parasitics"
if {[llength $register_pins] == 0 || [llength $sram_pins] == 0} {
    finish "FAIL: no register or no SRAM clock pin found"
}

# Check that a tree stands between the port and every sink
if {[catch {
    set depths {}
    foreach pin [concat $register_pins $sram_pins] {
        lappend depths [buffers_ahead $pin]
    }
} message]} {
    finish "FAIL: $message"
}
set shallowest [tcl::mathfunc::min {*}$depths]
puts "$check_name: $corner, $shallowest to [tcl::mathfunc::max {*}$depths] clock buffers between core_clk and a sink"
if {$shallowest == 0} {
    set unbuffered [llength [lsearch -all $depths 0]]
    finish "FAIL: no built tree, $unbuffered sinks have no clock buffer ahead of them"
}

# Take the late rising arrival at every sink
# The SDC's 5% derate stays in, so insertion and skew read slightly high.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values $arrival
    }
    return $values
}
if {[catch {
    set register_arrivals [arrivals $register_pins]
    set sram_arrivals [arrivals $sram_pins]
} message]} {
    finish "FAIL: $message"
}
set all_arrivals [concat $register_arrivals $sram_arrivals]
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$all_arrivals]] / [llength $all_arrivals]}]
set skew [expr {$latest - $earliest}]
puts [format "%s: %s, registers from %.1f to %.1f ps, SRAM clock pins from %.1f to %.1f ps" $check_name $corner \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
puts [format "CORNER %s min=%.1f max=%.1f mean=%.1f skew=%.1f" $corner $earliest $latest $mean $skew]

# Judge the corner
set failures {}
if {$latest > 350.0} {
    lappend failures [format "insertion %.1f ps above 350" $latest]
}
if {$skew > 80.0} {
    lappend failures [format "skew %.1f ps above 80" $skew]
}
if {![string match extracted* $parasitics]} {
    lappend failures "parasitics $parasitics"
}
if {[llength $failures]} {
    finish "FAIL: [join $failures {, }]"
}
finish PASS
