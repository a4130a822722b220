Detailed route stopped at four SRAM pin edges
=============================================

The global-routed block of the previous record went into detailed routing
(``make route``, eight threads, commit 84188a3's flow on the database built
from 345fb6c). The router stopped in its first iteration after about 25
minutes::

  [WARNING DRT-0418] Term u_duplicate_mark.table_way\[2\].u_table.u_macro/rdata_out[0] has no pins on routing grid
  [ERROR DRT-0255] Maze Route cannot find path of net net12136 in worker of routeBox ( 295260 143640 ) ( 299250 147630 ).
  Error: route.tcl, 92 DRT-0255

The 38 DRT-0255 errors fall on four pin edges: sort buffer macros 1 and 3
(R0, pins on their west edges at x = 193.9 and 240.6 um) and both table
columns (x = 273.3 and 297.5 um). Sort macros 0 and 2 and the four staging
macros passed the first iteration.

The 420 DRT-0418 warnings named only the pins of table ways 2 and 3, the
lower row. The register file's signal pins are 24 nm M4 rectangles whose
centres lie 60 nm above a multiple of the 48 nm M4 pitch from the macro's
origin, and the M4 tracks start at 12 nm. The other ten macros sat 6 nm off
the grid, so a track still crossed each pin. The lower table row, placed at
the top of the south band rather than against the north edge, sat 32 nm off,
and no track crossed its pins.

=======================  ==============  ===========================
macro origin (nm)        y mod 48 + 48   track through every pin
=======================  ==============  ===========================
north-edge macros        6               yes, 6 nm from the centre
lower table row          32              no
after the snap           0               yes, at the centre
=======================  ==============  ===========================

The floorplan now snaps each macro's origin down onto the grid
(commit b9a3b40), and a floorplan run on the current RTL placed all twelve
at offset 0 with every supply shape connected. That explains the lower
table row only. Sort macros 1 and 3 were on the grid and failed as well, so
a second cause at those pin edges is still open. The whole flow is being
rerun from synthesis with the snap and with the RTL timing fixes of the same
session; detailed routing, finishing and the full sign-off have not been
judged yet.
