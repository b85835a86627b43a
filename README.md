# Starflower-HDMR

Starflower-HDMR (`hdmr`) is the read response path for host-managed device
memory in one x16 port of a CXL Type 2 accelerator. Reads arrive from the link
layer and are classified by the bias of their 4 KiB page in a 4-way bias cache
of 1,024 entries. Device-bias reads go straight to LPDDR5X memory, whose data is
SEC-DED corrected on the memory clock and lands in two-clock buffers. Host-bias
reads, and reads of pages that are changing bias, ask the host first. The
block is one flat level in ASAP7 at 1.0 GHz with 18 SRAM macros, built by the
project's own Yosys and OpenROAD scripts.

<img src="runs/release13_layout.png" width="320" alt="Routed layout">

The picture is the routed design of release 1.3 (run record *Release 1.3
full pass*): lookup macros in the north-west quarter, host buffers and
landing buffers along the south, and the empty notch in the north-east.

## Targets and results

**Release 1.3** is the design in rtl/, laid out from RTL in one run. It
holds the admission count of release 1.1, the lookup macro clock gates of
release 1.2, and a record of every set's valid ways, from which an install
now chooses its way at the install (design review, row S9; specification,
section Lookup pipeline). **Release 1.3 is signed off** with commit bf172e3.

One `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit
47b4613 built it from RTL (run record *Release 1.3 full pass*). Its ECO
route stopped on a pin without an access point, so the route script now
clears such a pin's cell and routes again (commit 67b8e2b). The clone was
brought to commit bf172e3, whose changes after 47b4613 are that route script
and the install bench's set fill (a finish-stage swap to SLVT cells was
tried and taken out again, since OpenROAD crashed in `dbInst::swapMaster`).
Only the ECO stage and the stages after it ran again, and make then exited
0: `signoff run` ended **SIGNOFF PASS** with 27 checks passed, and every
own check passed. Timing, routing, DRC, LVS, IR drop and power all pass. The
run took 2 h 24 min up to the stopped ECO route, 43 min for the ECO stage
again and 50 min from the finish stage to the own checks, and its detailed
router peaked at 36.0 GB. The SRAM views are typical only, so paths through
the SRAMs, power and IR drop are estimates.

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Device-bias throughput | 1,000 lines per 1,000 cycles | 1,000 | sign-off bench, workload |
| Accept cycles lost per macro cycle of installs and commits | 1 | 1.00 (6 for 6) | accept sequence (`+test=flips +accept`) |
| Cached entries lost to an install while the set has an invalid way | 0 (interface specification, section Bias table and refills) | 0 in all three cases of the install bench (release 1.2 RTL: 4 of 16 and 12 of 48) | `make -f mk/bench.mk bench-install` |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +4.6 ps over all clocks, both modes (sign-off); clk_core +0.6 ps and clk_mem +23.5 ps in the flow's extraction | Release 1.3 full pass |
| Hold at SS and FF, both modes | >= 0 | +5.0 ps at FF in both modes (sign-off and flow) | sign-off command |
| Insertion delay per domain | <= 350 ps | core 312.3 ps, memory 266.3 ps, `pclk` 97.5 ps | `make check-clocks` |
| Skew per domain, across regions | <= 80 ps | core 48.0 ps, memory 29.7 ps, `pclk` 5.9 ps | `make check-clocks` |
| Clock-pin slew at TT | <= 60 ps | 44.9 ps at worst | sign-off command |
| Core flops behind a regional gate | >= 90% | 95.1% (13,407 of 14,098) | `make check-clocks` |
| Clock gate enable setup at SS | >= 0, no exception | regional +213.0 ps (landing) to +321.1 ps (merge); macro gates +149.0 ps (tag) and +252.2 ps (bias) at worst; record gates +633.7 ps at worst; no exception on any enable path | `make risk-paths` |
| SLVT share of cells | <= 32% | 1.2% (1,172 of 98,188) | `make check-clocks` |
| Static IR drop per rail | <= 3% | 2.40% (16.8 mV) at worst | sign-off command |
| Power on the workload at TT | 127 mW (specification, section Release 1.3) | 124.71 mW | sign-off command |
| Routing and DRC | 0 markers | 0 router violations, 0 judged deck markers | sign-off command |
| Outline | 237.60 um box, frozen | 237.60 um (56,453.76 um2 box) | `make check-floorplan`, sign-off |
| Starting utilization over the L | 53% | 54.6% at the floorplan, 58.9% routed | Release 1.3 full pass |
| Scan chains | 16, balanced within a domain | clk_core 1,173 or 1,174, clk_mem 979 or 980, pclk 79; all 16 shift in `make check-scan` | Release 1.3 full pass |
| Instances | about 50,000 (planned) | 81,764 cells from synthesis at `SNOOP_ENTRIES` 16; 98,188 and 7,298 taps routed | Release 1.3 full pass |

Earlier releases were made as ECOs on routed databases. **Release 1.0** is
signed off with commit 77243bd (run record *Eighth full pass*). **Release
1.1**, an ECO on the release 1.0 database that drops a term from the
admission count, is signed off with commit 3999937 (run record *Release 1.1
ECO*). **Release 1.2**, an ECO on the release 1.1 database that gates the
clock of each lookup macro, ended SIGNOFF PASS on a development build only
and was never declared (run record *Release 1.2 ECO*). Their stages
(mk/eco1/, mk/eco2/, flow/eco1.py, flow/eco2.py), patches (eco/) and
sign-off configurations (signoff/hdmr_eco1.toml, signoff/hdmr_eco2.toml)
stay in the tree, outside the build and CI. They run at commit 02a7624,
where `make signoff` builds releases 1.0, 1.1 and 1.2 in turn.

## What is closed and what is open

Closed:

- The specification with its floorplan and clocking, the interface
  specification, the design review table and the clock trunk plan.
- Two Murphi models of the messages and of the lookup pipeline (`make model`).
- The whole RTL with all 18 macros, a reference model and a self-checking
  testbench of twelve runs with the accept sequence, all passing, with
  coverage and mutants in CI, and the directed commit and install benches.
- RTL freeze and the fixed outline, held by the floorplan check. After
  freeze, each reset reaches its domain through two more flops behind its
  synchronizer, and the response status has a reset (design review rows S5
  and S7, commit 027c6d5). The changes of releases 1.1 and 1.2 were folded
  into rtl/ (commit 90d2fcd), and the install way was mended (row S9,
  commit d5b2e43).
- Constraints for both modes; the flow from synthesis to a routed, filled
  GDS with the hand-off views (`make views`); scan chains stitched by
  location; the planned clock trunks with regional gates at the centre of
  their regions, the clock nets above the leaves on M6 and M7, and the
  macro and record gates placed and fed in the tree stage.
- The own checks below, each seen to fail on its bad input.
- Release 1.3 laid out from RTL and signed off with commit bf172e3 (run
  record *Release 1.3 full pass*).

Open (each with its figure in the run records):

- Release 1.3's setup margin is thin: +4.6 ps at sign-off and +0.6 ps on
  the flow's extraction (+17.7 ps before the ECO edit, whose hold repair and
  reroute took the rest). The SLVT swap that would have restored margin on
  the routed database crashed OpenROAD and is not in the flow.
- The ECO route's rip-up list starts with the pin that stopped the release
  1.3 full pass, so a new edit that stops on another pin pays for one
  stopped attempt.
- The instance count is far above the planned 50,000, at every accepted
  `SNOOP_ENTRIES`. The specification carries the measured size. The largest
  class of hold buffers sits on paths from the input ports, whose minimum
  input delay is 0 from the domain's mean clock arrival (3,636 of 8,258 in
  the sixth pass's netlist, `scripts/hold_classes.py`).
- CI's aim is 20 minutes. A clean-clone `.ci/run` of commit 47b4613
  (`CI=true`, an empty HOME) passed in 786 s, the function half in 571 s
  beside the flow half in 785 s, at low priority while the release 1.3
  full run placed and routed on the same machine. CI's time on the CI
  machine itself was not measured.
- Five mutants survive all benches of release 1.3 (mutants check passes;
  the released bench alone catches all 28 of 30 and control 15 of 20, and
  the install bench also catches two mutants of the valid-way record).
  None of the five changes what the ports show under the interface
  specification, and each stays listed:
  - The write clock of one landing macro inverted (rtl/ram_landing.v): the
    same word is written half a memory cycle earlier, and a slot is read only
    after its completion has crossed the FIFO, so only timing shows it.
  - `u_lookup.tag_any_write` stuck at 1 keeps the tag gates open and changes
    only power. The gate probe fails on it in every run.
  - `u_lookup.round_robin_next[0]` stuck at 0 limits the victim in a full
    set to ways 0 and 2, and that choice is free.
  - The tracker's `active` term (rtl/tracker.v) and the command request
    condition of the command fields (rtl/regs.v) change only clock gating or
    values that are always rewritten before use. `make -f mk/bench.mk
    bench-probe` catches the tracker's term stuck at 1 through its gated
    clock.
- The install bench checks the record only through the ports. It assumes
  that an install is written within 64 core cycles of its demand return (32
  in the set fills) and 300 of its prefetch return. Its set fills rely on the
  round-robin pointer stepping on every install to expose a loss, make no
  prefetch install into a set being filled, and make no flip, so a record
  bit wrongly cleared by an invalidation is not exercised. No bench compares
  the record with the tags' valid bits.
- The record's flops have no reset and are unknown in a four-state
  simulation until the sweep after the first core reset (`make check-xprop`
  passes). The record's read path is about 15 levels deep and relies on
  repair buffering for the fan-out of the set index.
- The gate probe never runs with `scan_en` at 1, so its shift handling is
  not exercised. The pipeline model flips only one of its pages and does not
  model the record.
- The hand-off SDCs reference each port budget to an inner register clock
  pin (`-reference_pin`), so they are read with this block's netlist.
- A `FLIP_COMMIT` costs two accept cycles at full rate, one for its set read
  and one for its invalidation write, because the tag macros are
  single-ported. No RTL change to avoid the set read was tried.
- The accept sequence counts installs from the refill returns at the memory
  port and assumes each is written within 64 cycles of its return. Only this
  stream checks that there is one prefetch per entry.
- The ECO stage's detailed route visits the whole die in each of its first
  iterations.
- The stage signatures include each input's path as `sha256sum` prints it,
  so a build folder is reused only under the same spelling of `BUILD_DIR`.

## Own checks

Each was seen to fail once on the bad input named here.

| Command | What it checks | Bad input |
|---|---|---|
| `make check-floorplan` | Outline (frozen), utilization band, notch, pin sides, macros, scan flops, routing layers and the 16 scan chains, on the stitched placement (`CHECK_DB`). Each chain is traced from `scan_in` to `scan_out` and must stay in one clock domain, each domain must have the chain count that stitching gives it, chains of one domain must differ by at most one flop, and no first synchronizer stage may be on a chain or at its end | floorplan at 60% utilization (box 224.64 um, made with the utilization setting that the floorplan had before commit 47b4613); tests/cases/scan_chain_edit.sh (a memory flop moved into a core chain, two flops moved between core chains, a chain ending on a synchronizer stage) |
| `make check-scan` | Icarus shift of a pattern through all 16 chains of the final netlist (`SCAN_NETLIST`), then all three resets in functional mode and one host-path read, whose tag, status and data must match what was sent | tests/cases/scan_break_link.sh; tests/cases/scan_core_reset_only.sh (core reset alone after the shift) |
| `make check-xprop` | Four-state Icarus run of the RTL: no valid, ready, status or APB output unknown after each reset | tests/cases/xprop_head_valid.sh; tests/cases/xprop_rsp_status.sh |
| `make check-clocks` | Insertion and skew per domain and region, gated share, SLVT share and utilization over the L, at SS with the 5% late derate (`MEASURE_DB`). Each lookup macro's clock-pin arrival, and with `MEASURE_REFERENCE_DB` the reference's arrival at the same pin and the change; a macro clock gate below a regional gate is traced to its region | tests/cases/free_fifo.tcl (`make check-clocks-case`); tests/cases/unclocked_tag.tcl (`make check-clocks-macro-case`) |
| `make check-views` | Every hand-off view in build/hdmr/views (`VIEW_DIR`) read back: the netlist links, each SDC reads on it without an unmatched object, Liberty and LEF pins equal the ports, VDD and VSS are `pg_pin` groups of their types and voltages, every clock-to-output arc of the FF model is below 0.9 of the same SS arc at the smallest load (a model written with both corners loaded takes the slow delays), and no obstruction of the abstract reaches into the notch | tests/cases/views_port_name.sh, tests/cases/views_plain_supply.sh and tests/cases/views_slow_fast.sh (`make check-views-case`); tests/cases/views_full_box_lef.sh |
| `make -f mk/bench.mk bench-probe` | The bench runs with tb/hdmr_probe.sv bound in: no regional gated clock ticks once the ports are quiet, a buffered line reaches `lnk_rsp` four cycles after its read, and the skid queue never overflows | tests/cases/skid_overflow.sh (admission that ignores the free count; 9 of 12 runs fail) |
| `make risk-paths` | Worst setup slack of each merge path stage, of the bias decision and of every clock gate enable (each regional gate by its region, each macro and record gate by its name), at SS on a routed database with its SPEF (`RISK_DB`, `RISK_SPEF`), and no exception on any enable path | tests/cases/risk_head_rtl_name.tcl (`RISK_GROUPS`); tests/cases/macro_gate_multicycle.sdc (`make risk-paths-case`) |
| `make -f mk/bench.mk bench-probe` (same runs) | tb/hdmr_gate_probe.sv, bound in beside the other probe, checks every lookup macro clock tick against the rule table of the held sets, and every held output that a lookup or a commit compare uses against a shadow of the macro's contents | tests/cases/gate_install_keeps_held.sh (an install that keeps the bias held set; 11 of 12 runs fail) |
| `make -f mk/bench.mk bench-commit` | Directed commit bench (tb/hdmr_commit_tb.sv, review row R15): a request to one set, then a commit of a page in another set, after which the page must take the host path | tests/cases/gate_no_commit_read.sh (the tag gate without the commit read) |
| `make -f mk/bench.mk bench-install` | Directed install bench (tb/hdmr_install_tb.sv, review row S9): prefetch installs into the set of a cached entry, a demand refill overtaken by a prefetch into its set 1 to 12 `clk_mem` cycles apart, and every set filled to four entries three times; no cached entry may get a second demand refill or take the host path | tests/cases/install_way_at_start.sh (the way fixed when the refill starts) |
| `make model-case` | The pipeline model must stop on a bad gate rule | tests/cases/model_no_commit_read.sh, tests/cases/model_install_keeps_held.sh |

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: `make ci-function` (`signoff run` of lock, design, bench, coverage and mutants; both probes, the commit bench and the install bench on the sources; and the three cases, which must fail) beside `make ci-flow`. Each half writes its own log in build/ci, which is printed when it ends, and CI fails if either fails |
| `make ci-flow` | Synthesis through scan stitching, then the floorplan and scan chain check on the stitched placement |
| `make early` | `signoff run --early` on the stitched placement (constraints, exceptions and taps before routing; left out of CI, since the full sign-off run repeats these checks on the routed database) |
| `make dplace` | The flow through detailed placement (stages synth, floorplan, pdn, scan, place, repair, dplace) |
| `make cts`, `make layout` | Scan stitching and the clock trunks and trees; then global and detailed routing, the ECO, fill, the final database and GDS |
| `make eco` | Tap balance, slew and hold repair on the extracted routed database; a global route gives guides to the changed nets, every other net keeps the guides of the global-route stage, and the detailed router routes the whole database with every net ordinary (part of `make layout` since the fourth full pass) |
| `make src` | The released bench, tb/ with eco/accept_test.patch, in a copy with the RTL (build/hdmr/src), which design.json names |
| `make views` | The hand-off folder build/hdmr/views with the GDS, abstract LEF, Liberty at SS and FF, routed netlist, SPEF and an SDC for each mode (`func`, `shift`) that OpenSTA writes from the constraints read on the routed design. Each Liberty file is written with its corner alone, from the functional SDC without its `set_driving_cell` line so that inputs are driven ideally, and marks arcs through the SRAMs as estimates. The LEF, Liberty and SDC views are written again when flow/views.tcl changes. The abstract blocks the L, not the notch. The LEF and Liberty also stay beside the final database |
| `make signoff` | Builds the block to GDS and views (eight threads, detailed routing at twelve), runs `signoff run` in full on signoff/hdmr.toml, and then the own checks (check-scan, check-xprop, check-clocks, check-views, risk-paths). It needs about 35 GB of memory, at the detailed route and the ECO route |
| `make bench` | The testbench runs with Verilator, locally |
| `make model` | The two Murphi models (needs `rumur` from apt; outside CI), and `make model-case` the two bad gate rules |

`.ci/run` calls `make ci` on a clean clone. A stage is redone only when the
content of its inputs or settings changes. Tools: the installed `signoff`
command, which is the project's sign-off and is required, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts where it is installed
(`$FLOW_HOME/platforms/asap7`). On the 15 cores of the CI machine the flow
runs at eight threads beside the function checks at seven jobs. The routed
figures also come from runs at eight (`NUM_THREADS=8`), with detailed
routing at twelve from the third full pass on. Twelve is the default of
`DROUTE_THREADS` since release 1.1, so `make signoff` routes as the
releases were routed, and the router peaks at about 35 GB there. A run
repeats exactly only at the same count, so CI places as a full run does on
the same inputs. `patch` (Debian's package, which `.ci/run` installs when
it is missing) applies the accept sequence patch to the bench copy.
`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; top `hdmr` |
| models/ | Behavioural models of the four SRAM macros |
| tb/ | Testbench and transaction reference model, the probes, and the directed commit and install benches |
| eco/ | The accept sequence patch of the released bench; the RTL patches and design descriptions of the release 1.1 and 1.2 ECOs, which run at commit 02a7624 |
| model/ | Murphi protocol models |
| constraints/ | `func.sdc` and `func_scan.sdc` (functional mode) and `shift.sdc` |
| flow/ | Yosys and OpenROAD scripts, one per stage; the release 1.1 and 1.2 ECO stages (eco1.py, eco2.py), which run at commit 02a7624 |
| scripts/ | The own checks: floorplan, scan shift, reset, clock figures |
| tests/cases/ | Bad inputs on which the own checks fail |
| signoff/ | Sign-off configuration (hdmr.toml) and its common part, locked limits and the pending list; the configurations of releases 1.1 and 1.2, which run at commit 02a7624 |
| runs/ | Run records, pictures and the table of runs |
| doc/ | Specification, interface, design review and clock trunk plan |
