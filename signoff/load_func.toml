# Functional peak: binning and sorting at once, pass-through toggling half its bits,
# over the window in which both run
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
