set here [file dirname [info script]]
set out $::env(PROOF_OUT)

# one lane with its data pins compared as PROOF_STRICT says
proc prepare {name files} {
  global here out
  yosys design -reset
  yosys read_slang --top lane_proof -G STRICT=$::env(PROOF_STRICT) {*}$files $here/lane_proof.sv
  yosys hierarchy -top lane_proof
  yosys proc
  yosys flatten
  yosys chformal -remove
  yosys memory_collect
  yosys memory_map
  yosys opt_clean
  yosys async2sync
  yosys formalff -clk2ff
  yosys rename lane_proof $name
  yosys opt_clean
  yosys tee -q -o $out/$name.stat.txt stat
  yosys design -stash $name
}

prepare gold $::env(PROOF_GOLD_FILES)
prepare gate $::env(PROOF_GATE_FILES)

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys setundef -undriven -zero
yosys design -save ready

yosys tee -q -o $out/ports.txt select -list gold/o:*
set ports {}
set file [open $out/ports.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend ports [string range $line 5 end]
  }
}
close $file

# Signals that differ inside the lane are left unpaired and the pairing proof is repeated. The ports that
# remain unproven go to the model checker with the lane reduced to one copy of every paired signal.
set unpaired {}
for {set pass 1} {$pass <= 20} {incr pass} {
  yosys design -load ready
  set file [open $out/unpaired.txt w]
  puts $file [join $unpaired "\n"]
  close $file
  yosys equiv_make -blacklist $out/unpaired.txt gold gate equiv
  yosys hierarchy -top equiv
  yosys select -assert-none o:* o:* %ci1 t:\$equiv %i %co1 %d
  yosys equiv_simple
  yosys tee -q -o $out/equiv_status.txt equiv_status
  set found {}
  set open_ports {}
  set file [open $out/equiv_status.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold } $line -> name]} {
      if {[lsearch -exact $ports $name] >= 0} {
        if {[lsearch -exact $open_ports $name] < 0} {
          lappend open_ports $name
        }
      } elseif {[lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
  }
  close $file
  puts "pass $pass: [llength $found] signals unproven: [join [lrange $found 0 11] { }]"
  if {[llength $found] == 0} {
    break
  }
  lappend unpaired {*}$found
}
if {[llength $found] != 0} {
  error "pairing did not settle"
}
puts "pairs proved: [llength $unpaired] signals left unpaired, ports for the model checker: [join $open_ports { }]"

# model: proved pairs merged, the ports that remain asserted from the cycle after the first reset
yosys equiv_remove
yosys tee -q -o $out/open.txt select -list t:\$equiv
yosys techmap -map $here/equiv_assert.v t:\$equiv
yosys tee -q -o $out/asserts.txt select -list t:\$assert
yosys cd equiv
set file [open $out/asserts.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    yosys connect -port [string range $line 6 end] EN reset_seen
  }
}
close $file
yosys cd
yosys delete -output o:*
yosys opt_clean
yosys techmap
yosys opt -fast
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys tee -q -o $out/lane.stat.txt stat
yosys write_aiger -zinit -map $out/lane.aim $out/lane.aig
