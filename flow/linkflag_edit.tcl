source $::env(FLOW_DIR)/common.tcl

read_def $::env(LINKFLAG_START)/6_final.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set changed [dict create]

# edits written by flow/linkflag_eco.py
set file [open $results/eco_edits.txt]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line action first second third
    switch -- $action {
        net {
            if {[$block findNet $first] ne "NULL"} {
                error "net $first already exists"
            }
            odb::dbNet_create $block $first
            dict set changed $first 1
        }
        connect {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "no instance $first"
            }
            set iterm [$inst findITerm $second]
            set net [$block findNet $third]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "cannot connect $first/$second to $third"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set changed $third 1
        }
        default {
            error "unknown edit: $line"
        }
    }
}
if {[llength [$block getInsts]] != $cells} {
    error "the edits changed the number of cells"
}

# Every net whose pins changed is listed, with its wires as they were: flow/linkflag_wires.py takes out those that
# no longer serve.
set out [open $results/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $out $name
}
close $out
write_def $results/6_0_edited.def
puts "linkflag: [dict size $changed] nets changed"
