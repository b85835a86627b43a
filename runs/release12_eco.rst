Release 1.2 ECO (lookup macro clock gating on the release 1.1 database)
=======================================================================

Release 1.1 clocks its eight lookup macros in every cycle that the lookup
region's gate is open, and their Liberty models charge clock-pin energy
whatever ``ce_in`` does. Release 1.2 holds one set per macro group and
clocks a group only when its output must change (specification, section
Release 1.2 ECO). The change is ``eco/lookup_gate.patch``, applied after
the release 1.1 patches to a copy, and ``make eco2`` makes it on the
release 1.1 final database.

Every layout figure below comes from the development build of commit
c203d31: ``make eco2`` on a copy of the release 1.1 database and SPEF that
the clean run of commit d258b29 built (run record *Release 1.1 ECO*). No
clean ``make signoff`` of all three releases has been run yet.

Patched RTL on the bench
------------------------

On the patched copy the whole sign-off bench passes, with the release 1.1
figures: 1,000 lines per 1,000 cycles on the workload and 1.00 lost accept
cycle per macro cycle in the accept run. With both probes bound in, every
run passes. The gate probe's count of group clock ticks on the workload is
294 for the tags and 38 for the bias bits, of 12,613 edges of
``gclk_lookup``.

.. code-block:: text

   test=workload            PASS  FIGURE device_lines_per_kcycle 1000 PROBE gate_ticks tag 294 bias 38 lookup_edges 12613 core_edges 13399
   test=flips,accept        PASS  FIGURE accept_lost_per_port_cycle 1.00 PROBE gate_ticks tag 601 bias 322 lookup_edges 19323 core_edges 25357
   test=random,seed=1       PASS  PROBE gate_ticks tag 2777 bias 2510 lookup_edges 5040 core_edges 6105

The checks written for this release were each seen to fail on a bad copy:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - Result
   * - Gate probe, every bench run
     - ``tests/cases/gate_install_keeps_held.sh``: an install that keeps
       the bias held set
     - 11 of 12 runs fail ("bias macro clocks 0000 ... the rule table gives
       1111")
   * - Commit bench (review row R15)
     - ``tests/cases/gate_no_commit_read.sh``: the tag gate without the
       commit read
     - ``committed page: line 0123450c3 took the device path, the host path
       required``
   * - Pipeline model
     - ``GATE_COMMIT_READ`` false; an install that keeps both held sets
     - stops on the compare invariant (16,784 states) and on the decision
       invariant (2,059 states)
   * - Gate probe
     - mutant 90 below, ``tag_any_write`` at 1
     - every run fails ("tag macro clocks 1111 at the last core edge, the
       rule table gives 0000")

Without the commit read, the locked bench alone fails only in the random
run of seed 1, which is why the directed commit bench exists. The commit
bench passes on releases 1.0, 1.1 and 1.2.

The sign-off mutant run on the release 1.2 configuration (``--only
lock,design,bench,coverage,mutants``) passed. Its survivors are those of
release 1.1 and one new one, number 90, which holds ``u_lookup.tag_any_write``
at 1. That keeps the tag gate open in every cycle and clears the tag held
set in every cycle without a request, so it changes only power and no port
shows it. The gate probe catches it in every run.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - What the run showed
     - Change for the next
   * - 1
     - Gates sized from ``ICGx1`` to ``ICGx5`` arrived 22 to 91 ps late at
       ``ICGx1`` to ``ICGx3`` and +10.3 to +12.7 ps at ``ICGx5``. The
       finish stage failed (``DPL-0033``), because each gate was legalized
       at ``ICGx1`` and then grown in place over its neighbours
     - Gates are legalized at the widest size tried. ``ICGx6p67DC`` and
       ``ICGx8DC`` are tried instead of ``ICGx1`` to ``ICGx3``
   * - 2
     - Arrivals +0.9 to +9.7 ps. The placement estimate put 33 macro input
       pins below the 3 ps hold margin and the ECO buffered them all, 185
       cells against the bound of 184. Sign-off failed on frozen (names
       not yet listed), on slew at the tag gates' ENA pins (344 ps against
       320 ps) and on the missing record row. Power was 124.60 mW
     - Hold is predicted from the extracted release 1.1 slack plus the
       change of the estimate. A ``BUFx8`` drives each group's enable. The
       frozen exceptions name the 42 changes that the check printed
   * - 3
     - 154 cells added, no hold buffer, 0 router markers. Signed off as
       below
     -

The ECO stage of trial 3, with the tool's own lines:

.. code-block:: text

   ECO2 new clock gates 8, new flops 18
   ECO2 cone of 18 flops and 8 gate enables: 153 cells, 50 leaves
   ECO2 gate u_lookup.g_macro_gate[0].u_bias_gate.u_icg sized ICGx8DC_ASAP7_75t_SL: arrival 373.7 ps, +9.7 ps from release 1.1
   ECO2 gate u_lookup.g_macro_gate[1].u_tag_gate.u_icg sized ICGx6p67DC_ASAP7_75t_SL: arrival 367.4 ps, +1.0 ps from release 1.1
   ECO2 chain: u_lookup.dec_tag\[8\]_reg -> 18 new flops -> u_lookup.dec_tag\[12\]_reg/SI
   ECO2 hold at u_lookup.u_bias3.u_macro: worst 3.9 ps at u_lookup.u_bias3.u_macro/wd_in[3]
   ECO2 hold buffers 0
   FIGURE eco2 cells_added 154 cells_removed 8 nets_routed 211 markers 0 nets_unrouted 0

27 of the cone's inverters were taken from the database, so 126 cone cells,
18 flops, 8 gates and 2 enable buffers were added. The stage took 2,238 s,
most of it in the detailed route, which visits the whole die as in release
1.1.
