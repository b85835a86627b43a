Seventh full pass (ECO rounds, not converged)
=============================================

``make droute DROUTE_THREADS=12`` ran on a fresh clone of commit ec2dba2
with an empty build folder, on a new machine of the same kind (15 cores,
47 GB), with ``TMPDIR``, ``TERM``, ``FLOW_HOME`` and ``PDK_ROOT`` set. The
clone was then moved to commit f8c4bcc, which changes only the ECO route
(flow/eco_route.sh, flow/eco_route.py), the README and the pending list, and
``make signoff SIGNOFF_FLAGS=--record DROUTE_THREADS=12`` was started in the
same build folder. By their content signatures every stage up to the
detailed route was kept, and the ECO stage ran again. This record was
written while its fifth ECO round was still running; the sign-off run had
not started, so no sign-off figure comes from this pass.

Change from the sixth pass
--------------------------

The ECO route runs in rounds (commits 0a4a09b and f8c4bcc). After each
round of the scratch-session route, the router's own check
(``drt::check_drc``) runs over the whole database that the round wrote,
with every net ordinary, and the next round reroutes every signal and clock
net that its markers name, the held side of each pair too, from that
database. Tried first on the flow's own gcd for this platform, with a
quarter of its nets' wires removed: the scratch session reported 0 markers,
the whole-database check found 7 (corner spacing, end-of-line keep-out,
spacing), and rounds 2 and 3 read 2 and 0.

Stages to the detailed route
----------------------------

Every figure up to the detailed route equals the sixth pass's: synthesis
68 s, floorplan 8 s, power grid 76 s, scan swap 5 s, placement 581 s,
repair 106 s, detailed placement 27 s, stitching 42 s, tree 491 s (setup
+21.7 ps clk_core, +24.2 ps clk_mem, FF hold +9.0 ps), global route 1,281 s
(repaired setup +7.9 ps, shift FF hold +5.1 ps), detailed route 5,258 s to
0 markers. The ECO edit (329 s) changed 488 cells and marked 973 nets, as in
the sixth pass.

ECO rounds
----------

From flow/eco_route.sh's log (``FIGURE eco_route``):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Scratch-session markers
     - Whole-database markers
     - Time of the route (s)
   * - 1
     - 2,601 (973 and 1,628 cleared)
     - 0
     - 1,581 (corner spacing 385, end-of-line keep-out 870, end-of-line
       spacing 82, metal spacing 231, minimum width 13)
     - 1,712
   * - 2
     - 939
     - 0
     - 1,104
     - 2,101
   * - 3
     - 853
     - 0
     - 868
     - 1,764
   * - 4
     - 647
     - 0
     - 805
     - 2,019

Diagnosis
  Each round's scratch session again reports 0 markers, since it holds
  every other wire as a special net, and the whole-database check then finds
  new markers between the nets just routed and their held neighbours at
  nearly the rate of the round before. The count falls by a quarter a round
  at best, and each round costs about 35 minutes at 12 threads, so rounds in
  a scratch session do not close this. The router's check of the whole
  database also reads more markers after round 1 (1,581) than the sign-off
  run's routing check read on the sixth pass's final database (309); the two
  were not compared on one database in this pass.

Fix
  The default is back to one round (commit of this record), which keeps the
  whole-database check and prints its markers. What is left to try is a
  detailed route of the whole database with every net ordinary and only the
  marker nets' wires removed, or held wires that the router checks as
  ordinary wires; neither was run.
