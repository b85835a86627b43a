=================
Clock trunk plan
=================

The core clock enters on the west edge of the south-west quarter. Its root
mux (SLVT AO21x2) and a BUFx24 root buffer sit at the pin. The root buffer
drives six BUFx24 branch drivers beside it, and each branch runs on its own
net with a double-spacing rule, on M6 and M7, to one tap: a regional gate
(SLVT ICGx5) at the centre of its region, or the tree of the free core
clock. The router keeps every clock net above the leaves on M6 and M7. The
tree builder builds each region's tree below its tap from SLVT buffers, at
most 70 um apart. Regions that arrive more than one buffer step (24 ps)
before the latest get BUFx4 delay buffers ahead of their branch driver on
placement estimates at the tree stage. On the extracted wires, the ECO stage
sets each region's count again to the one that gives the least core skew
(latest less earliest sink), and upsizes clock leaves that are over 62 ps
of slew at SS or splits those whose wire is too long. Each SRAM clock pin has a buffer of its own beside the macro,
sized to bring it nearest its region's mean arrival. The memory clock has
the same root and one branch, and ``pclk`` a small tree at the west edge.
Every root mux selects ``scan_clk`` in shift mode. The reasons and the
budget are in the specification, section Clock trunks.

Regions
=======

Figures are from the fifth full pass (commit 2641a1d) at SS with the 5%
late derate, on the routed database with its extracted SPEF: insertion
(latest arrival after the clock port) and skew from ``make check-clocks``,
and the worst setup slack of each gate's enable from ``make risk-paths``.
Tap locations are in um from the die's south-west corner. Branch lengths
are routed lengths from ``scripts/trunk_layers.py``.

.. list-table::
   :header-rows: 1

   * - Region
     - Tap
     - Sinks
     - Delay buffers
     - Branch (um, on M6/M7)
     - Insertion
     - Skew
     - Enable slack
   * - Lookup
     - (41.0, 171.3)
     - 977
     - 0
     - 166 (154)
     - 286.3
     - 33.9
     - +335.1
   * - Trackers
     - (62.8, 120.1)
     - 5,991
     - 1
     - 136 (135)
     - 300.3
     - 18.7
     - +302.5
   * - Host buffer
     - (178.4, 68.1)
     - 1,034
     - 0
     - 211 (211)
     - 293.0
     - 22.1
     - +222.7
   * - Landing-buffer read side
     - (133.6, 19.9)
     - 521
     - 1
     - 157 (155)
     - 295.9
     - 17.0
     - +302.6
   * - Merge and response
     - (128.1, 76.6)
     - 3,842
     - 1
     - 158 (106)
     - 337.1
     - 52.0
     - +272.7
   * - Free core clock
     - (168.2, 109.7)
     - 692
     - 1
     - 189 (181)
     - 292.3
     - 21.3
     - no gate
   * - clk_core
     -
     - 13,057
     -
     -
     - 337.1
     - 84.7
     -
   * - clk_mem
     - centre of the strip
     - 2,956
     -
     - 149 (148)
     - 261.6
     - 31.4
     -
   * - pclk
     - west edge
     - 87
     -
     -
     - 96.6
     - 4.3
     -

Of the 13,039 core flops, 12,347 (94.7%) are behind a regional gate,
against the specification's 90%. No exception covers any enable path.

The limits are 350 ps of insertion and 80 ps of skew in each domain. Every
domain meets insertion. The core clock misses skew by 4.7 ps: its latest
sinks are the response head and merge line registers on one merge leaf
(``clknet_leaf_150_gclk_merge``), 20 ps after the rest of that region, and
its earliest are lookup registers, whose region has no delay buffer.

How it got here
===============

Core insertion and skew on the routed database went from 448.5 and
153.8 ps (second pass) to 388.4 and 87.8 ps (fourth pass), when wide tree
nets were split and the SRAM clock buffers sized. The fifth pass brought
insertion to 337.1 ps with four changes, each tried first on the fourth
pass's databases (run records *Fourth full pass* and *Fifth full pass*):
tree buffers at most 70 um apart, balancing within one step of the latest
region, SLVT root muxes and gates in place of LVT, and the clock nets above
the leaves on M6 and M7, which took the core clock's latest arrival at
global route from 398.6 to 371.0 ps.
