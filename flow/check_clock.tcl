# One corner a session, so that a generated clock's latency is not mixed from several corners.
set corner $::env(CLOCK_CORNER)
set views [dict create $::env(SLOW_LIB) [dict create slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)]]
foreach slow $::env(MACRO_SLOW_LIBS) typ $::env(MACRO_TYP_LIBS) fast $::env(MACRO_FAST_LIBS) {
    dict set views $slow [dict create slow $slow typ $typ fast $fast]
}
rename read_liberty read_liberty_file
proc read_liberty {file} {
    read_liberty_file [dict get $::views $file $::corner]
}
source $::env(FLOW_DIR)/common.tcl
rename read_liberty {}
rename read_liberty_file read_liberty

set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$results/6_final.odb"}]
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
set insertion_limit 3.0
set skew_limit 0.6

read_db $layout
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# sign-off's parasitics of this corner, whose capacitance carries the corner's scale
set spef $::env(CLOCK_SPEF)
if {![file isfile $spef] || [file size $spef] == 0} {
    puts "FAIL clock $mode $corner: no parasitics in $spef"
    exit 1
}
set divider ""
set unit ""
set file [open $spef]
while {[gets $file line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[regexp {^\*C_UNIT\s+(\S+\s+\S+)} $line -> unit]} {
        break
    }
}
close $file
if {$divider ne "/" || $unit eq ""} {
    puts "FAIL clock $mode $corner: $spef has no *DIVIDER / or no *C_UNIT line"
    exit 1
}
read_spef $spef
set parasitics "[file tail $spef] (C_UNIT $unit)"

# every register and macro clock pin
set pins [all_registers -clock_pins]
set macros 0
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        dict set macro_cells [[$inst getMaster] getName] 1
    }
}
# memory test clocks of the macros have no timing checks, so all_registers leaves them out
set names [lmap pin $pins {get_full_name $pin}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins $name]
            if {[get_full_name $pin] ni $names} {
                lappend pins $pin
            }
        }
    }
}
if {[llength $pins] == 0 || $macros == 0} {
    puts "FAIL clock $mode: no register or macro clock pins found"
    exit 1
}

# late arrival of the active edge at a pin, for the clock of that pin
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 5 $pin}
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            if {$worst eq "" || $late > $worst} {
                set worst $late
            }
        }
    }
    return $worst
}

# The SDC may bound the slew on clock paths, and each pin of the tree is then held to the least such bound.
# A set_max_transition line with -clock_path whose value cannot be read fails the check.
set slew_limit ""
set file [open $sdc]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
        continue
    }
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string is double -strict $word]} {
            set value $word
            break
        }
    }
    if {$value eq "" || $value <= 0} {
        puts "FAIL clock $mode $corner: $sdc:$number: no clock-path slew limit can be read from: $line"
        exit 1
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
    }
}
close $file
# A revision may hold its tree to a tighter slew than the constraints at the slow corner (CLOCK_SLEW_TARGET).
if {$corner eq "slow" && [info exists ::env(CLOCK_SLEW_TARGET)] && $::env(CLOCK_SLEW_TARGET) ne ""} {
    set target $::env(CLOCK_SLEW_TARGET)
    if {![string is double -strict $target] || $target <= 0} {
        puts "FAIL clock $mode $corner: clock slew target '$target' is not a time in ns"
        exit 1
    }
    if {$slew_limit eq "" || $target < $slew_limit} {
        set slew_limit $target
        set sdc "the revision's clock slew target"
    }
}
if {$slew_limit ne ""} {
    puts [format "clock %s: clock-path slew limit %.3f ns from %s" $mode $slew_limit $sdc]
} else {
    puts "clock $mode: $sdc sets no clock-path slew limit, so clock slew is not judged here"
}

# Pins of the clock network, from the clock port through buffers, inverters, gates and muxes. Objects come from
# the timer so that no name has to be matched as a pattern.
proc clock_network {} {
    set pins [dict create]
    set level [get_nets -of_objects [get_ports clk]]
    set visited [dict create]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set net_name [get_full_name $net]
            if {[dict exists $visited $net_name]} {
                continue
            }
            dict set visited $net_name 1
            foreach pin [get_pins -of_objects $net] {
                dict set pins [get_full_name $pin] $pin
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(buf|inv|.*lgcp|mux2)_} [get_property $cell ref_name]]} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
        set level $next
    }
    return [dict values $pins]
}

set failed 0
set latest ""
set earliest ""
set measured 0
set macro_pins 0
foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
        continue
    }
    incr measured
    if {[dict exists $macro_cells [get_name [[$pin instance] cell]]]} {
        incr macro_pins
        # a macro runs on the core clock itself, never on a gated branch that passes every other pulse
        with_output_to_variable text {report_arrival $pin}
        set clocks [lsort -unique [regexp -all -inline {\((\S+) \^\)} $text]]
        if {[llength [lsort -unique [lmap {whole clock} $clocks {set clock}]]] != 1 || ![regexp {\(clk \^\)} $text]} {
            puts "FAIL clock $mode $corner: [get_full_name $pin] is clocked by [lmap {whole clock} $clocks {set clock}]"
            set failed 1
        }
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
    }
}
if {$measured < [llength $pins] || $macro_pins == 0} {
    puts "FAIL clock $mode $corner: only $measured of [llength $pins] clock pins have an arrival, $macro_pins on macros"
    exit 1
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock %s %s: insertion %.3f ns at %s, skew %.3f ns down to %s, %d pins (%d on macros), %s" \
    $mode $corner $insertion [lindex $latest 1] $skew [lindex $earliest 1] $measured $macro_pins $parasitics]
if {$insertion > $insertion_limit} {
    puts [format "FAIL clock %s %s: insertion %.3f ns over %.1f" $mode $corner $insertion $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL clock %s %s: skew %.3f ns over %.1f" $mode $corner $skew $skew_limit]
    set failed 1
}

# slew at every pin of the tree, the clock port included
set network [clock_network]
set on_tree [dict create]
foreach pin $network {
    dict set on_tree [get_full_name $pin] 1
}
foreach pin $pins {
    if {![dict exists $on_tree [get_full_name $pin]]} {
        puts "FAIL clock $mode $corner: [get_full_name $pin] is clocked through a cell that the slew survey does not follow"
        set failed 1
    }
}
set worst ""
set over 0
set measured 0
foreach pin [concat [get_ports clk] $network] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "FAIL clock $mode $corner: no slew at $name"
        set failed 1
        continue
    }
    incr measured
    if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $name]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
        if {$over <= 40} {
            puts [format "FAIL clock %s %s: slew %.3f ns at %s over %.3f" $mode $corner $slew $name $slew_limit]
        }
    }
}
if {$worst eq ""} {
    puts "FAIL clock $mode $corner: no slew measured on the clock network"
    exit 1
}
if {$slew_limit eq ""} {
    puts [format "clock %s %s: clock-path slew %.3f ns at %s, %d pins, no limit" \
        $mode $corner {*}$worst $measured]
} else {
    puts [format "clock %s %s: clock-path slew %.3f ns at %s against %.3f, %d pins, %d over" \
        $mode $corner {*}$worst $slew_limit $measured $over]
}
if {$over} {
    set failed 1
}
if {$failed} {
    exit 1
}
