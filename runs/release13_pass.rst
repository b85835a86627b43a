Release 1.3 full pass (valid-way record, laid out from RTL)
===========================================================

Releases 1.1 and 1.2 fixed a refill's install way when the refill started,
so an install could overwrite a cached entry while its set still had an
invalid way (design review, row S9). Release 1.3 chooses the way at the
install from a record of every set's valid ways (specification, section
Lookup pipeline). The record adds 1,042 flops and 4,894 cells to
``lookup`` in synthesis, so release 1.3 is a new layout of ``rtl/``, which now holds the
changes of releases 1.1 and 1.2 too (specification, section Release 1.3).

The bench before and after the mend
-----------------------------------

The install bench (``make -f mk/bench.mk bench-install``) drives the two
cases of row S9 and a set fill, and checks them at the ports. On the
release 1.2 RTL (``rtl/`` of commit 02a7624 with both ECO patches), and on
``tests/cases/install_way_at_start.sh``, which puts that way choice back on
a copy, cases 1 and 2 fail:

.. code-block:: text

   ERROR at core cycle 1091: second demand refill of bias table line 0008c0000, which holds the cached e1 of case 1 repetition 0 (entry 200001)
   ERROR at core cycle 1106: case 1 repetition 0: read of e1: line 2000010c0 took the host path, the device path required
   case 1: 16 repetitions, 4 with an entry lost (repetitions 0 4 8 12)
   case 2: 48 trials, demand refill returned 1 to 12 clk_mem cycles after the prefetch, 12 with an entry lost (per offset: 1 1 1 1 1 1 1 1 1 1 1 1)

On the mended RTL all three cases pass with nothing lost. Case 3 brings
every one of the 256 sets to four entries, three times. It answers two
survivors of the sign-off mutant run on the mended RTL, each in one row of
the record (set 31, way 0: the row's set compare stuck at 1, or inverted).
A first case 3 filled only 16 fresh sets, and both mutants survived it in
the sign-off run. A sweep of both kinds over every row and column of the
record (2,048 copies, outside the project) found 258 positions missed by
one fill, one by two fills and none by three. The released bench, both probes and the commit bench pass on the
mended RTL with the release 1.2 figures: 1,000 lines per 1,000 cycles, 1.00
lost accept cycle per macro cycle, and the gate probe's tick counts of
release 1.2 in every run (workload: tag 294, bias 38 of 12,613 lookup
edges). A scratch probe bound into ``lookup``, outside the project, found
an install into a valid way while its set had an invalid one in all 12
released runs of release 1.2, and none on the mended RTL (587 installs,
250 of them into a set with room).

Trials of the tree stage
------------------------

- Trial 1, ``rtl/`` with the release 1.1 and 1.2 patches and no mend,
  through global route. The tree stage took the eight macro gates in place
  of their feed buffers. Setup after detailed placement was +33.0 ps
  (core) and +33.3 ps (memory), after the tree +19.6 and +23.5 ps, and
  after global-route repair +30.6 and +15.0 ps, with no overflow and 91,819
  cells.
- Trial 2, with the mend. The floorplan sized the box from cell area at 53%
  and gave 241.92 um, against the outline frozen at 237.60 um. The run was
  stopped at placement, and the floorplan now keeps the frozen side.
- Trial 3. The tree builder did not find the record gates' output nets,
  whose names have brackets (CTS-0056), so they now get plain names. With
  the record gates fed after the tap balance, the lookup region came out at
  321.7 ps against 274.2 to 297.0 ps for the others, because the four gates
  load the lookup root. The spread of core sinks at this stage was
  255.7 to 336.4 ps.
- Trial 4. The record gates are fed ahead of the tap balance. The lookup
  region came out at 293.9 ps, the record registers at 294.3 to 295.8 ps
  and the macro clock pins at 298.8 to 316.1 ps, and the core sinks spread
  from 255.7 to 310.3 ps. Setup was +19.1 ps (core) and +7.0 ps (memory),
  hold +28.5 and +30.6 ps at SS, after the tree's repair.

.. code-block:: text

   UNIT GATE u_lookup.g_record\[0\].u_record_gate.u_icg fed from gclk_lookup: 286.4 ps (region mean 272.8); from the leaf up 404.6/372.0/308.3/286.4 ps
   BALANCE round 0: merge 270.0 track 286.0 free 276.2 hostbuf 297.4 landing 262.9 lookup 295.9
   TREE cts ss  clk_core gclk_lookup    sinks  1005 mean  293.9 least  283.8 most  308.7
   TREE cts ss  clk_core gclk_u_lookup_g_record_0_u_record_gate sinks   256 mean  295.5 least  285.5 most  302.4

The run
-------

A fresh clone of commit 47b4613 ran ``make signoff SIGNOFF_FLAGS=--record``
(eight threads, detailed routing at twelve). Its stages through the
detailed route took 6,372 s:

.. code-block:: text

   1_synth: 72 s        3_1_place: 510 s     4_2_cts: 704 s
   2_1_floorplan: 6 s   3_2_repair: 61 s     5_1_groute: 1240 s
   2_2_pdn: 83 s        3_3_dplace: 21 s     5_2_droute: 3633 s
   2_3_scan: 9 s        4_1_stitch: 33 s     5_3_eco_edit: 293 s

Setup after global-route repair was +13.9 ps (core) and +10.3 ps
(memory), hold at FF +7.0 and +9.6 ps, with no overflow and 96,930 cells
and 7,298 taps at 58.6% utilization. The detailed route ended with 0
violations after 3,633 s, against 28,431 after its first iteration. The ECO
edit then changed 901 cells for hold and slew and listed 1,796 nets.

The ECO route stopped 1,945 s in, in its third iteration, on a pin of a
net that the edit had not touched, and left the listed nets unrouted:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.backlog\[1\]\[481\]_reg/SE does not have access point
   FIGURE eco_route nets_unrouted 1796

This is the trap that the sign-off command's notes on closing describe for
an ECO route on a routed block. flow/eco_route.sh now reads such a pin from
the route's log, clears the wires of every net on that pin's cell, keeping
their guides, and runs the route again, three times at most. Its list starts
with this pin, so that the same edit pays for no stopped attempt. The clone
was then brought to commit 67b8e2b, whose changes after 47b4613 are this
route script and the install bench's set fill (section The bench before and
after the mend). Only the ECO stage and the stages after it ran again.

After the second attempt the ECO stage ran again from its edit (291 s, the
same 901 cells and 1,796 nets) and routed in 2,083 s. The route cleared the
five nets on that cell and ended with 0 markers and every net routed. The
extracted database then gave:

.. code-block:: text

   FIGURE eco ss setup clk_core wns_ps 0.6 tns_ps 0.0 failing_endpoints 0
   FIGURE eco ss setup clk_mem wns_ps 23.5 tns_ps 0.0 failing_endpoints 0
   FIGURE eco ff hold clk_core wns_ps 5.0 tns_ps 0.0 failing_endpoints 0
   FIGURE eco ff hold clk_mem wns_ps 8.3 tns_ps 0.0 failing_endpoints 0
   FIGURE eco cells 98188 (and 7298 taps)
   FIGURE eco utilization_pct 58.9
   FIGURE eco_shift_repaired ff hold scan_clk wns_ps 5.0 tns_ps 0.0 failing_endpoints 0

Before the ECO edit the same database had +17.7 ps of core setup, so the
hold and slew repair and the reroute took 17 ps from the worst core path.
The sign-off command read 9.4, 9.5 and 8.4 ps less setup than the flow in
releases 1.0, 1.1 and 1.2, so +0.6 ps is expected to miss at sign-off.

A swap of the cells of every core and memory path below 15 ps of setup
slack to their SLVT twins, which share footprint and pins, was added to the
finish stage (commits 396ec80 and 149dbd8). In both forms, swapping while
the paths were read and after reading them whole, OpenROAD ended with a
segmentation fault in ``dbInst::swapMaster`` on the extracted database, and
the swap was taken out again (commit bf172e3). The finish stage, the views
and the sign-off run were started again on the routed database at that
commit.

Sign-off
--------

The sign-off run on the database of commit bf172e3 ended SIGNOFF PASS, and
the own checks passed, so ``make signoff`` exited 0. The sign-off command
read more setup than the flow's extraction this time (+4.6 ps against
+0.6 ps).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 523 s
   PASS  routing      5 of 5 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 1633 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hdmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of its report.json and of the own checks:

.. code-block:: text

   setup_slack_ns 0.004642   hold_slack_ns 0.005001   clock_slew_ps 44.9
   power_mw 124.71 (macros 79.70, clock 11.46, sequential 20.94, combinational 12.61)
   ir_drop_pct 2.40 (16.8 mV)   router_violations 0   drc_violations 0   mutants 96.7%, control 80%
   PASS clk_core_insertion 312.3 ps, PASS clk_core_skew 48.0 ps, PASS gated_share 95.1%, PASS slvt_share 1.2%
   FIGURE clk_core_lookup_insertion_ps 294.0   MACRO u_lookup.u_tag0..3 283.9, 280.5, 293.6, 285.8 ps
   RISK gate u_lookup.g_macro_gate[2].u_tag_gate.u_icg enable slack_ps 149.0
   RISK gate u_lookup.g_record[2].u_record_gate.u_icg enable slack_ps 633.7
   FIGURE scan_chains_passing 16 of 16   FIGURE xprop_unknown_outputs 0   views: 24 checks passed

The run took 2 h 24 min up to the stopped ECO route, 43 min for the ECO
stage again and 50 min from the finish stage to the end of the own checks.
Its largest process, the detailed router, peaked at 36.0 GB.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (development build)
     - Release 1.3
   * - Setup at SS (sign-off; flow)
     - +8.7 ps; +17.1 ps
     - +4.6 ps; +0.6 ps
   * - Hold at FF (sign-off)
     - +4.0 ps
     - +5.0 ps
   * - Power on the workload at TT
     - 124.60 mW
     - 124.71 mW
   * - Static IR drop, worst rail
     - 2.39%
     - 2.40%
   * - Core insertion and skew
     - 306.0 and 52.9 ps
     - 312.3 and 48.0 ps
   * - Gated share
     - 94.7%
     - 95.1%
   * - Cells and taps routed
     - 92,526 and 7,298 of release 1.1, with 154 added and 8 removed
     - 98,188 and 7,298
   * - Utilization over the L, routed
     - 56.8% (release 1.1)
     - 58.9%
   * - Scan chains of the core domain
     - 1,084 to 1,102 flops
     - 1,173 or 1,174 flops

What failed or went unchecked
-----------------------------

- The ECO route stopped once on a pin without an access point (above).
- The SLVT swap crashed OpenROAD twice and is not in the flow.
- The setup margin is thin (+4.6 ps at sign-off), and no repair of the
  routed database restored the 17 ps that the ECO took.
- CI: a clean-clone ``.ci/run`` of commit 47b4613 passed in 786 s. One of
  commit 67b8e2b passed its function half in 594 s, and its flow half was
  stopped at placement by a ``pkill`` of the sign-off run's OpenROAD
  processes, so it did not pass; the flow half's inputs are those of commit
  47b4613.

The picture runs/release13_layout.png is ``make pictures`` on the final
database of this pass (flow/pictures.tcl), scaled to 560 pixels with
ImageMagick's ``convert``.
