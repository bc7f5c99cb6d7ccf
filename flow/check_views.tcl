# Port timing of the routed netlist for flow/check_views.py, counted as the layout tool's timing model counts it:
# no port delay, external load or uncertainty. Input margins keep the derates of the constraints, clock-to-output
# delays are taken without them, since the top derates the model's arcs itself.
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)

# The port budgets go, and so do the reset pins' max delay bounds, because the model leaves path delay
# exceptions out and times those pins against the clock that captures them.
set text [read [open $::env(CHECK_SDC)]]
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(source\s|set_input_delay|set_output_delay|set_load|set_driving_cell|set_max_delay|set \S+ \[at_mean_arrival)} $line]} {
        continue
    }
    lappend kept $line
}
set sdc [file join $::env(CHECK_DIR) clocks_$::env(CHECK_MODE)_$corner.sdc]
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock clk $inputs

# The path's own arrival leaves out the edge offset that the timer adds between clk and axi_clk.
set out [open $::env(CHECK_OUT) w]
foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            set worst ""
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                if {![$end is_check]} {
                    continue
                }
                set data [[$end path] arrival]
                set clock [$end target_clk_delay]
                set check [$end margin]
                set value [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                set label [expr {$side eq "max" ? "setup" : "hold"}]
                puts $out [format "%s\t%s %s\t%.5f" $name $label $edge [sta::time_sta_ui $worst]]
            }
        }
    }
}

# outputs: arrival after the launching clock's edge, latest and earliest
unset_timing_derate
# the path iterator reads arrivals as they stand, so time the design again first
sta::worst_slack_cmd max
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
        foreach edge {rise fall} {
            set worst ""
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^]m(?:ax|in) (\S+) ([v^]) clk_src} [$path tag] -> clock mark]} {
                    continue
                }
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
                if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
                    set worst $time
                }
            }
            $paths finish
            if {$worst ne ""} {
                set label [expr {$side eq "max" ? "late" : "early"}]
                puts $out [format "%s\t%s %s\t%.5f" $name $label $edge [sta::time_sta_ui $worst]]
            }
        }
    }
}
close $out
puts "check_views: port timing of $corner written"

# the delivered constraints must stand alone and read without a warning
foreach file $::env(CHECK_SDC_VIEWS) {
    set text [read [open $file]]
    if {[regexp -line {^\s*source\s.*|.*at_mean_arrival.*|.*-reference_pin.*} $text found]} {
        puts "check_views: sdc $file faulty: '$found'"
        continue
    }
    if {[catch {with_output_to_variable report {read_sdc $file}} error]} {
        puts "check_views: sdc $file faulty: $error"
    } elseif {[regexp -nocase -line {^.*(warning|error).*$} $report found]} {
        puts "check_views: sdc $file faulty: $found"
    } else {
        puts "check_views: sdc $file clean"
    }
}
