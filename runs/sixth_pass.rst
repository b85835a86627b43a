Sixth full pass
===============

``make signoff SIGNOFF_FLAGS=--record DROUTE_THREADS=12`` ran on a fresh
clone of commit 9442489 with an empty build folder, on the machine of the
fifth pass (15 cores, 47 GB), with ``TMPDIR``, ``TERM``, ``FLOW_HOME`` and
``PDK_ROOT`` set. It stopped in the ECO route, after the route itself, while
copying the routed wires back (section ECO route). The clone was then moved
to commit 2b6340b, which fixes that copy, and the same command was run again
in the same build folder. Commit 2b6340b changes only flow/eco_route.py and
documents, so by their content signatures every stage up to the detailed
route was kept and the ECO stage and all after it ran again. Times are in ps
at SS unless a line says otherwise.

Changes from the fifth pass
---------------------------

No RTL change. Flow and checks:

- The ECO edit extracts the routed wires in a session of its own, which
  writes only the SPEF, so the router's wire patches stay in the database
  that the ECO route and sign-off read (commit f1bc376; the fifth pass lost
  all 154,694 of them).
- The ECO route makes up to three attempts, each with the nets next to the
  markers of the previous one cleared as well (commit b292c7d).
- The ECO splits a clock leaf whose sinks see more than 75 ps at SS at the
  widest gap between them, and cells that the ECO moves are not locked
  (commit 6f65987).
- Scan stitching orders the flops of each chain by clock region first
  (commit 1505cc6): 5 shift hops between regions on the fourth pass's
  placement, against 651.
- The ECO's core tap balance minimizes the core skew instead of matching
  the regions' means, and the ECO's shift-mode hold repair asks 25 ps more
  than the budget at the scan outputs (commit 46e0195, trial below).
- The own checks of ``make signoff`` now include ``make check-views``
  (commit 0bbf13c), and the floorplan check holds the scan chains.
- The pending list was emptied before the run (commit 9442489).

Trial on the fifth pass's routed database
-----------------------------------------

The ECO edit of commit 46e0195 ran alone (no route) on the fifth pass's
5_2_droute.odb at four threads.

Core tap balance
  The extracted core arrivals before the edit, least and latest by region:
  track 253.5 and 272.5, merge 286.9 and 340.5 (one delay buffer), lookup
  254.3 and 288.3, landing 280.9 and 333.3 (one delay buffer), host buffer
  272.5 and 294.7, free clock 242.7 and 264.0. A first version of the
  search, with 25 ps per buffer, added one buffer to the lookup region and
  removed those of merge and landing, and predicted 59.6 ps of skew. The
  edit then measured 27.6 to 27.7 ps per added buffer and 31.6 to 32.1 ps
  per removed one, and the lookup region became the latest (315.9 ps), so
  the skew read 67.1 ps. With 28 and 32 ps the search removes the merge and
  landing buffers and adds one to the free clock (prediction 59.6 ps skew,
  308.5 ps insertion). The edit then read 250.2 ps (landing) to 310.3 ps
  (merge), 60.1 ps, before the leaf steps. The fifth pass's final database
  had 84.7 ps in ``make check-clocks``.

  What is left is the merge region's own spread (53.6 ps): the three leaves
  ``clknet_leaf_150`` to ``152_gclk_merge`` arrive at 322.8 to 337.1 ps,
  20 ps after the region's other leaves (at most 304.4 ps), behind
  ``clkbuf_4_10_0_gclk_merge`` (9 loads, 35.4 fF). Leaf 150 also spreads
  its 20 sinks over 43 um with its driver at one end (72.7 ps in the
  BUFx8). The edit does not yet treat a late branch inside a region.

Scan output hold
  On the edit's output, timed with the shift constraints as sign-off reads
  them (``scan_en`` held at 1), ``scan_out[15]`` had +33.3 ps of hold at FF
  (-4.7 ps at sign-off in the fifth pass). The routed wires of the changed
  nets were not yet in that figure.

Setup and hold after the edit
  On the same output with the functional constraints: clk_core setup
  +7.5 ps (``lnk_rsp_ready`` into a merge backlog register, as in the fifth
  pass), clk_mem +40.9 ps; FF hold +8.0 ps (clk_core), +8.3 ps (clk_mem),
  +8.9 ps (pclk). The edit changed 505 cells and marked 998 nets for the
  route (256 and 509 in the fifth pass).

Shapes missing from the GDS
  The fifth pass's 13 database shapes missing from the GDS (drc and lvs,
  ``gds/wires``) lie 3 nm before the end of M2 segments that end in a
  3 nm piece with no extension, ``( X * ) ( X-3 * 0 )`` in the DEF, for
  example on net ``_004397_`` at (70.677, 9.063) um. The fifth pass's final
  DEF held 416 such ends and its ECO input 437; the fourth pass's final DEF,
  with no ECO, held none. The trial's ECO input, written after the
  extraction in a session of its own, held none and kept 154,077 wire
  patches, so these ends came from the same rewrite of the wires by the
  extraction, and the fix of commit f1bc376 covers them as well.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - clk_core setup
     - clk_mem setup
     - Worst hold
     - Cells (and 7,298 taps)
   * - Synthesis to detailed placement
     - 1,195
     - not judged
     - not judged
     - not judged
     - 83,884
   * - Scan stitching and clock tree
     - 67 and 566
     - +21.7
     - +24.2
     - +9.0 (FF)
     - 91,425
   * - Global route, repaired in both modes
     - 1,544
     - +7.9
     - +23.8
     - +5.1 (FF, shift)
     - 91,715 before the shift repair
   * - Detailed route, 12 threads
     - 4,935
     - +36.5 (extracted)
     - +26.9 (extracted)
     - -8.1 (FF, 7 endpoints)
     - as above

Stitching by clock region made 5 shift hops between regions. Hold repair
inserted 7,290 buffers at the tree stage (8,066 in the fifth pass), 156 at
global route (659) and 328 in shift mode (331), 7,774 in all against 9,056.
The router's markers by iteration were 15,848, 1,758, 1,005, 13, 1 and 0.

ECO edit
  The tap balance read, least and latest by region: track 252.3 and 272.6,
  merge 287.2 and 334.8 (one delay buffer), lookup 256.6 and 287.7, landing
  281.8 and 316.1 (one delay buffer), host buffer 274.9 and 298.5, free
  clock 242.7 and 265.1. It removed the merge and landing buffers and added
  one to the free clock, and predicted 53.0 ps of core skew. After the edit
  the core sinks spread from 251.1 ps (landing) to 304.6 ps (merge),
  53.5 ps. Two clock leaves over 62 ps at SS were upsized to BUFx12 SLVT (a
  memory leaf at 68.4 ps and a landing leaf at 67.5 ps); no leaf needed a
  split. The edit changed 488 cells and marked 973 nets for the route.

ECO route
  In the first invocation the scratch session routed 2,601 nets (the 973
  and those next to changed cells) at 12 threads to 0 markers in 1,733 s,
  and then stopped with ``ECO route: rule <dbTechLayerRule:13> is not in
  the patched database``. The tap balance had removed and added delay
  buffers ahead of the core branch drivers, so their input nets, which
  carry the tree's double-spacing rule, were among the routed nets, and the
  copy looked up the layer part of that rule as if it were the rule. No
  earlier ECO had rerouted a net with a non-default rule. Commit 2b6340b
  finds the rule by name and takes its part on the wire's layer. With
  ``ECO_ROUTE=0`` on six routed clock nets with non-default rules of this
  pass's ECO input, the old copy stopped with the same message and the new
  one copied all six.

Second invocation
  At commit 2b6340b the ECO stage ran again with the same edit (488 cells,
  973 nets), and its route of 2,601 nets reached 0 markers in its first
  attempt (1,728 s) and copied all of them back. The ECO check took 221 s,
  the final database 239 s, the GDS 29 s and the abstract 71 s. On the
  final database the flow's own timing gave clk_core setup +17.2 ps (SS),
  clk_mem +31.2 ps, FF hold +4.3 ps (clk_core), +7.8 ps (clk_mem) and
  +9.5 ps (``pclk``), and shift-mode FF hold +6.8 ps. The final database
  holds 92,527 cells with 7,298 taps and 489,927 fill cells, 56.8% of the
  core.

  While the sign-off run was reading the build, a picture command was
  started from another checkout against the same build folder. Its stage
  signatures name the build folder by a different path, so it ran the
  floorplan, power grid and scan swap stages again there (2_1 to 2_3,
  02:46 to 02:49 UTC) and was stopped at placement. The sign-off run reads
  only the synthesis netlist, the final database and the GDS, and the final
  database, GDS, SPEF, netlist and views had all been written before
  02:46, so no figure of this record comes from the rewritten files. The
  signature text includes each input's path as ``sha256sum`` prints it, so
  a build folder is reused only under the same spelling of ``BUILD_DIR``.

Sign-off
--------

``signoff run`` in full on this pass's build ended ``SIGNOFF FAIL hdmr (not
signed off): 25 passed; failed: routing, drc``, after about 3,100 s. Setup
passed in both modes at every corner, +7.9 ps at worst (functional mode,
SS), and hold +6.8 ps at worst (shift mode, FF; +7.6 ps in the functional
mode at FF). The scan outputs' hold in shift mode, -4.7 ps in the fifth
pass, passed. LVS passed, and no shape of the database was missing from the
GDS. Clock-pin slew at TT was at most 50.6 ps, and the core's port
registers were at most 34.7 ps from the mean arrival (limit 50). Static IR
drop was 2.26% on VDD (15.8 mV) and 2.39% on VSS (16.7 mV), and power on
the workload 144.7 mW at TT. The timer counted 68,686 endpoints, 10,722 of
them under an exception, as in the fifth pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, design, placement, bench, crossings, coverage,
       equiv, grid, lvs, parasitics, electrical, slack, corners, power,
       gatesim, macros, ir, rtl, mutants, exceptions, clocks, constrained,
       sdc, goals
     - pass
   * - drc
     - fail: M3.S.6 (99 markers in the 116 windows run) and M2.S.6 (32),
       corner-to-corner spacing; the fifth pass had 1,695 and 227, and
       V1.M2.EN.2 (27,274) and V1.S.3 are gone
   * - routing
     - fail: 309 markers, corner spacing on M2 (97), M3 (185), M4 (8) and
       M5 (2), end-of-line keep-out on M2 to M4 (15) and end-of-line
       spacing on M3 (2)

Routing markers
  Every one of the 309 markers pairs one net whose wiring differs between
  the ECO's input DEF and the final DEF (a net that the ECO route routed:
  198 such nets) with one whose wiring is the same in both (a held net).
  The ECO route's scratch session holds the other wires as special nets,
  and its own check, which reported 0 markers, does not apply corner
  spacing and end-of-line rules between a routed net and a special one.
  Nearly half of them (146) lie in the band just south of the notch, from
  x = 160 um east and y = 80 to 120 um, 103 of these between x = 185 and
  231 um; the rest are spread over the die. The fix that this calls for is a
  check of the whole database after the copy, with the nets that its
  markers name routed again as ordinary nets; it is not yet in the ECO
  stage.

Own checks
----------

After the sign-off run, ``make signoff`` ran the own checks of commit
2b6340b on this build, and each passed; the command then ended with an
error because the sign-off run had failed.

- ``make check-scan``: 16 of 16 chains (16,036 scan flops, 2,187 cycles),
  then all three resets and a host-path read, accepted 262 core cycles
  after release and answered at 276, pass (245 s).
- ``make check-xprop``: none of the 9 control outputs unknown in 3,549
  samples, pass.
- ``make check-clocks``: core insertion 305.6 ps and skew 52.9 ps (fifth
  pass 337.1 and 84.7), memory 263.9 and 37.2 ps, ``pclk`` 97.2 and 5.2 ps,
  gated share 94.7%, SLVT share 1.2%, pass. By region, insertion and skew
  in ps: lookup 288.7 and 31.1, trackers 273.3 and 20.2, host buffer 298.9
  and 23.4, landing 270.3 and 17.6, merge 305.6 and 47.7, free clock 296.7
  and 22.9.
- ``make check-views``: 21 checks on the views folder, pass; the abstract
  has 40 obstructions and none reaches into the notch.

Run by hand on the same build from commit 2b6340b's tree:

- ``make risk-paths``: merge stages +460.7, +520.9, +564.1, +617.5 and
  +373.7 ps over five cycles, select into the 512 merge bits +375.4 ps,
  bias tag compare +285.8 ps, page select +333.6 ps, flip match +735.5 ps,
  gate enables +237.6 (host buffer) to +331.9 ps (lookup), no exception on
  any enable path, pass.
- ``scripts/hold_classes.py`` on the final netlist (8,258 hold buffers in
  5,787 trees, against 9,307 in the fifth pass): 3,636 on data from input
  ports, 1,610 data within a region, 1,230 on SRAM pins, 1,103 data across
  regions, 653 scan inputs within one region, 26 between clock domains,
  and no scan input across regions (999 in the fifth pass).
- ``scripts/trunk_layers.py``: every branch runs on M6 and M7 except short
  pin stubs and 45 um of the merge branch on M4 (doc/trunk.rst).
- The layout picture runs/sixth_layout.png (560 pixels square) was drawn
  from the final database by flow/pictures.tcl and scaled down.

CI
--

After the record above, ``.ci/run`` ran on a fresh clone of commit 6189e1e
with ``CI=true`` and an empty HOME, alone on the machine, and passed in
1,071 s. The function half (lock, design, bench, coverage and mutants) took
284 s. The flow half took 1,070 s: synthesis 82 s, floorplan 8 s, power grid
106 s, scan swap 9 s, placement 678 s, repair 83 s, detailed placement 36 s,
stitching 55 s, then the floorplan and scan chain check. The early sign-off
run is no longer part of it (commit 7ea7632).
