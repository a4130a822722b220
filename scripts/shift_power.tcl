# Shift peak power per scan flop, from a small sample of chain, logic and clock leaves

set out $::env(IR_OUT)
file mkdir $out
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$lib
}

# Sample netlist
# Every flop drives its chain successor and 2.5 logic cells (35,000 cells
# over 14,000 flops), and a BUFx4 leaf driver serves 16 flops.
set flops 64
set leaf 16
set lines [list "module sample (input clock, input scan_in, input scan_enable);"]
for {set i 0} {$i < $flops} {incr i} {
  lappend lines "  wire q$i, a$i, b$i, d$i;"
}
for {set i 0} {$i < $flops / $leaf} {incr i} {
  lappend lines "  wire clock$i;" "  BUFx4_ASAP7_75t_R clock_buffer$i (.A(clock), .Y(clock$i));"
}
for {set i 0} {$i < $flops} {incr i} {
  set next [expr {($i + 1) % $flops}]
  set previous [expr {$i == 0 ? "scan_in" : "q[expr {$i - 1}]"}]
  lappend lines "  SDFHx1_ASAP7_75t_R flop$i (.CLK(clock[expr {$i / $leaf}]), .D(d$i), .SE(scan_enable), .SI($previous), .QN(q$i));"
  lappend lines "  INVx1_ASAP7_75t_R inverter$i (.A(q$i), .Y(a$i));"
  lappend lines "  NAND2xp5_ASAP7_75t_R nand$i (.A(a$i), .B(q$next), .Y(b$i));"
  if {$i % 2 == 0} {
    lappend lines "  XOR2xp5_ASAP7_75t_R xor$i (.A(b$i), .B(b$next), .Y(d$i));"
  } else {
    lappend lines "  assign d$i = b$i;"
  }
}
lappend lines "endmodule"
set netlist [open $out/shift_sample.v w]
puts $netlist [join $lines \n]
close $netlist

read_verilog $out/shift_sample.v
link_design sample

# Shift activity
# A group shifts once every four test_clk cycles, so each flop is clocked at
# 100 MHz. Random data makes every chain flop toggle on half its edges.
create_clock -name test_clk -period 10000 [get_ports clock]
set_case_analysis 1 [get_ports scan_enable]
set_power_activity -input_ports [get_ports scan_in] -activity 0.5 -duty 0.5
set_power_activity -pins [get_pins flop*/QN] -activity 0.5 -duty 0.5

# Wire load, about 1 fF a signal net and 1 fF a flop on the clock leaves
foreach net [get_nets -hierarchical {q* a* b* d*}] {
  set_load 1.0 $net
}
foreach net [get_nets clock?] {
  set_load [expr {1.0 * $leaf}] $net
}

report_power > $out/shift_sample_power.txt
set total [lindex [regexp -inline -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [exec cat $out/shift_sample_power.txt]] 1]
puts [exec cat $out/shift_sample_power.txt]
puts [format "SHIFT %.3f uW per flop, %.2f mW for 14,000 flops" [expr {1e6 * $total / $flops}] \
  [expr {1e3 * $total / $flops * 14000}]]
