# Hand-off view helpers

proc views_fail {message} {
    puts "VIEWS FAIL: $message"
    exit 1
}

if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
    views_fail "FLOW_HOME does not point at a flow with the asap7 platform"
}

# Return the file named by an environment variable, which must exist
proc views_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        views_fail "$name is not set"
    }
    set path $::env($name)
    if {![file isfile $path]} {
        views_fail "missing input $path ($name)"
    }
    puts "views: input $path"
    return $path
}

# Return a scratch name next to the output, so that a failed run leaves no view behind
proc views_part {} {
    if {![info exists ::env(VIEWS_OUT)] || $::env(VIEWS_OUT) eq ""} {
        views_fail "VIEWS_OUT is not set"
    }
    file mkdir [file dirname $::env(VIEWS_OUT)]
    file delete -force $::env(VIEWS_OUT).part
    return $::env(VIEWS_OUT).part
}

proc views_read {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Move a checked scratch file into place
proc views_keep {part} {
    if {![file isfile $part] || [file size $part] == 0} {
        views_fail "[file tail $::env(VIEWS_OUT)] was written empty"
    }
    file rename -force $part $::env(VIEWS_OUT)
    puts "views: wrote $::env(VIEWS_OUT) ([file size $::env(VIEWS_OUT)] bytes)"
    puts "VIEWS DONE [file tail $::env(VIEWS_OUT)]"
}

# Read the database and count its routed signal nets
proc views_read_db {odb_file} {
    read_db $odb_file
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    puts "views: [file tail $odb_file] has $routed routed signal nets"
    return $routed
}

# Read one corner's libraries for the Vt flavours that the database uses, and the SRAM views
# The SRAM views exist for the typical corner only, so the same files serve every corner.
proc views_read_libraries {corner {timing_corner ""}} {
    set flavours {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
            dict set flavours ${tag}VT 1
        }
    }
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt [dict keys $flavours] {
        lappend files $libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $libraries/fakeram_256x64.lib $libraries/fakeregfile_128x64.lib
    foreach path $files {
        if {![file isfile $path]} {
            views_fail "missing library $path"
        }
        if {$timing_corner eq ""} {
            read_liberty $path
        } else {
            read_liberty -corner $timing_corner $path
        }
    }
    puts "views: read [llength $files] libraries for $corner, flavours [dict keys $flavours]"

    # Check that every logic cell has a timing view
    set unbound {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[lsearch -glob {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*} [$master getType]] < 0
                && [get_lib_cells -quiet */[$master getName]] eq ""} {
            dict set unbound [$master getName] 1
        }
    }
    if {[dict size $unbound]} {
        views_fail "no Liberty cell for [join [dict keys $unbound] { }]"
    }
}

# Tell whether the clock tree is built, that is whether core_clk reaches its sinks through buffers only
proc views_tree_built {} {
    set block [ord::get_db_block]
    set clock_port [$block findBTerm core_clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        views_fail "the database has no core_clk port"
    }
    foreach iterm [[$clock_port getNet] getITerms] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Mode of the constraints view, func unless VIEWS_MODE says shift
proc views_mode {} {
    if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne ""} {
        return $::env(VIEWS_MODE)
    }
    return func
}
