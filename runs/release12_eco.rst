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

Sign-off
--------

``signoff run signoff/hdmr_eco2.toml --record`` on the development build
of commit c203d31 took 1,703 s at 8 jobs:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 335 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  slack        42 of 42 items passed, 511 s
   PASS  power        5 of 5 items passed, 614 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=124.6 period_ns=1 setup_slack_ns=0.008701 hold_slack_ns=0.003967 ...
   SIGNOFF PASS hdmr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures were 154 cells added, 8 removed, none resized or moved
and 261 nets rerouted, against the specification's bounds of 184, 8, 0, 0
and 576. The power report shows the gated activity on the macro clock pins
(power/instances.tsv and activity/activity.tcl of that run):

.. code-block:: text

   u_lookup.u_tag0.u_macro   fakeram7_256x32  internal 5.96e-05 W  leakage 1.29e-04 W  total 1.89e-04 W
   u_lookup.u_bias0.u_macro  fakeram_256x64   internal 7.86e-06 W  leakage 1.29e-04 W  total 1.37e-04 W
   u_lookup.u_tag0.u_macro.clk    4.43234e+07 transitions/s
   u_lookup.u_bias0.u_macro.clk   5.82024e+06 transitions/s

The other six macros read the same to within 0.02 uW, and no pin was left
unannotated. In release 1.1 each macro drew 2.533 mW internal power at
1.88292e9 transitions per second.

``signoff run signoff/hdmr_eco2.toml --release`` ran once on the same
build at commit f82e44c, which holds the recorded row, in 1,669 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hdmr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its mutant survivors were numbers 27, 29 and 90 of the bench alone, as the
release bars count it.

Before and after
----------------

Release 1.1 figures come from the clean build of commit d258b29 and its
sign-off run, release 1.2 figures from the development build above and
``make eco2-own-checks``, which read the release 1.1 database again for
the macro clock-pin arrivals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the workload at TT (mW)
     - 144.66
     - 124.60 (goal 125.60)
   * - SRAM Liberty power, clock tree, sequential, combinational (mW)
     - 65.62, 11.51, 20.90, 12.64
     - 45.62, 11.41, 20.92, 12.64
   * - Setup, sign-off command (ps)
     - +7.8
     - +8.7
   * - Hold, sign-off command (ps)
     - +6.1
     - +4.0
   * - Core insertion and skew (ps)
     - 305.9, 52.6
     - 306.0, 52.9
   * - Lookup region insertion and skew (ps)
     - 288.8, 31.2 (the new clock report run alone on the release 1.1
       database)
     - 295.3, 37.5
   * - Macro clock pins, change from release 1.1 (ps)
     -
     - -1.9 to +5.6
   * - Macro gate enable setup at SS, worst (ps)
     -
     - +134.7 (tag), +223.9 (bias)
   * - Gated share
     - 94.7% (12,347 of 13,038)
     - 94.7% (12,365 of 13,056)
   * - Static IR drop, VDD and VSS
     - 2.26%, 2.39%
     - 2.26%, 2.39%

The IR drop did not fall with the power, because its worst points sit at
landing buffer macros (``u_lane6`` and ``u_lane3``), whose fixed power
of the sign-off configuration is unchanged. The hold slack fell from +6.1
to +4.0 ps at FF, and the enable of the tag gates has the least margin of
any gate enable, which the tag write decode in that cone explains
(specification, section Release 1.2 ECO).

.. image:: release12_eco_lookup.png
   :width: 600

The lookup quarter (``make eco2-picture``): the gates at the feed buffers'
places in green, the copied cone and the held-set flops in the channel
between the bias columns.

Not checked or open
-------------------

- No clean ``make signoff`` of all three releases has run, so release 1.2
  is not declared, and its time and memory in that run are not known.
- The lookup region's figures for release 1.1 in the table come from a
  run of the new clock report outside make, on the same release 1.1
  database; the release 1.1 records give the core domain only.
- No bench run drives ``scan_en`` at 1, so the gate probe's shift handling
  is not exercised. The pipeline model flips only page 0 and leaves out the
  sweep, a core reset in traffic and scan shift.
- Scan chain 0 is 18 flops longer than before, 17 more than the other core
  chains.
- The detailed router visits the whole die, as in release 1.1.
