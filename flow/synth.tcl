# Synthesis of shofar_smd at the SS corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)

# Kit cells and macros as black boxes
foreach lib $::env(BLACKBOX_LIBS) {
  read_liberty -lib $lib
}
design -save blackboxes

# One-bit memories
# Read without memory inference, an unpacked array becomes one vector with
# element 0 in its top bits, so the flop later named fifo_has_index[0] holds
# element 7. The sign-off's rtl check reads such an array as a memory, whose
# words memory_map names by address, and matched those flops to the wrong
# words. The one-bit memories are found here, and their flops are renamed
# by address at the end. Synthesis itself keeps the plain reading, since
# synthesising the memories instead gave the staging output path three more
# logic levels (-62 ps at global route).
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -top $top
yosys proc -norom
flatten
memory_collect
tee -q -o $out/reports/1_synth_memories.il dump {t:$mem_v2}
set stream [open $out/reports/1_synth_memories.il]
set dump [read $stream]
close $stream
set bit_memories {}
foreach cell [lrange [regexp -all -inline -indices {cell \$mem_v2 } $dump] 0 end] {
  set text [string range $dump [lindex $cell 0] end]
  set text [string range $text 0 [string first "\n  end" $text]]
  if {![regexp {parameter \\MEMID "\\\\([^"]+)"} $text -> name]
      || ![regexp {parameter \\WIDTH (\d+)} $text -> width]
      || ![regexp {parameter \\SIZE (\d+)} $text -> size]} {
    error "memory parameters not read from: $text"
  }
  if {$width == 1} {
    lappend bit_memories $name $size
  }
}
design -load blackboxes

# Arrays in the RTL are registers, since every memory is a macro.
read_slang --top $top --no-implicit-memories {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flattened
synth -top $top -flatten -noabc
opt_clean -purge

# Keep register names on the flops
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops from the first Vt, without DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt

# Logic mapped for the core clock period
set libs {}
foreach lib $::env(SYNTH_MAPPING_LIBS) {
  lappend libs -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $::env(ABC_CONSTRAINTS) {*}$libs {*}$dont_use
opt_clean -purge

# Clean-up for the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# One-bit memory flops by address
yosys cd $top
foreach {name size} $bit_memories {
  for {set bit 0} {$bit < $size} {incr bit} {
    yosys rename "\\$name\[$bit\]_reg" "\\$name\[$bit\]_reg_packed"
  }
  for {set bit 0} {$bit < $size} {incr bit} {
    yosys rename "\\$name\[$bit\]_reg_packed" "\\$name\[[expr {$size - 1 - $bit}]\]_reg"
  }
}
yosys cd ..
puts "[expr {[llength $bit_memories] / 2}] one-bit memories renamed by address: $bit_memories"

tee -o $out/reports/1_synth_check.txt check -assert -mapped
tee -o $out/reports/1_synth_stat.txt stat {*}$libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
