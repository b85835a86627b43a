=======================================
Starflower-HDMR interface specification
=======================================

Starflower-HDMR (``hdmr``) returns 64-byte lines for reads of host-managed
device memory in one x16 port of a CXL Type 2 accelerator. Each read is
classified by the bias of its 4 KiB page. A device-bias read is served from
device memory. Every other read first asks the host for the line and reads
memory only when the host answers that memory holds the latest value. This
document gives what is seen at the ports and registers. The testbench and the
reference model are written from it.

Clocks and ports
================

The block has three functional clock domains and one test clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 1.000 ns
     - Link ports and most of the logic. Named *core* below.
   * - ``clk_mem``
     - 0.938 ns
     - Memory ports, asynchronous to ``clk_core``. Named *mem* below.
   * - ``pclk``
     - 10 ns
     - APB port, asynchronous to both.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only. With ``test_mode`` at 1 it replaces all three
       functional clocks.

The cycle bounds of this document hold at these periods. Every clock must run
while its domain is held in reset, because functional flops are reset
synchronously.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_mem``, ``pclk``, ``scan_clk``
     - in
     - 1 each
     -
     - Clocks as above.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low.
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - Memory domain reset, active low.
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset, active low.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable. Also opens every regional clock gate.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Chain inputs. Not connected in RTL, the chains are inserted in layout.
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Chain outputs. Driven 0 in RTL. Once the chains are inserted they
       show the last flop of each chain, so their value outside shift is
       not specified.

Link layer
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``lnk_req_valid``
     - in
     - 1
     - core
     - Read request valid.
   * - ``lnk_req_ready``
     - out
     - 1
     - core
     - Request ready, driven from a flop.
   * - ``lnk_req_data``
     - in
     - 128
     - core
     - Read request, see Formats.
   * - ``lnk_hreq_valid``
     - out
     - 1
     - core
     - Host request valid.
   * - ``lnk_hreq_ready``
     - in
     - 1
     - core
     - Host request ready.
   * - ``lnk_hreq_data``
     - out
     - 64
     - core
     - Host request, see Formats.
   * - ``lnk_hrsp_valid``
     - in
     - 1
     - core
     - Host answer valid.
   * - ``lnk_hrsp_ready``
     - out
     - 1
     - core
     - Host answer ready. It is 1 whenever the core domain is out of reset.
   * - ``lnk_hrsp_tag``
     - in
     - 6
     - core
     - Snoop entry number of the host request being answered.
   * - ``lnk_hrsp_has_data``
     - in
     - 1
     - core
     - 1 when the answer carries the line.
   * - ``lnk_hrsp_data``
     - in
     - 512
     - core
     - The line, word k in bits [64k+63:64k].
   * - ``lnk_rsp_valid``
     - out
     - 1
     - core
     - Response valid.
   * - ``lnk_rsp_ready``
     - in
     - 1
     - core
     - Response ready.
   * - ``lnk_rsp_data``
     - out
     - 512
     - core
     - The line, word k in bits [64k+63:64k].
   * - ``lnk_rsp_tag``
     - out
     - 16
     - core
     - Tag of the request.
   * - ``lnk_rsp_status``
     - out
     - 2
     - core
     - Response status, see Formats.

Device memory
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``mem_req_valid``
     - out
     - 1
     - mem
     - Memory read request valid.
   * - ``mem_req_ready``
     - in
     - 1
     - mem
     - Memory read request ready.
   * - ``mem_req_data``
     - out
     - 64
     - mem
     - Memory read request, see Formats.
   * - ``mem_rsp_valid``
     - in
     - 1
     - mem
     - Memory return valid. There is no ready, so every return is taken in
       the cycle it is presented.
   * - ``mem_rsp_tag``
     - in
     - 7
     - mem
     - Slot number of the request being returned.
   * - ``mem_rsp_data``
     - in
     - 576
     - mem
     - Eight 72-bit codewords, see Formats.

Control
-------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, defined in the cycle that completes a read.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer error, defined in the cycle that completes a transfer.

Handshakes
----------

A valid/ready transfer happens on a rising clock edge at which valid and ready
are both 1. Once a sender raises valid it holds valid and its data unchanged
until the transfer happens. The block obeys this on ``lnk_hreq``, ``lnk_rsp``
and ``mem_req``, and requires it on ``lnk_req`` and ``lnk_hrsp``. The block
never waits for a ready before raising a valid, and ``lnk_req_ready`` does
not depend on ``lnk_req_valid`` in the same cycle.

The data fields of an output interface, ``lnk_rsp_status`` among them, are
defined only while its valid is 1. After a reset they can be unknown in a
four-state simulation until the first transfer. Valids, readies and the APB
outputs are 0 or 1 from the first cycle after every reset.

APB follows AMBA APB3 (no ``pprot`` or ``pstrb``). Every transfer has at
least one wait state, and the testbench must accept any number of them.

Formats
=======

Addresses are 40-bit byte addresses in device memory, of which a read names
the 34-bit line address (byte address bits 39:6). The fields below are bit
ranges of the line address.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Field
     - Line address bits
     - Use
   * - Page number
     - [33:6]
     - 4 KiB page, unit of bias and of flips.
   * - Entry number
     - [33:12]
     - Bias cache entry, 64 pages (256 KiB).
   * - Set
     - [19:12]
     - Bias cache set (entry bits [7:0]).
   * - Cache tag
     - [33:20]
     - Entry bits [21:8].
   * - Page within entry
     - [11:6]
     - Selects the bias bit within the entry.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Port
     - Bits
     - Content
   * - ``lnk_req_data``
     - [15:0]
     - Request tag, returned on ``lnk_rsp_tag``. The block never checks it.
   * -
     - [49:16]
     - Line address.
   * -
     - [127:50]
     - Reserved, ignored.
   * - ``lnk_hreq_data``
     - [33:0]
     - Line address of the read.
   * -
     - [39:34]
     - Snoop entry number (host tag), 0 to ``SNOOP_ENTRIES`` - 1.
   * -
     - [63:40]
     - Zero.
   * - ``mem_req_data``
     - [33:0]
     - Line address.
   * -
     - [40:34]
     - Slot number, 0 to 125 for reads, 126 and 127 for bias table refills.
   * -
     - [63:41]
     - Zero.
   * - ``mem_rsp_data``
     - [72k+63:72k]
     - Data word k (k = 0 to 7), line bytes 8k to 8k+7, little endian.
   * -
     - [72k+71:72k+64]
     - Check bits of word k, check bit i in bit 72k+64+i.

``SNOOP_ENTRIES`` is the snoop tracker size. It was set to 16 after the first
synthesis, the accepted value (16 to 48) nearest the planned size.

Response status
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Good. The data came from the host, or from memory without error.
   * - 1
     - Good after at least one corrected error in the line.
   * - 2
     - Poison. Memory returned an uncorrectable error. Data is unspecified.
   * - 3
     - Poison. A memory domain reset lost the read. Data is unspecified.

Host answers
------------

The host answers every host request exactly once, with
``lnk_hrsp_tag`` equal to the request's snoop entry number. Answers may come
in any order. With ``lnk_hrsp_has_data`` at 1 the answer carries the current
line. With 0 it states that device memory holds the latest value, and any
write-back of the line by the host is already visible in memory. An answer for
a snoop entry that has no outstanding host request breaks the link protocol,
and its effect is not specified.

Memory returns
--------------

The memory controller returns every read exactly once, in any order, with
``mem_rsp_tag`` equal to the slot number of the request, and may return on
every ``clk_mem`` cycle. A return for a slot with no outstanding read breaks
the memory protocol. The controller shares ``rst_mem_n``, so it returns
nothing that was requested before a memory reset.

Reads
=====

Each accepted read is looked up in the bias cache (four ways of 256 sets,
1,024 entries). A read takes the *device path* when all of these hold at its
lookup:

- the cache holds the entry of its page,
- the page's bias bit is 1 (device bias),
- no live flip matches the page,
- ``DEV_EN`` in the core domain is 1.

Every other read takes the *host path*. Sending a device-bias read to the
host is always correct, only slower, so the host path is also taken on a
miss.

Device path
-----------

The read takes a slot from 0 to 125 and sends a memory request with it. The
returned line is corrected (section SEC-DED code) and sent as a response with
the line status.

Host path
---------

The read takes a snoop entry and sends a host request tagged with the entry
number. An answer with data is returned as the response with status 0 and no
memory read is made. Only after an answer without data does the read take a
slot and issue its memory request. Its response then carries memory data and
its status. After an answer with data the snoop entry stays allocated until
the response is issued. After an answer without data it is freed when the
memory read takes its slot, since no further answer can come for it.
When every snoop entry is taken, the next host-path read waits at dispatch,
and so do the reads behind it.

Order
-----

Reads are dispatched in the order they were accepted. Device-path memory
requests and host requests therefore leave in acceptance order. Memory
requests of host-path reads after a no-data answer, and refills, go ahead of
waiting dispatches. Responses of one kind leave in the order their data
became available (memory data in return order, host data in answer order),
not in request order, and the tag identifies each. When both kinds wait, the
scheduler issues them alternately, after the lines already in the six-line
response queue. The block merges nothing,
so every accepted read gives exactly one response, except reads lost in a core
reset.

Bias table and refills
----------------------

The bias table lies in device memory at byte address ``BIAS_BASE`` << 25,
32 MiB aligned. The bias word of entry E is the 64-bit word E[2:0] of the
line at line address {``BIAS_BASE``, E[21:3]}, that is
(``BIAS_BASE`` << 19) + E[21:3]. Bit p of that word is the bias of page p of
the entry, 1 for device bias.

A miss starts a refill of its entry, unless a refill for that entry is
outstanding or the demand slot (126) is busy with another entry. A refill is a
memory read with slot 126 and produces no response. A refill whose line
status is 2 or 3 installs nothing, and a line with status 1 installs the
corrected word. An install writes an invalid
way of the set if the set has one when the install is made, whichever refill
started first. Otherwise the choice of way is free and the testbench must not
depend on it.

When a lookup hits the upper half of entry E (page within entry, bit 5 = 1)
and E is not the entry that triggered the previous prefetch, entry E+1 (modulo
2^22) is prefetched with slot 127, provided no refill is outstanding for E+1
and slot 127 is free. The prefetch does not check whether E+1 is already
cached, so an entry can be held in two ways, which is harmless because both
copies hold the same word and a commit invalidates both.

No refill or prefetch starts while ``DEV_EN`` is 0. This keeps words read from
a stale ``BIAS_BASE`` out of the cache after a core reset.

Which refills are made and when is otherwise free within these rules. The
testbench may check that every refill uses slot 126 or 127 and a bias table
address, and that no refill response reaches ``lnk_rsp``.

What the testbench checks per read
----------------------------------

Whether a device-bias read hits depends on cache timing, so the path is
checked as a set of rules.

- A read must take the host path when it is accepted after a core reset or
  a completed write that cleared ``DEV_EN``, and before the next write that
  sets ``DEV_EN`` is issued.
- A read must take the host path when it is accepted after ``FLIP_START`` of
  its page completes and before the matching ``FLIP_COMMIT`` write starts. A
  read accepted during that write may also take the device path when the
  page's new bias bit is 1.
- A read must take the host path when its page's bias bit in the table is 0.
- A read of a device-bias page with ``DEV_EN`` at 1 may take either path.
- In the workload of section Throughput every read must take the device path.
- Data is the host's line after an answer with data, and otherwise the memory
  line at the time of the memory read.

Software changes a page's bias bit in the table only while that page has a
live flip (section Flips).

SEC-DED code
============

Each 64-bit word carries a (72,64) single-error-correcting,
double-error-detecting code. Column h(j) of data bit j is the j-th value in
this list, which holds all 56 weight-3 bytes in ascending order followed by the
8 smallest weight-5 bytes in ascending order. Check bit i has column
1 << i.

.. list-table::
   :header-rows: 1

   * - j
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 0x07
     - 0x0B
     - 0x0D
     - 0x0E
     - 0x13
     - 0x15
     - 0x16
     - 0x19
   * - 8
     - 0x1A
     - 0x1C
     - 0x23
     - 0x25
     - 0x26
     - 0x29
     - 0x2A
     - 0x2C
   * - 16
     - 0x31
     - 0x32
     - 0x34
     - 0x38
     - 0x43
     - 0x45
     - 0x46
     - 0x49
   * - 24
     - 0x4A
     - 0x4C
     - 0x51
     - 0x52
     - 0x54
     - 0x58
     - 0x61
     - 0x62
   * - 32
     - 0x64
     - 0x68
     - 0x70
     - 0x83
     - 0x85
     - 0x86
     - 0x89
     - 0x8A
   * - 40
     - 0x8C
     - 0x91
     - 0x92
     - 0x94
     - 0x98
     - 0xA1
     - 0xA2
     - 0xA4
   * - 48
     - 0xA8
     - 0xB0
     - 0xC1
     - 0xC2
     - 0xC4
     - 0xC8
     - 0xD0
     - 0xE0
   * - 56
     - 0x1F
     - 0x2F
     - 0x37
     - 0x3B
     - 0x3D
     - 0x3E
     - 0x4F
     - 0x57

Check bit i is the XOR of data bits j over every j whose h(j) has bit i
set. For example, data 0x0000000000000001 gives check bits 0x07, data
0x8000000000000000 gives 0x57, data 0x0123456789ABCDEF gives 0x42 and data
0xFFFFFFFFFFFFFFFF gives 0xD8.

The decoder computes the syndrome as the received check bits XOR the check
bits computed from the received data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome
     - Result for the word
   * - 0
     - Good.
   * - Equal to h(j)
     - Data bit j is inverted, corrected.
   * - Weight 1
     - A check bit was in error, data is used as received, corrected.
   * - Any other value
     - Uncorrectable.

The line status is the worst of its eight words (uncorrectable, then
corrected, then good), and maps to response status 2, 1 and 0.

The path rules on the bias table's bits assume at most two bit errors per
refill word. A word with more is installed as the decoder gives it.

Registers
=========

The registers are 32 bits wide at word addresses on the APB port. Reserved
bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 12 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48444D52
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``DEV_EN``. 1 lets reads take the device path.
   * - 0x008
     - ``BIAS_BASE``
     - RW
     - 0x00000000
     - [14:0] bias table base, byte address bits 39:25.
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - [0] ``CORE_UP``, [1] ``MEM_UP``, [2] ``DEV_EN`` (core), [12:8]
       ``FLIP_FREE``.
   * - 0x010
     - ``FLIP_START``
     - WO
     - reads 0
     - [27:0] page number.
   * - 0x014
     - ``FLIP_COMMIT``
     - WO
     - reads 0
     - [27:0] page number.

Every address from 0x018 to 0xFFC is unmapped.

Register copies
---------------

Writes to ``CTRL``, ``BIAS_BASE``, ``FLIP_START`` and ``FLIP_COMMIT`` are
commands. Each is carried to the core domain, and the write completes only
after the core has applied it or refused it. ``CTRL`` and ``BIAS_BASE`` read
the value of the last command that completed without error. The core domain
keeps its own copies, which decide what reads do.

- ``CTRL`` reads 0 after an APB reset and from the fall of
  ``STATUS.CORE_UP``. It also reads 0 after a ``CTRL`` write that the core
  reset caught and that completed without error.
- ``BIAS_BASE`` reads 0 after an APB reset. It keeps its value across a core
  reset, although the core copy is cleared (section Resets).
- ``STATUS.CORE_UP`` is 1 when the core domain is out of reset and its cache
  sweep has finished.
- ``STATUS.MEM_UP`` is 1 when the memory domain is out of reset and both
  clock-crossing FIFOs have finished their clearing handshake after a reset of
  either domain.
- ``STATUS.DEV_EN`` is the core copy of ``DEV_EN``.
- ``STATUS.FLIP_FREE`` is the number of free flip tracker entries, 16 when
  none is live. It is a ``pclk`` copy, updated when each command completes and
  set to 16 by an APB reset and when ``CORE_UP`` falls.

``CORE_UP``, ``MEM_UP`` and ``DEV_EN`` in ``STATUS`` are synchronized to
``pclk`` and follow their source within three ``pclk`` cycles. With all
domains up and no command issued, ``STATUS`` reads 0x00001003.

APB transfer rules
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Transfer
     - Completion
     - Effect
   * - Read of ``ID``, ``CTRL``, ``BIAS_BASE``, ``STATUS``
     - at once, no error
     - Register value.
   * - Read of ``FLIP_START`` or ``FLIP_COMMIT``
     - at once, no error
     - Reads 0.
   * - Read or write of an unmapped address
     - at once, ``pslverr``
     - None, read data 0.
   * - Write to ``ID`` or ``STATUS``
     - at once, ``pslverr``
     - None.
   * - Command write while ``STATUS.CORE_UP`` is 0
     - at once, ``pslverr``
     - None.
   * - ``FLIP_START`` while ``STATUS.FLIP_FREE`` is 0
     - at once, ``pslverr``
     - None.
   * - ``FLIP_START`` of a page already live, or with the tracker full
     - after the core, ``pslverr``
     - None.
   * - ``FLIP_COMMIT`` of a page that is not live
     - after the core, ``pslverr``
     - None.
   * - Any other command write
     - after the core, no error
     - Applied before ``pready``.

"At once" means without the core handshake, after one wait state, or two when
the transfer starts in the cycle after a command write completes. A
command write that reaches the core completes within 32 ``pclk`` cycles while
``CORE_UP`` stays 1. The core refuses only the flip cases in the table, which
it decides from its own tracker, so a stale ``FLIP_FREE`` can never make a
flip command wait.

Flips
=====

A flip moves a page between host and device bias under software control. The
bias cache never learns a new bias bit except from the bias table, so software
drives each flip in this order:

1. Write ``FLIP_START`` with the page number. From the completion of the
   write, every read of the page that is accepted takes the host path.
2. Do whatever the host protocol needs to move ownership of the page.
3. Write the page's new bias bit into the bias table and make sure the write
   is visible in device memory.
4. Write ``FLIP_COMMIT`` with the page number.

A commit is applied in this order before its write completes:

1. Every refill in flight for the page's entry is marked stale and will
   install nothing. Its memory read still returns and is consumed.
2. The page's set is read and every way holding the entry is invalidated.
3. The tracker entry is released two core cycles after the invalidation.

From the tracker release on, the next lookup of any page of that entry misses
and takes the host path. Its refill is made after step 1 and reads the new
word, so the device path is taken again only with the new bias. Other pages of
the entry take the host path until that refill installs. Flips of other pages
of the same entry are tracked separately and are not affected.

Flip commands are applied with ``DEV_EN`` at 0 or 1 alike. Up to 16 flips can
be live at once.

Throughput
==========

Device-path reads sustain one line per core cycle. The only loss is one cycle
without acceptance for each cycle in which the lookup macros do other work
than a request's lookup: an install, and the set read and the invalidation
write of a flip commit. A sequential stream thus loses one cycle per 4,096
lines, and each ``FLIP_COMMIT`` costs two cycles. This holds while the memory
round trip plus the number of slots held by host-path reads in their memory
phase stays below 100 core cycles (100 ns). The memory round trip is counted
from the ``mem_req`` transfer to the ``mem_rsp_valid`` of that slot at the
ports.

The workload run measures this. It sends sequential device-bias reads at full
rate, from a warm cache, with ``lnk_rsp_ready`` held at 1 and a fixed memory
latency below the bound, across at least two entry boundaries. It counts the
lines returned over a steady-state window of at least 8,192 core cycles and
prints ``FIGURE device_lines_per_kcycle N``, with N the lines per 1,000 core
cycles rounded to the nearest integer. N must be 1,000.

The accept sequence measures the loss itself, ahead of the flips run
(``+test=flips +accept``). It sends sequential device-bias reads at full rate
with ``lnk_rsp_ready`` held at 1 across four entry boundaries, and a
``FLIP_START`` and ``FLIP_COMMIT`` of a page in the stream between two of
them. It counts the cycles in which ``lnk_req_valid`` is high and
``lnk_req_ready`` low after admission has opened, and requires one for each
install, none for the ``FLIP_START`` and two for the ``FLIP_COMMIT``. It
prints ``FIGURE accept_lost_per_port_cycle N``, the lost cycles divided by the
macro cycles of the installs and the commit, and N must be 1.00.

Host-path reads are limited by the snoop entries. Their rate is at most
``SNOOP_ENTRIES`` divided by the time an entry is held. An entry is held for
the host round trip plus about 7 core cycles. Answers with data that arrive
in consecutive cycles hold their entries longer, because the single-ported
host buffer takes every write before any read, so answers with data carry at
most one line every two core cycles.

Requests that meet
==================

These are the outcomes wherever two requests meet on one address or one
resource. Where the table says the order is free, the testbench must accept
either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two reads of one line
     - Both are served independently and each gets its own response. They
       may take different paths (the first misses and goes to the host, the
       second hits after the install). Their responses may leave in either
       order. Equal tags are not checked.
   * - Two reads of one line with one host request each
     - Each holds its own snoop entry and gets its own answer.
   * - Read against ``FLIP_START`` of its page
     - A read accepted after the write completes takes the host path. A read
       accepted before takes either path, and a device-path read already
       dispatched completes from memory.
   * - Read against ``FLIP_COMMIT`` of its page
     - A read accepted before the commit's write starts takes the host path.
       A read accepted later takes the host path until a refill made after
       step 1 of the commit has installed the entry, and then follows the new
       bias.
   * - Refill against a commit on its entry
     - A refill in flight when the commit starts installs nothing. A refill
       started after step 1 of the commit installs the new word. No read
       accepted after the commit completes takes the path of the old bias.
   * - Two misses on one set, different entries
     - The first starts a demand refill. The second starts one only if the
       demand slot has become free, and otherwise a later miss of its entry
       tries again. Each refill installs its own entry, in an invalid way if
       the set has one at its install. The victim way in a full set is free.
   * - Two misses on one entry
     - One refill. Both reads take the host path.
   * - Lookup against a refill install
     - A read accepted before the install's idle cycle sees the set without
       the entry and takes the host path. The refill stays outstanding until
       that read has been decided, so the read starts no second refill. A read
       accepted after the idle cycle sees the entry.
   * - Lookup against a commit's invalidation
     - Reads that looked up before the invalidation are still held on the
       host path by the live tracker entry, which is released two cycles
       later. Reads after it miss.
   * - Lookup against the reset sweep
     - No read is accepted during the sweep.
   * - Host data write against a merge read of the host buffer
     - The write goes first and the read waits one cycle. A response always
       carries the data of its own answer.
   * - Host answer and memory return for responses in one cycle
     - Both are kept. When responses of both kinds are waiting, the block
       sends them alternately.
   * - Host answer for an entry while its earlier read's response is pending
     - Cannot happen. An entry is reused only after its response has been
       issued.
   * - Memory return in every ``clk_mem`` cycle
     - All are taken. The block holds one completion place per slot, so no
       return is ever lost.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a
synchronizer. The synchronizer's output passes through two more flops before
it reaches any synchronous reset or clock gate enable, so that both edges of
the reset reach the logic as timed paths. A domain is therefore in reset from
the third rising edge of its clock after its reset falls to the fourth rising
edge after it rises, both included, so registered outputs first leave their
reset values at the fifth edge after the rise. A reset must be held low for
at least four cycles of its own clock. No port of a domain accepts a transfer
while the domain is in reset:
``lnk_req_ready`` and ``lnk_hrsp_ready`` are 0 and ``lnk_rsp_valid`` and
``lnk_hreq_valid`` are 0 during a core reset, ``mem_req_valid`` is 0 during a
memory reset, and ``apb_pready`` is 0 during an APB reset. Returns presented
on ``mem_rsp`` during a memory reset are ignored.

``lnk_req_ready`` is 1 only when the core domain is up, its sweep is done,
both FIFOs are aligned, and no drain after a core reset is pending.

Core reset alone
----------------

- All core state clears. Responses and host requests not yet transferred are
  lost. The link layer shares ``rst_core_n``, so no host answer for an
  earlier request arrives after the reset.
- ``DEV_EN``, the core copy of ``BIAS_BASE`` and every live flip are cleared.
  ``CTRL`` reads 0 and ``FLIP_FREE`` reads 16.
- After release the cache valid bits are swept for 256 core cycles with
  ``lnk_req_ready`` at 0.
- The memory domain keeps running. Requests queued at the reset may still be
  issued in its first few ``clk_mem`` cycles. The memory domain drops every
  return until its count of outstanding reads reaches zero, so the memory
  model must return every read it accepted, or ``lnk_req_ready`` stays 0.
- ``CORE_UP`` is 0 from the reset until the sweep ends. Command writes in
  this time complete at once with ``pslverr``. A command that was in its
  handshake when the reset came completes with ``pslverr``, or without it if
  the core answered first, and in both cases the core reset clears its
  effect.
- A request presented in the first cycle after release is not accepted. It
  is held by the link layer and accepted when ``lnk_req_ready`` rises, and it
  takes the host path.

After a core reset every read takes the host path. Software then writes
``BIAS_BASE``, writes ``FLIP_START`` again for every flip it had started and
not committed, and only then sets ``CTRL.DEV_EN``. Until ``DEV_EN`` is set no
refill starts, so the cache holds no word read from a stale base.

A new ``BIAS_BASE`` value is written only in this sequence, while
``DEV_EN`` is 0. A write does not flush the cache, so a new value written at
any other time would leave words of the old table in use. Writing the value
already in use has no effect on reads at any time.

Memory reset alone
------------------

- Every outstanding memory read is lost. Each read waiting for memory,
  including a host-path read in its memory phase, completes with status 3.
  A refill in flight installs nothing.
- A host-path read still waiting for its host answer keeps waiting. An answer
  with data completes it with status 0. An answer without data completes it
  with status 3 while the memory domain is down, and with a memory read once
  it is up again.
- A device-path read that reaches dispatch while the memory domain is down
  completes with status 3 and sends no memory request. A host-path read sends
  its host request and then completes as a read waiting for its host answer
  (above). No refill starts.
- A return taken up to 140 core cycles before ``rst_mem_n`` falls may still
  be lost, and its read then completes with status 3. An earlier return is
  kept. An answer without data that arrives after ``lnk_req_ready`` has risen
  again gives a memory read.
- ``lnk_req_ready`` falls within 12 core cycles after ``rst_mem_n`` falls.
  The path is three ``clk_mem`` edges (the reset's own entry), a two-flop
  synchronizer and three core registers, at most 9 cycles, and the rest is
  margin for the clock phase. At other clock periods, ``lnk_req_ready``
  falls within four ``clk_mem`` cycles plus eight core cycles.
- ``lnk_req_ready`` and ``MEM_UP`` are 0 until the memory domain is out of
  reset and both FIFOs are aligned again. ``mem_req_valid`` stays 0 until
  then, so a return presented in the first ``clk_mem`` cycle after release
  has no outstanding read and breaks the memory protocol.
- Core settings (``DEV_EN``, ``BIAS_BASE``, flips) and the cache are kept.

APB reset alone
---------------

- ``CTRL`` and ``BIAS_BASE`` read 0 and ``FLIP_FREE`` reads 16. The core
  copies of ``DEV_EN`` and ``BIAS_BASE``, the live flips and all traffic are
  not affected. ``STATUS.DEV_EN`` still shows the core value.
- A command caught in its handshake is applied in full or not at all. Software
  reads ``STATUS`` and repeats the command. A repeated ``CTRL`` or
  ``BIAS_BASE`` write is harmless. A repeated ``FLIP_START`` is refused with
  ``pslverr`` if the first one was applied, and a repeated ``FLIP_COMMIT`` is
  refused if the first one was applied.
- ``FLIP_FREE`` reads 16 until the next command completes. A write of the
  current ``BIAS_BASE`` value refreshes it without other effect.
- A transfer started in the first ``pclk`` cycle after release completes
  normally after extra wait states.

Scan shift
----------

In shift mode (``test_mode`` and ``scan_en`` at 1) the ports carry no
traffic. All three resets must be asserted after every return to functional
mode, because shifting leaves every flop in an arbitrary state.

With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in functional
mode, with every domain clocked by ``scan_clk``, and the functional clocks may
be stopped. The APB completion limits do not apply in this mode, because the
core domain then runs no faster than the APB domain. ``test_mode`` is changed
only while all three resets are asserted.
