Top clock tree
==============

``top-place-5`` repeated ``top-place-4`` with the new chain ends. Every
chain now ends on a core register next to its ``scan_out`` pin, and no
scan output fails. The stitch log reads::

    [INFO FLW-0915] Scan stitch: 10693 registers at this level, 32 chains of 723 to 724 registers, 87 lockup latches

Placed WNS moved from -89.6 to -85.0 ps with 990 failing endpoints. All of
them are in the heaps: the 55-bit compare of the candidate with the root
runs on into the row-write selects in one cycle::

    u_heap_b/even_row[175]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  784.56  869.59  -85.03 (VIOLATED)

``top-cts-1`` then ran the stock tree builder on the routed partition's
views, with the SRAM clock pins hung on the register tree afterwards. We
stopped it during hold repair. The tree builder had put the 109 clock gates
and the four partitions on a tree of its own, beside the 5,051 free
registers, and padded the register tree with four delay buffers (125 ps) to
balance the two. Read at SS after the tree, with placement parasitics (an OpenSTA session of
our own, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - sinks
     - clock arrival (ps)
   * - partition clock pins
     - 343 to 372
   * - top registers on ``clk``
     - 348 to 698, most 620 to 690
   * - SRAM clock pins
     - 647 to 666
   * - ``lite_clk`` registers
     - up to 1,246

The top's registers were thus over the 595 ps limit before the partitions'
own 240 ps was counted. The divider register sat on a leaf of the core tree,
so the ``lite_clk`` registers came a whole core tree late, and hold repair
met 10,643 failing endpoints with the worst at -822 ps (``u_csr/event_bits``,
``clk`` into ``lite_clk``).

We tried the builder's options on the placed database (one session each,
slow corner only): a BUFx12 root on the clock pin, ``-no_insertion_delay``
and ``-balance_levels``. Each made the tree slower or more skewed (register
arrivals up to 1.4 ns). The next run therefore changes the structure, not the
options:

* the top is synthesized without clock gates, so the register tree has no
  second tree to be balanced against;
* the divider register's clock pin comes off the net before the tree is
  built and goes afterwards to the core-tree buffer whose arrival puts the
  ``lite_clk`` registers at the mean arrival of the core registers
  (``flow/ivf_engine/divider_tap.tcl``). On the gated netlist this left the
  ``lite_clk`` mean at 626 ps against 652 ps for ``clk``.

``top-cts-2`` rebuilt the top that way. Synthesis without clock gates gave
64,010 cells, 57,710 of them logic cells, against the 51,000 that the
``size`` check allows (1.5 times the locked 34,000); with gates it had been
48,732. The tree then had a single register tree of 10,530 sinks and the
four partitions as macros::

    [INFO FLW-0922] Divider on clknet_1_0_0_clk_regs: lite_clk mean 580.5 ps, clk mean 527.5 ps, divider delay 389.9 ps.

We stopped this run too. Timing repair after the tree spent its effort on
scan inputs at the core period (-584 ps at ``u_res/first[17]/SI``, the hop
from a chain's last top segment to its end register by the west edge). The
flow's constraints leave ``scan_en`` free, so that shift paths get hold
repair, and so timed these paths at 833 ps as well. They now get six core
cycles for setup in the flow, as in shift, with the hold check unchanged.
The next run also carries the heap's registered candidate compare.

That placement (``top-place-6``, ideal clocks, SS) gave -241.3 ps with 1,220
failing endpoints, where ``top-place-5`` gave -85.0 ps. The registered
compare had moved the heaps' worst path to the input buffers' pop select and
the compare of the arriving candidate::

    u_heap_b/x_less$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  776.58 1013.51 -236.93 (VIOLATED)

The compare was taken back after these runs, so ``top-cts-3`` and
``top-route-1`` below rest on RTL that is no longer current. Paths through
the SRAM model are estimates.

A probe of that tree (one session at SS, placement parasitics) put the
partitions' clock pins at 800 to 880 ps: the tree builder reached them after
the top's registers (505 to 582 ps), where the partitions' own 224 ps of
tree needs them earlier. The partitions' pins now come off the net too and
get a branch of their own after the tree is built
(``flow/ivf_engine/partition_clock.tcl``): a BUFx12 beside the clock pin
feeds both the register tree and the branch, which runs through a repeater
halfway north to a BUFx24 at the centre of the partition row and one between
each pair of partitions. The clock pin's weak driver thus sees one short net,
which took 46 ps off every sink. A delay chain after the root is sized to put
the partitions' registers at the top's mean, and came out empty.

``top-cts-3`` ran the whole structure in the flow::

    [INFO FLW-0931] Partition clock pins at 268.6 ps with 0 delay buffers of 41.8 ps: registers at 492.4 ps inside against the top's mean of 476.3 ps.
    [INFO FLW-0922] Divider on clknet_0_clk: lite_clk mean 447.4 ps, clk mean 480.7 ps, divider delay 372.3 ps.

The four pins arrive within 2 ps of each other. Repair after the tree took
setup from -173.6 ps (2,796 endpoints) to -72.6 ps (608). Hold repair met
4,255 endpoints. The worst, ``csr_phase`` at -226 ps, follows the divider
register, whose early tap leads the core registers by about 370 ps, and
takes a chain of hold buffers.

Global routing
--------------

``top-route-1`` continued from ``top-cts-3``. Global routing converged with
no overflow (13.5% of the M2 to M7 resources used, 1.21 m of wire), in ten
minutes. Read with global-routing parasitics, setup fell to -365 ps at 2,053
endpoints, led by the heaps' SRAM-to-compare paths, which the registered
candidate compare now starts from::

    0* | ... | -510.625 | -119345.3 | -157553.2 | 2053 | u_heap_a/over_q\[1\]$_SDFFE_PP0P_/D

Repair at every endpoint and then at 5% of them made little headway (TNS
-157 to -128 ns in 25 minutes, WNS unchanged), so both runs were stopped and
the stage now repairs setup only beyond 600 ps. The third try met 3,714 hold
misses, worst -296 ps at ``u_part2/scan_in[5]``, and was stopped as well.

A probe of the tree at FF with placement parasitics reads that path at
+39 ps. It starts at a lockup latch on ``lite_clk``: chain 21's first top
segment ends on an AXI4-Lite register, and in the flow's constraints the
latch opens on ``lite_clk``'s falling edge, which is the very core edge that
the partition captures on. In shift, the only mode in which the path is
used, the test mux passes ``clk`` instead and the latch opens half a core
period after its register. The flow's constraints should time these scan
paths on the test clock only. The partition pins arrive at 190 ps at FF.

Not run: detailed routing, GDS and the sign-off of the top.
