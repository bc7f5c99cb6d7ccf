set here [file dirname [info script]]
set out $::env(PROOF_OUT)

# one design with its gated clock as an enable and its macros cut at their pins
proc prepare {name files} {
  global here out
  yosys design -reset
  yosys read_slang --top linkflag_mask {*}$files $here/cells.sv $here/linkflag_mask.sv
  yosys hierarchy -top linkflag_mask
  yosys proc
  yosys flatten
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
  yosys rename linkflag_mask $name
  yosys opt_clean
  yosys tee -q -o $out/$name.stat.txt stat
  yosys design -stash $name
}

prepare gold $::env(PROOF_GOLD_FILES)
prepare gate $::env(PROOF_GATE_FILES)

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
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

# Signals that differ are left unpaired and the pairing proof is repeated. Only the read data port may stay
# open, for the model checker; any other port that differs fails the proof. The mask registers and the reset
# flag of the comparison are kept in both copies, so that they are never cut below.
set unpaired {status_loaded id_loaded axi_reset_seen}
set open_ports {}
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
        if {$name ne "s_axi_rdata"} {
          error "port $name differs"
        }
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
puts "pairs proved: [expr {[llength $unpaired] - 3}] signals left unpaired, ports for the model checker: [join $open_ports { }]"

# The model checker sees the unpaired logic of both copies. A flop that holds a proved pair is cut to a free
# input in every cycle, which can only add behaviour, so the model stays small and a proof of it still holds.
yosys select -set paired t:\$equiv %ci1:+\[A\] %ci1:+\[Q\] t:\$ff %i
yosys equiv_remove
yosys select -set open t:\$equiv %ci1:+\[A\] %ci1:+\[Q\] t:\$ff %i
yosys tee -q -o $out/cut.txt select -count @paired @open %d
yosys delete @paired @open %d
yosys setundef -undriven -anyseq

# the open read data bits asserted from the cycle after the first AXI reset
yosys tee -q -o $out/open.txt select -list t:\$equiv
yosys techmap -map $here/equiv_assert.v t:\$equiv
yosys tee -q -o $out/asserts.txt select -list t:\$assert
yosys select -assert-min 1 t:\$assert
yosys cd equiv
set file [open $out/asserts.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    yosys connect -port [string range $line 6 end] EN axi_reset_seen_gold
  }
}
close $file
yosys cd
yosys delete -output o:*
yosys opt_clean
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys tee -q -o $out/masked.stat.txt stat
yosys write_aiger -zinit -map $out/masked.aim $out/masked.aig
