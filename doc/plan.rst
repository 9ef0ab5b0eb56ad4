Kolding-IVFscan implementation plan
===================================

Kolding-IVFscan is the filtered IVF scan engine of one HBM3E channel. The
chip has 32 of them, one a channel. An engine takes a query pair from the
NoC, ranks the index's centroids for both queries, fetches the nearest lists
from HBM by descriptor, scores every entry against both queries and returns,
for each query, the k nearest entries that pass its attribute terms. The kit
is ASAP7 and the core clock is 1.2 GHz (833.3 ps). The channel delivers
614.4 Gb/s, which the core takes as 512 bits a cycle.

The engine is four identical hardened partitions (``ivf_part``, instances
``u_part0`` to ``u_part3`` from west to east) and a top level
(``ivf_engine``). What is seen at the ports and registers is specified in
the interface note (Kolding-IVFscan interface). This note gives the
structure, the clocking, the floorplan and the budgets behind it.

Data flow
---------

A job runs in three phases.

* Centroid phase. The controller issues the centroid table's descriptor from
  the CSRs. Centroids come back on the channel in the entry format, with the
  list number in the ID field. The partitions score them for both queries and
  send {distance, list} to the two probe rankers, which keep the nearest 128
  each. A ranker appends its first 128 centroids without sifting, keeping
  their maximum in the root register, builds a max-heap once and then drops
  any centroid that cannot enter without touching its SRAM. When the table
  ends it sorts in place, nearest first. Ranker inserts are slower than the
  stream, so this phase may hold ``chn_tready`` low. It lies outside the
  throughput window.
* List phase. The controller walks both rankings under the expansion rule
  and fetches lists through the 2048-entry list directory, with up to two
  descriptors outstanding. Each partition scores its quarter of the stream,
  checks the entry's header against both queries' terms and queues a
  candidate for query q when the entry passes q's terms and its distance is
  at most q's current k-th distance. The two merged heaps take candidates
  from the partitions' rings and broadcast the new k-th distance.
* Result phase. When the controller has taken its last decision, no list is
  outstanding, every ring is empty and both heaps are idle, each heap is
  sorted and drained, and the results leave on the 128-bit stream, query A
  first.

The next pair's query rows load while a job scans, and its centroid phase may
overlap the current job's result phase.

The partition filter is only a pre-filter. A candidate can be queued against
an old k-th distance, so the heap compares every candidate it takes with its
current root by (distance, ID) and drops it unless it is strictly smaller.
The heap therefore ends with exactly the k smallest passing entries whatever
order the candidates reach it in.

Expansion rule
~~~~~~~~~~~~~~

The rule is given in the interface note. Two points of the first plan were
changed there. A query's own nearest nprobe lists are tested by rank, so a
list that the partner query fetched no longer uses up the other's nprobe.
A count S of 0 means that nothing has been scanned yet and the query wants a
list, so a run of empty directory entries at the head of a ranking no longer
stops the search. Decisions are taken only at the start of the list phase
and after a list's four partition reports, from totals through that list, so
the descriptor sequence is a function of the data alone.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - quarter input register at the south edge, next-beat row read of the
       query store
   * - P1
     - 32 lanes (16 per query): abs(q - x) straight off the query-store
       output; header latched for the predicate
   * - P2
     - 32 squarers, 8 x 8 to 16 bits, as a hand-built array; predicate
       compares and AND-reduce
   * - P3
     - carry-save tree, 16 squares to 3 words per query
   * - P4
     - carry-save accumulation over the eight vector beats
   * - P5
     - one 23-bit carry-propagate add into the distance register
   * - P6
     - filter: pass and distance at most the k-th distance, push to the ring,
       counts and reports

The plan first had the adder tree and its accumulation in two stages. In
unplaced trial synthesis of the lane unit (Yosys and ABC, OpenSTA at SS, not
a recorded run) a multi-operand carry-propagate add of 16-bit words took 0.82
to 1.1 ns, while three 3:2 carry-save levels took about 0.36 ns. The trees
therefore stay in carry-save form until a single 23-bit add, and the filter
moves from P5 to P6. The extra stage costs almost no registers.

A query-store row holds 16 dimensions of query A and 16 of query B, so a pair
is eight rows and the store is read on eight of every nine cycles. The
partition reads the row of the next expected vector beat every cycle, so a gap
in the stream costs nothing. While a header is expected the store is free, and
query-row writes and term loads use that cycle. The 64 rows give four job
slots of 16 rows: eight vector rows and ``TERMS`` term rows.

The pipeline never stalls. Flow control is at the channel port only. A
partition raises ``ctl_stall`` when a ring holds 112 of its 128 entries.

The candidate queue is one 256x64 SRAM holding two 128-entry rings, one a
query, so a backlog of one query never blocks the other.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - role
   * - ``chn_ingress``
     - input registers of the 512-bit stream at the south edge, quarter
       split, group framing, ``chn_tlast`` check, drop after reset until
       ``chn_idle``, open transfers closed once ``chn_idle`` shows nothing
       owed, registered ``chn_tready``
   * - ``qry_ingress``
     - input registers of the NoC job stream, job parser with length
       check one cycle after each beat is taken, slot allocation, row
       broadcast to the four query stores, registered ``qry_tready``
   * - ``probe_ranker`` x2
     - 128x64 SRAM, top-128 max-heap, in-place sort, consumed flag per rank,
       pick and search
   * - ``expand_ctrl``
     - job sequencing, expansion rule with a sequential multiplier,
       descriptor issue, end of the list phase
   * - ``list_dir``
     - 2048x39 SRAM, CSR port, descriptor reads
   * - ``merge_heap`` x2
     - 64x256 SRAM as a 4-ary max-heap of up to 256 entries (a row holds the
       four children of a node, the root in a register), append fill, one
       build, re-compare at pop, k-th distance broadcast, sorted drain
   * - ``res_egress``
     - result stream
   * - ``csr_regs``
     - AXI4-Lite slave on ``lite_clk``, the divider, ``csr_phase`` on ``clk``
   * - ``jtag_tap``
     - IEEE 1149.1 TAP, test-mode select, BIST status
   * - ``mbist_march``
     - one March C- sequencer in the wrapper of each SRAM

Until a heap holds k it appends candidates in node order, four to a row, and
keeps the largest distance in a register of its own, which gives the k-th
distance at k. It then builds the heap once, from the parent of the last node
up to the root (about 280 cycles at k = 256), and from then on broadcasts the
root. Candidates wait while it builds. An insert replaces the root
and sifts down. Each level costs one read and one write of the single-port
SRAM, and the write of one level is overlapped with the read of the next, so
a level takes two cycles and an insert eight at k = 256. The new root is on
the heap's output register two cycles after an insert starts. The broadcast
is registered once more in the top near each partition and once at the
partition's input, so it reaches every filter within six cycles of the
insert.

A candidate is compared with the root in the cycle before it is decided, and
again in every cycle that it waits. In a cycle that writes the root, a waiting
candidate is compared instead with the value moving down and with each present
top child, whose largest becomes the new root, so the next insert can start
two cycles after the last. A candidate that enters the decision register in
that cycle is compared with the old root. Once the heap is full the root only
falls, so a drop on that result is still right, and an insert waits one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - level
     - size (um)
   * - query store
     - fakeram7_64x256
     - 4
     - partition
     - 33.25 x 46.8
   * - candidate queue
     - fakeram_256x64
     - 4
     - partition
     - 16.72 x 42.0
   * - probe ranking
     - fakeram7_128x64
     - 2
     - top
     - 16.72 x 21.6
   * - list directory
     - fakeram7_2048x39
     - 1
     - top
     - 20.33 x 166.6
   * - merged heap
     - fakeram7_64x256
     - 2
     - top
     - 33.25 x 46.8

All 13 are single-port with a 218 ps read and a typical-only Liberty view, so
the constraints derate them by 10% and every path through them is an
estimate. Every macro sits behind a wrapper with its BIST collar, and the
project keeps its own simulation model for each macro type, with a stuck-at
fault hook for the BIST tests.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - port ``clk``
     - 833.3 ps (5 ns in shift)
     - core; the partitions are fed by the top's tree
   * - ``lite_clk``
     - divide-by-2 register on ``clk``
     - 1666.6 ps
     - AXI4-Lite; exists in ``func`` and ``bist`` only
   * - ``tck``
     - port ``jtag_tck``
     - 40 ns
     - asynchronous to the others

In ``shift`` and ``capture`` a clock mux selected by ``test_mode`` replaces
the divided clock with ``clk``, so every scanned register is on ``clk``.
Paths between ``lite_clk`` and ``clk`` are a synchronous crossing of one
source. They are timed and have no synchronizer. Every ``clk`` value that a
``lite_clk`` register reads changes only at ``clk`` edges between ``lite_clk``
edges, because zero-delay simulation raises ``lite_clk`` after the divider
flop has changed and would take a value changed at the shared edge one edge
early. ``csr_phase`` is a ``clk``
register that follows the divider, because the AXI4-Lite master samples it on
every core edge, and its output budget is 417 ps on ``clk``.

Every control register has a synchronous reset, because ASAP7's scan flop
has none. A datapath register that a valid, count or state qualifies has no
reset at all: in ASAP7 the reset costs an AND gate at each D pin, and it keeps
synthesis from gating the register's clock. A flat trial synthesis of the
partition at ``TERMS`` = 4 (run record "First synthesis and TERMS") went
from 18,016 to 17,073 cells. ``rst_n`` and ``lite_rst_n`` pass two-register synchronizers. The
divider is cleared only in the first cycle of a core reset, so ``lite_clk``
keeps running through it. The AXI4-Lite side is reset by ``lite_rst_n`` or by
the synchronized core reset and leaves reset two ``lite_clk`` edges after the
later of them. ``jtag_trst_n`` resets the TAP asynchronously, and the TAP's
registers are not scanned. Each unit of the top takes the synchronized core
reset through a register of its own, placed among its flops, because one
reset net across the die took 680 ps of buffers in placement. The partitions
take a registered, synchronous reset from their links.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 833.3 ps, ``lite_clk``, ``tck``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk`` 5 ns, ``tck``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` 833.3 ps, ``tck``
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk`` 833.3 ps, ``lite_clk``, ``tck``

``test_mode`` and ``bist_mode`` come from the TAP's instruction (SCAN_MODE,
MBIST_RUN) and are held by case analysis on the TAP's output buffers.

In ``shift`` and ``capture`` the tester holds ``rst_n`` and ``lite_rst_n``
high, and both synchronizers are bypassed, so the core reset and the
AXI4-Lite reset are held inactive by the pins. The reset registers of the
top's units, the partition links' reset registers and the partitions' own
input reset registers are ordinary scan registers. This is sound because
every reset that they drive is synchronous, and the only registers with an
asynchronous reset are the TAP's, which ``jtag_trst_n`` clears. In shift a
changing reset bit therefore reaches only D pins that ``scan_en`` has
deselected, and in capture each unit's reset is set by the pattern like any
other state bit.

Insertion delay is at most 595 ps from ``clk`` to every core sink (top
registers, SRAM clock pins and the partitions' registers through their own
trees) and 714 ps to every ``lite_clk`` sink, with skew within 100 ps. The
top's tree delivers each partition's clock pin at the same latency, and SRAM
clock pins hang on the register tree.

Clock trees
~~~~~~~~~~~

The partition's tree is built by the flow's tree builder from LVT buffers up
to x12, estimated on M5 wires. It is 191 to 257 ps at SS from the
partition's clock pin to its sinks, SRAM clock pins included (the partition
view's shortest and longest clock tree paths).

At the top the tree builder clocks the top's registers alone, from SLVT
buffers up to x16f in clusters of at most 20 sinks within 40 um. Every other
sink of ``clk`` is taken off the net before the tree is built and joined
afterwards by a branch of its own, built by a script that finds each object
by query:

* A root buffer beside the ``clk`` pin drives the register tree and every
  branch, so the port sees a short net.
* The trunk runs north from the root on double-width, double-spaced wires to
  a centre buffer 12 um below the partition row, then east and west along
  that line, and forks at the middle of each pair of partitions so that the
  four partition pins see equal wire. A buffer under each pin drives the
  last 12 um. Repeaters stand every 50 to 90 um on nets of one or two loads,
  so the router has no reason to detour and the wire estimate holds.
* The SRAM clock pins join the leaf net of the nearest register of the same
  root, so that an SRAM is clocked with the registers that launch its
  address and capture its data.
* The divider register and the ``lite_clk`` mux's ``clk`` input each get a
  chain of delay buffers from the root.
* A buffer whose register sinks see more than 50 ps of clock slew at SS
  passes its far half to a second buffer of the same kind.

The chains are sized by measurement with placement parasitics. The
partitions' registers trail their pin by the view's mean (224 ps), and
whichever side arrives first, the top's register tree or the trunk, gets a
delay chain at its root so that both meet. The divider's chain puts the
``lite_clk`` registers at the same mean, and the mux input's chain puts them
there in the test modes, where they take ``clk`` through the mux. This gives
the split below at SS:

.. list-table::
   :header-rows: 1

   * - part
     - budget
   * - partition's own tree, pin to latest sink
     - 257 ps (from the view)
   * - trunk, ``clk`` pin to partition pins
     - at most 338 ps, the four within 10 ps
   * - top registers, SRAM clock pins, ``lite_clk`` registers
     - within 50 ps of the partitions' registers

In top-signoff-1 the trunk was one buffer driving the whole partition row
through 554 um of wire, much of it on M2 to M4 around the partition pins.
Extraction put the partition pins 200 ps later than the placement estimate,
while the global-route estimate came within 40 ps of extraction. The
repeated trunk keeps every net short, and the tree stage's figures are
compared with extraction after each routed run.

The top has no clock gates. With them, the tree builder put the 109 gates on
a tree of its own beside the free registers and padded the register tree with
delay buffers to balance the two, which left the top's registers at 620 to
690 ps (run record "Top clock tree"). A design review of that change found
its cost and its cause:

* Synthesis of the current RTL gives 62,388 cells with gates and 74,557
  without, 12,169 more cells and 1,073 um2 more cell area.
* Gating would stop 4,695 of the 11,282 register clock pins in an average
  cycle of the sustained workload, mostly in the heaps' and rankers' row
  registers. That is an estimated 6 to 13 mW at TT, 10 to 21% of the top's
  62.6 mW (top-signoff-1, itself an estimate on the SRAMs' 1.5 mW each).
* An x1 gate driving 55 flops gives about 500 ps of slew, so each gate got a
  buffered subtree deeper than the free registers, which the tree builder
  then padded.

We keep the top ungated and accept that cost. A gated top would use RTL
gate wrappers on the heap and ranker groups only, each gate sized to drive
its flops directly and placed at the middle of its group, and hung one
level above the nearest leaf buffer after the tree is built. That is a
change for its own review. The partitions keep their 18 gates each, because
their tree stays well inside its share.

Timing exceptions
~~~~~~~~~~~~~~~~~

Sign-off reads the constraints once for each mode. Its exceptions are
bounds on asynchronous pins and crossings, and the hold check taken off
the scan crossings between the two core clocks in the functional modes:

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``rst_n`` and ``lite_rst_n`` bounded to one core period, no hold check
     - ``func``, ``bist``
     - asynchronous pins into two-register synchronizers
   * - ``jtag_trst_n`` bounded to one core period, no hold check
     - every mode
     - asynchronous clear of the TAP
   * - ``clk`` to ``tck`` bounded to one core period, no hold check
     - every mode
     - BIST results and the done flag cross to an asynchronous clock
       through a synchronizer
   * - no hold check on scan paths from ``lite_clk`` through a lockup
       latch's ``Q`` to ``clk``; setup stays as without it
     - ``func``, ``bist``
     - the chains shift only in ``shift``, where the test mux clocks the
       AXI4-Lite registers with ``clk`` and ``lite_clk`` does not exist;
       in ``func`` and ``bist`` ``scan_en`` is held low, which the engine
       testbench asserts in every functional and BIST run. The kit's scan
       flop checks ``SI`` whatever ``SE`` is, so without the cut the chain
       segments through the lockup latches between the AXI4-Lite and core
       registers were timed as half-cycle paths, and held the worst hold
       at FF in ``top-signoff-5`` (-70.5 ps). Scan paths within one clock,
       and the ``scan_in`` ports into AXI4-Lite registers, keep their hold
       check. ``make cut-check`` times the final netlists flat at FF and
       shows what the cut names, that lockup latches launch all of it, and
       that no such crossing is left once it is applied.

The flow reads the same file with ``scan_en``, ``test_mode`` and
``bist_mode`` free, so that it repairs shift paths for hold as well. It adds
exceptions that sign-off never reads, because there the three signals are
held by case analysis and the shift mode times the scan paths at 5 ns:

.. list-table::
   :header-rows: 1

   * - exception (flow only)
     - reason
   * - ``tck`` to the core clocks bounded to 5 ns, no hold check
     - ``test_mode`` and ``bist_mode`` change only when the TAP updates its
       instruction
   * - ``scan_en`` bounded to 5 ns; in the partition six core cycles
     - ``scan_en`` changes at least 5 ns before the next rising ``clk``
       edge
   * - scan inputs (``SI`` pins and the partitions' ``scan_in``) get six
       core cycles of setup, with the hold check on the launching edge
     - a scan input is read only while ``scan_en`` is high, and ``clk``
       then has a period of at least 5 ns
   * - no scan path launched or captured on ``lite_clk``
     - in shift the test mux clocks the AXI4-Lite registers with ``clk``,
       which the flow times as ``lite_clk_test`` once the tree is built,
       and ``lite_clk`` reaches them only with ``test_mode`` low, where
       ``scan_en`` is low
   * - no path through both the core reset synchronizer's output and the
       AXI4-Lite reset bypass
     - the first passes with ``test_mode`` low and the second with
       ``test_mode`` high, and both select on the TAP's one ``test_mode``
       register, so the path cannot be sensitized

The last row rests on the two bypass cells' functions and their common
select, which the netlist shows. The rows on ``scan_en``, the scan inputs
and ``lite_clk`` rest on the tester's rules for ``scan_en`` (interface note,
Scan test), which are checked by assertions:

* ``scan_en_check`` in both scan shift testbenches fails a rising ``clk``
  edge with ``scan_en`` high less than 5 ns after the edge before it, and a
  change of ``scan_en`` less than 5 ns before a rising edge;
* the engine testbench fails any run in which ``scan_en`` is not low at a
  core clock edge, which covers every functional and BIST run.

Sign-off's ``shift`` mode times the same paths without these exceptions.

Test
----

* Scan: 32 chains between ``scan_in[31:0]`` and ``scan_out[31:0]``. Chain c
  runs through a segment of top registers, a lockup latch, chain c mod 8 of
  partition c div 8, a lockup latch at that partition's scan output, and a
  second top segment to ``scan_out[c]``. A chain that moves between the core
  and divided trees in the top gets a lockup latch there too. Each partition
  has eight equal chains and the top's 64 segments are equal, so the 32
  chains are equal within a register or two. Flops are swapped for their scan
  twin by an odb script after the floorplan and stitched by placement after
  global placement. The TAP's registers and the divider register stay out of
  the chains. The reset registers of the units and partitions are in them,
  while the port resets are held inactive.
* TAP: IEEE 1149.1 with a 4-bit IR and the instructions of the interface
  note. The engine's ports are on the die, so it has no boundary-scan
  register.
* BIST: a March C- sequencer beside each SRAM, at speed on ``clk``, all 13
  started together by MBIST_RUN. Each reports done, pass or fail and its
  first failing address, which MBIST_STATUS captures in the TCK domain
  qualified by a synchronized done. The TAP reads a copy of the results that
  a four-phase handshake on that done holds still while the TAP can see done
  high, through a core reset too.

Floorplan
---------

The four partitions stand in a row along the north edge, 10 um apart and
flush with the north core edge. The top occupies the band below them. The
166.6 um list directory cannot be turned, because its supply pins are
horizontal M4, so the band must be about 170 um tall and it sets the die's
height. With the 2:1 outline:

* partition area = (cell area + 2,258 um2 of SRAM) / 0.54;
* H = 176 + H_p, W = 2H and W_p = (W - 30 - margins) / 4.

At the planned 26,000 cells of about 0.12 um2 the partition is about
9,900 um2 (119 x 83 um) and the die about 520 x 260 um. Both are reset from
the synthesized area, and the outline joins the limits at RTL freeze. The
top's utilization is then low (about 15%), and we use the room for the wide
buses rather than shrink the partitions.

Inside a partition the query store stands at the west edge, mirrored so its
pins face east into the lane array, and the candidate SRAM at the east edge
with its pins facing west toward the filter. The lanes and adder trees fill
the middle. Every partition pin is on the south edge.

In the top each quarter's 128 bits enter on the south edge under its
partition, are registered there and run north once to the partition's input
register. The heaps, rankers and controller sit in the north half of the band
at the centre. Each query's heap and ranker SRAMs stand back to back, query
A's with their pins facing west and query B's facing east, so each heap's 780
pins open onto the part of the band that holds its own logic. The pair stands
west of centre, with 80 um of band between query B's heap and the directory.
The directory stands on the south edge east of centre with its
pins facing west. The west edge carries the NoC, AXI4-Lite, TAP and scan
ports. Macros sit flush with a core edge or at least 14 um from it, so no
short row lacks taps.

Partitions route signals to M6 and bring their supply up to M6 stripes,
which are their supply pins. The top routes to M7. M8 and M9 carry the top's
power mesh, fed from a bump array at a 50 um pitch with VDD and VSS in a
checkerboard, so the bumps of one rail are 70.7 um apart.

Budgets
-------

Stage timing. At SS, 0.63 V, 100 C the period of 833.3 ps less 25 ps of
uncertainty, about 100 ps of clock-to-Q and setup, and the 5% derate on the
data path and on the unshared clock paths leaves about 640 ps of logic a
stage inside a level. A path across the partition boundary also carries part
of the 100 ps skew, so it is given about 500 ps and is registered on both
sides with only wire between. The squarer and each adder-tree level are
sized to 640 ps.

IR drop. The limit is 3% a rail at 1.25 times the sustained-scan power,
which is 2.4% at the workload's own power. The top takes 1.8% (bumps to the
partition pins) and each partition 0.6%, since the drops of the two levels
add. Each SRAM counts 1.5 mW, an estimate.

Throughput. A partition takes one entry every nine cycles for both queries,
so four partitions take four entries in nine cycles. Over 1000 entry slots
that is 2,250 cycles with ``chn_tvalid`` high, which is the goal for
``FIGURE scan_cycles_per_kentry`` in the sustained workload.

Rings. With every entry passing, the four partitions offer 4/9 of a
candidate a cycle per query. A heap insert of eight cycles takes 1/8, and a
drop takes one cycle. The 128-entry ring of each query in each partition, 512
entries a query in all, absorbs the backlog until the k-th distance has
fallen far enough that most candidates are dropped. The sustained workload
with every entry passing measures this.

Cells. The plan is 26,000 cells a partition. The top was first planned at
17,000 and is corrected to 75,000 below.
Predicate terms per query (``TERMS``) move the partition's size most. The
flow's synthesis of ``ivf_part`` (hierarchical, clock gating, the slow
corner, macros as black boxes; run record "First synthesis and TERMS") gave:

.. list-table::
   :header-rows: 1

   * - ``TERMS``
     - cells
   * - 2
     - 20,307
   * - 3
     - 21,324
   * - 4
     - 22,126
   * - 7
     - 24,729
   * - 8
     - 25,870

We set ``TERMS`` to 8, the value nearest 26,000. A slot then holds eight
vector rows and eight term rows, exactly its 16 rows.

The top came out at 53,666 cells in the same synthesis, of which 10,618 are
buffers that ABC adds for fan-out, so about 43,000 logic cells, 2.5 times the
first plan. That figure left out registers that the top's own structure
needs: the top holds about 10,800 flops. The channel's input and south-edge
registers are 1,100 of them, the registered links beside the four partitions
2,200, and each merged heap 1,530 (three rows of 220 bits, the root, the
moving entry and two input entries for each partition). Each ranker holds
1,050 and the controller 600. The heaps' and rankers' restructure for timing
(every entry compare a module of its own, pop and node selects registered a
cycle ahead), the units' reset registers and the removal of the clock gates
then took the top to 74,557 cells, so its planned size is corrected to
75,000. The locked ``cells`` figure is a ceiling at twice each level's
planned size, 52,000 and 150,000. Nothing was added to reach a size and no
function was cut.

RTL freeze
----------

The RTL froze with the first clock-tree runs of the top. From then on an RTL
change needs a reason from a report, a review or a failing test, and the
change and its reason go into the run records. Three changes came after the
freeze. A registered compare of the heap's candidate with the root, tried in
``top-cts-3``, was taken back because the placed top lost 156 ps with it
(run record "Top clock tree"). The heap was then restructured because its
candidate decision and SRAM reads held the placed top's misses: a candidate
is compared with the root a cycle before it is decided, appends leave the
root alone, and the SRAM address and the descent start at registers (run
record "Heap timing after the freeze"). Its design review found inserts at
small k a cycle slower, which a compare with the new root fixed. The
partition's simulation checks in the query store and the candidate rings
now wait for a core reset, because gate simulation of the top started them
on random state (run record "Top to GDS"); the synthesized logic is
unchanged, which the partition's equivalence check shows.

The third change answered the top's placed timing (run record "Top placement
on the final RTL"). The rankers choose their pop a cycle ahead and decide a
candidate from a registered compare with the root, as the heaps do. Each heap
takes its pops through a two-entry queue ahead of the head register (110
flops more), compares its SRAM rows on comparators of their own, chooses its
next pop without the buffer counts, and sets its node selects a cycle ahead.
Every entry compare is a module of its own. Each unit of the top takes the
core reset through a register of its own, the job offer is a register, and
the controller leaves its issue states on the registered handshake. The
ports' reset latency grew by one cycle, and the interface gives it. Its
design review (H2 and H3) found a declaration that slang and Icarus reject,
fixed before synthesis.

The figures at freeze, from ``part-route-1`` and the top's floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition cell area, synthesized
     - 3,226 um2 (25,868 cells)
   * - partition cell area, placed
     - 3,429 um2 with taps and scan flops
   * - partition SRAM area
     - 2,258 um2
   * - partition outline at 54% (53.4% reached on the row grid)
     - 122.6 x 87.5 um
   * - die outline
     - 524.9 x 262.4 um (2:1), partitions 10 um apart on the north edge
