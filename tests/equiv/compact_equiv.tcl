set here [file dirname [info script]]
set out $::env(PROOF_OUT)

# one design with its gated clock as an enable and its macros cut at their pins
proc prepare {name files} {
  global here out
  yosys design -reset
  yosys read_slang --top msel_proof {*}$files $here/cells.sv $here/msel_proof.sv
  yosys hierarchy -top msel_proof
  yosys tee -q -o $out/$name.ties.txt select -count t:sg13g2_tiehi t:sg13g2_tielo %u
  yosys proc
  yosys flatten

  # A tie cell left as a box would leave its net undriven, so every one must have been flattened from its model.
  yosys select -assert-none t:sg13g2_tie*
  yosys chformal -remove
  yosys memory_collect
  yosys memory_map
  yosys opt_clean

  yosys dffunmap
  yosys select -set flops t:\$dff t:\$adff %u t:\$aldff %u
  yosys select -set gated @flops %ci1:+\[CLK\] t:* %d w:clk %d
  yosys select -assert-count 1 @gated
  yosys select -assert-count 1 @gated %ci1 t:* %i a:src=*cells.sv* %i
  yosys select -assert-none @gated %co1 t:* %i @flops %d
  yosys select -assert-none @gated %co1 t:* %i r:CLK_POLARITY=0 %i
  yosys tee -q -o $out/$name.gated.txt select -count @gated %co1 t:* %i
  yosys techmap -map $here/gated_flops.v @gated %co1 t:* %i
  yosys dffunmap
  yosys async2sync
  yosys formalff -clk2ff

  yosys expose -evert t:RM_IHPSG13_*
  yosys select -assert-none t:RM_IHPSG13_*
  yosys rename msel_proof $name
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

yosys tee -q -o $out/ports.txt select -list gold/x:*
set ports {}
set file [open $out/ports.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lappend ports [string range $line 5 end]
  }
}
close $file

# Internal signals that differ are left unpaired and the proof is repeated without them. Every pairing left must
# be proved, and a port is never left out.
set unpaired {}
for {set pass 1} {$pass <= 10} {incr pass} {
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
  set file [open $out/equiv_status.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold } $line -> name] && [lsearch -exact $found $name] < 0} {
      lappend found $name
    }
  }
  close $file
  puts "pass $pass: [llength $found] signals unproven: [join [lrange $found 0 9] { }]"
  if {[llength $found] == 0} {
    break
  }
  foreach name $found {
    if {[lsearch -exact $ports $name] >= 0} {
      error "port $name differs"
    }
    lappend unpaired $name
  }
}
yosys equiv_status -assert
puts "pairs proved: [llength $unpaired] signals left unpaired"
