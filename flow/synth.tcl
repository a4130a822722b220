# Synthesis of shofar_smd at the SS corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)

# Kit cells and macros as black boxes
foreach lib $::env(BLACKBOX_LIBS) {
  read_liberty -lib $lib
}

# Arrays in the RTL are read as memories and mapped to flops by synth's
# memory_map, which names each word after its index. Read as plain registers
# (--no-implicit-memories), an unpacked array is packed with its element 0 in
# the top bits, so that the flop named fifo_has_index[0] held element 7; the
# sign-off's rtl check, which reads the RTL with memories, then matched each
# such flop to the wrong word and found 50 registers differing.
read_slang --top $top {*}$::env(RTL_FILES)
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

tee -o $out/reports/1_synth_check.txt check -assert -mapped
tee -o $out/reports/1_synth_stat.txt stat {*}$libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
