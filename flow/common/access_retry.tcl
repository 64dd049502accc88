# Detailed routing on a routed database, with a retry for pins left without an access point
#
# On a routed database the detailed router can stop with DRT-1231 (a pin without an access
# point), on a net that the step did not touch, once the other nets' wires are in place. The
# wires of every net of that pin's cell are then destroyed as well and the router starts over,
# at most ECO_ACCESS_RETRIES times. The pins are read from the session's log, so the step needs
# RUN_LOG_NAME_STEM. Any other error, or DRT-1231 without a new pin in the log, stops it.

proc access_faults {log} {
    set pins {}
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return $pins
}

# route_with_access_retry block label detailed_route_arguments...
proc route_with_access_retry {block label args} {
    set retries [expr {[info exists ::env(ECO_ACCESS_RETRIES)] ? $::env(ECO_ACCESS_RETRIES) : 3}]
    set handled {}
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route {*}$args} message]} {
            return
        }
        if {![string match "*DRT-1231*" $message] || $attempt >= $retries} {
            utl::error FLW 995 "$label: detailed routing stopped: $message"
        }
        if {![info exists ::env(RUN_LOG_NAME_STEM)]} {
            utl::error FLW 996 "$label: no log to read the pin without access from"
        }
        set fresh {}
        foreach pin [access_faults $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log] {
            if {$pin ni $handled} {
                lappend fresh $pin
                lappend handled $pin
            }
        }
        if {[llength $fresh] == 0} {
            utl::error FLW 997 "$label: DRT-1231 without a new pin in the log"
        }
        foreach pin $fresh {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 998 "$label: no cell for pin $pin"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        puts "$label: no access point on $fresh; the nets of their cells are routed again"
    }
}
