IR drop of the third pass
=========================

Sign-off's ``power`` and ``ir`` checks of the third pass (RTL 4942da7, flow
51a24dd, swap ECO e4136b1), run by ``make signoff`` at 51436ec. The drop is
static, with VDD and VSS fed at the 90 bump points of ``signoff/bumps.toml``.
Power is taken at TT. The SRAM power is the fakeram Liberty's own plus
``macro_mw`` in the functional load, so every figure here is an estimate.

Power
-----

=====================  ==================  ==================
figure (mW)            func load           shift load
=====================  ==================  ==================
workload               ``test=workload``   ``test=shift_load``
total                  142.8               20.3
macros                 94.8                5.9
clock                  13.2                2.8
sequential             18.1                6.2
combinational          16.6                5.4
leakage                1.6                 1.7
=====================  ==================  ==================

Drop per rail
-------------

The limit is 2.4% (16.8 mV) on each rail, and the design budget for the
functional peak is 2.0%.

======  ====================================  ====================================
rail    func load                             shift load
======  ====================================  ====================================
VDD     2.03% (14.2 mV), mean 3.9 mV          0.30% (2.1 mV), mean 0.7 mV
VSS     1.62% (11.3 mV), mean 3.5 mV          0.23% (1.6 mV), mean 0.6 mV
======  ====================================  ====================================

The check's lines::

  func   drop/VDD pass 2.0324 % (at most 2.4), 14.2 mV at u_duplicate_mark.table_way[1].u_table.u_macro (303.34, 143.184)
  func   drop/VSS pass 1.6204 % (at most 2.4), 11.3 mV at clkbuf_macro_u_binner_u_bucket_stage_u_datapath_g_macro_1__u_sram_u_macro_clk (125.874, 159.84)
  shift  drop/VDD pass 0.30129 % (at most 2.4), 2.11 mV at u_duplicate_mark.table_way[1].u_table.u_macro (303.34, 143.184)
  shift  drop/VSS pass 0.23057 % (at most 2.4), 1.61 mV at output1999 (126.171, 159.3)

Worst region
------------

The 764,012 points of each ``voltage.csv`` were binned into 40 um tiles. The
VDD drop peaks in the north-east tile (x 280 to 320 um, y 120 to 160 um),
over the four table macros, 14.2 mV there against 12.6 mV in the tile west
of it. The table macros draw 4 mW each on 281 um2, and the nearest VDD bump
is at (225, 125) um, about 80 um west of the worst point. The VSS drop peaks along the north edge over the
staging macros (x 120 to 160 um), where the staging SRAMs draw 6 mW each and
the nearest VSS bumps are at (75, 125) and (175, 125) um. The shift load has its worst points in the same two tiles at a seventh
of the drop.

The functional VDD drop is 0.03 points over the 2.0% design budget and
stands in ``signoff/pending`` as ``ir_budget``. Not run: a drop with the
pads' own resistance, and a dynamic drop.
