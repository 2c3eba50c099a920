Top: first synthesis
====================

The first full-size synthesis of ``bursa_map`` (PATHS = 8, the RTL's
default), with the four partitions as black boxes, mapped at SS with the
three Vt flavours and clock gates inferred on ICGx1:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
     - SLVT
     - Macros
   * - bursa_lane (each)
     - 15,727
     - 2,821
     - 6,370
     - 20
     - 16.5%
     - 
   * - bursa_map
     - 202,181
     - 28,067
     - 38,303
     - 518
     - 10.8%
     - 8 + 8 + 36, 4 partitions
   * - Whole design
     - 265,089
     - 39,351
     - 63,783
     - 598
     - 
     - 

The requirements plan 124,000 cells, 26,000 a partition and 20,000 at the
top, and the limits hold the top to 40,000. The partitions come in at 60% of
the plan, the top at ten times. 38,299 of the top's flops and most of its
20,621 AND2 and 10,054 AO22 cells are the corner-turn buffers and the wide
word registers. ABC took 12 of the 15 minutes.

The floorplan is sized for these counts: the top's cells, with their scan
twins, fill about 40% of the free area of the 708 x 177 um die. The planned
sizes, and PATHS, are the RTL's and the plan's to correct.
