Kolding-IVFscan interface
=========================

The engine (``ivf_engine``) sits on one HBM3E channel. It takes a query pair
from the NoC, ranks the index's centroids for both queries, fetches the
nearest lists by descriptor, scores every entry against both queries and
returns, for each query, the k nearest entries that pass its attribute terms.
Everything at the ports is synchronous to ``clk`` except the AXI4-Lite port
(``lite_clk``, half the core rate) and the TAP (``jtag_tck``).

This note gives what is seen at the ports and registers. It is the reference
for the testbench and the reference model. ``TERMS`` is 8 in this release.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - period
     - notes
   * - ``clk``
     - 833.3 ps (5 ns in scan shift)
     - core clock, all streams
   * - ``lite_clk``
     - 1666.6 ps
     - internal, ``clk`` divided by 2; the AXI4-Lite port runs on it
   * - ``jtag_tck``
     - 40 ns
     - asynchronous to the others

``csr_phase`` tells an AXI4-Lite master that runs on ``clk`` which core edges
are ``lite_clk`` edges. It is high in every core cycle that ends with a rising
``lite_clk`` edge. The master drives and samples the ``csr_`` signals only at
those edges. ``csr_phase`` is a register without reset, so it is valid from
the first rising ``clk`` edge after power-up, and its value before that edge
marks nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n`` (low)
     - 16 ``clk`` cycles
     - the whole core, the partitions and the AXI4-Lite side
   * - ``lite_rst_n`` (low)
     - 4 ``lite_clk`` cycles (8 ``clk`` cycles)
     - the AXI4-Lite side only: CSRs and the AXI4-Lite state
   * - ``jtag_trst_n`` (low)
     - 40 ns
     - the TAP only, asynchronously; five TCK cycles with ``jtag_tms`` high
       do the same

Both functional resets are asynchronous at the pins and pass two-register
synchronizers. Inside, every control register has a synchronous reset, and
datapath registers that a valid qualifies have none.

* A core reset clears every job, slot, ranking, heap, ring and stream state.
  The list directory keeps its contents, because it is an SRAM, while the
  CSRs return to their reset values.
  The divider is cleared in the first cycle of the reset only, so
  ``lite_clk`` keeps running. The AXI4-Lite side is held in reset by the
  synchronized core reset too, which it takes through a register loaded at
  the ``clk`` edges between ``lite_clk`` edges (at every edge under
  SCAN_MODE it takes the synchronized core reset directly), and leaves reset
  two ``lite_clk`` edges after the later of the two resets ends: ``lite_rst_n``
  at its pin, the core reset in that register. CSRs then hold their reset
  values.
* ``lite_rst_n`` alone resets the CSRs and the AXI4-Lite channel state, so it
  clears ``EVENT`` and ``JOBS_DONE``. Events raised while the AXI4-Lite side is
  in reset are lost, and ``JOBS_DONE`` does not count a job that finishes
  then. A job in progress runs to its end with the centroid descriptor it
  started with.
  Directory contents are kept (the directory is an SRAM).
* ``jtag_trst_n`` resets the TAP to Test-Logic-Reset with IDCODE in the
  instruction register. This ends SCAN_MODE and MBIST_RUN. The core is not
  reset by it. It is not synchronized to ``jtag_tck``, so
  ``jtag_tms`` must be high when it is released. The TAP then stays in
  Test-Logic-Reset at the next TCK edge, however close the release is to it.

The minimum lengths cover the two-register synchronizers, the register
through which each unit of the top takes the core reset, the registered reset
that the partitions take from the top (two cycles more), the register through
which the AXI4-Lite side takes the core reset (one or two cycles), two
``lite_clk`` edges for the AXI4-Lite side, and a margin of five cycles.

No port accepts a transfer while the logic behind it is in reset, or in the
first cycle after. During a core reset ``chn_tready``, ``qry_tready`` are low
and ``dsc_valid``, ``res_tvalid`` are low. Sampled at rising ``clk`` edges,
they are low from the fifth edge at which ``rst_n`` is low (the fourth under
SCAN_MODE, which bypasses the synchronizer), and at the first four edges
after ``rst_n`` rises (two under SCAN_MODE). During either AXI4-Lite reset
``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
``csr_rvalid`` are low. Sampled at ``lite_clk`` edges, they are low from the
fourth edge at which ``lite_rst_n`` is low and from the sixth at which
``rst_n`` is low, and at the first three edges after either rises. Before
that they hold their start values at power-up, because their resets are
synchronous.

Channel recovery after a core reset
-----------------------------------

The channel controller is not reset with the engine and still owes the beats
of every descriptor that it accepted. After a core reset the engine drops
every channel beat, and holds ``dsc_valid`` low, until it has seen
``chn_idle`` high. From then on it frames the stream as below.

Ports of ivf_engine
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low
   * - ``chn_tdata``
     - in
     - 512
     - clk
     - channel stream data, quarter i in bits [128i+127:128i]
   * - ``chn_tvalid``, ``chn_tlast``
     - in
     - 1
     - clk
     - AXI4-Stream valid, last beat of a descriptor's transfer
   * - ``chn_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready, registered
   * - ``chn_idle``
     - in
     - 1
     - clk
     - channel controller idle, as given under Channel entries
   * - ``dsc_data``
     - out
     - 39
     - clk
     - descriptor {start[25:0], count[12:0]} (start in bits [38:13])
   * - ``dsc_valid``, ``dsc_ready``
     - out, in
     - 1
     - clk
     - descriptor handshake
   * - ``qry_tdata``
     - in
     - 256
     - clk
     - NoC job stream
   * - ``qry_tvalid``, ``qry_tlast``, ``qry_tready``
     - in, in, out
     - 1
     - clk
     - AXI4-Stream handshake
   * - ``res_tdata``
     - out
     - 128
     - clk
     - result stream
   * - ``res_tvalid``, ``res_tlast``, ``res_tready``
     - out, out, in
     - 1
     - clk
     - AXI4-Stream handshake
   * - ``csr_awaddr``, ``csr_araddr``
     - in
     - 12
     - lite_clk
     - AXI4-Lite byte addresses
   * - ``csr_awvalid``, ``csr_awready``, ``csr_wvalid``, ``csr_wready``,
       ``csr_bvalid``, ``csr_bready``, ``csr_arvalid``, ``csr_arready``,
       ``csr_rvalid``, ``csr_rready``
     - 
     - 1
     - lite_clk
     - AXI4-Lite handshakes (ready and valid outputs are registered)
   * - ``csr_wdata``, ``csr_wstrb``
     - in
     - 32, 4
     - lite_clk
     - write data and byte strobes
   * - ``csr_bresp``, ``csr_rresp``, ``csr_rdata``
     - out
     - 2, 2, 32
     - lite_clk
     - responses and read data
   * - ``csr_irq``
     - out
     - 1
     - lite_clk
     - high while any enabled event bit is set
   * - ``csr_phase``
     - out
     - 1
     - clk
     - high in each core cycle that ends with a rising ``lite_clk`` edge
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, low
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1
     - tck
     - IEEE 1149.1 TAP
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - out
     - 1
     - tck
     - test data out, changed on the falling TCK edge; enable high in
       Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - clk
     - scan chains, used only under SCAN_MODE

Stream formats
--------------

NoC job
~~~~~~~

A job is exactly ``9 + TERMS`` beats of 256 bits, with ``qry_tlast`` on the
last beat. Each vector beat is one query-store row. Every beat after the
header is written unchanged to row beat-1 of the job's slot.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [8:0], [23:16]
     - k_a (0 to 256), nprobe_a (1 to 128)
   * - 0
     - [40:32], [55:48]
     - k_b, nprobe_b
   * - 0
     - [95:64]
     - job tag, returned with the results
   * - 0
     - others
     - reserved, write 0
   * - 1 to 8
     - [127:0], byte m at [8m+7:8m]
     - query A dimension 16(beat-1)+m, signed INT8
   * - 1 to 8
     - [255:128], byte m at [128+8m+7:128+8m]
     - query B dimension 16(beat-1)+m, signed INT8
   * - 9 to 8+TERMS
     - [127:0], [255:128]
     - terms 2(beat-9) and 2(beat-9)+1 of the flat term list

The flat term list holds query A's terms 0 to TERMS-1, then query B's. A term
is 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - lo (range) or value (masked equality)
   * - [63:32]
     - hi (range) or mask (masked equality)
   * - [65:64]
     - kind: 0 off, 1 range, 2 masked equality, 3 reserved (taken as off)
   * - [66]
     - attribute select: 0 attr0, 1 attr1
   * - [127:67]
     - reserved, ignored

A range term holds when lo <= attr <= hi, unsigned. A masked-equality term
holds when (attr & mask) == (value & mask). An entry passes a query when every
term of that query that is not off holds, so a query with every term off
passes everything.

A job whose ``qry_tlast`` comes on another beat than the last is an error
(event ``JOB_LENGTH``). The engine discards everything through the beat with
``qry_tlast``, frees the slot and parses the next beat as the start of a job.
A job whose ``qry_tlast`` is missing on its last beat is discarded the same
way, up to and including the next beat that carries ``qry_tlast``.

Channel entries
~~~~~~~~~~~~~~~

Lists and the centroid table are stored in HBM in 64-byte beats. An entry
takes one 128-bit quarter of nine consecutive beats (a group), so a group
holds entries 4g to 4g+3 in quarters 0 to 3. A transfer of count n occupies
ceil(n/4) x 9 beats from its start address, and ``chn_tlast`` marks its last
beat.

.. list-table::
   :header-rows: 1

   * - beat of group
     - quarter bits
     - content
   * - 0 (header)
     - [31:0], [63:32], [95:64]
     - ID, attr0, attr1 ([127:96] reserved, ignored)
   * - 1 to 8
     - byte m
     - dimension 16(beat-1)+m, signed INT8

In the last group of a transfer the quarters at and above n mod 4 (when that
is not 0) are empty and their contents are ignored. In a centroid entry the ID
field carries the list number in bits [10:0], and bits [31:11] are ignored.

The distance is the sum over 128 dimensions of (q - x) squared. It fits
23 bits. Candidates and results are ordered by (distance, ID), smaller first,
so ties have one outcome.

Transfers return in descriptor order. The engine checks the position of
``chn_tlast`` against the count on every transfer. If ``chn_tlast`` comes
early, the transfer ends there, the rest of its group is taken as empty, and
the event ``TLAST`` is set. If it is missing at the counted last beat, the
transfer ends at the count, the beats up to and including the next
``chn_tlast`` are dropped, and ``TLAST`` is set. In both cases the job runs to
its end on what was scored.

``chn_idle`` bounds the drop. Once ``chn_idle`` shows that the controller owes
no beat and no beat is waiting at the input, a transfer that is still open
(one whose beats were dropped, or one that got fewer beats than its count
without ``chn_tlast``) is filled with empty entries to the end of its current
group and ends, ``TLAST`` is set, and any drop ends. Every misplaced or
missing ``chn_tlast`` therefore ends with the job finished. This relies on
``chn_idle`` being low at the first ``clk`` edge after the edge that takes a
descriptor (``dsc_valid`` and ``dsc_ready`` both high), and staying low until
every beat that the controller owes has been taken. ``chn_idle`` is high only
when the controller owes no beat.

Descriptors
~~~~~~~~~~~

A descriptor is {start[25:0], count[12:0]} in beats and entries. The engine
issues the centroid table's descriptor from the CSRs at the start of a job,
then list descriptors from the directory. At most two descriptors are
outstanding (issued and not yet ended by ``chn_tlast`` or the count). A
directory entry of count 0 is never issued.

Results
~~~~~~~

For each job the engine sends query A's results and then query B's. Each part
starts with one header beat, followed by the results two to a beat, nearest
first. ``res_tlast`` is high on the last beat of query B's part.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - header
     - [31:0]
     - job tag
   * - header
     - [32]
     - query: 0 A, 1 B
   * - header
     - [48:40]
     - number of results r (0 to k)
   * - header
     - [63:56]
     - the ``EVENT`` bits [7:0] raised from the job's start, before its
       centroid phase, to the start of its result phase, so its own
       ``RANGE``, ``CENT_RANGE`` and a ``TLAST`` on its centroid table are
       included, and a ``JOB_LENGTH`` raised by the job parser in that time
       too (``JOB_DONE`` is 0 here)
   * - header
     - others
     - 0
   * - result beat j
     - [31:0], [54:32]
     - ID and distance of result 2j
   * - result beat j
     - [95:64], [118:96]
     - ID and distance of result 2j+1, or 0 if r is odd and this is the last
   * - result beat j
     - others
     - 0

A part holds ceil(r/2) result beats. r is k unless fewer than k entries passed
the query's terms over all lists fetched for the pair.

Query processing
----------------

Centroid phase
~~~~~~~~~~~~~~

The engine fetches the centroid table (``CENT_START``, ``CENT_COUNT``), scores
every centroid for both queries and keeps, for each query, the nearest 128 by
(distance, list number). If ``CENT_COUNT`` is 0 or above 2048, no table is
fetched, both parts return 0 results and ``CENT_RANGE`` is set.

Expansion rule
~~~~~~~~~~~~~~

Each query has a ranking of up to 128 lists, nearest first. A list is issued
once per job, however many rankings hold it, and an issued list is consumed
for both queries. The engine keeps S (entries scanned, shared) and P_a, P_b
(entries that passed each query's terms) over all lists that have ended, and
L_out, the summed count of lists issued that have not ended.

A query q wants another list when it has an unconsumed list in its ranking and
one of these holds:

* one of its own nearest nprobe_q lists is unconsumed;
* S is 0;
* P_q x (S + L_out) < k_q x S.

Decisions are taken at the start of the list phase and after each list ends,
in the cycle after all four partitions have reported it, and at no other time.
At a decision point the engine decides repeatedly while fewer than two lists
are outstanding. One decision serves one query: the wanting query whose turn it
is (turns alternate A, B, starting with A in each job; a query that does not
want is passed over). That query's nearest unconsumed list is consumed. If its
directory count is 0, the same decision is taken again at once with the same
totals; otherwise its descriptor is issued. When neither query wants a list and
no list is outstanding, the list phase ends. The sequence of descriptors is
therefore a function of the data alone.

The turn passes to the other query only when a descriptor is issued. A query
that is passed over because it does not want is therefore on turn again after
its partner has been served. A consumed empty entry leaves the turn where it
is. S counts the entries that the partitions scored, so a transfer closed
early by ``chn_tlast`` adds fewer than its count, while L_out always uses the
directory count.

List numbers in the centroid table must be distinct. With a repeated list
number a ranking can hold the list twice, and it may then be fetched twice.

A query with k = 0 never wants a list through the last test and returns 0
results. k above 256 is taken as 256, and nprobe of 0 or above 128 as 1 or
128, each with the event ``RANGE``.

Heaps and results
~~~~~~~~~~~~~~~~~

Every fetched entry is scored for both queries. A query's result is the k
smallest (distance, ID) among the entries that passed its terms over all lists
fetched for the pair, in increasing order. Which partition's candidate the heap
takes first in a cycle is free, since the outcome does not depend on it.

Jobs and slots
~~~~~~~~~~~~~~

The engine holds four jobs (slots). A job's rows are loaded while earlier jobs
run. When every slot is full, ``qry_tready`` stays low until a job's list phase
ends. Jobs run in arrival order, and their results leave in that order. The
next job's centroid phase may overlap the current job's result phase.

AXI4-Lite registers
-------------------

32-bit registers at byte addresses. Unmapped addresses read 0 and return
OKAY; writes to them are ignored. A read and a write to the same register that
arrive at the same ``lite_clk`` edge are ordered write first, so the read
returns the new value. Here a write arrives at the edge that takes its last
channel.

We register the write address, data and strobes as each channel is taken and
perform the write from those copies only, one ``lite_clk`` edge later when no
directory read is in flight. In ``capture``, where the AXI4-Lite side runs on
``clk``, no ``csr_`` input then reaches a register except the copies and the
valid and ready logic. A read taken at the same edge as a write's last channel
waits that one edge, and so does a directory read, which is sent only after
the write. A read taken earlier returns the old value.

The table counts ``lite_clk`` edges from edge n, the edge that takes the
read address or the write's last channel, to the first edge at which the
master samples ``csr_bvalid`` or ``csr_rvalid`` high. The master takes each
response at that edge.

.. list-table::
   :header-rows: 1

   * - access
     - performed or sent to the directory
     - response sampled
   * - register write
     - n + 1
     - n + 2
   * - register write with a directory read in flight at n
     - one edge after the edge that takes the directory's answer to the read
     - one edge after it is performed, n + 5 with the read address taken at
       n - 1 and the directory otherwise idle
   * - register read
     - 
     - n + 2
   * - register read with a write's last channel at n
     - 
     - n + 3
   * - ``DIR_COUNT`` write
     - n + 1, or as for a register write with a directory read in flight at n
     - one edge after the edge that takes the directory's answer
   * - ``DIR_READ_START``, ``DIR_READ_COUNT`` read
     - n + 1, or n + 2 with a write's last channel at n
     - one edge after the edge that takes the directory's answer

A directory read (``DIR_READ_START`` or ``DIR_READ_COUNT``) is in flight at n
when it was sent to the directory at or before n and its answer is taken
after n.

``csr_awready`` and ``csr_wready`` rise again at the edge that takes the write
response, so back-to-back writes take three ``lite_clk`` cycles each when no
directory access is open. A directory access keeps them low from the edge
after the one that sends it to the directory, and they rise no earlier than
the edge that takes the directory's answer.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x1F5C0001
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] job active, [1] centroid phase, [2] list phase, [3] result phase,
       [6:4] jobs held (0 to 4), [8] channel framed (seen ``chn_idle`` after
       reset)
   * - 0x008
     - ``EVENT``
     - W1C
     - 0
     - [0] ``JOB_DONE``, [1] ``TLAST``, [2] ``RANGE``, [3] ``CENT_RANGE``,
       [4] ``JOB_LENGTH``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x1E
     - a set bit lets the matching ``EVENT`` bit raise ``csr_irq``
   * - 0x010
     - ``CENT_START``
     - RW
     - 0
     - [25:0] centroid table start, in beats
   * - 0x014
     - ``CENT_COUNT``
     - RW
     - 0
     - [12:0] centroid count, 1 to 2048
   * - 0x018
     - ``DIR_INDEX``
     - RW
     - 0
     - [10:0] directory entry for the next ``DIR_DATA`` access
   * - 0x01C
     - ``DIR_START``
     - RW
     - 0
     - [25:0] start staged for the next ``DIR_COUNT`` write
   * - 0x020
     - ``DIR_COUNT``
     - WO
     - 
     - a write stores {``DIR_START``, wdata[12:0]} at ``DIR_INDEX`` and
       increments ``DIR_INDEX`` when it is performed (n + 1), so a
       ``DIR_INDEX`` read taken at or after the write's last channel returns
       the incremented index. It reads 0.
   * - 0x024
     - ``DIR_READ_START``
     - RO
     - \-
     - [25:0] start of directory entry ``DIR_INDEX``
   * - 0x028
     - ``DIR_READ_COUNT``
     - RO
     - \-
     - [12:0] count of directory entry ``DIR_INDEX``; the read then
       increments ``DIR_INDEX``
   * - 0x02C
     - ``JOBS_DONE``
     - RO
     - 0
     - jobs whose results have left, modulo 2^32

Bits outside a register's fields read 0 and ignore writes. Byte strobes are
honoured on RW and W1C registers, so an ``EVENT`` write clears only the bits
in lanes whose strobe is set. A ``DIR_COUNT`` write takes wdata[12:0]
whatever its strobes. Both functional resets set ``DIR_INDEX`` to 0 and keep
the directory's contents, so after either reset ``DIR_READ_START`` and
``DIR_READ_COUNT`` return entry 0 as loaded.

The core sets an ``EVENT`` bit whenever it raises the event, whichever job
the event concerns, and a write of 1 clears the bit. A set that meets a clear
in one cycle leaves the bit set. A result header gives the events of its own
job, as defined under Results.

``STATUS`` and the directory's answers to ``DIR_READ_START``,
``DIR_READ_COUNT`` and ``DIR_COUNT`` are taken by the AXI4-Lite side through
registers that load at the ``clk`` edges between ``lite_clk`` edges (at every
edge under SCAN_MODE). A read therefore shows the core's state as it stood
after the ``clk`` edge two edges before the ``lite_clk`` edge that loads
``csr_rdata``, which is one ``lite_clk`` edge before the master first samples
``csr_rvalid`` high. A directory access is answered up to one ``lite_clk``
cycle after the core's answer. No ``lite_clk`` register takes a core value that changes at its own
edge, so zero-delay simulation and the hardware agree.

The directory is a single-port SRAM shared by descriptor reads and CSR
accesses. A descriptor read and a CSR access in one core cycle are served
descriptor read first; the CSR access waits one cycle. A CSR write to the
directory during a job is performed, and the job's later reads of that entry
see the new value; software should load the directory between jobs.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The engine's
ports are on the die, so it has no boundary-scan register, and SAMPLE/PRELOAD
and EXTEST are not implemented. This is the one deviation from the standard.
Capture-IR loads 0b0001. An instruction, with the mode of SCAN_MODE or
MBIST_RUN, becomes current at the falling TCK edge in Update-IR.
Test-Logic-Reset restores IDCODE and ends both modes at its falling TCK edge,
and ``jtag_trst_n`` does so at once. A mode therefore takes effect, or ends,
with TCK stopped at 0 in Run-Test/Idle or Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - effect
   * - 0b0001
     - IDCODE
     - 32 bits, 0x11F5C001
     - loaded on Test-Logic-Reset
   * - 0b0100
     - SCAN_MODE
     - bypass
     - ``test_mode`` high: scan chains and test clocking
   * - 0b0101
     - MBIST_RUN
     - bypass
     - ``bist_mode`` high: every memory BIST starts, once
   * - 0b0110
     - MBIST_STATUS
     - 171 bits
     - captures the BIST results
   * - 0b1111 and others
     - BYPASS
     - 1 bit, captures 0
     -

The MBIST_STATUS register, shifted out from bit 0, holds: [0] all 13 done,
[1] any failed, then for macro m (0 to 12) 13 bits from bit 2 + 13m:
{done, fail, first failing address[10:0]} with done at the highest bit and
the address zero-extended. The address is 0 when the macro passed. Bit 0 comes
from a synchronized done, so the other bits are stable whenever it reads 1:
the TAP reads a copy of the results that the core loads only while its done
and the TAP's synchronized done, returned to ``clk``, are both low, and the
core's done falls only once the TAP has seen it high. A run goes on to its
end when another instruction is loaded or the TAP is reset (by
``jtag_trst_n`` or by TMS). Only a core reset or a new MBIST_RUN, loaded after
another instruction or a TAP reset, stops it. Either clears the sequencers at
once, while MBIST_STATUS goes on reading the old results with bit 0 set until
the TAP's synchronized done falls, at the second rising TCK edge after the
core's done falls, and then reads all zeros until the next run is done. A
capture never shows some bits old and others cleared.

.. list-table::
   :header-rows: 1

   * - macro m
     - memory
   * - 0 to 3
     - query store of partition m
   * - 4 to 7
     - candidate queue of partition m-4
   * - 8, 9
     - probe ranking A, B
   * - 10
     - list directory
   * - 11, 12
     - merged heap A, B

The BIST runs March C- with solid backgrounds at ``clk`` rate: up (w0); up
(r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). The first
failing address is that of the first read that miscompares. A run keeps the
SRAM busy for exactly 10 x depth cycles, and ``done`` rises three cycles
later (20,483 core cycles for the directory, the longest). Functional
traffic must be idle under MBIST_RUN; the memories' contents are lost.

Scan test
---------

Under SCAN_MODE every scanned register runs on ``clk``, the AXI4-Lite
registers through the test mux, and both reset synchronizers are bypassed.
The tester holds ``rst_n`` and ``lite_rst_n`` high through shift and
capture, so the core and AXI4-Lite resets stay inactive. The reset register
of each unit of the top and the registered resets of the partitions are in
the chains like any other register, so in a capture cycle each unit is reset
or not as the pattern sets it. These resets are all synchronous, so they do
not disturb shift. The TAP's registers and the divider register are not
scanned.

The scan paths are built for a 5 ns shift cycle, so the tester must keep two
rules for ``scan_en``:

* at every rising ``clk`` edge at which ``scan_en`` is high, the rising
  edge before it is at least 5 ns earlier;
* ``scan_en`` changes at least 5 ns before the next rising ``clk`` edge.

Capture pulses at the core period are therefore given with ``scan_en`` low,
the first of them at least 5 ns after ``scan_en`` falls. Outside SCAN_MODE
``scan_en`` is held low.

Ports of ivf_part
-----------------

All partition ports are on ``clk`` and sit on the partition's south edge. Every
input is registered at the partition's edge and every output is driven by a
register, so a path across the boundary carries only wire.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (low) registered in the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``chn_valid``
     - in
     - 1
     - a beat of a group
   * - ``chn_first``
     - in
     - 1
     - the beat is a header (beat 0)
   * - ``chn_empty``
     - in
     - 1
     - the quarter is empty; an entry is dropped if this is high on any of its
       beats
   * - ``chn_last``
     - in
     - 1
     - high on the ninth beat of the last group of a transfer
   * - ``chn_cent``
     - in
     - 1
     - the transfer is the centroid table
   * - ``chn_slot``
     - in
     - 2
     - job slot whose query rows score this beat
   * - ``chn_data``
     - in
     - 128
     - the quarter
   * - ``qwr_valid``, ``qwr_addr``, ``qwr_data``
     - in
     - 1, 6, 256
     - query-store row write: slot in [5:4], row in [3:0]
   * - ``qwr_done``
     - out
     - 1
     - one-cycle pulse when the write has been performed
   * - ``ctl_load``, ``ctl_slot``
     - in
     - 1, 2
     - load the term registers from a slot's term rows
   * - ``ctl_loaded``
     - out
     - 1
     - one-cycle pulse when the terms are loaded
   * - ``kth_a``, ``kth_b``
     - in
     - 23
     - current k-th distance of each query (all ones until the heap holds k)
   * - ``cand_a_valid``, ``cand_a_data``, ``cand_a_credit``
     - out, out, in
     - 1, 55, 1
     - candidate for query A, {ID, distance}; one credit is returned by each
       ``cand_a_credit`` pulse, two credits at reset
   * - ``cand_b_valid``, ``cand_b_data``, ``cand_b_credit``
     - out, out, in
     - 1, 55, 1
     - the same for query B
   * - ``cent_valid``, ``cent_list``, ``cent_dist_a``, ``cent_dist_b``
     - out
     - 1, 11, 23, 23
     - a scored centroid (no back-pressure)
   * - ``ctl_stall``
     - out
     - 1
     - a candidate ring is nearly full
   * - ``ctl_empty``
     - out
     - 1
     - both candidate rings are empty; it changes in the same cycle as the
       ``cand_*_valid`` that empties a ring
   * - ``ctl_rep_valid``, ``ctl_rep_cent``, ``ctl_rep_scanned``,
       ``ctl_rep_pass_a``, ``ctl_rep_pass_b``
     - out
     - 1, 1, 12, 12, 12
     - one report at the end of each transfer: entries scored, and entries
       that passed each query's terms (for a centroid transfer both pass
       counts equal the scored count)
   * - ``bist_run``
     - in
     - 1
     - start both memory BISTs (level; a rise starts one run)
   * - ``bist_status``
     - out
     - 26
     - {done, fail, addr[10:0]} of the query store in [25:13] and of the
       candidate queue in [12:0]

A partition raises ``ctl_stall`` when either ring holds 112 or more entries,
so the beats that the top has already accepted still fit. A transfer's report
is sent only after every candidate of that transfer has been written to its
ring and counted in ``ctl_empty``. The top carries ``cand_*_valid``,
``cand_*_data`` and ``ctl_empty`` through the same number of registers, so
once the report has arrived, ``ctl_empty`` high means that every candidate of
the partition is in the heap's buffers.

``cand_a_valid`` is high for one cycle for each candidate sent, and the
partition sends only while it holds a credit. The heap holds a two-entry
buffer for each partition and query, and pulses ``cand_a_credit`` each time it
takes an entry out of it.

A candidate is queued for query q when the entry passes q's terms and its
distance is at most ``kth_q``. The heap re-compares it with its current root.
