.. ===========================================================================
.. list_size.rst : trial synthesis and the choice of LIST_SIZE
.. ===========================================================================

============================================
Run list_size: trial synthesis of L = 2 to 4
============================================

The full RTL at commit 362ec26 was synthesized at the slow corner with the
flow's synthesis script (scan-ready flip-flops, clock gating, registers
kept by name), once for each list size that the architecture allows. Only
the parameter ``LIST_SIZE`` differed between the runs. Cell counts include
the SRAM macros.

.. table:: Cells by unit and list size

   ===================  ========  ========  ========
   Unit                 L = 2     L = 3     L = 4
   ===================  ========  ========  ========
   cot_polar_decoder    18,749    26,317    35,674
   cot_config           6,310     6,313     6,314
   cot_dmrs_search      5,062     5,109     5,081
   cot_map_engine       2,843     2,864     2,846
   cot_egress           1,812     1,789     1,787
   cot_rate_recovery    1,411     1,428     1,422
   cot_ingress          1,043     1,038     1,034
   cot_timebase         125       128       128
   cot_softbit_store    91        91        92
   top level            23        24        23
   Total                37,469    45,101    54,401
   Area (um2)           8,381     9,724     11,232
   ===================  ========  ========  ========

The decoder grows by about 8,500 cells a path, most of it the 512-bit
partial-sum array and the payload register of each path with their copy
multiplexers. L = 4 comes nearest to the planned 50,000 cells (4,401 above,
against 4,899 below for L = 3), keeps the planned nine SRAMs and the best
error rate, so ``LIST_SIZE`` stays 4. The decoder is 66% of the cells
against the planned half, because partial sums and payload bits are held
in flip-flops for every path.
