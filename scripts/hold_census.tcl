# Hold buffers of one layout, by the class of path that each repairs. Run in the layout tool on a
# stage database: CENSUS_DB the database, CENSUS_OUT a table of one line a hold buffer (its name,
# cell, area in um2 and class), CENSUS_NAMES_ONLY=1 to list only the names (for the stages before).
#
# A hold buffer is a buffer that hold repair made (named hold*). Its class comes from the pins
# that its string of buffers joins: forward through buffers to the pins that it feeds, back through
# buffers to the pin or port that drives it.
#   scan    a register's output feeds it and it feeds only scan inputs (SI)
#   input   an input port drives it
#   output  it feeds only output ports
#   macro   a register file's pin, or a partition's pin at the top, at either end
#   logic   anything else: register to register through functional logic, clock gate enables
# Every hold buffer gets a class, or the script stops.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]
}

# the input pin of a buffer
proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "census: buffer [$inst getName] has no input"
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "census: buffer [$inst getName] has no output"
}

# what drives a net, back through buffers: {port NAME}, {macro INST PIN}, {register INST PIN},
# {cell INST PIN}, or {none}
proc source_of {net} {
    for {set steps 0} {$steps < 1000} {incr steps} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} {
                    return [list port [$bterm getName]]
                }
            }
            return none
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list macro [$inst getName] $pin]
        }
        if {[is_register $inst]} {
            return [list register [$inst getName] $pin]
        }
        if {![is_buffer $inst]} {
            return [list cell [$inst getName] $pin]
        }
        set net [[buffer_input $inst] getNet]
        if {$net eq "NULL"} {
            return none
        }
    }
    error "census: no driver found within 1000 buffers of [$net getName]"
}

# the pins that a net feeds, forward through buffers: a list of {kind NAME PIN}
proc sinks_of {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} {
                lappend sinks [list port [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks [list macro [$inst getName] $pin]
            } elseif {[is_register $inst]} {
                lappend sinks [list register [$inst getName] $pin]
            } elseif {[is_buffer $inst]} {
                set out [[buffer_output $inst] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } else {
                lappend sinks [list cell [$inst getName] $pin]
            }
        }
    }
    return $sinks
}

proc classify {inst} {
    set source [source_of [[buffer_input $inst] getNet]]
    set out [[buffer_output $inst] getNet]
    if {$out eq "NULL"} {
        error "census: hold buffer [$inst getName] drives nothing"
    }
    set sinks [sinks_of $out]
    if {[llength $sinks] == 0} {
        error "census: hold buffer [$inst getName] feeds no pin"
    }
    set kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    set pins [lsort -unique [lmap sink $sinks {lindex $sink 2}]]
    if {[lindex $source 0] eq "register" && $kinds eq "register" && $pins eq "SI"} {
        return scan
    }
    if {[lindex $source 0] eq "port"} {
        return input
    }
    if {$kinds eq "port"} {
        return output
    }
    if {[lindex $source 0] eq "macro" || "macro" in $kinds} {
        return macro
    }
    if {[lindex $source 0] eq "none"} {
        error "census: hold buffer [$inst getName] has no driver"
    }
    return logic
}

set out [open $::env(CENSUS_OUT) w]
set names_only [expr {[info exists ::env(CENSUS_NAMES_ONLY)] && $::env(CENSUS_NAMES_ONLY)}]
set units [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr count
    if {$names_only} {
        puts $out [$inst getName]
        continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    puts $out [format "%s\t%s\t%.5f\t%s" [$inst getName] [$master getName] $area [classify $inst]]
}
close $out
puts "census: $count hold buffers in $::env(CENSUS_DB)"
