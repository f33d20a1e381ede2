# ==============================================================================
# fcf_eco_route.tcl
# Detailed route and edge pin access of ECO passes
# ==============================================================================

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231, a pin without access
# point, on a net that the ECO did not touch (run r15: a scan enable pin
# beside a moved cell). A second detailed_route in the same session starts
# from the first one's partial state (7,097 markers at its first iteration in
# r15, against 4,087 in r13), so the ECO instead adds the pin's net to
# eco_access_nets.txt and stops, and make runs it again: the next run
# destroys that net's wires with the others before routing. The pin's name is
# read from this stage's log, the last one written of the ECO's logs. An
# antenna round (fcf_eco_antenna.tcl) names a list of its own in list_file.
proc fcf_detailed_route {block route_args {list_file ""}} {
    if {$list_file eq ""} {
        set list_file $::env(RESULTS_DIR)/eco_access_nets.txt
    }
    if {![catch {detailed_route {*}$route_args} message]} {
        return
    }
    if {![string match "*DRT-1231*" $message]} {
        error $message
    }
    set pin ""
    set logs [glob -nocomplain $::env(LOG_DIR)/6_eco*.log]
    set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $logs]
    foreach log $logs {
        set file [open $log]
        foreach {all name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
            set pin $name
        }
        close $file
    }
    set iterm [expr {$pin eq "" ? "NULL" : [$block findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$message: no pin with a net named in the log ($pin)"
    }
    set file [open $list_file a]
    puts $file [[$iterm getNet] getName]
    close $file
    utl::error FLW 913 "DRT-1231 at $pin: its net [[$iterm getNet] getName] is listed for the next ECO run"
}

# ------------------------------------------------------------------------------
# Access to the turned macros' edge pins
# ------------------------------------------------------------------------------

# The router's access to the met4 edge pins of the turned output macros
# breaks its own rules (fcf_pin_access.py says how). The routed nets of those
# pins are written out, their access is rewritten, and the wires are read
# back. fcf_edge_check.tcl then counts the router's markers along those
# edges from the written database.
proc fcf_turned_edges {block} {
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        lappend edges $inst
    }
    return $edges
}

proc fcf_rewrite_pin_access {block dbu} {
    set turned [fcf_turned_edges $block]
    if {[llength $turned] > 0} {
        set pins_file $::env(RESULTS_DIR)/eco_edge_pins.txt
        set pins [open $pins_file w]
        foreach inst $turned {
            set box [$inst getBBox]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set pin [$iterm getBBox]
                if {[$pin xMin] - [$box xMin] < 2 * $dbu} {
                    puts $pins "[$net getName] W [$box xMin] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
                } elseif {[$box xMax] - [$pin xMax] < 2 * $dbu} {
                    puts $pins "[$net getName] E [$box xMax] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
                }
            }
        }
        close $pins

        set routed_def $::env(RESULTS_DIR)/eco_routed.def
        set access_def $::env(RESULTS_DIR)/eco_pin_access.def
        write_def $routed_def
        puts [exec python3 $::env(FCF_FLOW)/fcf_pin_access.py $routed_def $pins_file $access_def]
        set names [open $access_def.nets]
        foreach name [split [string trim [read $names]] "\n"] {
            if {$name eq ""} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 911 "pin access: net $name not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        close $names
        read_def -floorplan_initialize $access_def
        file delete $routed_def

    }
}
