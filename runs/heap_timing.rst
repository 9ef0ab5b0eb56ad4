Heap timing after the freeze
============================

``top-place-7``, the placement of ``eaea126`` in the current flow, with no clock gates at the
top, read -160.8 ps with 1,818 failing endpoints, 1,655 of them in
the two heaps. Two families failed there. The compare of the candidate with
the root ran on into the drop, append and insert decision and from there
into the row writes and the candidate loads::

    u_heap_b/x_data[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  776.25  929.37 -153.11 (VIOLATED)

and the SRAM read ran through the row select and the 55-bit compares into
the compare bits (-51 ps at ``u_heap_b/over_q[2]``, with 240 ps of derated
clock-to-output before the first gate).

We changed the heap in three steps, each run through the bench with the same
cycle counts in every run:

* A candidate now waits one cycle at a new head register, where it is
  compared with the root, and is decided from the registered result, which
  is worked out again in every cycle that it waits. Once the heap is full
  the root only falls, so a drop decided on a result one cycle old is still
  right. An insert waits one cycle after each root write. Appends write the
  candidate to its own node, the largest distance is kept in a register of
  its own for the broadcast at k, and the build sifts node 0 as well. The
  compare bits are loaded in every cycle, which took their enable off the
  end of the SRAM path.
* The SRAM address and write enable follow the write alone, so that the
  row hit reaches only ``ram_ce``.
* The pop is chosen by the registered select, and whether each child has
  children and whether its row is held are set a cycle ahead.

``heap-place-1`` (the first two steps) reached -202.3 ps, now led by the
rankers' candidate load (outside the heaps), and 561 failing endpoints, 384
in the heaps. The heaps' worst was the pop into ``head_data`` (-177.9 ps).
``heap-place-2`` (all three) gave::

    worst slack max -143.21
    tns max -11228.26
    u_heap_b/over_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  784.70  842.61  -57.91 (VIOLATED)
    u_heap_b/top_row[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  774.52  827.05  -52.53 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-place-7``
     - ``heap-place-1``
     - ``heap-place-2``
   * - WNS (ps)
     - -160.8
     - -202.3
     - -143.2
   * - TNS (ns)
     - -123.1
     - -22.9
     - -11.2
   * - failing endpoints
     - 1,818
     - 561
     - 330
   * - in ``u_heap_a``, ``u_heap_b``
     - 767, 888
     - 95, 289
     - 10, 196
   * - heaps' worst slack (ps)
     - -153.1
     - -177.9
     - -57.9
   * - core cells placed
     - 66,129
     - 67,601
     - 66,645
   * - ``merge_heap`` cells synthesized
     - 12,485
     - 13,199
     - 13,276

The remaining heap misses are the SRAM-to-compare path (-58 ps) and the
walk steps' node writes, which select the walked node's value from the
one-hot step decode and write it to a row in the same cycle (-53 ps at
``top_row``). The rankers' candidate decision has the structure that the
heap had and now sets the worst slack (-143 ps at ``u_rank_a/x_data``).

We also tried comparing only from the row registers, with a capture cycle
after every SRAM read. It met the SRAM path by a wide margin but added a
cycle to every level that reads the SRAM. The workload still gave 2250.0
with no stall, but its list phase ended 1.4 us later, and ``allpass`` fell
to 2297.0 scan cycles per 1000 entries with 87 stall cycles, so it was not
kept.

The wait after each root write in the first step cost every insert that ends
at the root a cycle, so with k of 5 or less the heap took one candidate in
three cycles against four in nine offered. In a unit bench of the heap (every
entry passing, distances falling, one entry per partition every 9 cycles,
8,000 entries) it took 23,970 cycles at k = 4 against 17,992 before the first
step, with 499 queued at the peak, and 27,164 at k = 6 against 22,373. The
waiting candidate is now also compared with the value moving down and each
present top child in the cycle that writes the root, which gives 17,992 cycles
again at k = 1, 2, 4 and 5, 22,375 at k = 6 and an unchanged 53,251 at
k = 256, and in the bench the workload's list phase ends 3.4 ns sooner while
``allpass`` takes 4 more cycles, from one more insert after a changed
candidate order.

Placement has ideal clocks and no timing repair, and the SRAM paths rest on
its typical-only view and are estimates. The root compare change has not
been synthesized or placed. Not run on this RTL: the clock tree, routing and
the gate-level benches.
