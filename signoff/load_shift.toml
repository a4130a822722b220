# Shift peak: random data through every chain at test_clk, SRAMs disabled
[power]
mode = "shift"
workload = "test=shift_load"
