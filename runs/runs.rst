Runs
====

One row for each run that decided something. Timing is setup at SS with the
5% derates, in ps, worst over clk_core and clk_mem; TNS is their sum. Before
the clock tree the clocks are ideal and hold is not judged. Area is standard
cell area (taps aside) plus 9,573 um2 of macros. The record of each run is
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``SNOOP_ENTRIES`` 32, repair before legalization (First placement)
     - detailed placement
     - -41.3
     - -3,853
     - not run
     - not run
     - not run
     - not recorded
   * - ``SNOOP_ENTRIES`` 32, repair after legalization (First placement)
     - detailed placement
     - -5.3
     - -66
     - not run
     - not run
     - not run
     - not recorded
   * - ``SNOOP_ENTRIES`` 32, host buffers on the landing row (First placement)
     - detailed placement
     - +25.8
     - 0
     - not run
     - not run
     - not run
     - 22,901
   * - ``SNOOP_ENTRIES`` 16 (First placement, rerun)
     - detailed placement
     - +24.0
     - 0
     - not run
     - not run
     - not run
     - 22,088
   * - ``SNOOP_ENTRIES`` 16, scan chains and stock tree (First clock tree)
     - clock tree
     - -0.6
     - -1.3
     - +8.9 (FF)
     - not run
     - not run
     - 23,411
   * - ``SNOOP_ENTRIES`` 16, global route after the stock tree (First clock tree)
     - global route
     - -52.1
     - -5,100
     - -7.3 (FF)
     - 0
     - not run
     - not recorded
   * - RTL freeze, planned trunks with SLVT trees, tree stage (Core clock trunk)
     - clock tree
     - -1.2
     - -1.9
     - +8.4 (FF)
     - not run
     - not run
     - 22,959
   * - RTL freeze, planned trunks, global route and repair in both modes (Core clock trunk)
     - global route
     - +5.8
     - 0
     - +6.1 (FF, shift)
     - 0
     - not run
     - 23,029
   * - RTL freeze, planned trunks, detailed route, fill and GDS (First full pass)
     - GDS
     - -18.1
     - -263.5
     - -8.4 (FF)
     - 0
     - 6 router markers
     - 23,055 with taps
   * - Wide-input trees, spacing-only trunk rule, leaf clusters of 20, global route and repair in both modes (Second full pass)
     - global route
     - +11.3
     - 0
     - +6.2 (FF, shift)
     - 0
     - not run
     - 23,144
   * - Second pass, detailed route, fill and GDS, ECO stage stopped (Second full pass)
     - GDS
     - +24.3
     - 0
     - -5.4 (FF)
     - 0
     - 0 router markers
     - 23,193 with taps
   * - Third pass: detailed route at 12 threads, fill and GDS; sign-off results lost with the machine (Third full pass)
     - GDS
     - +25.1
     - 0
     - -4.4 (FF)
     - 0
     - 0 router markers
     - not recorded (57.6% of the core)
   * - Fourth pass: wide tree nets split, SRAM clock buffers sized, full sign-off run (Fourth full pass)
     - GDS, sign-off
     - +28.3
     - 0
     - -7.3 (FF)
     - 0
     - 0 router markers, DRC passed
     - 22,990 with taps
   * - Tree buffers 70 um apart, balancing within one step, global route (Fourth full pass, Tree stage trials)
     - global route
     - +14.4
     - 0
     - +5.8 (FF, shift)
     - 0
     - not run
     - 22,981 with taps, before the shift repair
   * - Fifth pass: reset stages, SLVT root and gates, clock layers M6/M7, tree spacing, ECO in the chain, full sign-off run (Fifth full pass)
     - GDS, sign-off
     - +6.3
     - 0
     - +3.8 (FF); -4.7 (FF, shift, scan_out[15])
     - 0
     - 0 router markers; DRC failed (wire patches lost in the ECO edit)
     - 22,950 with taps
   * - Clock nets above the leaves on M6 and M7, global route without repair on the fourth pass's tree (Fifth full pass, Trials)
     - global route
     - +14.3
     - 0
     - -22.0 (FF, before repair)
     - 0
     - not run
     - as the fourth pass's tree stage
   * - Clock leaf upsizing in the ECO edit on the fourth pass's routed database (Fifth full pass, Trials)
     - ECO edit
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 3 leaf steps
   * - Scan stitching by clock region on the fourth pass's placement (Fifth full pass, Trials)
     - scan stitching
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 5 region hops against 651
   * - Core balance on the skew and scan output hold margin, ECO edit alone on the fifth pass's routed database (Sixth full pass, Trial)
     - ECO edit
     - +7.5
     - 0
     - +8.0 (FF); scan_out[15] +33.3 (FF, shift, before routing)
     - not run
     - not run
     - core skew 60.1 ps after balance, against 84.7
   * - Sixth pass, first invocation: stopped in the ECO route's copy of wires with a non-default rule (Sixth full pass)
     - ECO route
     - +36.5 (extracted, before the ECO)
     - 0
     - -8.1 (FF, before the ECO repair)
     - 0
     - 0 router markers; ECO route 0 markers, copy stopped
     - not recorded
   * - Sixth pass: ECO balance on the skew, scan output margin, wire patches kept, stitching by region, full sign-off run (Sixth full pass)
     - GDS, sign-off
     - +17.2 (flow); +7.9 (sign-off)
     - 0
     - +7.6 (FF); +6.8 (FF, shift)
     - 0
     - 0 router markers in the route and the ECO route; sign-off found 309 router markers, each beside an ECO-routed wire, and 131 deck markers (corner spacing)
     - 22,876 with taps
   * - Clean-clone CI of commit 6189e1e, early sign-off run left out (Sixth full pass, CI)
     - scan stitching, floorplan check
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 1,071 s in all (function half 284 s, flow half 1,070 s)
   * - Seventh pass: ECO route in rounds, whole-database check after each (Seventh full pass)
     - ECO route, round 5 of 5 running when recorded
     - +36.5 (extracted, before the ECO)
     - 0
     - -8.1 (FF, before the ECO)
     - 0
     - 1,581, 1,104, 868, 805 router markers after rounds 1 to 4
     - as in the sixth pass
   * - Eighth pass, first run: ECO route of the whole database from guides, full sign-off run (Eighth full pass)
     - GDS, sign-off
     - +16.9 (flow); +7.5 (sign-off)
     - 0
     - +6.1 (FF, both modes)
     - 0
     - 0 router markers in the route and the ECO route; sign-off 0 router and 0 judged deck markers, failed only on the two pending rows with nothing under them
     - 22,876 with taps
   * - Eighth pass, second run: clean clone of commit 77243bd, pending list empty (Eighth full pass)
     - GDS, sign-off
     - +16.9 (flow); +7.5 (sign-off)
     - 0
     - +6.1 (FF, both modes)
     - 0
     - 0 router markers in the route and the ECO route; sign-off 0 router and 0 judged deck markers, SIGNOFF PASS
     - 22,876 with taps
   * - Release 1.1: clean clone of commit 44cd053, release 1.0 and its functional ECO (Release 1.1 ECO)
     - GDS of both releases, sign-off of both
     - +17.3 (flow); +7.8 (sign-off)
     - 0
     - +6.1 (FF, both modes)
     - 0
     - 0 router markers in the ECO route; sign-off 0 router and 0 judged deck markers, SIGNOFF PASS for both configurations
     - 22,876 with taps (0.4 um2 below release 1.0)
   * - Release 1.1 with the goal per tag write: clean clone of commit d258b29 (Release 1.1 ECO, section Goal per tag write)
     - GDS of both releases, sign-off of both
     - +17.3 (flow); +7.8 (sign-off)
     - 0
     - +6.1 (FF, both modes)
     - 0
     - sign-off 0 router and 0 judged deck markers; SIGNOFF PASS for release 1.0, SIGNOFF OPEN for release 1.1 (goal per tag write, 1.20)
     - 22,876 with taps
   * - Release 1.1 sign-off: ``signoff run --release`` at commit 3999937 on the database of the d258b29 build (Release 1.1 ECO, section Release sign-off)
     - sign-off of release 1.1 only
     - +7.8 (sign-off)
     - 0
     - +6.1 (FF, both modes)
     - 0
     - sign-off 0 router and 0 judged deck markers; SIGNOFF PASS (30 passed, record 22 of 22)
     - 22,876 with taps
   * - Release 1.2: ``make eco2`` at commit c203d31 on the release 1.1 database of the d258b29 build (Release 1.2 ECO, trial 3)
     - ECO, GDS and views of release 1.2, sign-off of release 1.2
     - +17.1 (flow); +8.7 (sign-off)
     - 0
     - +4.0 (FF, both modes)
     - 0
     - 0 router markers in the ECO route; SIGNOFF PASS (29 passed), own checks passing; ``--release`` at commit f82e44c SIGNOFF PASS (30 passed)
     - sign-off cell area 13,112.5 (13,090 in release 1.1)
   * - Release 1.3, trial 1: ``rtl/`` with the release 1.1 and 1.2 patches, no mend (Release 1.3 full pass, trials)
     - global route
     - +15.0 (repaired)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 22,834
   * - Release 1.3, trial 4: record gates fed ahead of the tap balance (Release 1.3 full pass, trials)
     - clock tree
     - +7.0
     - 0
     - +8.6 (FF)
     - not run
     - not run
     - not recorded
   * - Release 1.3: ``make signoff`` on a fresh clone of commit 47b4613, brought to 67b8e2b after the ECO route stopped (Release 1.3 full pass)
     - GDS, views and sign-off
     - +0.6 (flow, extracted; +17.7 before the ECO edit); +4.6 (sign-off)
     - 0
     - +5.0 (FF, both modes)
     - 0
     - 0 violations in the detailed route, 0 router markers in the ECO route; SIGNOFF PASS (27 passed), own checks passing
     - 23,727
