# Functional peak: binning and sorting at once, pass-through toggling half its bits,
# over the window in which both run
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# SRAM estimates at full rate, in mW per instance. signoff adds them to what
# the fakeram Liberty gives each macro for the same activity.
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeregfile_128x64 = 4.0
