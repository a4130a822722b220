# Memory BIST mode
# BIST runs on the functional clocks with test logic off. No case is set on the
# BIST select: func already times both inputs of every SRAM wrapper mux and the
# select path itself, and a case of 1 would only remove paths from that set.
# The mode therefore reads the functional constraints unchanged.

source flow/constraints/func.sdc
