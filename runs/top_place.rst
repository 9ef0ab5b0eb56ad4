Top placement
=============

``make top-place`` at eight threads. The die is 524.9 x 262.4 um (2:1),
sized from the partition's abstract. The four partitions stand along the
north edge with 10 um channels, the directory on the south edge east of
centre facing west, the heaps and rankers at the centre. ``check_floorplan``
passes on both runs.

``top-place-1`` missed by 219 ps, with 1,627 failing endpoints (u_heap_b
1,013, u_heap_a 443, u_expand 82, u_csr 72, u_qry 17). The worst path ran
from a heap's input buffer count through the heap's combinational idle into
expand_ctrl and a 33-fanout enable::

    Startpoint: u_heap_b/buf_count[7]$_SDFF_PN0_
    Endpoint: u_expand/res_tag[10]$_SDFFE_PN0P_
        33   23.0  116.6  900.8 ^ u_expand/place15426/Y (BUFx3_ASAP7_75t_L)
                     -219.4   slack (VIOLATED)

The next ran from res_egress's ready into the heap's drain walk (-188 ps).
We registered the heap's idle in expand_ctrl (the end of the list phase must
hold for two cycles, so it is seen one cycle later), put a one-entry skid at
the heap's output so that the ready stops at its output registers, gave the
heap's input buffers fixed entries with write and read pointers, and
precomputed ``qry_tready``.

``top-place-2`` stitched 32 chains of 723 or 724 registers through both
levels with 82 lockup latches (spread 0.14%, ``flow/check_chains.py``). It
still misses by 203 ps. The failing endpoints are now almost all in the
heaps (u_heap_b 750, u_heap_a 717), at ``x_data``: the round-robin grant over
the four input buffers drives a 58-fanout select into the 55-bit multiplexer
in the same cycle::

    Startpoint: u_heap_b/buf_count[5]$_SDFF_PN0_
    Endpoint: u_heap_b/x_data[6]$_DFFE_PP_
        58   43.2  573.6 v u_heap_b/place16227/Y (BUFx5_ASAP7_75t_L)
                     -203.2   slack (VIOLATED)

We registered the grant a cycle ahead, from the buffers' next-state
occupancy, so that a pop sees only a registered one-hot select.

``top-place-3`` improved to -130 ps with 982 failing endpoints, all in the
heaps. The worst path now runs from the heap's state register through the
decode of the compare operands' sources, a buffer tree of 20, 16 and 12
loads, the operand multiplexer and the 55-bit comparisons::

    Startpoint: u_heap_b/op[1]$_SDFF_PP0_
    Endpoint: u_heap_b/less_q[0]$_SDFFE_PP0P_
        20   33.3   39.1  219.7 v u_heap_b/place17430/Y (BUFx10_ASAP7_75t_L)
                     -130.0   slack (VIOLATED)

We made the operand selects registers, loaded a cycle ahead from the next
state.

``top-place-4`` reached -89.6 ps. The worst endpoints are now the scan
outputs of the chains that end far from the west edge, which carry 40% of
the core period in the functional constraints, and the heap's held rows
from the SRAM read::

    scan_out[30] (output)                 475.30  564.93  -89.63 (VIOLATED)
    u_heap_b/even_row[120]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  784.53  872.36  -87.83 (VIOLATED)

TNS grew from -18.0 to -36.4 ns over nearly the same number of endpoints
(981), so the average miss doubled. Unplaced, the SRAM-to-comparison cone
of the heap lost 59 ps when the decode path left it, which suggests ABC now
maps that cone for area. Failing endpoints moved between the two heaps from
run to run (u_heap_b 541 and u_heap_a 332 in ``top-place-3``, 790 and 168
here), so part of the difference is placement noise. We kept the change for
its WNS. On ``top-place-4`` the 32 chains hold 723 or 724 registers with 79
lockup latches, and every chain shifts in the simulation of the placed
netlists (``make scan-shift``). Neither run meets the 5% target. The next steps are a stitch order
that ends every top segment near the west edge, and the heap's SRAM read
paths, which rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-place-1``
     - ``top-place-2``
     - ``top-place-3``
     - ``top-place-4``
   * - WNS (ps)
     - -219
     - -203
     - -130
     - -89.6
   * - TNS (ns)
     - -45.4
     - -52.7
     - -18.0
     - -36.4
   * - failing endpoints
     - 1,627
     - 1,489
     - 982
     - 981
   * - cells
     - 56,402
     - 57,116
     - 55,837
     - 55,737
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%

``signoff run signoff/ivf_engine.toml --early`` on ``top-place-2``,
``top-place-3`` and ``top-place-4`` passes
lock, placement, constrained, exceptions and sdc in every mode. The stage
gate (``flow/check_stage.tcl``) passes. It was seen to fail on a copy with
overlapping macros, on constraints naming a missing port, and on
constraints with no port delays.
