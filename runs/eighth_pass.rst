Eighth full pass (ECO route of the whole database, signed off)
===============================================================

Two runs make up this pass, each on a fresh clone with an empty build
folder, on a machine of the same kind as before (15 cores, 47 GB), with
``TMPDIR``, ``TERM``, ``FLOW_HOME`` and ``PDK_ROOT`` set.

- First run. ``make droute DROUTE_THREADS=12`` at commit a5e1e6e, then, in
  the same folder at commit cd0eb63 (the new ECO route), ``make signoff
  SIGNOFF_FLAGS=--record DROUTE_THREADS=12``. Every stage up to the
  detailed route was kept by its content signature, and the ECO stage and
  all after it ran.
- Second run. ``make signoff SIGNOFF_FLAGS=--record DROUTE_THREADS=12`` at
  commit 77243bd, which differs from cd0eb63 only in the empty pending
  list. This is the run that release 1.0 rests on.

Change from the seventh pass
----------------------------

The ECO route no longer holds any wire as a special net (commit cd0eb63).
It saves the guides of every net that the ECO edit left alone, runs a
global route of the whole design with the global-route stage's layer
settings so that the changed and new nets get guides, puts the saved
guides back, and runs the detailed router over the whole database with
the detailed-route stage's settings. The router rips up and routes every
net in its first iteration either way, as the gcd test below showed. A
last check fails the stage when a signal or clock net with two or more
pins has no wires, because the router leaves a net without guides
unrouted and reports no marker for it.

It was tried first on the flow's own gcd for this platform, with the wires
of a quarter of its signal nets (106) removed. Three runs decided the
script.

- A full global route and a detailed route of the whole database went 58,
  13, 4 and 0 markers, and the wire length of each of the 319 other routed
  nets changed, so the router routes every net anew.
- With the 106 nets' guides cleared too, an incremental global route gave
  them no guides, and the detailed router left all 106 unrouted and
  reported 0 markers.
- This script, with the guides of half of the 106 cleared, went 48, 11, 4
  and 0 markers, every net was routed, and the router's check of the
  result found 1 marker (the original routed gcd has 5). Run with
  ``ECO_ROUTE=0`` on the same unrouted input, its check failed with ``ECO
  route: 106 nets have no wires``.

First run
---------

Stage times at 12 routing threads: synthesis 44 s, floorplan 5 s, power
grid 54 s, scan swap 5 s, placement 402 s, repair 57 s, detailed placement
20 s, stitching 28 s, tree 290 s, global route 815 s, detailed route
2,137 s, ECO edit 211 s, ECO route 1,214 s, ECO check 129 s, final database
132 s, GDS 13 s. Every timing figure up to the detailed route equals the
sixth and seventh passes' (tree setup +21.7 ps clk_core and +24.2 ps
clk_mem, repaired global route +7.9 ps, shift FF hold +5.1 ps), and the
detailed route again went 25,716, 2,491, 1,367, 14, 1, 1, 0 markers. The
ECO edit changed 488 cells and marked 973 nets, as before.

From the ECO route's log::

    FIGURE eco_route nets_listed 973 nets_kept_guides 93890 nets_kept 93890
    Total          4002385         11009            0.28%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 973
    [INFO GRT-0303] Global routing runtime = 00:00:05
    ECO put back 946472 guides of 93890 nets (13 s)
    [INFO DRT-0199]   Number of violations = 955.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE eco_route markers 0 (1205 s)
    FIGURE eco_route nets_unrouted 0

The global route routed only the 973 listed nets, the nets without wires
(7,787 um, no overflow), so every other net went to the detailed router
with the global-route stage's guides in any case. The first iteration found
955 markers, against 25,716 in the detailed-route
stage's first iteration from the same guides, and the route closed in four
iterations. The ECO check then read, on the extracted final database,
clk_core setup +16.9 ps and clk_mem +26.9 ps at SS, FF hold +4.9 ps
(clk_core) and +6.1 ps (clk_mem), and shift-mode FF hold +6.1 ps.

The sign-off run ended ``SIGNOFF FAIL hdmr (not signed off): 25 passed;
failed: routing, drc``. Both failed only on their pending rows::

    FAIL  routing      5 of 6 items passed, 1144 s
            fail pending/rules/*: nothing fails under the pending row hdmr:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed, 1292 s
            fail pending/rule/*: nothing fails under the pending row hdmr:drc:rule/*: remove the row

The routing check found 0 router markers, and the deck found 0 markers in
its 116 windows outside the 19 rules that stock blocks break too (65,852
such markers, not judged). Every own check passed. The rows were removed
(commit 77243bd).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass (scratch-session ECO route)
     - Eighth pass, first run
   * - Router markers, sign-off
     - 309
     - 0
   * - Deck markers judged, sign-off
     - 131
     - 0
   * - ECO route time
     - 1,728 s (2,601 nets)
     - 1,205 s (whole database)
   * - Setup, worst, sign-off
     - +7.9 ps
     - +7.5 ps
   * - Hold, worst, sign-off
     - +6.8 ps (FF, shift)
     - +6.1 ps (FF, both modes)
   * - Core insertion and skew
     - 305.6 and 52.9 ps
     - 305.6 and 53.1 ps
   * - Wire length
     - 653,166 um
     - 653,178 um
   * - Power on the workload
     - 144.65 mW
     - 144.66 mW

Second run
----------

The second run's first start was stopped by the machine. While its
detailed route ran at 12 threads, ``make pictures`` was started in the
first run's folder without ``DROUTE_THREADS=12``, so that folder's
detailed-route signature differed and a second detailed route started
there at 8 threads. The two routers together ran out of memory, and the
kernel ended the second run's route (``Killed`` in its log, at 30% of the
first iteration). The other route was stopped by a time-out. ``make signoff`` was started
again in the same folder, which kept every stage up to the global route by
its signature and redid the rest.

Stage times: synthesis 46 s, floorplan 6 s, power grid 56 s, scan swap 4 s,
placement 348 s, repair 50 s, detailed placement 17 s, stitching 29 s, tree
255 s, global route 812 s, detailed route 2,355 s, ECO edit 237 s, ECO
route 1,239 s, ECO check 120 s, final database 131 s, GDS 12 s, abstract
42 s, Liberty 56 s (SS) and 63 s (FF), SDCs 65 s and 54 s. The ECO route
again went 955, 125, 120 and 0 markers, and the ECO check's figures equal
the first run's.

The sign-off run ended::

    PASS  routing      5 of 5 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 1276 s
    SIGNOFF PASS hdmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals the first run's, except the RTL
simulation's own time: setup +7.5 ps (functional mode, SS), hold +6.1 ps
(FF, both modes), clock-pin slew at TT 50.6 ps at most, IR drop 2.39%
(16.7 mV) on the worse rail, power 144.66 mW on the workload, 0 router
markers, 0 judged deck markers, 653,178 um of signal wire, and 68,686
timed endpoints with 10,722 under an exception. The own checks then
passed (``make signoff`` exit 0): 16 of 16 scan chains with the reset and
read after the shift, no unknown control output in the four-state run,
core insertion 305.6 ps and skew 53.1 ps, memory 263.7 and 36.3 ps, gated
share 94.7%, SLVT share 1.2%, and 21 view checks. ``make risk-paths`` on
this build printed the same 16 lines as on the first run's.

``signoff run signoff/hdmr.toml --release`` on this build, in its own
output folder, ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hdmr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with runs/signoff.csv as the
second run's ``--record`` renewed it in that clone. The same file is
committed with this record.

What was not run
----------------

- The deck ran on 116 of the die's 576 windows, as the sign-off
  configuration draws them. Other windows were not checked.
- The router's own check (``drt::check_drc``) was not run on this pass's
  final database, so its count is not compared with the sign-off routing
  check here.
- The layout picture runs/eighth_layout.png (560 pixels square) was drawn from the
  second run's final database by flow/pictures.tcl and scaled down.
