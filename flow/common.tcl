set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
source $::env(LAYOUT_PROCS)

# libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

# object queries in the constraints fail instead of warning, so that a constraint that matches nothing stops the flow
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args} {
                return $found
            }
            foreach pattern [lindex $args end] {
                if {![llength [::strict_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# a port or endpoint that check_setup lists passes only where a max delay bound still times it (the resets)
proc check_constraints {} {
    with_output_to_variable text {check_setup -verbose}
    set bad {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning} $line]} {
            set kind [expr {[regexp {unconstrained endpoint} $line] ? "to" : [regexp {missing set_input_delay} $line] ? "from" : ""}]
            if {$kind eq ""} {
                lappend bad $line
            }
            continue
        }
        set name [string trim $line]
        if {$kind ne "" && $name ne ""} {
            set object [expr {$kind eq "to" ? [get_pins $name] : [get_ports $name]}]
            with_output_to_variable report {report_checks -$kind $object -format end}
            if {![regexp -nocase {slack} $report]} {
                lappend bad "untimed: $name"
            }
        } elseif {$name ne ""} {
            lappend bad $line
        }
    }
    if {[llength $bad]} {
        error "constraints are incomplete:\n[join $bad \n]"
    }
}

# every supply pin of every instance on a net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected: [lrange $open 0 9]"
    }
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

# A whole global route, which stops the stage unless its congestion table is there and shows no overflow. The
# router itself goes on past edges that are full by its adjusted count while tracks are left.
proc global_route_clean {report} {
    file delete -force $report
    with_output_to_variable text {global_route -congestion_report_file $report -verbose}
    puts $text
    set total ""
    foreach line [split $text "\n"] {
        regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total
    }
    if {$total eq ""} {
        error "the global route printed no congestion table"
    }
    if {$total != 0} {
        error "the global route overflows by $total tracks: $report"
    }
    puts "route: global route without overflow"
}

# Clock pins that hold repair guards with extra uncertainty: every macro clock pin, and the clock pin of each scan
# flop that an input port reaches through buffers, inverters and delay cells (not the clock, resets, scan enable
# or test mode).
proc guarded_clock_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk rst_n s_axi_aresetn scan_en test_mode}} {
            continue
        }
        set level [list [$bterm getNet]]
        while {[llength $level]} {
            set next {}
            foreach net $level {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {[string match sg13g2_sdf* $master]} {
                        lappend pins "[$inst getName]/CLK"
                    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set level $next
        }
    }
    return $pins
}
