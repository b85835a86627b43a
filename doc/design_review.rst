=============
Design review
=============

Before any design work the plan was reviewed by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. Each row below gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A later review of the specification settled four more
cases (rows S1 to S4), and its open cases and the reset check were settled
after RTL freeze (rows S5 to S7), each with the RTL change that it named. Row
S8 corrects a bound of the interface specification that the accept sequence
showed wrong on both releases. Rows R15 and R16 come from a review of the
release 1.2 plan by a reviewer who had no part in it. Row S9 is a fault of
the install way that a directed run found on release 1.2, mended in release
1.3. No requirement was eased.

Bench runs are named as in the testbench, protocol models as *messages* and
*pipeline*, and flow runs by their stage. A coverage entry marked planned has
not landed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Entries A and B miss in consecutive cycles and both refills use a
       single reserved slot. B's line lands over A's before A's completion is
       handled, so A is installed with B's bias word and a host-bias page of
       A is read on the device path.
     - Two reserved refill slots, demand and prefetch, each recording the
       entry it serves.
     - messages model, flips, random seeds 1 and 2
   * - R2
     - high
     - A host-path read sends its memory read at dispatch. The host writes
       its modified line back and answers without data, and the response
       carries the old memory line.
     - The memory read of a host-path read is issued only after an answer
       without data, which the interface allows only once any write-back is
       visible in memory.
     - messages model, hostmix
   * - R3
     - high
     - A commit invalidates the tag before marking refills stale. A refill
       that read the old bias table installs in between, the tracker entry is
       released, and later reads of the page take the device path while the
       host owns the line.
     - Commit order is stale marking, then invalidation, then release of the
       tracker entry two cycles later.
     - messages and pipeline models, flips
   * - R4
     - medium
     - A sequential device-bias stream misses at every 256 KiB boundary. The
       misses fill the snoop tracker and input stops for about 80 cycles per
       4,096 lines, and a measuring window inside one entry never shows it.
     - Next-entry prefetch on the first hit in the upper half of an entry.
       The throughput window is at least 8,192 cycles and crosses two entry
       boundaries.
     - workload
   * - R5
     - medium
     - Only the output register can hold a line in the four steps from
       scheduler to port. With credits the rate is one line in five cycles,
       and without them a single cycle of ``lnk_rsp_ready`` low loses three
       lines.
     - A six-line response queue at the pins, credited to the scheduler.
     - backpressure
   * - R6
     - high
     - A memory reset clears the completion FIFO's Gray write pointer under a
       running reader. The core can capture a pointer five places ahead and
       pop old completions whose slots now belong to new reads, which return
       another read's line with good status.
     - Both FIFOs clear by handshake on a reset of either side, and input
       stays closed until both sides are up.
     - rst_mem, rst_core
   * - R7
     - high
     - During a core reset every regional gate enable is 0, so the gated
       flops never see the synchronous reset. A stale sweep counter and valid
       bits give false device hits, and control outputs stay unknown in a
       four-state simulation.
     - The synchronized reset is ORed into every gate enable. Crossing
       receivers run on the free clock and wake their region. All three
       resets follow every return from shift mode (row S6).
     - rst_core, four-state reset simulation (``make check-xprop``)
   * - R8
     - high
     - With 16 flips live a 17th start holds ``pready`` low forever, because
       only a commit, which is another APB write, can free an entry. The bus
       also hangs during a core reset.
     - Start and commit end with ``pslverr`` when the tracker is full, the
       page is already live (start) or not live (commit), or the core is in
       reset, using a ``pclk`` copy of the free count and the core state. The
       command crosses by a four-phase handshake.
     - apb, rst_core
   * - R9
     - high
     - A memory reset frees the snoop entry of a host-path read at once. The
       old host answer lands on the entry's next occupant, which returns the
       wrong line, and host data that did arrive is replaced by poison. Reads
       reaching dispatch during the reset are never answered.
     - A memory reset completes only reads waiting for memory, with poison.
       Host-path reads keep waiting for their answer and host data wins.
       Device-path reads dispatched during the reset complete with poison.
     - messages model, rst_mem
   * - R10
     - medium
     - Host answers are a second producer for a ready queue that memory
       returns, which have no ready, also fill. A run of host answers
       overflows it and a slot is lost, and after 127 losses the block hangs.
     - Separate memory and host ready queues, each sized to its index space,
       served alternately.
     - memburst, hostmix
   * - R11
     - high
     - The south-west quarter above the landing strip, about 5,800 um2, was to
       hold the host buffers (3,112 um2) and about 3,190 um2 of tracker and
       register logic, a cell density of 119% in the area the macros leave.
     - Host buffers moved to the south-east quarter and the host answer pins
       to the east part of the north-facing notch edge. The specification
       carries a per-region area table.
     - floorplan and placement in the run record First placement
   * - R12
     - medium
     - Every lookup macro pin is on M4 at the west edge. Two stacked rows
       show only pinless edges to the logic between them, and a row or column
       of four macros is 168 um long against a quarter of about 102 um.
     - Two column pairs, each two macros high, in which a mirrored tag column
       and a bias column face one pin channel.
     - floorplan and placement with the decision cycle timed, in the run
       record First placement
   * - R13
     - medium
     - A budget of 150 + 40 + 140 ps is 346.5 ps with the 5% late derate,
       and the landing read region spans the whole strip under one gate,
       whose tree alone needs about 210 ps.
     - 333 ps before the derate. The landing gate sits at the centre of the
       strip and its tree spans the strip, in place of the planned spur.
       Skew split into OCV, tap balance and region tree.
     - clock tree stage and ``make check-clocks``, in the run record Core
       clock trunk (insertion still missed)
   * - R14
     - medium
     - Host-path reads held slots while waiting for the host. With 32 waiting
       the device path had 95 slots and sustained 0.77 lines a cycle at a
       99-cycle memory round trip.
     - A host-path read takes a slot only in its memory phase. The
       specification states the full-rate bound on round trip plus such
       slots.
     - hostmix
   * - S1
     - medium
     - The completion FIFO was sized at 16 from the clock ratio alone. Memory
       data has no ready, so its margin over a burst of every slot returning
       back to back rests on assumptions that nothing enforces, and an
       overflow would lose a slot silently.
     - 128 places, one per landing slot, which no timing can overflow.
     - memburst
   * - S2
     - high
     - Software commits a flip before its new bias is in the bias table. A
       refill started after the commit reads the old word, installs it, and
       reads of the page take the path of the old bias.
     - Software writes the new bias and makes it visible in device memory
       before it writes ``FLIP_COMMIT``. The interface specification states
       the rule.
     - messages model, flips
   * - S3
     - high
     - A lookup reads the tags just before a refill installs, so it misses,
       and the refill is no longer marked outstanding, so it starts a second
       refill and the entry ends up in two ways. A commit that invalidates
       one way leaves the other with the old bias, and reads of the flipped
       page take the device path.
     - A refill stays outstanding until every lookup that read the tags
       before its install has left the decision stage. A commit invalidates
       every way holding the entry, which also covers prefetched duplicates.
     - pipeline model, flips, random seeds 1 and 2
   * - S4
     - high
     - After a core reset the tracker and the core copy of ``BIAS_BASE`` are
       empty. If ``DEV_EN`` survived, reads of pages in mid-flip would take
       the device path, and refills would read the table at address 0.
     - A core reset clears ``DEV_EN``. Every read takes the host path, and
       no refill starts, until software has rewritten ``BIAS_BASE``,
       reissued its open flips and set ``DEV_EN``.
     - rst_core
   * - S5
     - high
     - Each reset synchronizer's output asserted asynchronously and drove the
       synchronous resets of its whole domain and, in the core, every
       regional gate enable. An assertion just before an edge resets some
       registers and not others, so a landing write can land in the wrong
       slot with good status, and the gate enables see an untimed edge.
     - Each synchronizer's output passes through two more plain registers,
       the first of them a synchronizing stage, before it reaches any
       synchronous reset or gate enable. The reset ports reach only the
       synchronizers, so both edges of every reset are timed paths.
     - rst_core, rst_mem, rst_apb; enable paths in the sign-off run's slack
   * - S6
     - medium
     - The interface specification requires all three resets after every
       return from shift, but the review table said that a core reset
       follows, and the scan shift check ended once the chains had been
       shifted.
     - After shifting, the scan check holds all three resets together,
       releases them and completes one read with a checked response.
     - ``make check-scan``
   * - S7
     - low
     - ``lnk_rsp_status`` had no reset, so it was unknown in a four-state
       simulation until the first response, and the reset check left it out.
     - The response status is reset to 0 with the response valid.
     - ``make check-xprop``
   * - S8
     - medium
     - The Throughput section of the release 1.0 interface specification
       allowed one lost accept cycle per ``FLIP_COMMIT``. A commit reads its
       set in one idle lookup cycle and writes the invalidation in another,
       on single-ported tag macros, and the accept sequence measured two
       lost cycles per commit on the RTL of both releases.
     - The interface specification counts macro cycles: one per install and
       two per ``FLIP_COMMIT``. The release 1.1 bound is one lost accept
       cycle per macro cycle, and the integration notes tell the link layer
       that a commit costs two accept cycles at full rate.
     - accept sequence (``+test=flips +accept``)
   * - S9
     - medium
     - A refill's way was fixed when it started. The prefetch of E+1 took
       the round-robin way without reading the set of E+1, and a demand
       refill the first invalid way that its own lookup saw, which another
       install could take first. A cached entry was then overwritten while
       its set had an invalid way (every fourth prefetch install into the set
       of a cached entry, and a demand refill overtaken by a prefetch into
       its set), at the cost of host-path reads, a second refill and another
       lost accept cycle.
     - The way is chosen at the install from a record of each set's valid
       ways (specification, section Lookup pipeline), in release 1.3.
     - install bench (``make -f mk/bench.mk bench-install``, three cases),
       failing on tests/cases/install_way_at_start.sh
   * - R15
     - high
     - The macro gate enable was a set compare ORed with write and reset
       terms, so a commit's set read, which comes only with L0 empty, left
       the tag gates closed. The tag outputs kept the last request's set,
       the invalidation compared the committed entry against that set's
       tags and wrote nothing, and after the release the flipped page read
       the old device bias.
     - Each group's enable is written row by row from the rule table. The
       tag gate also opens for a commit's set read, and the bias gate only
       for the request term, an install and reset (specification, section
       Release 1.2 ECO).
     - commit bench (``make -f mk/bench.mk bench-commit``), failing on
       tests/cases/gate_no_commit_read.sh; pipeline model with the held
       outputs (``make model``, ``make model-case``); gate probe
   * - R16
     - medium
     - The plan counted 2.69 mW of clock-pin power per macro and read the
       bias macros as 4.66 mW from Liberty, while the release 1.0 table
       gives 2.66 mW per macro, 0.13 mW of it leakage. A 125 mW bound then
       needed 97% of the eight macros' clock-pin power, with the sweep, the
       remaining set changes and the new cells unpaid.
     - The saving is derived in the specification from the release 1.1
       per-instance power report (estimate 124.60 mW), and the bound is
       the estimate plus 1 mW (125.60 mW, never above 127 mW). The power
       report must show gated activity on the eight macro clock pins.
     - sign-off power of the release 1.2 configuration, 124.60 mW, with
       the macro clock pins at 4.43e7 (tag) and 5.82e6 (bias) transitions
       per second against 1.88e9 in release 1.1 (run record *Release 1.2
       ECO*)
