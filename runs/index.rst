Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
specification's uncertainty, in the func mode unless noted, and rests on the
fakeram views for every path that touches an SRAM, so those figures are
estimates. A dash means the stage was not reached.

==============================  ==========  ==========  ============  =========  ========  =====  ================  ===========================
run                             stage       WNS (ps)    TNS (ps)      hold (ps)  overflow  DRC    area (um2, cells) record
==============================  ==========  ==========  ============  =========  ========  =====  ================  ===========================
first synthesis, K = 8          synthesis   --          --            --         --        --     13,900            `first_synthesis.rst`_
synthesis, K = 4                synthesis   --          --            --         --        --     11,300            `first_synthesis.rst`_
early IR, first grid            floorplan   --          --            --         --        --     --                `early_ir.rst`_
placement, K = 4                placement   -26.6       -134.1        +10.8      --        --     12,663            `placement.rst`_
==============================  ==========  ==========  ============  =========  ========  =====  ================  ===========================

.. _first_synthesis.rst: first_synthesis.rst
.. _early_ir.rst: early_ir.rst
.. _placement.rst: placement.rst
