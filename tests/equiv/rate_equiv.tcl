set here [file dirname [info script]]
set out $::env(PROOF_OUT)
set enable $::env(PROOF_ENABLE)

# one design with its gated clock as an enable and its macros cut at their pins
proc prepare {name guard files} {
  global here out
  yosys design -reset
  yosys read_slang --top msel_proof -G GUARD=$guard {*}$files $here/cells.sv $here/msel_proof.sv
  yosys hierarchy -top msel_proof
  yosys proc
  yosys flatten
  yosys chformal -assert -cover -remove t:* a:src=*msel_proof.sv* %d
  yosys chformal -lower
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

prepare base 0 $::env(PROOF_BASE_FILES)
prepare rate 1 $::env(PROOF_RATE_FILES)

# lemma that the enable register stays 0 under the assumption once the AXI reset has been given
yosys design -reset
yosys design -copy-from rate -as lemma rate
yosys hierarchy -top lemma
yosys select -assert-count 1 t:\$assert
yosys select -assert-count 1 t:\$assume
yosys delete -output o:*
yosys opt_clean
yosys techmap
yosys opt -fast
yosys setundef -undriven -zero
yosys aigmap
yosys opt_clean
yosys tee -q -o $out/lemma.stat.txt stat
yosys write_aiger -zinit -map $out/lemma.aim $out/lemma.aig

# equivalence with the enable register held at 0 and no assumption left
yosys design -reset
yosys design -copy-from base -as base base
yosys design -copy-from rate -as rate rate
yosys cd rate
yosys chformal -remove
yosys select -assert-count 1 w:$enable %ci1 t:\$ff %i
yosys delete w:$enable %ci1 t:\$ff %i
yosys connect -set $enable 1'b0
yosys cd
yosys opt_clean
yosys setundef -undriven -zero
yosys design -save ready

yosys tee -q -o $out/ports.txt select -list base/x:*
set ports {}
set file [open $out/ports.txt]
foreach line [split [read $file] "\n"] {
  lappend ports [string range $line 5 end]
}
close $file

# Signals that differ inside the rate design (the write merge of the new registers) are left unpaired and the
# proof is repeated without them. Every pairing left must be proved, and a port is never left out.
set unpaired {}
for {set pass 1} {$pass <= 10} {incr pass} {
  yosys design -load ready
  set file [open $out/unpaired.txt w]
  puts $file [join $unpaired "\n"]
  close $file
  yosys equiv_make -blacklist $out/unpaired.txt base rate equiv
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
