Runs
====

Timing is at the SS corner with 5% derate and 25 ps uncertainty, from
placement with ideal clocks and no timing repair. Overflow and DRC counts
come with routing, which no run has reached yet. Area is the standard cells
and macros of the level, partitions counted as macros at the top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``first-synthesis``
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,430 / 34,500
     - First synthesis and TERMS
   * - ``part-place-1``
     - ``ivf_part``
     - detailed placement
     - +138
     - 0
     - -8.9
     - 
     - 
     - 5,687
     - Partition placement
   * - ``top-place-1``
     - ``ivf_engine``
     - detailed placement
     - -219
     - -45.4
     - 
     - 
     - 
     - 
     - Top placement
   * - ``part-place-2``
     - ``ivf_part``
     - detailed placement, chains stitched
     - +30.8
     - 0
     - -14.3
     - 
     - 
     - 5,688
     - Partition placement
   * - ``top-place-2``
     - ``ivf_engine``
     - detailed placement, chains stitched
     - -203
     - -52.7
     - 
     - 
     - 
     - 58,825
     - Top placement
   * - ``top-place-3``
     - ``ivf_engine``
     - detailed placement, chains stitched
     - -130
     - -18.0
     - 
     - 
     - 
     - 58,723
     - Top placement
   * - ``top-place-4``
     - ``ivf_engine``
     - detailed placement, chains stitched
     - -89.6
     - -36.4
     - 
     - 
     - 
     - 58,754
     - Top placement
