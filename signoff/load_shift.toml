# Shift peak: random data through every chain at test_clk, SRAMs disabled
[power]
mode = "shift"
workload = "test=shift_load"

# No macro_mw here. In test modes the wrappers hold every SRAM enable low, so
# the access estimates don't apply. The macros still see their clock, and
# Liberty counts that and their leakage.
