First synthesis and TERMS
=========================

We ran the flow's synthesis step (``make part-synth``, Yosys with slang,
hierarchical, ``clockgate`` to ICGx1, mapping at the slow corner, macros as
black boxes) on ``ivf_part`` at five values of ``TERMS``, each from a scratch
copy of the RTL that differed only in ``ivf_pkg.sv``. The RTL was that of the
commit that set ``TERMS`` to 8, less the change itself.

.. list-table::
   :header-rows: 1

   * - ``TERMS``
     - cells
     - area with macros (um2)
   * - 2
     - 20,307
     - 4,690
   * - 3
     - 21,324
     - 4,830
   * - 4
     - 22,126
     - 4,942
   * - 7
     - 24,729
     - 5,290
   * - 8
     - 25,870
     - 5,430

Each term of each query costs about 470 cells. ``TERMS`` = 8 comes nearest
the planned 26,000, so we took it. Of the 25,870 cells, 3,436 are buffers
from ABC's fan-out mapping.

An earlier synthesis at ``TERMS`` = 4, before the reset was taken off the
datapath registers, gave 28,498 cells. The reset cost an AND gate in front of
most of the partition's 2,466 flops and kept Yosys from gating their clocks.
A flat trial synthesis of the partition (Yosys, ``synth -flatten``, ABC at
833 ps with the SS RVT libraries) gave 18,016 cells with the resets and
17,073 without, and the flops with a reset fell from 2,465 to 223.

The top, synthesized the same way with the partitions as black boxes, gave
53,666 cells, 10,618 of them buffers. Before the area pass on the heaps and
rankers and the change of the NoC job layout it was 70,825.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
   * - ``merge_heap`` (each)
     - 16,354
     - 10,027
   * - ``probe_ranker`` (each)
     - 6,737
     - 5,468
   * - ``qry_ingress``
     - 4,653
     - 1,463

Not checked at this step: timing (see the placement records) and the SLVT
share, which synthesis leaves at zero because it maps to LVT and RVT only.
