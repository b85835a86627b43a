==============================
Starflower-HDMR specification
==============================

Starflower-HDMR is the read response path for host-managed device memory in
one x16 port of a CXL Type 2 accelerator. Reads arrive from the link layer,
are classified by the bias of their 4 KiB page in a bias cache, and are served
from device memory (device path) or first offered to the host (host path).
Memory data is corrected per 64-bit word on the memory clock and lands in
two-clock buffers, host data lands in its own buffer, and a merge unit returns
one 64-byte line per core cycle. The block is implemented flat in ASAP7 as the
level ``hdmr``.

What is seen at the ports and registers (formats, path rules, flips, resets,
throughput) is given in the interface specification and is not repeated here.
This document gives the design behind it, its main sizes and margins, and its
floorplan and clocking.

Design
======

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 13 14 14 47

   * - Unit
     - Instance
     - Clock
     - Region
     - Function
   * - ``link_in``
     - ``u_link_in``
     - core, free
     -
     - Request and host answer input registers, admission credits,
       admission bubble.
   * - ``lookup``
     - ``u_lookup``
     - core
     - lookup
     - Bias cache read, tag compare, page-bit select, decision, refill and
       prefetch control, reset sweep.
   * - ``flip``
     - in ``u_lookup``
     - core
     - lookup
     - 16-entry flip tracker, page match in every lookup, commit sequence.
   * - ``dispatch``
     - ``u_tracker/u_dispatch``
     - core
     - track
     - Skid queue, slot allocation, memory and host request issue.
   * - ``slots``
     - ``u_tracker/u_slots``
     - core
     - track
     - State of 128 landing slots, memory and host ready queues, response
       scheduler.
   * - ``snoop``
     - ``u_tracker/u_snoop``
     - core
     - track
     - Snoop tracker with ``SNOOP_ENTRIES`` entries.
   * - ``hostbuf``
     - ``u_hostbuf``
     - core
     - hostbuf
     - Host data write stage and host buffer read, indexed by snoop entry.
   * - ``landing``
     - ``u_landing``
     - mem write, core read
     - landing
     - Landing buffer write side (memory clock) and read side with lane
       capture flops.
   * - ``ecc``
     - ``u_ecc``
     - mem
     -
     - Input register and eight SEC-DED decoders in two stages.
   * - ``memq``
     - ``u_memq``
     - core free, mem
     -
     - Request FIFO, completion FIFO, outstanding-read count, clearing
       handshake after a reset of either side.
   * - ``merge``
     - ``u_merge``
     - core
     - merge
     - Line select between host and memory data, response queue, refill word
       extraction.
   * - ``regs``
     - ``u_regs``
     - pclk, core free
     -
     - APB slave, registers, command handshake into the core.
   * - ``clkrst``
     - ``u_clkrst``
     - all
     -
     - Root clock muxes, five regional gates, reset synchronizers.

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
module. Every functional flop has a synchronous active-high reset so that it
can become a scan flop. Only the reset synchronizers use asynchronous flops,
and they stay out of the chains.

Lookup pipeline
---------------

Every request takes the same lookup pipeline, which never stalls. Admission
is decided from registered credit counts, so a request is accepted only while
the skid queue has a place for it and for every request already in the
pipeline.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - Request in the input register. The set index addresses the four tag
       and four bias macros. The flip tracker compares the page with its 16
       entries and registers the match.
   * - L1
     - Macros read. Tag compare in four ways, page-bit select (64 to 1 per
       way), way select, OR with the registered flip match and ``DEV_EN``.
       The decision is registered at the end of the cycle.
   * - L2
     - Decision written into the skid queue. A miss requests its demand
       refill, and a hit in the upper half of an entry may request the
       prefetch.
   * - D
     - Dispatch from the skid queue. A device-path read takes a slot and
       pushes its memory request. A host-path read takes a snoop entry and
       sends its host request.

The macros are single-ported. An install, a sweep write, and the read and
the write of a commit's invalidation each take one cycle, for which
``link_in`` leaves L0 empty. Each such port user is booked two cycles ahead by
a registered bubble request to ``link_in``. A miss starts a demand refill on
slot 126 unless a refill of that entry is outstanding. At most one refill
request is made per cycle, and a demand refill goes before the prefetch. A
refill is marked outstanding from the miss until every lookup that read the
tags before its install has left L2 (section Rules settled in the second
review). A stale refill still counts as outstanding.

An install writes an invalid way of its set whenever the set has one at the
install, so the way is chosen at the install, not when the refill starts:

- ``lookup`` keeps a copy of the valid bit of every tag word in four columns
  of 256 flops (``g_record[m].valid_q``), one per way. Each column has its
  own clock gate, opened only by a tag write of its way.
- Every tag write (sweep, install, and each matched way of a commit's
  invalidation) is registered with its set and valid bit and copied into the
  record at the next edge. This keeps the row decode off the tag gate enable.
  The staging registers have no reset, so the sweep writes made during a core
  reset reach the record too.
- A refill reads its set's valid ways from the record when it starts in L2,
  with the registered write that is still on its way and the tag write of the
  start cycle applied. From then on it applies every tag write to its set.
- In every cycle the refill registers the way that its install would write,
  the first invalid way of the set, or the round-robin victim when the set is
  full. The round-robin pointer steps on every install.

An install in cycle t therefore writes a way chosen from every tag write up to
cycle t-1, and it is the only port user in cycle t. Two installs to one set
in consecutive cycles, or an invalidation and then an install, are both seen.
In synthesis the record takes ``lookup``, with its refill units and without
``flip``, from 2,564 cells and 480 flops (release 1.2 RTL) to 7,458 cells and
1,522 flops (release 1.3).

Admission must count each request once, in a shadow of its stage or in the
free count of the skid queue. The table follows a request accepted in cycle
n. The skid queue writes the decision at the end of L2, and its free count
(``skid_free``) is registered from the count that already holds that write.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Request
     - Counted by ``link_in``
   * - n
     - Accepted (``lnk_req_valid`` and ``lnk_req_ready``)
     - ``ready_q``
   * - n+1
     - L0
     - ``req_valid_q``
   * - n+2
     - L1
     - ``l1_valid_q``
   * - n+3
     - L2, written into the skid queue at the end of the cycle
     - ``l2_valid_q``
   * - n+4
     - In the skid queue
     - ``skid_free``

``ready_q`` for cycle t+1 is set in cycle t when ``skid_free`` is at least
the sum of ``req_valid_q``, ``l1_valid_q``, ``l2_valid_q`` and ``ready_q``
plus one, the last place being for a request accepted in cycle t+1. An entry
dispatched in cycle t is left out of ``skid_free`` until cycle t+2, which
errs on the safe side. Release 1.0 also counted a fourth shadow,
``push_valid_q``, set in cycle n+4, so it counted each request twice in that
cycle and lost a second accept cycle after each tag write. Release 1.1 drops
that term by a functional ECO (section Release 1.1 ECO).

Memory path
-----------

Memory requests cross to ``clk_mem`` through the request FIFO. Returns are
handled on ``clk_mem`` as below, and a completion carrying the slot and line
status crosses back through the completion FIFO into the memory ready queue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work (``clk_mem``)
   * - E0
     - Return registered at the port (576 data bits, slot, valid).
   * - E1
     - Eight syndromes computed and registered with the data.
   * - E2
     - Syndrome decode, bit correction, word and line status. Corrected words
       and slot registered for the landing write.
   * - W
     - One 64-bit word written into each of the eight landing macros at the
       slot address. The completion is pushed in the same cycle.

Host path
---------

A host-path read sends a host request tagged with its snoop entry and waits
for the single answer. An answer with data is written into the host buffer at
the snoop entry's address one cycle after the answer register, and the entry
enters the host ready queue no earlier than that write. An answer without
data gives the entry a slot, with priority over dispatch, and sends its
memory read. The read is made only then, because memory holds the latest
value only after the host has answered. A slot is therefore held by a
host-path read only in its memory phase.

A read answered without data frees its snoop entry when its memory read
takes a landing slot. The host has answered by then, so no further answer can
arrive for that entry. A read answered with data frees its entry when its
response is issued, because until then the host buffer holds its line at the
entry's address. An entry freed at a slot reaches the free list a cycle
later, and the scheduler starts no host data issue in that cycle, so the free
list takes at most one entry a cycle.

Merge and response
------------------

The scheduler serves the memory and host ready queues alternately when both
hold work, and starts at most one line a cycle, each only with a response
queue credit. A refill completion is issued the same way and delivers its
bias word to the lookup instead of the response queue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work (core clock)
   * - S
     - Issue registered. Landing macros (or host buffer) read at the end of
       the cycle. The slot (or snoop entry) is released.
   * - S+1
     - Each 64-bit lane captured in flops beside its macro.
   * - S+2
     - Lanes carried to the elbow. The registered select picks host or memory
       data. It is copied once per lane, so no flop drives more than 64 mux
       inputs. Merged line captured.
   * - S+3
     - Line carried to the response queue at the pins and written.
   * - S+4
     - Earliest cycle on ``lnk_rsp``.

The host buffer is single-ported. A host data write has priority, and the
scheduler starts no host buffer read in the write cycle.

Flips
-----

Flip commands arrive from ``regs`` as a level command with a one-cycle done
pulse. A start allocates a tracker entry, which matches every lookup from the
cycle it is live. A commit marks stale every refill record of the page's
entry that exists when the commit is taken. It then reads the set in one
empty L0 cycle, registers the mask of ways that hold the entry, and writes
the invalidation of every such way two cycles after the read. The tracker
entry is released two cycles after the invalidation write, and the commit
completes at that release edge. The pipeline model shows no fault with a
release at the write edge itself, so the two cycles are margin for lookups
that read the old tag.

A refill record is held until its install write edge, and its stale bit is
checked in the write cycle. A stale refill installs nothing. Where the
prefetch has left an entry in two ways, the entry counts as device bias if
any matching way says device.

Memories
--------

All 18 macros have typical views only and carry a 10% derate in timing.
Figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 16 12 10 19

   * - Role
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Power
     - Ports
   * - Tags
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - 1,404
     - 1 mW
     - 1RW, core
   * - Bias bits
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
     - 2 mW
     - 1RW, core
   * - Landing
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2,247
     - 2 mW
     - write mem, read core
   * - Host data
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 3,112
     - 3 mW
     - 1RW, core

Power is per macro as set for the IR drop analysis. Macro contents are not
reset, which is why the lookup sweeps all 256 sets after a core reset. Every
signal pin is on M4 at the west edge of the unrotated macro.

A macro's read data holds its last read until the next clock edge with
``ce_in`` at 1, and a write cycle returns the old word of the written
address. From release 1.2 the tag and bias macros' clocks are stopped while
their outputs hold the words that the next lookup needs (section Release 1.2
ECO), so the design relies on the read data holding while the clock is
stopped. A compiled SRAM in their place must do the same.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Root
     - Sinks
   * - ``clk_core``
     - mux with ``scan_clk``
     - Five regional gates and the free core clock (``link_in``, core side of
       ``memq``, core side of ``regs``, enable logic).
   * - ``clk_mem``
     - mux with ``scan_clk``
     - ``ecc``, landing write side, memory side of ``memq``.
   * - ``pclk``
     - mux with ``scan_clk``
     - APB side of ``regs``.

Each domain's reset is asserted asynchronously and released through a
two-flop synchronizer on the domain's own root clock. The synchronized core
reset is ORed into every regional gate enable, so that gated flops see clock
edges while the reset is held. The crossings are the request FIFO, the
completion FIFO, the memory-down and link-up status, the outstanding-read
drain, the command handshake and the status bits. Every receiving synchronizer
runs on a free clock, and its pending bit is in the enable of the region that
it wakes.

Both FIFOs clear by handshake. A side in reset holds its outgoing Gray pointer
until the other side acknowledges that it has stopped reading it, and then
both sides clear together. A reset that rewrote a Gray pointer under a running
reader could be captured as a pointer several places away.

Regional gates
--------------

Each region's gate is an ``ICGx4_ASAP7_75t_L`` with ENA driven by the
region's ``active`` signal ORed with the synchronized core reset, and SE driven
by ``scan_en``. A region's ``active`` is a combinational OR of registered bits
only, which are its own valid and busy bits and the registered valid bits of
inputs from other units. A gated flop may change only in a cycle whose enable
is 1, so every flop that would change must be covered by the OR.

.. list-table::
   :header-rows: 1
   :widths: 12 24 46 18

   * - Region
     - Units
     - Enable terms
     - Flops (estimate)
   * - lookup
     - ``lookup``, ``flip``
     - L0 valid, L1 and L2 valid, refill pending or outstanding, refill word
       valid, command pending, sweep running
     - 830
   * - track
     - ``dispatch``, ``slots``, ``snoop``
     - decision valid, skid or ready queue not empty, host request pending,
       completion valid, answer valid, response credit, memory down
     - 8,000
   * - hostbuf
     - ``hostbuf``
     - answer valid with data, write stage valid, host buffer read valid
     - 530
   * - landing
     - ``landing`` read side
     - landing read valid, capture valid
     - 520
   * - merge
     - ``merge``
     - issue valid, merge stage valids, response queue not empty
     - 3,900

The free core clock drives about 1,380 flops. The host answer register (520)
and the storage of the request FIFO (656) make up most of them, because both
are written in the cycle that an input arrives. The gated share is therefore
about 91% against the required 90%. If the first synthesis shows less, the
request FIFO storage moves behind the track gate, whose enable already covers
every push, and the share rises to about 95%.

Sizes and margins
=================

Outline
-------

The L was sized from the netlist at 53% utilization. Cells are
counted at their area with every flop at the area of its scan twin, which
gave 11,622 um2 in the first synthesis at ``SNOOP_ENTRIES`` 16, and the
macros add 9,573 um2. The L is three quarters of its bounding box, and the
core keeps a margin of 2.16 um from every edge, the notch's too. Half the box
side is snapped to 2.16 um, the common multiple of the 0.27 um row height and
the M4 pitch, so that rows, macros and the notch corner share one grid. This
gives a box of 237.60 um with the notch corner at 118.80 um, 40,306 um2 of
core and a starting utilization of 52.6%. The same sizing gave 241.92 um at
32 entries.

The outline was fixed at RTL freeze (commit 8f47029) at this size:

.. list-table::
   :header-rows: 1

   * - Bounding box
     - Notch corner
     - Die area
     - Core area
   * - 237.60 um x 237.60 um
     - (118.80, 118.80) um
     - 42,340.32 um2
     - 40,306 um2

The floorplan uses this outline whatever the netlist, and the floorplan
check fails on any other. Cells added since freeze raise the utilization
instead: the valid-way record of release 1.3 brings the cells to 12,425 um2
and the starting utilization to 54.6% (section Release 1.3).

Slots and the full-rate bound
-----------------------------

The slot number has 7 bits, which gives 128 slots, of which 126 carry reads
and 2 are reserved for refills (one demand, one prefetch). By Little's law,
one line per core cycle needs as many slots as core cycles that each read
holds its slot. A slot is held for the memory round trip plus the fixed
pipeline and crossing latency below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Dispatch and request FIFO push
     - 1
   * - Request FIFO crossing and memory port register
     - 4
   * - E0 to E2
     - 3
   * - Landing write and completion push
     - 1
   * - Completion FIFO crossing
     - 3
   * - Ready queue and scheduler pick
     - 2
   * - Landing read and slot release
     - 1
   * - Allowance for queueing and synchronizer uncertainty
     - 10
   * - Total
     - 25

The device path therefore runs at full rate while 126 - H >= RT + 25, where
RT is the memory round trip and H the number of slots held by host-path reads
in their memory phase. This gives RT + H <= 101 core cycles, which the
interface specification states as 100.

The workload run measured 9,212 responses in a window of 9,216 core cycles
that crosses two entry boundaries on release 1.0, and 9,214 on release 1.1.
Both print ``FIGURE device_lines_per_kcycle 1000`` after rounding. The lines
missing from the window are admission bubbles, two per cache install on
release 1.0 and one on release 1.1 (section Release 1.1 ECO).

Queue and FIFO depths
---------------------

- Request FIFO, 16 places. A Gray-pointer FIFO passes one entry a cycle only
  if it holds at least one pointer round trip, about 8 cycles (write, two-flop
  synchronizer, read, synchronizer back). The second 8 places absorb that
  many cycles of ``mem_req_ready`` low before dispatch stops.
- Completion FIFO, 128 places. Memory returns come at up to 1.066 GHz with no
  ready, and the core pops at most one completion per 1.0 GHz cycle. A burst
  of all 128 slots back to back leaves about 128 x (1 - 0.938) = 8
  completions plus 3 cycles of synchronizer latency waiting. A smaller FIFO
  would rest on those assumptions with nothing to hold memory back. With one
  place per slot, and at most one completion per slot in flight, no timing
  can overflow it. The cost is 1,152 flops in the memory domain.
- Skid queue, 8 places. The admission credit loop runs from the registered
  ``lnk_req_ready`` through L0, L1, L2 and the skid write to the registered
  free count, 6 cycles. Full rate needs 6 places, and 2 more let dispatch
  pause for two cycles (priority for a host-path memory read or a refill)
  without closing admission.
- Response queue, 6 lines. A credit is spent at issue in S and returns in the
  scheduler in S+6 (queue write at the end of S+3, line out in S+4, registered
  credit pulse in S+5). One line a cycle therefore needs 6 lines. With fewer,
  the rate falls, and with no queue a one-cycle ``lnk_rsp_ready`` low would
  strand the lines of S+1 to S+3.
- Memory ready queue 128 places and host ready queue ``SNOOP_ENTRIES``
  places, each sized to its index space so that neither can overflow.

Snoop entries
-------------

``SNOOP_ENTRIES`` is 16, set after the first synthesis from the accepted range
of 16 to 48 (section Instance counts). Host-path bandwidth is the entry count
divided by the time an entry is held. An entry is held for the host round
trip plus about 7 core cycles, for either kind of answer (section Host path).
With a host round trip of 200 core cycles, for example, 16 entries carry
0.08 lines a cycle. Answers with data that arrive in consecutive cycles hold
their entries longer, because the single-ported host buffer takes every
write before any read (section Merge and response), so answers with data
carry at most one line every two core cycles.

Decision cycle
--------------

The L1 decision must fit one core cycle at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Macro clock to output (218 ps with the 10% derate)
     - 240
   * - Wire, including the way select between column pairs
     - 65
   * - Tag compare (page-bit select runs in parallel and is shorter)
     - 120
   * - Way select and OR with flip match and ``DEV_EN``
     - 60
   * - Flop setup
     - 25
   * - Setup uncertainty
     - 30
   * - Slack in a 1,000 ps cycle
     - 460

The flip match is registered at the end of L0, so only a single OR remains
for it in the decision cycle.

Gate enables
------------

A regional gate sits at the end of its branch and sees the clock 180 to
250 ps earlier than its region's flops (gate plus region tree). An enable
launched by a region flop must reach the gate's latch before the next gate
edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Cycle
     - 1,000
   * - Early clock at the gate, worst case
     - -250
   * - Setup uncertainty
     - -30
   * - ICG setup at SS (library, about)
     - -45
   * - Launch flop clock to output
     - -60
   * - OCV on the unshared clock and data path
     - -35
   * - Left for the OR tree and wire
     - 580

The largest OR is the track region's, about 200 registered bits, which is
four levels of OR4 and under 100 um of wire, about 200 ps. Every enable meets
setup without a timing exception.

Clock insertion and skew
------------------------

Insertion is at most 350 ps at SS with the 5% late derate, so the budget is
333 ps before the derate:

- 120 ps for the root and the branch to the farthest gate,
- 40 ps for a regional gate,
- 170 ps for a region's tree.

Skew is at most 80 ps in each domain, across regions too. OCV on the
unshared part of the tree takes about 25 ps, which leaves 20 ps for balancing
the taps and 35 ps within a region's own tree. The landing read region spans
the whole strip, 237.6 um long. Its gate sits at the centre of its registers
and SRAM clock pins, and its tree spans the strip from there without a spur
(section Clock trunks). The memory domain has no gates and uses the same
333 ps as trunk and tree. The built tree's figures against this budget are
in the run record Core clock trunk.

Known risks, as built
---------------------

The three known risks were measured on the eighth full pass, which is signed
off at commit 77243bd, with ``make risk-paths`` at SS and the 5% derates on
the routed database and its SPEF. Slack is setup slack in ps, and each stage
is one core cycle. Paths that start or end at an SRAM rest on its
typical-only views, so their slacks are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Slack
   * - Merge stage 0: slot read address into the landing and host buffers
     - +460.0
   * - Merge stage 1: buffer read into the buffers' output registers
     - +522.5
   * - Merge stage 2: output registers into the 512 merge bits
     - +555.8
   * - Merge stage 3: merge bits into the response and backlog registers
     - +607.5
   * - Merge stage 4: response register to ``lnk_rsp_data``
     - +374.1
   * - Registered select into the 512 merge bits
     - +376.0
   * - Bias decision: tag compare in the tag SRAM's read cycle
     - +285.8
   * - Bias decision: page-bit select in the bias SRAM's read cycle
     - +333.7
   * - Bias decision: flip match
     - +735.5
   * - Regional gate enables (host buffer to lookup), no exception
     - +238.9 to +333.0

A line read from a landing or host buffer thus takes five cycles from the
read issue to ``lnk_rsp_data``. The bench probe
(``make -f mk/bench.mk bench-probe``) asserts that a line read from a buffer
reaches ``lnk_rsp`` within four core cycles when the response channel is
free.

Power grid and IR drop
----------------------

The limit is 3% of 0.63 V, 18.9 mV per rail. The block is flat, so the
whole limit is ours. The macros draw 34 mW and the logic an estimated 40 mW,
117 mA in all. The worst region is the landing strip, with 26 mW over
8,865 um2, 4.65 uA/um2. Over a landing macro alone the density is
11.3 uA/um2. The strip area is from the outline estimated before synthesis.
The measured outline gives a larger strip and a lower density, so the strip
figures below are an upper bound.

The technology LEF gives no resistance for M8 and M9, so sheet resistances
come from the platform's extraction rules, at their drawn widths: 0.46 ohm/sq
on M5, 0.38 on M6, 0.34 on M8 and 0.36 on M9, and 1.27 and 0.83 ohm/sq for
the M1 and M2 rails. Vias are 17.2 ohm (V2, V3), 11.8 ohm (V4, V5), 8.2 ohm
(V6, V7) and 6.3 ohm (V8) per cut.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M9
     - 2.0
     - 20
     - Vertical straps, the block's supply pins.
   * - M8
     - 1.0
     - 10
     - Horizontal straps, one V8 array at every M9 crossing.
   * - M6
     - 0.288
     - 4.32
     - Horizontal straps.
   * - M5
     - 0.12
     - 2.16
     - Vertical straps over cells and macros, crossing every macro's M4
       supply pins.
   * - M1, M2
     - 0.018
     - row
     - Follow-pin rails.

Pitch is from one VDD strap to the next. The M9 pins are taken as ideal sources
and each drop is estimated as a uniformly loaded strap fed at both ends
(J x pitch x span^2 x sheet resistance / (8 x width)), or as the current
through one via stack.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Strip (mV)
     - Over a landing macro (mV)
   * - M8 between M9 straps
     - 0.79
     - 0.79
   * - V8 arrays
     - 0.12
     - 0.12
   * - M5 between M8 straps
     - 0.48
     - 1.18
   * - V5 to V7 stack, 2 cuts per level
     - 1.42
     - 3.44
   * - V2 to V4 stack, or V4 to the macro pins
     - 0.25
     - 0.58
   * - M1 and M2 rails between M5 straps
     - 0.04
     -
   * - Total per rail
     - 3.1
     - 6.1

The worst estimate uses a third of the limit. The margin is left for uneven
activity and for the estimate itself, which the first power grid run
replaces. The via stacks down to M5 dominate, so they are the first thing to
widen if the analysis shows more drop.

Instance counts
---------------

The synthesis column is from the first synthesis at ``SNOOP_ENTRIES`` 16,
counted per unit before flattening and without tie cells and port buffers.
The ``lookup`` row includes the two refill units but not ``flip``. The total
includes four cells of glue in ``hdmr`` and the tracker level, and it has
16,076 flops and 10,444 um2 of cells before the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Estimated cells
     - Synthesis count
   * - ``link_in``
     - 1,500
     - 2,308
   * - ``lookup``
     - 4,000
     - 2,429
   * - ``flip``
     - 2,500
     - 3,044
   * - ``dispatch``
     - 2,000
     - 2,725
   * - ``slots``
     - 9,000
     - 17,939
   * - ``snoop``
     - 4,000 (32 entries)
     - 5,145
   * - ``hostbuf``
     - 1,200
     - 4,136
   * - ``landing``
     - 1,200
     - 2,052
   * - ``ecc``
     - 7,000
     - 9,040
   * - ``memq``
     - 5,500
     - 8,536
   * - ``merge``
     - 6,500
     - 18,622
   * - ``regs``
     - 2,500
     - 492
   * - ``clkrst``
     - 100
     - 31
   * - Total
     - 47,000
     - 76,503

Synthesis of the same RTL gave 81,877 cells at 32 entries and about 88,200
at 48, so a snoop entry costs about 330 cells rather than the 130 estimated.
``SNOOP_ENTRIES`` is set to 16, the value in the accepted range nearest
50,000 instances. The design stays far from 50,000 even there, so the planned
size is corrected to the measured one, about 76,500 cells after synthesis. The
placed count with taps and repair buffers is to be measured at placement.
Nothing was added or removed to reach a size. Release 1.3 synthesizes to
81,764 cells and 17,141 flops at 16 entries, the valid-way record taking
most of the growth (section Lookup pipeline).

Most of the growth over the estimate comes from four places:

- Slot and snoop state is held in flops, including the 126 slot tags of 16
  bits and the 128-place ring of free slots and memory completions in
  ``slots``.
- The 128-place completion FIFO in ``memq``.
- The six-line response queue in ``merge``, 3,180 flops.
- The eight SEC-DED decoders in ``ecc``.

Floorplan
=========

Outline and regions
-------------------

The die is a polygon with corners (0, 0), (237.6, 0), (237.6, 118.8),
(118.8, 118.8), (118.8, 237.6) and (0, 237.6) in um (section Outline). The
north-east quarter is the notch, which the link layer's replay block fills.
The notch carries no rows, no cells and no wires. The south strip is 47.52 um
high (176 rows) and runs the full width.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 10 10 8

   * - Region
     - Contents
     - Area (um2)
     - Macros (um2)
     - Cells (um2)
     - Cell density
   * - North-west quarter
     - ``lookup``, ``flip``, request side of ``link_in``
     - 14,113
     - 4,213
     - 835
     - 8%
   * - South-west, above the strip
     - ``regs`` at the west edge, ``dispatch``, ``slots``, ``snoop``, core
       side of ``memq``, ``clkrst``
     - 8,468
     - 0
     - 4,585
     - 54%
   * - South-east, above the strip
     - Host buffers, answer side of ``link_in``, ``merge`` and the response
       queue at the elbow
     - 8,468
     - 3,112
     - 3,771
     - 70%
   * - South strip
     - Landing macros, ``ecc`` lanes, memory side of ``memq``
     - 11,291
     - 2,247
     - 2,431
     - 27%

Cells are the unit areas of the first synthesis at ``SNOOP_ENTRIES`` 16,
scaled to the scan swap, with ``link_in`` and ``memq`` split between regions
by their flops. Cell density is cell area over the area that macros leave
free. The south-east quarter is the densest, because ``merge`` came out at
nearly three times its estimate. Regions are placement guides, not fences, so
the placer may spread the merge logic into the strip and the south-west
quarter, and the density map of each placement checks this. The north-west
quarter and the strip are sized by their macros and pins.

Macro arrangement
-----------------

- Lookup, north-west corner. Two column pairs, each two macros high (84 um).
  In each pair a tag column mirrored about its vertical axis (pins east)
  faces a bias column in R0 (pins west) across a 12.96 um pin channel. That
  channel holds the two ways' tag compare and page-bit select. Pair one holds
  ways 0 and 1, pair two ways 2 and 3, and the way select sits in a
  12.96 um gap between the pairs. The array is 89.0 um wide. ``link_in``'s
  request register, the flip tracker and the refill control sit between the
  array and the east-facing notch edge.
- Host buffers, east end of the south-east quarter under the host answer
  pins. The low half is mirrored (pins east) and the high half is in R0
  (pins west), facing one 12.96 um channel that holds the write stage and
  read capture. The pair is 79.5 um wide and 46.8 um high and sits on the
  strip boundary. Read data runs west on M5 to M7 over the low half to the
  merge at the elbow.
- Landing, south strip. Eight macros in R0 in a row, lane 0 at the west, at
  a pitch of 29.16 um. Lane k's write register sits at its macro's west pins,
  its ``ecc`` lane below it, and its 72 data bits enter on the south edge
  below it. The lane capture flops sit at the same pins, and the 512 read
  bits run north to the elbow.

Macros are placed by script from a query of their instances, on the
placement grid, with 2 um halos that leave the pin channels open. Macros
obstruct M1 to M4 only, so signals cross them on M5 to M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Edge
     - Ports
     - Pins
     - Layers
   * - Notch, east-facing (x = 118.8)
     - Request in, host request out
     - 196
     - M4, M6
   * - Notch, north-facing (y = 118.8), west part to x = 178.2
     - Response out
     - 532
     - M5, M7
   * - Notch, north-facing, east part from x = 178.2
     - Host answer in
     - 522
     - M5, M7
   * - South
     - Memory data in under each lane, memory request out at the west end
     - 650
     - M5, M7
   * - West
     - APB, clocks, resets, test
     - 122
     - M4, M6

The response pins are the densest, 532 in 58.4 um. Using every second track
on M5 and M7 gives about 1,060 places there. The response queue lines for
pins above the low host buffer run west to the elbow on M6 over the macro.

Clock trunks
------------

The core clock enters on the west edge of the south-west quarter. Its root
mux sits at the pin, with a root buffer beside it. The root buffer drives six
branch drivers, also beside it: one for each regional gate and one for the
free core clock. Each branch is a net of its own with a double-spacing rule,
and runs from the root to its gate on M6 and M7, which have about 40% less
resistance than M4 and M5. The router keeps every clock net above the leaves
(trunk, branches and upper tree levels) on M6 and M7, and the leaves on the
signal layers M2 to M7. The wires keep the minimum width, because ASAP7 forbids widths that
are even multiples of it. The root mux is an SLVT AO21x2 and each regional
gate an SLVT ICGx5. Each
gate sits at the centre of its region's registers and SRAM clock pins, so
the branches of the lookup and track regions run north-east, and those of the
merge, host buffer and landing regions east, around the notch. The clock tree
builder builds each region's tree below its gate, and the free core clock's
tree below its branch.

The branches and trees differ in delay, so the regions that arrive early get
delay buffers ahead of their branch drivers, about 24 ps each, until every
region's mean arrival is within one such step of the latest. The ECO stage
sets the count again on the extracted wires. Each SRAM clock
pin gets a buffer of its own beside the macro, fed from the net one level
above the leaves of its region, so that the SRAMs see the clock at the depth
of the registers without a leaf's wire. The tree's buffers are SLVT, which
take about a fifth less delay than LVT.

The landing read region was planned with a pre-placed spur along the strip
below its gate. It was built without one. Its gate stands at the centre of
its 521 registers and SRAM clock pins, at (133.6, 19.9) um, and the tree
builder grows its tree along the strip as in every other region, with
buffers at most 70 um apart. The spur was left out when the trunks replaced
the tree builder's own tree of the first full pass, and the run record Core
clock trunk lists it as not built. No run record shows a trial of it. The
later passes did not need it. On the eighth full pass (commit 77243bd) the
landing region has the least insertion of the core regions, 269.9 ps, with
17.4 ps of skew and no delay buffer (Clock trunk plan, section Regions). The
faults that the passes found in the landing tree were fixed in the clock
tree stage. A tree net of the region had reached 203 ps of slew on the
second full pass, so every tree net over 60 ps of estimated slew is now
split, and each SRAM clock buffer is sized to bring its macro nearest its
region's mean arrival.

The memory clock has the same root and one branch, from its pin on the west
edge to its tree at the centre of its registers and SRAMs along the strip.
``pclk`` has a small tree at the west edge. Every root mux selects
``scan_clk`` in shift mode, and hold is repaired in shift mode as well, since
the scan clock then reaches the three trees at different depths.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry only power as the mesh in section
Power grid and IR drop, whose M9 straps are the supply pins. Over the notch
there are no straps, so the M9 straps of the east half end at y = 118.8.
M1 and M2 rails connect through M5 and M6 straps, and M5 straps cross every
macro's M4 supply pins.

Constraints
===========

Timing exceptions
-----------------

Every exception keeps a bound of one period with ``set_max_delay`` and drops
the hold check of the same paths with ``set_false_path -hold``. The sign-off
timing audit counts, at SS in each mode, the endpoints that each exception
line covers, so an endpoint under a bound and its hold exception counts
twice. On the eighth full pass (commit 77243bd) the sign-off run counted
10,722 excepted endpoints of 68,686 timed ones. These are 5,361 endpoints,
each under one bound and one hold exception.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 42

   * - Mode
     - Paths
     - Endpoints
     - Endpoint pins
   * - shift
     - From the functional inputs (``lnk_*``, ``mem_*``, ``apb_*``)
     - 4,541
     - D of scan flops, whose SE ``scan_en`` holds at 1
   * - shift
     - To the functional outputs
     - 637
     - Output ports, launched by 634 scan flops
   * - shift
     - From ``rst_core_n``, ``rst_mem_n`` and ``presetn``
     - 6
     - SETN of the first two flops of each reset synchronizer
   * - functional
     - From ``rst_core_n``, ``rst_mem_n`` and ``presetn``
     - 6
     - The same six SETN pins
   * - functional
     - ``clk_core`` to ``clk_mem``
     - 56
     - D
   * - functional
     - ``clk_mem`` to ``clk_core``
     - 25
     - D
   * - functional
     - ``pclk`` to ``clk_core``
     - 31
     - D
   * - functional
     - ``clk_core`` to ``pclk``
     - 26
     - D
   * - functional
     - ``clk_mem`` to ``pclk``
     - 1
     - D
   * - functional
     - From ``scan_in``
     - 16
     - SI of the first flop of each chain
   * - functional
     - To ``scan_out``
     - 16
     - Output ports
   * - Total
     -
     - 5,361
     -

Shift mode holds 5,184 of them, 4,541 from the inputs, 637 to the outputs
and 6 from the resets. The functional mode holds 177, of which 139 are on
the crossings, 6 come from the resets and 32 are at the scan ports. No
endpoint is counted twice within a mode. Across the two modes 48 pins are
counted twice, the six synchronizer SETN pins, 41 ``mem_req_data``
registers of ``memq`` and the ``apb_pslverr`` register, so 5,313 distinct
pins are under an exception.

Every endpoint of the shift-mode exceptions was read with OpenSTA on the
eighth full pass's final database and its SS parasitics. Every path from a
functional input ends on the D pin of a scan flop whose SE is at 1 in shift
mode, and none ends on an SRAM pin or on a flop that ``scan_en`` leaves
alone. Every path to a functional output starts at a scan flop. The other
60 of the 697 functional outputs are tied low and have no timed path.

Release 1.1 ECO
===============

Release 1.0 counted each admitted request twice in the cycle after its L2
(section Lookup pipeline), which cost a second accept cycle per install. The
interface specification allows one cycle per macro cycle taken from the
lookup (section Throughput). Release 1.1 removes ``push_valid_q`` from the
admission count by a functional ECO on the signed-off release 1.0 database.
The RTL and the scripts of release 1.0 stayed as they were, so that the
release 1.0 database was still built. Release 1.3 carries the change in
``rtl/`` (section Release 1.3).

- ``eco/link_in_accept.patch`` drops the term and its register, and
  ``eco/accept_test.patch`` adds the accept sequence to the testbench. Make
  applies both to a copy of ``rtl/`` and ``tb/``, and synthesizes the copy
  with the flow's synthesis script.
- The ECO reads the fan-in cone of ``u_link_in.lnk_req_ready_reg`` from the
  new netlist, back to register outputs and ports, and copies it into the
  release 1.0 final database. Registers keep their names, so each leaf is
  found there by name, and an inverter of a leaf that the database already
  has is taken with its buffered net instead of a copy.
- The register that the new netlist lacks (``u_link_in.push_valid_q_reg``)
  is removed, and its scan chain is closed from its scan input to the next
  flop. Every gate that is then dead is swept.
- Only the new cells are placed, with every other cell locked. The nets whose
  pins changed lose their wires, and the global and detailed routers route
  them on the routed database. The clock nets keep their wires, so the clock
  tree is as built for release 1.0 but for the removed sink.
- The finish stage of release 1.0 fills, extracts and times the result.

The bounds below are set from the two cones. The new netlist's cone has 25
cells and 12 leaves, and the release 1.0 netlist's cone has 24 cells, so the
two cones hold 49 cells and the register.

A bound of one lost accept cycle per tag write was set for release 1.1 and
then dropped, since no requirement stands behind it. It restated the release
1.0 Throughput sentence, which counted a ``FLIP_COMMIT`` as one tag write,
while a commit takes two macro cycles; the accept sequence gives 1.20 per
tag write and 1.00 per macro cycle, and the bound per macro cycle holds.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Figure
     - Bound
     - Reason
   * - Accept cycles lost per macro cycle
     - 1
     - Interface specification, section Throughput
   * - Cells added
     - 25
     - The new cone, less the inverters taken from the database
   * - Cells removed
     - 25
     - The release 1.0 cone and its register, less the gates that other
       logic also reads
   * - Cells resized, cells moved
     - 0
     - Every unchanged cell is locked
   * - Nets rerouted
     - 150
     - Three for each cell of both cones: the nets on their pins, and the
       neighbours that the router moves to clear its markers

Release 1.2 ECO
===============

The eight lookup macros take a clock edge in every cycle in which the lookup
region's gate is open. In the release 1.1 sign-off run of the clean build of
commit d258b29 that was 94% of the workload's core cycles, and their clock
pins drew 20.26 mW of the block's 144.66 mW. Release 1.2 gates the clock of
each macro so that it ticks only when the macro's output must change.
``eco/lookup_gate.patch`` makes the change in ``lookup``. Make applies it
after the release 1.1 patches to a copy of ``rtl/`` and ``tb/``, and the
ECO is made on the release 1.1 final database. The RTL and scripts of the
earlier releases stayed as they were. Release 1.3 carries the change in
``rtl/`` (section Release 1.3).

Held sets
---------

The tag group (``u_tag0`` to ``u_tag3``) and the bias group (``u_bias0`` to
``u_bias3``) each have a held set in ``lookup``, which is an 8-bit set
number and a valid bit (``tag_held_set_q``, ``tag_held_valid_q``,
``bias_held_set_q``, ``bias_held_valid_q``). While the valid bit is set, the
outputs of the group hold the words that its macros store for that set. A
group is clocked only as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case in a core cycle
     - Tag group
     - Bias group
   * - A request in L0 whose set differs from the held set, or nothing held
     - Clocked, held set becomes the request's
     - Clocked, held set becomes the request's
   * - A commit's set read (``inval_read_go``, only with L0 empty)
     - Clocked, held set becomes the commit's
     - Not clocked, held set unchanged
   * - A sweep write, an install or an invalidation write
     - Clocked, held set cleared
     - Clocked and held set cleared for an install. Not clocked and held
       set unchanged for the others
   * - Core reset
     - Clocked, held set cleared
     - Clocked, held set cleared
   * - Anything else
     - Not clocked
     - Not clocked

A write clears its group's held set, because the output after a write cycle
is the old word of the written set and no longer matches the macro. The
bias macros are written only by an install, so a sweep or an invalidation
leaves the bias group alone. Only the valid bits are reset. A set number is
read only while its valid bit is set, so it needs no reset.

The set of a request is ``req_line[19:12]`` (``req_set``), and that of a
commit is ``commit_entry[7:0]``. One enable serves the four gates of a
group, with one term for each row of the table that clocks it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Term
     - ``tag_clk_en``
     - ``bias_clk_en``
   * - Request
     - ``req_valid`` and (``tag_held_valid_q`` low or ``tag_held_set_q``
       different from ``req_set``)
     - ``req_valid`` and (``bias_held_valid_q`` low or ``bias_held_set_q``
       different from ``req_set``)
   * - Commit set read
     - ``inval_read_go``
     -
   * - Write
     - Any bit of ``tag_write`` (sweep, install, invalidation)
     - ``install_go``
   * - Core reset
     - ``rst``
     - ``rst``

The gates of way m are ``u_lookup.g_macro_gate[m].u_tag_gate`` and
``u_lookup.g_macro_gate[m].u_bias_gate``, each a ``clock_gate`` wrapper on
``gclk_lookup`` with ``scan_en`` as its test enable. They drive
``tag_clk[m]`` and ``bias_clk[m]``. In scan shift ``scan_en`` holds every
gate open, as it does the regional gates. A core reset follows every shift
and clears both held sets, so the first lookup after a test reads the
macros again.

The commit-read term is there because a commit reads its set with L0 empty,
when no request term opens the tag gate. Without it the tag outputs would
still hold the set S of the last request. The invalidation would compare the
committed entry's tag against set S, find no way and write nothing, and once
the tracker released the flipped page its reads would take the device path
with the old device bias (design review, row R15). A commit does not use the
bias outputs, so the bias gate stays closed for it.

The design now relies on the macro property given in section Memories, that
read data holds while the clock is stopped.

Enable timing
-------------

Each gate takes the place of its macro's feed buffer on the same clock net,
so its clock arrives one buffer ahead of the macro's. We read the clock
with OpenSTA on the final database and SS parasitics of the release 1.1
sign-off run. The feed buffers' inputs see the clock from 205.1 ps (early)
and the macros' clock pins up to 288.8 ps (late).

The enable is launched by the L0 registers (``req_valid``,
``req_line[19:12]``), by the registers behind the macro port (commit state
and way mask, sweep flag, the refill units' install and way bits), by the
held sets and by the core reset synchronizer. In the resynthesized netlist
its deepest term is the tag write decode, nine levels from a refill unit's
``install_pending``, and the request compare takes five. The tag enable is
the tag macros' ``ce_in`` logic with the compare and one more OR on top, so
the budget starts from the measured path to ``ce_in``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Cycle
     - 1,000
   * - Setup uncertainty
     - -30
   * - ICG setup at SS, largest entry of the table
     - -90
   * - Gate clock ahead of the launch clock (205.1 ps early at the gate,
       286.3 ps late at ``u_link_in.req_valid_reg``)
     - -81
   * - ``u_link_in.req_valid_reg`` to ``ce_in`` of ``u_tag3`` in release
       1.1, the slowest of the four (clock to output, six cells and the
       wire across the array)
     - -607
   * - Compare and OR beyond the ``ce_in`` logic, two levels at that path's
       mean of 76 ps
     - -152
   * - Margin
     - 40

The clock and path figures carry the 5% derates. The SS Liberty of the SLVT
sequential cells gives ``ICGx5_ASAP7_75t_SL`` an ENA setup of 42.3 ps with
40 ps slews on both pins and at most 89.8 ps anywhere in its table
(``ICGx4_ASAP7_75t_SL``, 45.2 and 90.8 ps). With the setup at 40 ps slews
the margin would be 88 ps. It is small because the tag enable carries the
whole write decode and starts at a heavily loaded register, and the copied
cone adds load to the same leaves. The bias enable has five levels. Every
gate enable must meet setup at its gate with no timing exception. On the
routed release 1.2 database, with the enable buffer of each group, the tag
gate enables had +134.7 ps of setup slack at SS at worst and the bias gate
enables +223.9 ps (run record *Release 1.2 ECO*), so the estimate above is
pessimistic by about 95 ps.

Hold at the macro pins
----------------------

A gate in place of a feed buffer moves the hold checks at its macro's
``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` by the difference between
its clock arrival and the buffer's. In the release 1.1 sign-off run the 396
timed input pins of the lookup macros had at least +11.0 ps of hold slack at
FF (``wd_in[18]`` of ``u_bias2``), 5 of them less than +15 ps and 38 less
than +20 ps. Each gate is sized so that its clock reaches the macro as near
as the kit's gates allow to when the buffer's did. No SLVT gate is as fast
as the ``BUFx12`` it replaces, so the macro clocks arrive up to about 10 ps
later at SS (run record *Release 1.2 ECO*).

The ECO predicts each pin's hold slack as its extracted release 1.1 slack
plus the change that the placement estimate gives, and puts a buffer in
front of every pin predicted below +3 ps. The placement estimate alone is
not used, because it puts some of these pins below zero where the
extraction gives +11 ps or more (33 pins in the first trial). At most the
5 pins under +15 ps are expected to take a buffer.

The ECO
-------

- ``make eco2-synth`` synthesizes the patched copy with the flow's synthesis
  script and writes the netlist as JSON. ``make eco2`` runs the ECO on the
  release 1.1 final database.
- The feed buffers ``clkbuf_sram_18`` to ``clkbuf_sram_25``
  (``BUFx12_ASAP7_75t_SL``, the first four for ``u_bias0`` to ``u_bias3``,
  the others for ``u_tag0`` to ``u_tag3``) are replaced by the gates
  ``u_lookup.g_macro_gate[m].u_tag_gate.u_icg`` and
  ``u_lookup.g_macro_gate[m].u_bias_gate.u_icg``. Each gate is an SLVT ICG
  at its buffer's place on its buffer's input net. Of ``ICGx4``,
  ``ICGx5``, ``ICGx6p67DC`` and ``ICGx8DC`` it takes the one whose arrival
  at the macro clock pin, by the placement estimate, is nearest the
  buffer's. Each group's enable is driven to its four gates by a
  ``BUFx8`` placed with the cone, since the copied cell alone gave 344 ps
  of slew at the tag gates (limit 320 ps).
- The 18 held-set flops are added as scan flops on the nearest leaf nets of
  the lookup region's tree, and join the scan chain whose link is nearest
  the cone, which grows by 18 flops.
- The fan-in cones of the flops' D pins and of the gates' ENA pins are
  copied from the new netlist, back to register outputs, macro outputs and
  ports. They hold 153 cells and 50 leaves, which are 32 release 1.1
  registers and the 18 new flops. Of the 37 inverters, 27 invert a release
  1.1 register and 2 a new flop. As in release 1.1, an inverter of a
  register that the database already inverts may be taken from the database
  with its buffered net instead of a copy.
- Only the new cells are placed, with every other cell locked. The changed
  nets are routed, and hold is repaired at the macro input pins where it is
  needed.
- The finish stage of release 1.1 fills, extracts and times the result.

The bounds below were set from the cone before the run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Figure
     - Bound
     - Reason
   * - Cells added
     - 184
     - The cone's 153 cells, 18 flops, 8 gates and at most 5 hold buffers,
       less any inverter taken from the database. The two enable buffers
       came later and fit in the inverters taken (27)
   * - Cells removed
     - 8
     - The feed buffers. Each gate takes its buffer's input net and the
       macros keep their ``ce_in`` and ``we_in`` logic, so no gate is left
       dead
   * - Cells resized, cells moved
     - 0
     - Every release 1.1 cell is locked
   * - Nets rerouted
     - 576
     - Three for each of the 192 cells added or removed, as in release 1.1

The ECO must not change the ports, pins, pin order or outline, the placement
of any release 1.1 cell but the removed feed buffers, or the clock tree but
the eight macro clock branches and the leaf nets that gain the held-set
flops.

Power
-----

In the release 1.1 sign-off run of the d258b29 build, each lookup macro's
clock pin made 1.88292e9 transitions per second on the workload (duty 0.47)
against 2e9 for ``clk_core``. That is 12,617 clocked cycles in the run's
13,401. Its per-instance report gives the eight macros the same power to
within 0.1 uW.

.. list-table::
   :header-rows: 1

   * - Macros
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
   * - ``u_tag0`` to ``u_tag3`` (``fakeram7_256x32``)
     - 2.533 each
     - 0.000
     - 0.129 each
   * - ``u_bias0`` to ``u_bias3`` (``fakeram_256x64``)
     - 2.533 each
     - 0.000
     - 0.129 each

The internal power of the eight macros is 20.26 mW. The macro Liberty
charges 1.345 pJ for every transition of ``clk`` whatever ``ce_in`` is, and
the other pins add at most 0.04 uW, so the internal power is clock-pin
power and scales with the clocked cycles.

We counted those cycles in the workload run of the release 1.2 copy, with a
counter bound into ``lookup`` on ``tag_clk[0]``, ``bias_clk[0]`` and
``gclk_lookup``. The run passes with the release 1.1 figures (13,401 core
cycles, 9,214 responses in the window), and ``gclk_lookup`` ticks 12,617
times, as in the release 1.1 activity.

.. list-table::
   :header-rows: 1

   * - Clocked cycles
     - Tag group
     - Bias group
   * - Core reset
     - 21
     - 21
   * - Sweep writes
     - 259
     - 0
   * - Request in L0 with a new set
     - 10
     - 10
   * - Installs
     - 7
     - 7
   * - Commit reads and invalidation writes
     - 0
     - 0
   * - Total, of 12,617 ``gclk_lookup`` cycles
     - 297
     - 38

Three of the sweep writes come at the start of the simulation, before reset
is first asserted, and the other 256 follow it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mW
   * - Release 1.1 on the workload
     - 144.66
   * - Tag macros' clock pins, 297 of 12,617 cycles kept
     - -9.89
   * - Bias macros' clock pins, 38 of 12,617 cycles kept
     - -10.10
   * - Feed buffers removed
     - -0.15
   * - Eight gates
     - +0.02
   * - 18 held-set flops
     - +0.02
   * - 153 cone cells and 5 hold buffers
     - +0.04
   * - Estimate for release 1.2
     - 124.60

The new cells are taken from comparable cells of the same report. A gate
counts as the internal power of the lookup regional gate
(``ICGx5_ASAP7_75t_SL``, 2.65 uW while open in 94% of cycles, so an upper
bound), plus 0.04 uW of leakage, plus its output net at the feed buffer's
11.64 uW of switching scaled to its group's clocked share. A flop counts as
the mean of the 969 flops of ``u_lookup`` (1.18 uW). A cone cell or hold
buffer counts as the mean of the buffers and inverters outside the clock
tree in the north-west quarter (0.23 uW), which is higher than the other
logic cells' mean there (0.07 uW). The clock nets above the gates are taken
as unchanged.

The power goal of release 1.2 is 125.60 mW, the estimate plus 1 mW, and
never more than 127 mW.

The saving rests on streams that stay in a set. When every request changes
the set, both groups are clocked in every cycle with a request in L0, as in
release 1.1, so nothing is saved and the new cells cost a little. The random
run (seed 1) of the release 1.2 copy, whose addresses fall in a few entries,
clocked the tag group in 2,780 and the bias group in 2,510 of its 5,044
``gclk_lookup`` cycles.

Pipeline model
--------------

The pipeline model (section Protocol models) holds the tag and bias outputs
of each way and the two held sets, and applies the gate rule of this section
at every core edge. A clocked group reads its set, a write returns the old
word to the written way, and a group whose clock is stopped keeps its
outputs. The decision and the commit's compare use these outputs, and two
invariants require them to equal the tables at the request's set and at the
commit's set, so every decision sees the tables' content.

Both modelled entries are in one set. Reads of a third page move the outputs
to a second set, which holds no modelled entry, so that a commit can read its
set while the tags hold another (design review, row R15). A cover property
requires that case to be reached. With the commit-read term left out
(``GATE_COMMIT_READ`` false) the verifier stops on the compare invariant,
and an install that keeps its held sets stops it on the decision invariant.
``make model-case`` runs both and passes only when each fails.

To stay within the time limit only page 0 is flipped, and page 1 keeps the
host or device bias it starts with. The model leaves out the sweep, a core
reset during traffic and scan shift, and starts after the sweep with both
held sets clear. The second set's content is reduced to "no modelled entry".
The timing of the gate enables and the power are not modelled.

Release 1.3
===========

Releases 1.1 and 1.2 chose an install's way when its refill started (section
Lookup pipeline gives the rule and the valid-way record that replaces this).
The prefetch of E+1 took the round-robin way without reading the set of E+1,
and a demand refill took the first invalid way that its own lookup had seen,
which another install could take first. Either could then overwrite a cached
entry while its set had an invalid way, and each loss cost host-path reads,
another refill and another lost accept cycle. The record adds 1,042 flops and
4,894 cells to ``lookup``, far more than an ECO on the routed database
can place with every other cell locked, so release 1.3 is laid out anew from
``rtl/``. ``rtl/`` now holds the admission count of release 1.1 and the macro
clock gates of release 1.2 as well, so it builds release 1.3 alone.
``eco/link_in_accept.patch`` and ``eco/lookup_gate.patch``, the two ECO
stages and their sign-off configurations stay in the tree, but make and CI
no longer read them. They build releases 1.1 and 1.2 at commit 02a7624.

The bench of release 1.3 is the released bench, ``tb/`` with
``eco/accept_test.patch``, which make keeps in a copy (``make src``). The
ports behave as in release 1.2, except that no cached entry is lost to an
install while its set has an invalid way.

Layout
------

- The outline stays as frozen (section Outline), at 54.6% utilization.
- Each macro gate takes the place of its macro's feed buffer in the tree
  stage, beside the clock pin, fed from the parent of the nearest lookup leaf
  and sized among ``ICGx4``, ``ICGx5``, ``ICGx6p67DC`` and ``ICGx8DC``
  (SLVT) to the lookup region's mean arrival, as the release 1.2 ECO sized
  its gates.
- Each record gate sits at the centre of its 256 registers and gets a tree of
  its own. Its tree is two or three buffers deep, so it is fed from the net,
  among the nearest lookup leaf and that leaf's ancestors, that brings its
  registers nearest the region's mean. In the release 1.3 full pass
  this was the lookup root for all four gates, at 286.4 to 297.1 ps against
  a region mean of 272.8 ps before the tap balance. The gates are fed ahead of the tap balance, so that the
  balance sees their load.
- The held-set flops and the record are ordinary flops of the lookup region
  for scan stitching, so the chains of the core domain are balanced again.

Bounds
------

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Figure
     - Bound
     - Reason
   * - Power on the workload at TT
     - 127 mW
     - The bound of release 1.2. The record's clocks tick only on tag writes,
       about 266 times in the workload run
   * - Device-bias throughput
     - 1,000 lines per 1,000 cycles
     - Interface specification, section Throughput
   * - Accept cycles lost per macro cycle
     - 1
     - Interface specification, section Throughput

Rules settled in the second review
==================================

The specification was reviewed a second time against the cases below, and
each is settled as follows.

- Completion FIFO. It has 128 places, one per landing slot, because memory
  data has no ready and only a place per slot bounds the FIFO under any
  timing (section Queue and FIFO depths).
- Bias write before commit. Software writes the page's new bias into the bias
  table, and makes it visible in device memory, before it writes
  ``FLIP_COMMIT``. A refill started after the commit's first step must read
  the new word.
- Refill outstanding and commit invalidation. A refill stays marked
  outstanding until every lookup that read the tags before its install has
  left L2, so no such lookup starts a second refill of the entry. Since the
  prefetch can still place an entry in a second way, a commit invalidates
  every way that holds the entry.
- Core reset and ``DEV_EN``. A core reset clears ``CTRL.DEV_EN``. Every read
  then takes the host path until software has rewritten ``BIAS_BASE``,
  reissued its open flips and set ``DEV_EN`` again. No refill starts while
  ``DEV_EN`` is 0, so the cache holds no word read from a cleared base.

Protocol models
===============

The flip protocol, the refill install and the host answer ordering are
checked in two Murphi models. ``make model`` runs both with Rumur outside CI,
each with 4 threads, a stuck-state check and a limit of 300 s. A model fails
on any error, on an abnormal exit or on reaching the limit.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Model
     - Size
     - Result
   * - messages
     - Two reads, two snoop entries, one set of two ways, two pages (each the
       only modelled page of its own entry, with one line), both refill
       records, one flip
     - 3,162,526 states in 77 s, no error
   * - pipeline
     - Lookup stages and macro port, one core edge per step, with two pages
       in one set of two ways, a third page in a second set, the macro
       outputs and held sets of release 1.2, both refill records, one
       tracker entry (page 0 only), the bubble requests and the commit
       sequence. An install writes an invalid way while its set has one; the
       valid-way record itself is not modelled
     - 746,572 states in 85 s, no error (751,252 states while an install
       could write any way, 1,104,172 before release 1.2)

The message model checks ownership (no read takes the device path while the
host may hold a modified copy, and device bias in the cache outside a flip
matches the bias table), data (every response is at least as new as its line
when the read was accepted), order (a host answer finds the read that expects
it, and a snoop entry is never reused while the host owes an answer) and
deadlock (every read completes, and the refill records and the tracker
drain). These cover cases R1, R2, R3 and R9 of the design review. The
pipeline model checks ownership at the decision, that no read is in L0 while
the macros are busy, that no second refill of an entry installs a duplicate,
and that commands and refills complete. This covers case 3 of the second
review (S3).

What each model leaves out:

- Messages. A read in flight can see only one newer host write of its line.
  There are no core or APB resets, no ``DEV_EN`` and no ECC on data. A
  prefetch may start at any time, which covers every trigger. A snoop entry
  answered without data is freed at the memory return, later than in the
  design.
- Pipeline. No poisoned refills, and nothing after the decision.

Writing the models fixed these decisions, which the sections above state:

- The tracker compare is made in L0 and registered.
- Port users are booked two cycles ahead by a registered bubble request.
- The commit invalidation is written two cycles after its read, with a
  registered way mask.
- A refill record is held until its install write edge, and its stale bit is
  checked in the write cycle.
- A commit marks stale only the refill records that exist when it is taken.
- A stale refill still counts as outstanding.
- One refill request is made per cycle, demand first.
- The flip commit completes at the release edge.
- Where an entry is in two ways, it counts as device bias if any matching
  way says device.

Each fault of the earlier plan was restored in a variant of its model to show
the check failing, and each variant is mapped to the bench run that covers
its case.

.. list-table::
   :header-rows: 1
   :widths: 12 46 26 16

   * - Case
     - Variant
     - Model
     - Bench run
   * - R1
     - One entry register for both refill slots
     - messages, counterexample
     - flips
   * - R2
     - Memory read of a host-path read issued at dispatch
     - messages, counterexample
     - hostmix
   * - R9
     - Memory reset frees the snoop entries of reads waiting for the host
     - messages, counterexample
     - rst_mem
   * - R3
     - Invalidation before stale marking
     - messages, counterexample
     - flips
   * - R3
     - Tracker release in the invalidation write cycle
     - pipeline, no counterexample with the planned stages, so the two-cycle
       wait is margin
     - flips
   * - S3
     - Refill record freed when its return arrives
     - pipeline, counterexample
     - flips, hostmix
   * - S3
     - Only the first matching way invalidated
     - pipeline, counterexample
     - flips
