=================
Clock trunk plan
=================

The core clock enters on the west edge of the south-west quarter. Its root
mux (SLVT AO21x2) and a BUFx24 root buffer sit at the pin. The root buffer
drives six BUFx24 branch drivers beside it, and each branch runs on its own
net with a double-spacing rule, on M6 and M7, to one tap: a regional gate
(SLVT ICGx5) at the centre of its registers and SRAM clock pins, or the tree
of the free core clock. The router keeps every clock net above the leaves on
M6 and M7. The tree builder builds each region's tree below its tap from
SLVT buffers, at most 70 um apart. The landing region has no pre-placed spur
along the strip, and its tree spans the strip from its gate. Regions that
arrive more than one buffer step (24 ps) before the latest get BUFx4 delay
buffers ahead of their branch driver on placement estimates at the tree
stage. On the extracted wires, the ECO stage sets each region's count again
to the one that gives the least core skew (latest less earliest sink), and
upsizes clock leaves that are over 62 ps of slew at SS or splits those whose
wire is too long. Each SRAM clock pin has a buffer of its own beside the
macro, sized to bring it nearest its region's mean arrival. The memory clock
has the same root and one branch, and ``pclk`` a small tree at the west
edge. Every root mux selects ``scan_clk`` in shift mode. The reasons and the
budget are in the specification, section Clock trunks.

Regions
=======

Figures are from the eighth full pass (commit 77243bd, signed off) at SS
with the 5% late derate, on the routed database with its extracted SPEF: insertion
(latest arrival after the clock port) and skew from ``make check-clocks``,
and the worst setup slack of each gate's enable from ``make risk-paths``.
Tap locations are in um from the die's south-west corner. Branch lengths
are routed lengths from ``scripts/trunk_layers.py``, with the part on M6
and M7 in brackets.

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
     - 169 (160)
     - 288.6
     - 31.2
     - +333.0
   * - Trackers
     - (62.8, 120.1)
     - 5,991
     - 0
     - 136 (134)
     - 273.6
     - 20.2
     - +263.8
   * - Host buffer
     - (178.4, 68.1)
     - 1,034
     - 0
     - 212 (210)
     - 299.1
     - 23.3
     - +238.9
   * - Landing-buffer read side
     - (133.6, 19.9)
     - 521
     - 0
     - 158 (156)
     - 269.9
     - 17.4
     - +262.5
   * - Merge and response
     - (128.1, 76.6)
     - 3,842
     - 0
     - 159 (107)
     - 305.6
     - 47.8
     - +251.9
   * - Free core clock
     - (168.2, 109.7)
     - 692
     - 1
     - 189 (186)
     - 297.0
     - 22.2
     - no gate
   * - clk_core
     -
     - 13,057
     -
     -
     - 305.6
     - 53.1
     -
   * - clk_mem
     - centre of the strip
     - 2,956
     -
     - 149 (148)
     - 263.7
     - 36.3
     -
   * - pclk
     - west edge
     - 87
     -
     -
     - 97.2
     - 4.5
     -

Of the 13,039 core flops, 12,347 (94.7%) are behind a regional gate,
against the specification's 90%. No exception covers any enable path.

The limits are 350 ps of insertion and 80 ps of skew in each domain, and
every domain meets both. The core clock's latest sink is in the merge
region (305.6 ps) and its earliest in the landing region (252.5 ps). In the
sixth pass, with the same figures, the latest was one merge leaf
(``clknet_leaf_150_gclk_merge``), whose 20 registers spread over 43 um with
the BUFx8 driver at one end, about 7 ps after any other leaf. The leaves
were not listed again in the eighth pass.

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
global route from 398.6 to 371.0 ps. The sixth pass took the
core skew from 84.7 to 52.9 ps and insertion to 305.6 ps: the ECO stage
sets the delay buffers for the least skew instead of the nearest mean, and
removed the merge and landing regions' buffers (run record *Sixth full
pass*). The eighth pass, signed off, gave the same tree within 1 ps of
skew (run record *Eighth full pass*).

Release 1.1
===========

The release 1.1 ECO left the clock tree as built. It kept the wires of every
clock net, and the sign-off frozen check of the release 1.1 configuration
found the tree's cells, places and sinks unchanged but for the one removed
sink, ``u_link_in.push_valid_q_reg`` (run record *Release 1.1 ECO*). On the
re-extracted database ``make check-clocks`` read core insertion and skew of
305.9 and 52.6 ps, memory 263.5 and 36.3 ps and ``pclk`` 96.8 and 4.5 ps,
against 305.6 and 53.1, 263.7 and 36.3, and 97.2 and 4.5 ps on release 1.0
in the same run.

Release 1.2
===========

The release 1.2 ECO replaces the feed buffer of each lookup macro
(``BUFx12``) by that macro's clock gate, on the same lookup leaf net and at
the same place, so each macro now sits behind two gates: the lookup
regional gate at the tap and its own gate at the macro. Six gates are
``ICGx8DC`` and the two of way 1 are ``ICGx6p67DC``, the sizes whose
arrival came nearest the buffers'. The 18 held-set flops hang on lookup
leaf nets, at most two on any leaf. The frozen check of the release 1.2
configuration found no other change to the tree's cells, places and sinks.
The figures below are from ``make eco2-own-checks`` on the development
build of commit c203d31, with the release 1.1 database of the d258b29 build
as the reference (run record *Release 1.2 ECO*).

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Release 1.1 (ps)
     - Release 1.2 (ps)
     - Change (ps)
   * - ``u_tag0`` to ``u_tag3``
     - 285.7, 288.8, 277.2, 277.3
     - 287.4, 290.5, 279.5, 281.7
     - +1.7, +1.7, +2.3, +4.3
   * - ``u_bias0`` to ``u_bias3``
     - 285.1, 277.6, 275.8, 276.9
     - 288.0, 280.0, 273.9, 282.6
     - +2.9, +2.4, -1.9, +5.6

Core insertion and skew read 306.0 and 52.9 ps (305.9 and 52.6 ps in
release 1.1), the lookup region 295.3 and 37.5 ps. The gated share is
94.7% (12,365 of 13,056 core flops), and SLVT stays at 1.2% of cells. The
macro gates' enables have +134.7 ps (tag) and +223.9 ps (bias) of setup
slack at SS at worst.

Release 1.3
===========

Release 1.3 is laid out from RTL, so its tree is built anew by the tree stage
(specification, section Release 1.3). The eight macro gates take the places
of their macros' feed buffers, beside the clock pins. The four gates of the
valid-way record sit at the centres of their 256 registers, each with a tree
of its own, and are fed from the lookup root, the net that brought their
registers nearest the lookup region's mean. They are fed ahead of the tap
balance, which then sees their load on the lookup root. At the tree stage
of the release 1.3 full pass the lookup registers arrived at 293.9 ps on
average at SS, the record registers at 294.3 to 295.8 ps, and the macro
clock pins at 298.8 to 316.1 ps, and the core registers spread from 255.7
to 310.3 ps (run record *Release 1.3 full pass*). On the routed database
``make check-clocks`` read core insertion and skew of 312.3 and 48.0 ps
(lookup region 294.0 and 29.8 ps), a gated share of 95.1% and 1.2% SLVT
cells, and the tag macro clock pins at 283.9, 280.5, 293.6 and 285.8 ps.
``make risk-paths`` found every gate enable with slack and no exception, the
macro gates' at +149.0 ps (tag) and +252.2 ps (bias) at worst and the record
gates' at +633.7 ps.
