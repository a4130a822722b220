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

The lower row explains only part of it. The technology LEF marks M2 to M7
``RIGHTWAYONGRIDONLY``, so a wire in its preferred direction must be centred
on a track, and a macro pin 6 nm off the grid therefore has no planar access
either: pin access found ``#macroValidPlanarAp = 0`` and
``#macroValidViaAp = 2950`` on the old placement. Only a V4 via up to M5 was
left. At sort buffers 0 and 2 and the staging macros an M5 track runs just
outside the pin, so the via sits on it. At sort buffers 1 and 3 and the table
macros the only legal via lies half a pitch between two M5 tracks (for sort
buffer 1 at x = 193.860 um, between 193.836 and 193.884), and the maze router
cannot leave it::

  Failed to find a path between pin  and source aps:
  ( 488 500 3 ) (Idx) / ( 193860 145074 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net net11280 in worker of routeBox ( 191520 143640 ) ( 195510 147630 ).

Nothing else lies at the pin edge: the nearest supply straps and via stacks
are 2.0 um away, and the failure repeats on a copy with only the 3,757 macro
nets kept, so it is not congestion.

The floorplan now snaps each macro's origin down onto the grid (commit
b9a3b40) and stops if any macro signal pin centre is off an M4 track. On a
copy with the origins moved onto the grid, a detailed route of the macro
nets alone found every access point planar and ran without DRT-0255:

==========================  ==========================  ==========  ==============================
macro origins               planar / via access points  DRT-0255    violations, iteration 0 / 1
==========================  ==========================  ==========  ==============================
as placed (6 or 32 nm off)  0 / 2,950                   39          --
on the M4 grid              3,572 / 0                   0           375 / 99
==========================  ==========================  ==========  ==============================

The whole design has not yet been detail-routed with the snap. The full
rerun from synthesis started in the same session did not reach detailed
routing before the session ended.
