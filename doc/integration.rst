Kolding-IVFscan integration
===========================

The engine is delivered as one hard block, ``ivf_engine``, of
524.934 x 262.44 um. It holds four instances of the hardened partition
``ivf_part`` (``u_part0`` to ``u_part3``, west to east) in a row along its
north edge, and 13 SRAMs in all, five of them in the top. It runs on one
supply, takes its core clock on the south edge and its NoC, AXI4-Lite, TAP
and scan ports on the west edge.

The engine is not signed off. The present layout is ``rebuild-2-eco3``:
the top of ``rebuild-2`` (commit 57f554b) with a second and a third ECO
round and a threshold swap on its routed database (commits 9562b7c, f7a2a4c and
3e75f1b), and the partition of ``rebuild-1``. Its partition gives SIGNOFF
PASS (``part-signoff-13``), and its top, with 75,601 cells after synthesis,
gives::

    SIGNOFF OPEN ivf_engine (not signed off): 26 passed; open: slack, electrical, exceptions

The open figures are listed under Estimates and open items. The
``exceptions`` item is a limit of the sign-off command, which counts no
path for one hold exception that our own check finds in use (Clocks).
Every figure below is from ``rebuild-2-eco3`` (``top-signoff-24``,
``top-flat-12``, ``top-cut-6``, ``model-check-8``) unless another run is
named.

Hand-off views
--------------

``make views`` builds both levels to their final databases and writes the
views into ``build/views``. ``make views-files`` writes them from the
databases as they stand. Nothing under ``build`` is kept in the repository.
The views of ``rebuild-2-eco3`` were written by ``make views-files`` from
its final databases.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ivf_engine.gds``, ``ivf_part.gds``
     - layout, the partitions' merged into the engine's
   * - ``ivf_engine.lef``, ``ivf_part.lef``
     - abstracts: outline, signal and supply pins, and obstructions on every
       layer the block occupies
   * - ``ivf_engine_slow.lib``, ``_typ``, ``_fast``
     - timing model of the whole engine at SS, TT and FF, ``func`` mode,
       from the latest paths
   * - ``ivf_engine_slow_early.lib``, ``_typ_early``, ``_fast_early``
     - the same model from the earliest paths, for hold
   * - ``ivf_part_slow.lib``, ``_typ``, ``_fast``
     - timing model of the partition, as the engine's own build uses it
   * - ``ivf_engine.v``, ``ivf_part.v``
     - final netlists, the engine's with four instances of ``ivf_part``
   * - ``ivf_engine.spef``, ``ivf_part.spef``
     - extracted parasitics, one file for every timing corner because the
       kit's extraction rules have one corner
   * - ``ivf_engine_func.sdc`` and ``_shift``, ``_capture``, ``_bist``
     - the constraints of each mode, resolved on the final database, with a
       header giving the clocks, reference registers and port budgets
   * - ``ivf_part_func.sdc`` and the other modes
     - the same for the partition, as the engine integrates it
   * - ``ivf_engine_scan_chains.csv``, ``ivf_engine_scan_order.csv``
     - the chain map (see Test below), and the same pair for ``ivf_part``
   * - ``ivf_engine_tap.csv``
     - the TAP's instructions, codes and data registers, read from its RTL

The timing model is written flat from both levels' netlists and parasitics,
one corner to a session, because with several corners loaded the fast view
gets the slow clock-to-output. Each corner has two views of one cell. The
late view holds the latest clock-to-output of every output and serves setup,
and the early view holds the earliest and serves hold. Both hold the same
setup and hold figures at the inputs. In OpenSTA they are read as a pair:

.. code-block:: tcl

   read_liberty -max ivf_engine_slow.lib
   read_liberty -min ivf_engine_slow_early.lib

Every arc in the model includes the sign-off derates (5% on cells and nets,
10% on the SRAMs), because a setup or hold figure at an input is the data
path less the clock latency, and no delay derate of the chip reaches it. The
chip must therefore not derate the engine again:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_engine]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_engine]

(with the engine's own instance name). The model carries no exception and no
input driver, since a driver on ``clk`` would be counted into every arc.
Exceptions are the chip's to apply from the mode's SDC. The SRAM timing
inside it rests on their typical-only Liberty, so every arc that passes
through an SRAM is an estimate.

Outline and pins
----------------

The partitions are 122.634 x 87.48 um and stand 10 um apart, flush with the
north core edge. The band below them holds the top's logic and its five
SRAMs (Kolding-IVFscan implementation plan, Floorplan). Signals are routed on
M2 to M7. M8 and M9 carry only the power mesh, and the abstract blocks every
layer, so the chip routes around the engine.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
   * - south
     - ``chn_tdata`` quarter i (bits 128i to 128i+127) under partition i,
       with quarter 2 east of the list directory, then ``chn_tvalid``,
       ``chn_tlast``, ``chn_idle`` and ``chn_tready`` just west of the
       centre, ``clk`` at the centre (x = 261.5 um) and ``dsc_`` just west
       of the directory
     - M5
   * - west, from the south
     - ``scan_`` (2% to 15% of the height), ``jtag_``, ``rst_n`` and
       ``lite_rst_n`` (15% to 19%), ``csr_`` (19% to 38%), ``res_`` (38% to
       57%), ``qry_`` (57% to 98%)
     - M4
   * - north, east
     - none
     -

The channel controller should sit south of the engine, because each quarter
of ``chn_tdata`` is registered at the south edge under its own partition. The
NoC port sits to the west.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``, with no switches or level
shifters. The supply pins are the M9 straps of the top's mesh, 1.6 um wide,
with a ``VDD`` and a ``VSS`` strap every 6.25 um over M8 straps at the same
pitch. The mesh was designed for this bump array:

* 10 x 5 bumps at a 50 um pitch, centred on the die, the first at
  (37.467, 31.22) um;
* ``VDD`` where column plus row is even and ``VSS`` elsewhere, 25 each, so
  the bumps of one rail are 70.7 um apart;
* a 16 um square pad per bump, which lands on every strap of its own rail
  under it.

Sign-off's static drop analysis feeds the mesh at these bumps, at three
points along each strap under a pad. A different bump plan must be analysed
again, because the top's share of the drop is close to its limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power of the sustained workload (``workload`` test, ``func``, TT)
     - 134.8 mW
     - ``top-signoff-24``
   * - static drop at that power, top
     - ``VDD`` 1.28%, ``VSS`` 1.59% (limit 1.8%)
     - ``top-signoff-24``
   * - static drop at that power, partition (worst rail)
     - 0.28% (limit 0.6%)
     - ``part-signoff-13``
   * - static drop at 1.25 times that power, top plus partition
     - ``VDD`` 1.88%, ``VSS`` 2.27% (limit 3%)
     - scaled from the two rows above

The sign-off notes that each partition counts at the 17.45 mW of its own
run. Release 1.1's run read 134.4 mW with the four partitions in it and
``rebuild-2-eco2``'s 64.9 mW; what the 134.8 mW of this run holds was not
read. The worst drops lie at the probe ranking SRAMs
(``u_rank_b/u_ram/u_macro`` on ``VDD``, ``u_rank_a/u_ram/u_macro`` on
``VSS``). The last row scales the measured drops by 1.25, because a static
drop is linear in the current, and adds the partition's worst rail to each of
the top's rails. All four rows are estimates, because the SRAMs' power is only
what their typical Liberty and the 1.5 mW set for each SRAM in the sign-off
configuration give.

Clocks
------

``clk`` is the core clock, 833.3 ps in every mode but ``shift``, where it
runs at 5 ns. ``lite_clk`` is made inside by dividing ``clk`` by 2, and the
AXI4-Lite port runs on it in ``func`` and ``bist``. ``jtag_tck`` is 40 ns and
asynchronous to both. The constraints put 25 ps of setup and 8 ps of hold
uncertainty on every clock. In ``func`` and ``bist`` the SDCs take the hold
check off the scan paths that a lockup latch on ``lite_clk`` launches into
``clk``, since the chains shift only in ``shift``, where ``lite_clk`` does
not exist (Kolding-IVFscan implementation plan, Timing exceptions). The
views of release 1.0 were written before that change, and those of release
1.1 carry it. Sign-off's ``exceptions`` check counts that cut as matching no
path. ``make cut-check`` times the final netlists flat at FF and finds that
it names hold paths on 17 endpoints, all launched by lockup latches, and
leaves no hold path from ``lite_clk`` to ``clk`` through a scan input
(``top-cut-6``).

In ``shift`` the SDCs hold SE at 1 on the scan flops' SE pins rather than
on ``scan_en``, which also drives the SE pin of each of the partition's 18
clock gates. With SE held on the gates, a timer that reads the kit's
Liberty passes no clock edge through them, and the 1,819 registers behind
them in each partition would get no check. ``make gated-timing`` times
their D and SI pins at FF (on the netlist of ``part-signoff-13``: all
3,638 timed, hold +8.6 ps).

Every port budget counts from its clock's edge at one reference register,
the one nearest the mean insertion delay of that clock's registers in the
top. The channel controller and the NoC port are to be balanced to the
``clk`` reference. The AXI4-Lite master, which runs on ``clk``, meets its
budgets from the ``lite_clk`` reference, 58.4 ps later at SS. Each SDC's
header names the registers and gives the means at SS:

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion delay at SS
     - run
   * - ``clk``
     - 459.8 ps in every mode, ``shift`` and ``capture`` too, where the
       AXI4-Lite registers are on ``clk``
     - ``top-signoff-24``
   * - ``lite_clk``
     - 518.2 ps
     - ``top-signoff-24``
   * - ``tck``
     - 279.5 ps
     - ``top-signoff-24``

The mean is midway between the early and late arrival with the 5% derate,
over the top's own registers. The latest core sink meets the
specification's 595 ps, and the skew its 100 ps in every mode. Flat at SS
in ``func`` (``make flat-timing`` on the final netlists and parasitics,
``top-flat-12``):

.. list-table::
   :header-rows: 1

   * - sinks
     - earliest
     - latest
   * - top registers
     - 465.4 ps
     - 533.5 ps
   * - top SRAMs
     - 484.1 ps
     - 534.5 ps
   * - partitions' registers
     - 471.5 ps
     - 524.4 ps
   * - partitions' SRAMs
     - 516.8 ps
     - 547.0 ps
   * - ``lite_clk`` registers
     - 508.7 ps
     - 590.3 ps

The core skew is 81.6 ps in ``func`` and ``bist`` at SS (62.5 ps at FF),
and 99.9 ps in ``shift`` and ``capture`` (78.5 ps at FF), where the
AXI4-Lite registers on the test branch are the earliest sinks
(``u_csr/dir_wdata[30]`` at 447.0 ps at SS and 285.1 ps at FF). The latest
sink is the clock pin of ``u_part2/u_cq``'s SRAM (547.0 ps at SS).
``lite_clk`` stays within its limits at 590.3 ps latest (limit 714 ps) and
81.6 ps skew.

The timing model's ``clk`` pin gives a clock tree path of 531.1 ps (SS),
418.3 ps (TT) and 356.1 ps (FF) at the latest sink on the rising edge, with
the late derate, and 20.2 ps at SS at its earliest sink with the early
derate (``model-check-8``). In ``model-check-5`` the earliest sink was the
divider register (``u_csr/u_div/u_ff``), which is tapped early on the core
tree on purpose and is no sink to balance against.

Port budgets
------------

The budgets are the constraints' (Kolding-IVFscan implementation plan,
Clocks, resets and modes) and are given per bus in each SDC's header. Every
minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``, ``bist``
     - ``capture``
     - ``shift``
   * - ``chn_`` in, ``chn_tready``
     - 333 ps on ``clk``
     - 333 ps on ``clk``
     - 2000 ps on ``clk``
   * - ``dsc_``
     - 375 ps on ``clk``
     - 375 ps on ``clk``
     - 2000 ps on ``clk``
   * - ``qry_``, ``res_``
     - 458 ps on ``clk``
     - 458 ps on ``clk``
     - 2000 ps on ``clk``
   * - ``csr_phase``
     - 417 ps on ``clk``
     - 417 ps on ``clk``
     - 2000 ps on ``clk``
   * - ``csr_`` (AXI4-Lite)
     - 833 ps on ``lite_clk``
     - 333 ps on ``clk``
     - 2000 ps on ``clk``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - 333 ps on ``clk``
     - 333 ps on ``clk``
     - 2000 ps on ``clk``
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - 16 ns on ``tck``
     - 16 ns on ``tck``
     - 16 ns on ``tck``

An input's budget is the time from the reference edge to its arrival at the
pin. An output's is the external path plus the capturing register's setup.
The SDCs also assume a driver no weaker than ``BUFx2_ASAP7_75t_R`` on every
input and at most 5 fF on every output. They carry the sign-off derates as
global commands (5% on every cell and net, 10% on the SRAMs), which a chip
run that sources them applies to the whole chip, so the engine's instance
needs the override given under Hand-off views. The resets and
``jtag_trst_n`` carry no budget. They are bounded to one core period without a hold check, and in
the test modes the resets are held inactive.

AXI4-Lite ports in the timing model
-----------------------------------

``lite_clk`` is made inside the engine, so the model times the AXI4-Lite
ports from the clock at the boundary, ``clk``. Every ``lite_clk`` edge is a
rising ``clk`` edge, and each arc holds the divider and the ``lite_clk`` tree
behind it. The ports are ``csr_`` (except ``csr_phase``) and ``lite_rst_n``,
and also ``scan_in[4]`` and ``scan_in[16]`` to ``scan_in[19]``, whose first
registers are on the AXI4-Lite tree.

.. list-table::
   :header-rows: 1

   * - arc to ``clk``, with derate
     - SS
     - TT
     - FF
   * - setup of 56 inputs, at a 20 ps transition
     - -138.1 to 46.3 ps
     - -127.2 to 56.5 ps
     - -122.6 to 53.2 ps
   * - hold of the same inputs
     - 130.1 to 264.1 ps
     - 79.5 to 209.9 ps
     - 52.8 to 181.7 ps
   * - clock-to-output of 38 outputs, late, at 5 fF
     - 701.0 to 898.1 ps
     - 512.1 to 634.4 ps
     - 405.5 to 494.8 ps
   * - clock-to-output, early, at 5 fF
     - 611.7 to 757.0 ps
     - 443.5 to 551.4 ps
     - 349.2 to 428.8 ps

The input figures are the model's own and the output figures those of flat
timing in the comparison, both from ``model-check-3`` on the databases of
``top-final-9``, the layout before release 1.0. They were not read again
from the models of release 1.0 or 1.1. The latest output there is ``csr_arready`` and
the latest hold is at ``csr_awaddr[2]``.

The AXI4-Lite master runs on ``clk``. It drives its AXI4-Lite signals from
the core edges that ``csr_phase`` marks as ``lite_clk`` edges and samples the
engine's outputs on the same edges, so these paths have two core periods and
their hold stays on the launching edge. We time them in the chip as two-cycle
paths between the master's ``clk`` and the engine's ``clk`` pin:

.. code-block:: tcl

   set lite_in [get_pins -filter "direction == input" u_engine/csr_*]
   set lite_out [get_pins -filter "direction == output && name != csr_phase" u_engine/csr_*]
   set_multicycle_path 2 -setup -to $lite_in
   set_multicycle_path 1 -hold -to $lite_in
   set_multicycle_path 2 -setup -through $lite_out
   set_multicycle_path 1 -hold -through $lite_out

(with the engine's own instance name). Both forms were tried in OpenSTA on a
netlist of one model instance only. ``csr_phase`` itself is a one-cycle
output on ``clk`` with its 417 ps budget. An arc of the model does not say on which core edge ``lite_clk``
rises, so the two-cycle exception is only correct for a master that follows
``csr_phase``. The scan inputs on the AXI4-Lite tree are timed in one cycle,
since ``lite_clk`` does not run in ``shift``.

Timing model accuracy
---------------------

``make model-check`` compares each corner's model with flat timing of the
same netlists and parasitics, port by port, with the same clocks and
derates, no uncertainty, zero port delays, the constraints' driving cell on
every data input and 5 fF on every output, and fails on a difference over
10 ps. On the views of ``rebuild-2-eco3`` (``model-check-8``) it compares
2,208 arcs at each corner and passes at every corner:

.. list-table::
   :header-rows: 1

   * - model less flat, slack
     - SS
     - TT
     - FF
   * - setup, 867 inputs
     - -2.0 to +0.4 ps
     - -2.6 to +0.2 ps
     - -2.9 to +0.2 ps
   * - hold, 867 inputs
     - +0.8 to +4.3 ps
     - +0.5 to +3.9 ps
     - +0.3 to +3.8 ps
   * - clock-to-output, late, 235 outputs
     - +0.2 to +5.5 ps
     - +0.2 to +6.2 ps
     - +0.2 to +6.4 ps
   * - clock-to-output, early
     - -5.1 to -0.0 ps
     - -5.5 to -0.1 ps
     - -5.8 to -0.2 ps
   * - clk tree path
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - arcs beyond 10 ps
     - 0
     - 0
     - 0
   * - ports timed in one view only
     - 0
     - 0
     - 0

A positive difference is optimistic in the model. The model's input pin is a
lumped capacitance of the whole net behind it, so the chip's driver sees
more load than the wire's resistance lets it see in flat timing, and the
data arrives late in the model. The layout therefore puts each input's
first buffer at its pin, which keeps that wire short: on the views of
``rebuild-2-eco2``, where 452 inputs reached their first buffer over more
than 15 um, the same check gave 21, 12 and 3 arcs beyond 10 ps, worst
+17.7 ps at the hold of ``csr_wdata[16]`` (``model-check-7``). On the views
of release 1.2 it gave 7, 2 and 0 (``model-check-6``). The outputs are
slightly optimistic, at most 6.4 ps.
``csr_bresp`` and ``csr_rresp`` are constant, and ten AXI4-Lite inputs drive nothing
(``csr_araddr[1:0]``, ``csr_awaddr[1:0]`` and ``csr_wdata[31:26]``), so none
of them has an arc.

Resets
------

The three resets and their minimum lengths are given in Kolding-IVFscan
interface, Clocks and resets: ``rst_n`` 16 ``clk`` cycles, ``lite_rst_n`` 4
``lite_clk`` cycles and ``jtag_trst_n`` 40 ns, each low-active and
asynchronous at the pin. ``clk`` must run through a core reset, because the
synchronizers and the divider need it. At power-up we assert all three
together with ``clk`` running, release ``jtag_trst_n`` with ``jtag_tms``
high, and then release ``rst_n`` and ``lite_rst_n``. The ready and valid
outputs stay low for four ``clk`` edges after ``rst_n`` rises. After a core reset
the engine waits for ``chn_idle`` before it takes channel beats again
(Kolding-IVFscan interface, Channel recovery after a core reset).

Test
----

The test modes are entered through the TAP. Its instructions, their codes
and data register lengths, and the IDCODE are listed in
``ivf_engine_tap.csv``, and the MBIST_STATUS layout is given in
Kolding-IVFscan interface, TAP. The IR is 4 bits and captures 0b0001. The
engine has no boundary-scan register.

Scan. Load SCAN_MODE. That sets ``test_mode``, which puts every scanned
register on ``clk`` through the AXI4-Lite test mux and bypasses the reset
synchronizers. Hold ``rst_n`` and ``lite_rst_n`` high. Shift with
``scan_en`` high and ``clk`` at 5 ns, and capture with ``scan_en`` low at
833.3 ps. Leave by loading IDCODE, or by a TAP reset, and by resetting the
core.

BIST. With functional traffic idle, load MBIST_RUN. All 13 March C-
sequencers start together at ``clk`` rate. The directory is the longest at
20,483 core cycles. Then load MBIST_STATUS and shift out its 171 bits. Bit 0
is the synchronized all-done. The memories' contents are lost, the list
directory's included, so the directory must be loaded again before the next
job.

The chain map is two files for each level. The summary has one row a chain:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``, ``scan_in``, ``scan_out``
     - chain number and its ports
   * - ``registers``, ``lockup_latches``
     - scan registers and lockup latches on the chain
   * - ``segments``
     - runs of elements on one clock tree, separated by lockup latches
   * - ``inverting``
     - 1 when the bit at ``scan_out`` is the inverse of the bit shifted in

The order file lists every element from ``scan_in`` (position 0) to
``scan_out``:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``, ``position``, ``segment``
     - where the element sits
   * - ``kind``
     - ``register`` or ``lockup``
   * - ``instance``, ``cell``
     - hierarchical instance name as in the netlist, and its cell
   * - ``clock_tree``
     - root of the element's clock: ``clk``, the AXI4-Lite test mux
       (``u_csr/u_mux/u_out/Y``), or ``u_partN/clk from clk`` inside a
       partition
   * - ``inverting``
     - 1 when the element, with any inverters after it, inverts the bit on
       its way to the next element

In the views of release 1.1 the engine has 32 chains of 741 or 742
registers and 94 lockup latches. A chain runs through a top segment, a lockup latch,
one of its partition's eight chains, a lockup latch and a second top
segment. Thirteen chains also pass registers on the AXI4-Lite tree, with a
lockup latch at each change of tree (the other 30 latches). The partition has 8 chains of 388
or 389 registers and no lockup latch. The map is written by
``flow/write_chain_map.tcl`` from the final database. In ``views-2`` it
listed the same order and polarity as the map that the flow wrote when it
stitched the chains, element for element. That comparison was not repeated
on the views of release 1.0 or 1.1.

On the final databases ``make scan-check SCAN_STAGE=6_final`` finds 32 chains
of 741 to 742 registers, a spread of 0.13% (limit 2%), and ``make scan-shift
SCAN_STAGE=6_final`` shifts through every chain of both levels' final
netlists with the expected polarity (``top-scan-8`` in ``rebuild-2-eco3``,
CHAINS PASS and SCAN SHIFT PASS, as ``top-scan-5`` in ``release-2``).

BIST results, as MBIST_STATUS reports them:

.. list-table::
   :header-rows: 1

   * - macro m
     - instance
     - result
     - first failing address
     - cycles to done
   * - 0 to 3
     - ``u_part0/u_qs/u_macro`` to ``u_part3/u_qs/u_macro``
     - pass
     - none
     - 643
   * - 4 to 7
     - ``u_part0/u_cq/u_macro`` to ``u_part3/u_cq/u_macro``
     - pass
     - none
     - 2,563
   * - 8, 9
     - ``u_rank_a/u_ram/u_macro``, ``u_rank_b/u_ram/u_macro``
     - pass
     - none
     - 1,283
   * - 10
     - ``u_dir/u_ram/u_macro``
     - pass
     - none
     - 20,483
   * - 11, 12
     - ``u_heap_a/u_ram/u_macro``, ``u_heap_b/u_ram/u_macro``
     - pass
     - none
     - 643

These results come from gate-level simulation of the final netlists of
``release-2`` in the gatesim check of ``top-signoff-14``; the gatesim
check of ``top-signoff-24`` passed again on the netlists of
``rebuild-2-eco3``, and its status string was not read again. It ran all 12 bench
tests from four start states, and all 48 runs gave BENCH PASS. The
``tap_bist`` run's register reads after ``rst_n`` under SCAN_MODE (``EVENT``,
``JOBS_DONE`` and the other registers, and ``csr_irq``) were added after that
run and have run in RTL simulation only (``rtl-check-2``). The ``tap_bist`` run reads MBIST_STATUS after
22,000 core cycles and checks every macro's done, fail and address fields.
It read ``0002001000800400200100080040020010008004001``, with all 13 macros
done and none failed. Note that the testbench prints bits 169 to 0, so macro
12's done bit is checked but not printed. The cycle counts are the
specification's 10 x depth + 3, not measured ones. In the ``bist_fault`` run
of the same simulation, stuck-at faults in macros 1, 6 and 10 were reported
at their addresses (``u_part1/u_qs/u_macro`` at 0x02B,
``u_part2/u_cq/u_macro`` at 0x05A and ``u_dir/u_ram/u_macro`` at 0x6C3).

Estimates and open items
------------------------

Estimates:

* every path through an SRAM, because the SRAMs have typical-only Liberty,
  which the constraints derate by 10%;
* the power and the drops, which rest on the SRAMs' typical-only Liberty,
  the 1.5 mW set for each SRAM and each partition's own power figure;
* the timing model's arcs, within the limits under Timing model accuracy.

Open, with the engine not signed off (``top-signoff-24`` unless named):

* hold -5.1 ps at FF in every mode on 2 scan inputs
  (``u_link2/cand_b_data[49]/SI`` and ``u_heap_b/buf_second[135]/SI``),
  TNS -0.007 ns, flat the same (``top-flat-12``);
* 7 pins over the 320 ps slew limit at SS and 6 at TT and FF on two nets
  behind AXI4-Lite input buffers, worst 416.2 ps at ``u_csr/place22326/A``
  at SS;
* sign-off's ``exceptions`` check counts the functional modes' hold cut as
  matching no path, where ``make cut-check`` finds it in use
  (``top-cut-6``).

Setup passes at SS in every mode (+5.1 ps), and port-register skew passes
at every corner in every mode (36.2 ps at SS, 32.7 ps at FF).

``make views`` from a clean checkout ran inside ``release-1`` and
``release-2``; the views of ``rebuild-2-eco3`` come from ``make
views-files``. Not run: any measurement of the BIST cycle counts.
