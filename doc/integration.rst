=================================
Starflower-HDMR integration notes
=================================

Starflower-HDMR (``hdmr``) is handed off as one flat hard block in ASAP7. Its
outline is an L, and the link layer's replay block fills the notch. It has
2,021 signal pins on M4, M5 and M7, and its VDD and VSS pins are M9 straps.
Three functional clocks are asynchronous to each other, and a fourth clock
replaces all of them in scan shift. The ports, formats and reset behaviour
are given in the interface specification.

Release 1.3 is signed off (section Open at hand-off). Unless a
section names release 1.3, the figures below come from the eighth full pass
(release 1.0), whose sign-off run was made at commit 77243bd: its
run record *Eighth full pass*, its sign-off report, and the reports and views
of its build. The pin coordinates of section Pins were read from that pass's
abstract.

Outline
=======

The die is a 237.60 um square with its north-east quarter cut away. Its
corners, in um from the south-west corner, are (0, 0), (237.6, 0),
(237.6, 118.8), (118.8, 118.8), (118.8, 237.6) and (0, 237.6).

.. list-table::
   :header-rows: 1

   * - Bounding box
     - Notch corner
     - Notch
     - Die area
     - Core area
   * - 237.60 um x 237.60 um
     - (118.80, 118.80) um
     - 118.80 um x 118.80 um, 14,113.44 um2
     - 42,340.32 um2
     - 40,306 um2

The outline was fixed at RTL freeze. The floorplan check fails on any other
outline. The core keeps a margin of 2.16 um from every edge, including the
notch edges. The notch has no rows, cells, wires or straps. The sign-off
figure ``die_area_um2`` counts the bounding box (56,453.8 um2 in the eighth
full pass), not the L.

Pins
====

Each signal pin is a stub 0.192 um long on a routing track, placed just
inside the die edge. Pins on vertical edges are on M4 and are 0.024 um wide.
Pins on the south edge are on M5. On the north-facing notch edge the pins
alternate between M5 (0.024 um) and M7 (0.032 um). Within each group the
ports appear in name order, with buses starting from bit 0, from the south on
vertical edges and from the west on horizontal ones. For example,
``lnk_rsp_data[0]`` is the westernmost pin of the north-facing notch edge,
on M5, and ``lnk_rsp_data[1]`` is the next one, on M7. Positions are pin
centres along the edge in um, taken from the abstract of the eighth full
pass.

.. list-table::
   :header-rows: 1
   :widths: 22 24 30 8 16

   * - Edge, layer
     - Interface
     - Ports
     - Pins
     - Along the edge
   * - West, x = 0, M4
     - Memory clock and reset
     - ``clk_mem``, ``rst_mem_n``
     - 2
     - y 5.10, 7.02
   * -
     - Test
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``test_mode``, ``scan_en``,
       ``scan_clk``
     - 35
     - y 10.43 to 39.56
   * -
     - Core and APB clocks and resets
     - ``clk_core``, ``rst_core_n``, ``pclk``, ``presetn``
     - 4
     - y 44.99 to 50.99
   * -
     - APB
     - ``apb_*``
     - 81
     - y 56.36 to 114.30
   * - Notch, east-facing, x = 118.8, M4
     - Host request out
     - ``lnk_hreq_*``
     - 66
     - y 121.02 to 150.59
   * -
     - Read request in
     - ``lnk_req_*``
     - 130
     - y 155.10 to 235.31
   * - Notch, north-facing, y = 118.8, M5 and M7
     - Response out
     - ``lnk_rsp_*``
     - 532
     - x 119.87 to 178.13
   * -
     - Host answer in
     - ``lnk_hrsp_*``
     - 521
     - x 178.24 to 236.56
   * - South, y = 0, M5
     - Memory request out
     - ``mem_req_*``
     - 66
     - x 3.28 to 20.84
   * -
     - Memory return data
     - ``mem_rsp_data[575:0]``, by lane below
     - 576
     - x 21.04 to 235.31
   * -
     - Memory return valid and tag
     - ``mem_rsp_valid``, ``mem_rsp_tag[6:0]``
     - 8
     - x 120.88 to 127.16

Each 72-bit lane of returned data enters the block directly below its own
landing buffer:

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - x (um)
   * - 0
     - [71:0]
     - 21.04 to 31.21
   * - 1
     - [143:72]
     - 50.17 to 60.35
   * - 2
     - [215:144]
     - 79.36 to 89.53
   * - 3
     - [287:216]
     - 108.49 to 118.67
   * - 4
     - [359:288]
     - 137.68 to 147.85
   * - 5
     - [431:360]
     - 166.81 to 176.99
   * - 6
     - [503:432]
     - 196.00 to 206.17
   * - 7
     - [575:504]
     - 225.13 to 235.31

The supply pins are described in section Power.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 14 46

   * - Clock
     - Period
     - Pin (west, M4)
     - Mode
     - Relation
   * - ``clk_core``
     - 1.000 ns
     - y 44.99
     - func
     - Asynchronous to ``clk_mem`` and ``pclk``.
   * - ``clk_mem``
     - 0.938 ns
     - y 5.10
     - func
     - Asynchronous to ``clk_core`` and ``pclk``.
   * - ``pclk``
     - 10 ns
     - y 49.02
     - func
     - Asynchronous to both.
   * - ``scan_clk``
     - 10 ns
     - y 39.56
     - shift
     - Drives all three domains while ``test_mode`` is 1.

The chip must not assume any phase or frequency relation between the three
functional clocks. Inside the block they meet only at the request and
completion FIFOs, the register handshake and a few synchronized status bits.
Each of these crossings is bounded by one period of the faster clock
(``set_max_delay -ignore_clock_latency``), and hold is not checked across
them. Each clock must keep running while its domain is held in reset, because
the functional flops are reset synchronously.

Setup is checked with 30 ps of uncertainty on ``clk_core`` and ``clk_mem``
and 300 ps on ``pclk`` and ``scan_clk``, and hold with 8 ps. The derates are
5% early and late, and 10% on the SRAMs, which have typical views only.

Clock arrival
-------------

The port budgets count from the mean arrival of each domain's clock at its
registers, not from the clock pin. The sign-off run takes, at every corner,
the mean over register clock pins of the point midway between early and late
arrival, leaving out SRAM pins. It then references each budget to the
register whose arrival is nearest that mean. The eighth full pass gave these
figures in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
     - Port registers
     - Farthest from the mean at SS
   * - ``clk_core``
     - func
     - 250.0
     - 195.3
     - 165.9
     - 3,849
     - 34.5 (limit 50)
   * - ``clk_mem``
     - func
     - 225.9
     - 178.7
     - 153.3
     - 643
     - 13.4 (limit 46.9)
   * - ``pclk``
     - func
     - 87.2
     - 66.0
     - 54.3
     - 51
     - 1.7 (limit 500)
   * - ``scan_clk``
     - shift
     - 309.2
     - 237.5
     - 198.0
     - 32
     - 138.1 (limit 500)

Each clock pin in the Liberty views carries the block's tree as
``min_clock_tree_path`` and ``max_clock_tree_path``. The port arcs start at
the clock pin and already include the tree, so a chip timed with the Liberty
adds no clock latency of its own for the block. The eighth pass's views give,
for the rising edge, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk_core``
     - 230.1
     - 291.1
     - 151.5
     - 197.0
   * - ``clk_mem``
     - 208.1
     - 251.1
     - 141.5
     - 173.6
   * - ``pclk``
     - 82.3
     - 92.6
     - 50.4
     - 57.5

Port budgets
------------

An input delay is the part of the cycle that the outside takes, counted from
the clock edge at the domain's mean arrival. A minimum of 0 means that an
input may change as early as that edge. An output delay is the part of the
cycle that the outside needs before the next edge, counted from the same
point. Every input is driven by ``BUFx4_ASAP7_75t_L`` in the constraints.
Times are in ps.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` at 0)
   :header-rows: 1
   :widths: 26 12 22 22 18

   * - Ports
     - Clock
     - Input min, max
     - Output min, max
     - Output load
   * - ``lnk_*``
     - ``clk_core``
     - 0, 350
     - 0, 350
     - 5 fF
   * - ``mem_*``
     - ``clk_mem``
     - 0, 470
     - 0, 470
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 0, 5,000
     - 0, 5,000
     - 10 fF
   * - ``rst_core_n``, ``rst_mem_n``, ``presetn``
     - none
     - at most 1,000, 938 and 10,000 to the synchronizer, no removal check
     -
     -
   * - ``scan_in``, ``scan_out``
     - none
     - at most 1,000, hold not checked
     - at most 1,000, hold not checked
     - 10 fF

.. list-table:: Shift mode (``test_mode`` and ``scan_en`` at 1)
   :header-rows: 1
   :widths: 26 12 22 22 18

   * - Ports
     - Clock
     - Input min, max
     - Output min, max
     - Output load
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 0, 3,000
     - 0, 3,000
     - 10 fF
   * - ``lnk_*``, ``mem_*``, ``apb_*``
     - none
     - at most 10,000, hold not checked
     - at most 10,000, hold not checked
     - as above
   * - ``rst_core_n``, ``rst_mem_n``, ``presetn``
     - none
     - at most 10,000 to the synchronizers, no removal check
     -
     -

In shift mode the tester holds the functional ports still. In functional
mode ``scan_in`` is held still, and with ``scan_en`` at 0 no SI pin is
selected.
The Liberty views are written from the functional constraints only, without
the scan port bounds that the sign-off run adds. They therefore show setup
and hold for ``scan_in`` against ``clk_core``, which the chip does not
need to meet. Shift mode has no Liberty view, so the chip times it against the shift
budgets above.

Resets
======

Each domain has its own active-low reset. The reset is asserted
asynchronously and released through a two-flop synchronizer on the domain's
root clock. The synchronizer's output then passes through two more flops
before it reaches any synchronous reset or clock gate enable, so both edges
of the reset reach the logic as timed paths. A domain is therefore in reset
from the third rising edge of its clock after its reset falls to the fourth
rising edge after it rises, both included, so registered outputs first leave
their reset values at the fifth edge after the rise. A reset must be held low
for at least four cycles of its own clock, and that clock must be running. The full rules are in the interface
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Alone, it clears
     - Afterwards
   * - ``rst_core_n``
     - All core state, including responses and host requests not yet
       transferred, ``DEV_EN``, the core copy of ``BIAS_BASE`` and every live
       flip. The memory domain keeps running and drops the returns of reads
       that were outstanding.
     - The bias cache is swept for 256 core cycles. ``CORE_UP`` and
       ``lnk_req_ready`` then rise. Until software rewrites ``BIAS_BASE``,
       reissues its open flips and sets ``CTRL.DEV_EN``, every read takes
       the host path.
   * - ``rst_mem_n``
     - Every outstanding memory read, which completes with status 3, and
       every refill in flight. ``lnk_req_ready`` falls within 12 core cycles.
     - ``MEM_UP`` and ``lnk_req_ready`` rise once both FIFOs are aligned.
       Core settings and the bias cache are kept.
   * - ``presetn``
     - The APB copies. ``CTRL`` and ``BIAS_BASE`` read 0 and ``FLIP_FREE``
       reads 16. The core copies and all traffic are not affected.
     - A command caught in its handshake is applied in full or not at all.
       Software reads ``STATUS`` and repeats the command.

The partners must share these resets. The link layer shares ``rst_core_n``,
so no host answer to an earlier request arrives after a core reset. The
memory controller shares ``rst_mem_n``, so it returns nothing that was
requested before a memory reset. It must also return every read it accepted
before a core reset, or ``lnk_req_ready`` stays at 0.

Shift leaves every flop in an arbitrary state, so all three resets must be
asserted after every return from shift:

1. Finish the shift and set ``scan_en`` to 0.
2. Assert ``rst_core_n``, ``rst_mem_n`` and ``presetn``.
3. Set ``test_mode`` to 0 while all three resets are asserted. The root
   muxes then switch to the functional clocks inside the reset.
4. Run ``clk_core``, ``clk_mem`` and ``pclk``, and hold each reset low for
   at least four cycles of its own clock.
5. Release the resets. The registered outputs of each domain first leave
   their reset values at the fifth rising edge of its clock after release
   (section Resets). The core then sweeps the cache, and software
   sets up ``BIAS_BASE`` and ``CTRL`` as after a core reset.

Test mode and scan enable
=========================

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - ``test_mode``
     - ``scan_en``
     - Mode
     - Use
   * - 0
     - 0
     - Functional
     - Normal operation. Timed as mode func.
   * - 1
     - 1
     - Shift
     - ``scan_clk`` reaches every root, all five regional gates are open and
       every scan flop takes SI. Timed as mode shift.
   * - 1
     - 0
     - Capture
     - The block works as in functional mode, with every domain on
       ``scan_clk``, and the functional clocks may be stopped. No mode
       times this combination.
   * - 0
     - 1
     - Not used
     - Neither mode times it, so the chip must hold ``scan_en`` at 0
       whenever ``test_mode`` is 0.

``test_mode`` may change only while all three resets are asserted, in both
directions. Both modes treat ``test_mode`` and ``scan_en`` as constants, so
the Liberty gives them only a pin capacitance (4.46 fF and 5.01 fF at SS in
the eighth pass) and no arcs. No run reports the delay from ``scan_en`` to
the scan flops and the regional gates.

Scan chains
-----------

Every functional flop is a scan flop (``SDFH``, whose only output is QN).
The exceptions are the asynchronous reset synchronizer flops and the first
stage of every synchronizer. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The scan stitching stage groups flops by functional clock.
``pclk`` gets one chain. ``clk_mem`` gets 15 times its share of the core and
memory flops, rounded and at least 1, and ``clk_core`` gets the remaining
chains. Within a domain the flops are grouped by clock region (the regional
gate or the root that clocks them), the regions are taken in the order of
their centres along a Hilbert curve over the die, and the flops of each
region are sorted along the same curve. Each domain's sequence is then cut
into runs of equal length, so a shift crosses from one clock region to
another only where the sequence does. Each chain starts at its end nearer the west
edge, where the scan ports are. Every flop shifts the inverse of its
predecessor's state, so a chain of odd length delivers ``scan_in`` inverted
at ``scan_out``. The stage writes each chain's domain, length, first flop and
last flop to ``scan_chains.rpt`` in the build folder.

.. list-table:: Chains of release 1.3 (stitched placement of its full pass)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - At ``scan_out``
   * - 0 to 11
     - ``clk_core``
     - 1,174 (chains 5 and 11) or 1,173
     - true for 1,174, inverted for 1,173
   * - 12 to 14
     - ``clk_mem``
     - 979 (chains 12 and 13) or 980 (chain 14)
     - inverted for 979, true for 980
   * - 15
     - ``pclk``
     - 79
     - inverted

The chains hold 17,095 scan flops, and loading them takes 1,174 ``scan_clk``
cycles. In the eighth full pass, the scan check (``make check-scan``) shifted a
pattern through all 16 chains of the final netlist, then applied all three
resets and completed one host-path read. The value of ``scan_out`` outside
shift is not specified.

Power
=====

Supply pins
-----------

``VDD`` and ``VSS`` are each 11 vertical M9 straps, 1.6 um wide. The block's
grid places M9 and M8 straps at a pitch of 21.6 um, with 1.6 um between
``VSS`` and ``VDD``, and centres the first strap 2.4 um from the core edge.
Below these layers are M7 straps (0.544 um at 10.8 um), M6 and M5 straps
(at 5.4 um) and M1 and M2 rails. A V8 array sits at every M8 and M9
crossing. Positions are strap centres in um, for k = 0 to 10, taken from the
layout of the eighth full pass.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 20 40

   * - Layer
     - Direction
     - ``VSS``
     - ``VDD``
     - Extent
   * - M9 (pins)
     - vertical
     - x = 4.56 + 21.6k
     - x = 7.76 + 21.6k
     - k = 0 to 5 from y = 2.151 to 235.449. k = 6 to 10 from y = 2.151 to
       117.8, below the notch.
   * - M8
     - horizontal
     - y = 4.56 + 21.6k
     - y = 7.76 + 21.6k
     - k = 0 to 5 across the full width (to x = 230.43 for ``VSS`` and
       231.46 for ``VDD``). k = 6 to 10 across the west half only (to
       x = 113.36 and 116.56).

The chip grid connects to the block only at the M9 pin shapes. To continue
the block's columns, chip straps must use the same x positions and width.
The sign-off IR analysis treated every M9 pin shape as an ideal source along
its whole length. A chip that feeds the straps only at their ends adds the
drop along the straps to the figures below.

Power and IR drop
-----------------

The sign-off run of the eighth full pass measured the power on the workload
bench run (13.4 us, mode func) at TT, 0.7 V, with parasitics extracted from
the final layout.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 11.58
   * - Registers
     - 20.90
   * - Combinational logic
     - 12.57
   * - SRAMs
     - 99.61
   * - Total (207 mA at 0.7 V, 2.47 mW of it leakage)
     - 144.66

Activity comes from a simulation without cell delays, so glitch power is not
included. The SRAM figure is the sum of each macro's Liberty power at the
workload's activity and a fixed power per macro from the sign-off
configuration. The IR analysis loaded each macro with that sum. The
per-macro figures below were read in the eighth full pass:

.. list-table::
   :header-rows: 1

   * - Macro
     - Role
     - Count
     - Liberty (mW)
     - Added (mW)
     - Per macro (mW)
     - Per macro at 0.7 V (mA)
   * - ``fakeregfile_128x64``
     - Landing
     - 8
     - 5.49 to 5.54
     - 2.0
     - 7.49 to 7.54
     - 10.7 to 10.8
   * - ``fakeram_256x64``
     - Bias bits
     - 4
     - 2.66
     - 2.0
     - 4.66
     - 6.66
   * - ``fakeram7_256x32``
     - Tags
     - 4
     - 2.66
     - 1.0
     - 3.66
     - 5.23
   * - ``fakeram7_64x256``
     - Host data
     - 2
     - 0.14
     - 3.0
     - 3.14
     - 4.48

The static drop was 15.8 mV on ``VDD`` (2.26%, at landing lane 6) and
16.7 mV on ``VSS`` (2.39%, at landing lane 3). The limit is 3% of 0.7 V. The
SRAM views are typical only, so these power and IR figures are estimates.
When the chip's sign-off run treats ``hdmr`` as a hardened block, it takes
this run's power by default.

Abstract
========

The abstract LEF describes ``hdmr`` as a ``CLASS BLOCK`` of 237.6 um x
237.6 um, because LEF has no L-shaped outline. It is written with
``write_abstract_lef -bloat_occupied_layers``, which covers every occupied
layer with obstructions, and the views stage then cuts each full-box
obstruction into two rectangles that follow the L: (0, 0) to
(237.6, 118.8) and (0, 118.8) to (118.8, 237.6). This holds on every metal
layer from M1 to M9, on Pad, and on the device layers (wells, implants,
active and gate). The pins are the stubs of section Pins and the 22 M9
straps, and the straps lie inside the M9 obstruction.

The notch, from (118.8, 118.8) to (237.6, 237.6), is free on every layer, as
in the layout, so the chip can place the replay block there and route
through it. A chip router cannot route over the L. ``make check-views``
fails when an obstruction reaches into the notch
(tests/cases/views_full_box_lef.sh).

Views
=====

``make views`` builds the hand-off folder ``build/hdmr/views/`` beside the
final database. If the layout is missing or out of date, it builds the
layout first. ``make check-views`` reads the folder back: the netlist links
with the LEF and the Liberty, each SDC reads on the routed netlist with no
unmatched object, the Liberty and LEF pins equal the ports, and no
obstruction reaches into the notch.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``hdmr.gds``
     - The final layout, with fill.
   * - ``hdmr.lef``
     - Abstract (section Abstract).
   * - ``hdmr_ss.lib``, ``hdmr_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional
       mode, from the routed parasitics. Each corner is written in a session
       of its own, since with both corners loaded the fast view takes the
       slow clock-to-output delays. Inputs are driven ideally: the models
       read the functional constraints without their ``set_driving_cell``
       line, which ``set_drive 0`` does not undo, so the chip's own driver
       is timed on top. Before that change the views counted the
       constraints' buffer into every arc; the largest difference was on
       ``mem_rsp_valid``, whose SS hold constraint was 56.6 ps with the
       buffer and is 114.4 ps without, and clock-to-output arcs were 2.6 to
       8.9 ps slower at SS (views of the builds of commits 44cd053 and
       d258b29, written again with the corrected script). The file's first line marks the arcs
       through the SRAMs as estimates, since the SRAM views are typical
       only.
   * - ``hdmr.v``, ``hdmr.spef``
     - Routed netlist and its extracted parasitics.
   * - ``hdmr_func.sdc``, ``hdmr_shift.sdc``
     - One SDC for each mode, written by OpenSTA after the mode's
       constraints were read on the routed design. The port budgets are
       plain numbers, each referenced with ``-reference_pin`` to the
       register clock pin nearest the domain's mean arrival (section Clock
       arrival), so they are read with this netlist. Nothing is sourced.
       The files in ``constraints/`` stay the source.

The Liberty views give ``VDD`` and ``VSS`` as ``pg_pin`` groups
(``primary_power`` at the corner's nominal voltage and ``primary_ground``),
with a ``voltage_map`` for each, and no supply as a signal pin.

The views are rebuilt with::

    make views NUM_THREADS=8

The view check of release 1.3 passed in its full pass (section Open at
hand-off).

The detailed route runs at its default of 12 threads. A run repeats exactly
only at the same thread counts.

Lookup macro clocks
===================

Each lookup macro, the four ``fakeram7_256x32`` tag macros and the four
``fakeram_256x64`` bias macros, has its own clock gate, which stops its
clock while the macro's read data already holds the words that the next
lookup needs (specification, section Release 1.2 ECO). A compiled SRAM put
in place of these macros' behavioural models must therefore hold its read
data while its clock is stopped, for any number of cycles, until its next
clock edge with ``ce_in`` at 1. An SRAM that cannot do this cannot replace
them without a design change.

On the workload at TT the release 1.2 configuration drew 124.60 mW in its
sign-off run on the development build of commit c203d31, against 144.66 mW
for release 1.1, and the eight macro clock pins toggled 4.43e7 (tag) and
5.82e6 (bias) times per second against 1.88e9. Release 1.3 keeps these
gates and adds the four record gates, which open only on tag writes, and
drew 124.71 mW in the sign-off run of its full pass. A stream whose every request changes the
set saves nothing. The SRAM figures are estimates, because the SRAM views
are typical only.

Open at hand-off
================

Release 1.3 is signed off with commit bf172e3 and handed off from
``build/hdmr/views/``. One ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 47b4613 built it, with the clone brought to commit
bf172e3 after the ECO route stopped on a pin without an access point, and
make exited 0: the sign-off run ended SIGNOFF PASS and every own check
passed (run record *Release 1.3 full pass*). Its ports, pins, pin order and
outline are those of the earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3 full pass
     - Limit
   * - Router markers and judged deck markers
     - 0 and 0
     - 0
   * - Worst setup slack (both modes, SS)
     - +4.6 ps
     - 0
   * - Worst hold slack (FF, both modes)
     - +5.0 ps
     - 0
   * - ``clk_core`` insertion and skew
     - 312.3 ps and 48.0 ps
     - 350 ps and 80 ps
   * - Static IR drop, worst rail
     - 2.40% (16.8 mV)
     - 3%
   * - Power on the workload at TT
     - 124.71 mW
     - 127 mW

The view check passed on the hand-off folder (24 checks, largest ratio of a
fast to a slow clock-to-output arc 0.63). The sections above that give
figures of the eighth full pass describe release 1.0. Timing through the
SRAMs, the power and the IR drop rest on typical-only SRAM views and are
estimates.

The link layer should expect a ``FLIP_COMMIT`` to cost two accept cycles at
full rate: the commit reads its set in one idle lookup cycle and writes the
invalidation in another, on single-ported tag macros. An install costs one
accept cycle (interface specification, section Throughput).
