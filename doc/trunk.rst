=================
Clock trunk plan
=================

The core clock enters on the west edge of the south-west quarter. Its root
mux (AO21x2) and a BUFx24 root buffer sit at the pin. The root buffer drives
six BUFx24 branch drivers beside it, and each branch runs on its own net with
a double-spacing rule to one tap: a regional gate at the centre
of its region, or the tree of the free core clock. The tree builder builds
each region's tree below its tap from SLVT buffers. Regions that arrive early
have BUFx4 delay buffers ahead of their branch driver. Each SRAM clock pin has
a BUFx4 of its own beside the macro. The memory clock has the same root and
one branch, and ``pclk`` a small tree at the west edge. Every root mux selects
``scan_clk`` in shift mode. The reasons and the budget are in the
specification, section Clock trunks.

Taps
====

Tap locations are the centres of the sinks, in um from the die's south-west
corner. Delay buffers are those that balancing put ahead of the branch.

.. list-table::
   :header-rows: 1

   * - Region
     - Tap
     - Registers and SRAM clock pins
     - Delay buffers
     - Behind a regional gate
   * - Lookup
     - (39.6, 171.7)
     - 977
     - 2
     - all
   * - Trackers
     - (63.6, 120.1)
     - 5,991
     - 1
     - all
   * - Host buffer
     - (177.7, 67.9)
     - 1,034
     - 0
     - all
   * - Landing-buffer read side
     - (134.8, 20.0)
     - 521
     - 3
     - all
   * - Merge and response
     - (128.0, 76.1)
     - 3,842
     - 2
     - all
   * - Free core clock
     - (168.6, 109.1)
     - 690
     - 2
     - none
   * - Memory clock
     - centre of the strip
     - 2,954
     -
     -

Of the 13,037 core flops, 12,347 (94.7%) are behind a regional gate, against
the specification's 90%.

Measured figures
================

Insertion delay (latest arrival after the clock port) and skew (latest minus
earliest arrival), in ps at SS with the 5% late derate, from
``make check-clocks``: at the tree stage with placement parasitics, and on
the routed database with its extracted SPEF (run record First full pass).

.. list-table::
   :header-rows: 1

   * - Domain or region
     - Insertion, tree stage
     - Skew, tree stage
     - Insertion, routed
     - Skew, routed
   * - clk_core
     - 404.9
     - 74.6
     - 414.0
     - 116.7
   * - Lookup
     - 389.1
     - 50.7
     - 357.2
     - 45.6
   * - Trackers
     - 371.9
     - 25.3
     - 341.8
     - 23.2
   * - Host buffer
     - 380.2
     - 49.9
     - 347.2
     - 49.9
   * - Landing-buffer read side
     - 404.9
     - 47.4
     - 414.0
     - 49.4
   * - Merge and response
     - 376.4
     - 28.4
     - 375.9
     - 45.1
   * - Free core clock
     - 389.8
     - 51.9
     - 361.3
     - 51.0
   * - clk_mem
     - 304.7
     - 40.1
     - 311.9
     - 53.5
   * - pclk
     - 110.9
     - 5.2
     - 98.5
     - 7.0

The limits are 350 ps of insertion and 80 ps of skew in each domain. The core
clock misses both on the routed database. Its latest sinks are in the
landing read side, which balancing delayed by three buffers on placement
estimates. With extracted wires the other branches arrive up to 72 ps
earlier than the landing region, while each region alone stays under 52 ps.
The taps must be balanced again on global-route parasitics.
