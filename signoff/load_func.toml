# Functional peak: binning and sorting at once, pass-through toggling half its bits
[power]
mode = "func"
workload = "test=workload"
