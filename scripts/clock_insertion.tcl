# ==============================================================================
# clock_insertion.tcl
# Clock insertion delay to every sink at one corner
# ==============================================================================

# Run as: FCF_CORNER=ss_100C_1v60 [FCF_DB=...] [FCF_SPEF=...] [FCF_VIEWS=...] [FCF_LIMIT_NS=...]
#         openroad -no_init -exit scripts/clock_insertion.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
    puts "CLOCK INSERTION FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Corner and inputs
# ------------------------------------------------------------------------------

array set roles {
    ss_100C_1v60 slow
    tt_025C_1v80 typical
    ff_n40C_1v95 fast
}

set corner [setting FCF_CORNER ss_100C_1v60]
if {![info exists roles($corner)]} {
    fail "unknown corner $corner, expected one of [lsort [array names roles]]"
}

# The limit applies at the slow corner only. The other corners are reported.
set limit        [setting FCF_LIMIT_NS 3.5]
set limit_clock  clk
set limit_corner ss_100C_1v60

set database  [setting FCF_DB $root/build/flow/results/sky130hd/fcf/base/6_final.odb]
set spef      [setting FCF_SPEF ""]
set views     [setting FCF_VIEWS $root/build/flow/views]
set kit_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [lsort [glob -nocomplain $views/sky130_sram_*_TT_1p8V_25C.lib]]

foreach file [concat $database $kit_lib] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {[llength $sram_libs] != 2} {
    fail "expected two SRAM views in $views, found [llength $sram_libs]"
}
if {$spef ne "" && ![file exists $spef]} {
    fail "$spef is missing"
}

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

read_liberty $kit_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database

if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} else {
    # Without a SPEF the wires are estimated from placement, so that the tree's
    # long trunks still count. The figures are then estimates.
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}

# The SRAM derate in the constraints follows the role of the corner.
set ::SIGNOFF_ROLE $roles($corner)
read_sdc $root/constraints/fcf_func.sdc
set_propagated_clock [all_clocks]

puts "fcf clock insertion at $corner"
puts "  database    $database"
puts "  parasitics  $parasitics"

# ------------------------------------------------------------------------------
# Clock network by structure
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set repeater_pattern {__(clk)?(buf|bufbuf|inv|invlp|dlybuf\w*)_|__dlygate|__dlymetal|__bufinv_}
set gate_pattern     {__(sd|d)?lclkp_}
set diode_pattern    {__diode_}

# Register clock pins as the timer sees them, flip-flops and macros alike.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getId] $pin
}

# Walks from the clock port through repeaters and clock gates. Returns a dict
# of sink iterm id to the number of repeaters on its way, and a list of the
# pins that the clock reaches but that are neither repeater, gate, antenna
# diode nor sink.
proc trace_clock {block port repeater_pattern gate_pattern diode_pattern register_pins} {
    set sinks {}
    set strays {}
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port is missing or unconnected"
    }
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $repeater_pattern $master]} {
                set next [[$inst getFirstOutput] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$depth + 1}]]
                }
            } elseif {[regexp $gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next $depth]
                }
            } elseif {[dict exists $register_pins [$iterm getId]]} {
                dict set sinks [$iterm getId] $depth
            } elseif {![regexp $diode_pattern $master]} {
                lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $sinks $strays]
}

set problems {}
foreach clock {clk pclk} {
    lassign [trace_clock $block $clock $repeater_pattern $gate_pattern $diode_pattern $register_pins] sinks($clock) strays
    if {[llength $strays]} {
        lappend problems "$clock reaches [llength $strays] pins that are no sink, first [lrange $strays 0 2]"
    }
    set untreed 0
    dict for {id depth} $sinks($clock) {
        if {$depth == 0} {
            incr untreed
        }
    }
    if {$untreed} {
        lappend problems "$clock has no tree: $untreed of [dict size $sinks($clock)] sinks have no buffer from the port"
    }
}

# Every register and macro clock pin must be a sink of one clock, unless it is
# tied to a constant.
set tied {}
set unclocked {}
dict for {id pin} $register_pins {
    if {[dict exists $sinks(clk) $id] || [dict exists $sinks(pclk) $id]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set constant [expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND}}]
    if {!$constant} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
    }
    if {$constant} {
        lappend tied [get_full_name $pin]
    } else {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] register or macro clock pins reached by neither clock, first [lrange $unclocked 0 2]"
}
foreach name $tied {
    puts "  tied off    $name"
}

# ------------------------------------------------------------------------------
# Latency of each sink
# ------------------------------------------------------------------------------

# Early and late arrival of the rising source edge, whichever edge it makes at
# the pin. Source latency is zero, so the arrival is the insertion delay.
proc sink_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late  ""
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name kind]} continue
                if {$name ne $clock} continue
                if {$kind eq "ideal"} {
                    fail "$clock is ideal at [get_full_name $pin]"
                }
                set time [$path arrival]
                if {$side eq "min" && ($early eq "" || $time < $early)} {
                    set early $time
                }
                if {$side eq "max" && ($late eq "" || $time > $late)} {
                    set late $time
                }
            }
            $paths finish
        }
    }
    if {$early eq "" || $late eq ""} {
        fail "no arrival of $clock at [get_full_name $pin]"
    }
    return [list [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}

sta::find_timing -full_update
report_clock_latency -clock [get_clocks {clk pclk}]

puts ""
puts "Insertion delay at $corner, ns (min early, mean of early and late, max late)"
puts [format "  %-5s %-8s %6s %6s  %7s %7s %7s  %s" clock sinks macros levels min mean max "latest sink"]

set results {}
foreach clock {clk pclk} {
    set count  0
    set macros 0
    set total  0.0
    set minimum ""
    set maximum ""
    set latest ""
    set depths {}
    dict for {id depth} $sinks($clock) {
        set pin [dict get $register_pins $id]
        lassign [sink_latency $pin $clock] early late
        incr count
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            incr macros
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        if {$minimum eq "" || $early < $minimum} {
            set minimum $early
        }
        if {$maximum eq "" || $late > $maximum} {
            set maximum $late
            set latest [get_full_name $pin]
        }
        lappend depths $depth
    }
    if {$count == 0} {
        lappend problems "$clock reaches no sink"
        continue
    }
    set mean [expr {$total / $count}]
    set depths [lsort -integer $depths]
    puts [format "  %-5s %-8d %6d %6s  %7.3f %7.3f %7.3f  %s" $clock $count $macros \
        "[lindex $depths 0]-[lindex $depths end]" $minimum $mean $maximum $latest]
    dict set results $clock $maximum
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$corner eq $limit_corner && [dict exists $results $limit_clock]} {
    set worst [dict get $results $limit_clock]
    if {$worst > $limit} {
        lappend problems [format "%s insertion delay %.3f ns over the limit of %.3f ns" $limit_clock $worst $limit]
    } else {
        puts [format "%s insertion delay %.3f ns within the limit of %.3f ns" $limit_clock $worst $limit]
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "  FAIL $problem"
    }
    fail "[llength $problems] problem(s) at $corner"
}
puts "CLOCK INSERTION PASS at $corner"
