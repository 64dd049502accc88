# Readers of a detailed router's violation report, for the routing repairs
#
# read_violations returns one dictionary per violation, with its type, layer, box and source
# nets and instances, and stops on any line that is not one of the report's own;
# violation_nets returns the signal nets that the violations name, and stops on a violation
# that names none.

# Read a detailed router report: one dictionary per violation, with its type, layer, box
# and source nets and instances. Every line must be one of the report's own.
proc read_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 961 "eco: no violation report $report"
    }
    set source [open $report]
    set lines [split [read $source] "\n"]
    close $source
    set violations {}
    set current {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            if {$current ne {}} {
                lappend violations $current
            }
            set current [dict create type $type nets {} insts {} box {} layer {}]
        } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
            foreach item [split $sources " "] {
                if {[regexp {^net:(.+)$} $item -> name]} {
                    dict lappend current nets $name
                } elseif {[regexp {^inst:(.+)$} $item -> name]} {
                    dict lappend current insts $name
                } elseif {[regexp {^(bterm|iterm|obs|blockage):} $item]} {
                    # other kinds of source name no net of their own
                } elseif {$item ne ""} {
                    utl::error FLW 962 "eco: unread source '$item' in $report"
                }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $line -> x0 y0 x1 y1 layer]} {
            dict set current box [list $x0 $y0 $x1 $y1]
            dict set current layer $layer
        } elseif {[regexp {^comment: } $line]} {
            # a comment adds nothing to the repair
        } else {
            utl::error FLW 963 "eco: unread line '$line' in $report"
        }
    }
    if {$current ne {}} {
        lappend violations $current
    }
    return $violations
}

# The signal nets that the violations name. A violation without one can't be repaired here.
proc violation_nets {block violations} {
    set nets {}
    foreach violation $violations {
        set found 0
        foreach name [dict get $violation nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 964 "eco: no net $name in the database"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            incr found
            if {$name ni $nets} {
                lappend nets $name
            }
        }
        if {$found == 0} {
            utl::error FLW 965 "eco: a [dict get $violation type] violation on [dict get $violation layer] \
                at [dict get $violation box] names no signal net"
        }
    }
    return $nets
}
