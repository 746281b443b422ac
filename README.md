<!-- ======================================================================
     README.md: Wakefield-DQ block overview and status
     ====================================================================== -->

# Wakefield-DQ

Wakefield-DQ is the deferred-instruction replay unit of an in-order
throughput server core. When a load misses, issue sends the instructions
that depend on it to the unit, two a cycle. The unit keeps them in
per-thread slices, tracks which registers they poison, checks loads
against deferred stores, and sends each thread's slice back to issue in
program order once the miss is filled. It is one flat ASAP7 block,
`wakefield_dq`, of 56,400 synthesized standard cells, 535 spare cells
and 18 SRAM macros, hardened once and placed in each of 32 cores. One
layout is signed off at two speed grades, with the core clock at 0.8 GHz
and at 1.0 GHz. A derivative from the same RTL, `wakefield_dq_deep`,
doubles the thread banks (512 entries in 32 SRAMs) and the store check
(64 entries) for a core whose misses take longer. It has its own outline
and is signed off at 0.8 GHz. Release 1.5, commit 174e9a7, signs off
both blocks. It fixes the base block's outline again at 54% starting
utilization, 2.35% smaller, with the same netlist and its pins moved
along their edges, and keeps the deep block as released in 1.4.

<img src="doc/release_1_5_clock.png" alt="wakefield_dq clock trees and clock gates, release 1.5" height="400"> <img src="doc/release_1_4_deep_layout.png" alt="wakefield_dq_deep placement, release 1.4" height="400">

In both blocks the slice banks stand as SRAM columns on the east side,
the store SRAMs at the south-east, and the logic west of them next to
the issue ports. The base block's picture gives its clock trees with the
494 clock gates in yellow. The deep block's gives its placement, with
eight bank columns in facing pairs and the register block in the
north-west corner. The placement, clock trees, routing use by layer and
spare cells of each block are drawn in doc/release_1_5_*.png (base, from
the final DEF of release 1.5) and doc/release_1_4_deep_*.png (the deep
block's DEF is unchanged),
with the routing tables beside them, and those of earlier releases are
kept.

## Results

The table gives the specification's targets against the release run of
release 1.5, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of commit 174e9a7 (Release 1.5, section 6, in the runs), beside the
release run of release 1.4 (commit 1195b10; Release 1.4, in the runs)
for the base block. The run synthesized both blocks, built both layouts
through the ECO stage to GDS, ran the sign-off command with
signoff/wakefield_dq.toml (base, 0.8 GHz), signoff/wakefield_dq_1g.toml
(base, 1.0 GHz) and signoff/wakefield_dq_deep.toml (deep, 0.8 GHz), and
ran the project checks of each at its grade's clock. All three
configurations gave SIGNOFF PASS with the release bars (29 passed each,
record included), every project check passed at each grade with no
listed miss, and `make signoff` ended with exit code 0 after 138
minutes. The deep block's final DEF equals release 1.4's, so its figures
are those of release 1.4 but for its mutants, which the bench cases
added after release 1.4 now catch. The source of each figure is the
sign-off command, a project check of `make signoff-scripts`, or the
testbench run named.

| Target | Limit | Base 1.5, 0.8 GHz | Base 1.5, 1.0 GHz | Base 1.4, 0.8 and 1.0 GHz | Deep, 0.8 GHz | Source |
|---|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed each | PASS, 29 passed | sign-off command |
| core_clk setup, func, SS, gate enables included | 0 ps or more | +278.9 ps | +28.9 ps | +280.0, +30.0 ps | +148.0 ps | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.83 ns | +6.83 ns | +6.83 ns | +6.91 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +8.7 ps | +8.7 ps | +8.9 ps | +10.0 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps, aim 340 ps | 325.5 ps (24.5 ps inside) | same | 343.6 ps (6.4 ps inside) | 340.2 ps | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 34.9 ps | 34.9 ps | 34.9 ps | 42.0 ps | clock_tree check |
| Clock gates above a sink | deep: 1 | 2 (1,423 sinks) | same | 2 (1,423 sinks) | 1 | clock_tree check |
| Standard-cell power, sustained workload, SS | base: 80% of release 1.2, 12.44 and 15.95 mW | 11.673 mW (75.1%) | 15.173 mW (76.1%) | 11.787, 15.318 mW | 15.916 mW, no target | power check, estimate |
| Idle over full-load power, standard cells with the spares, SS | 15%, aim 14% | 12.5% (1.458 mW, 2.5 points inside) | 11.5% (1.751 mW, 3.5 points inside) | 14.1%, 13.0% (0.9 and 2.0 points inside) | 14.1% | power check, estimate |
| Hold buffers (spares not counted) | under 10% of cell area | 3.58% | 3.58% | 3.20% | 2.31% | hold_area check |
| SLVT share | 25% of cells | 0% | 0% | 0% | 0% | slvt_share check |
| Starting utilization, spares counted | 54% within 0.5 points; base refit within 0.2 | 53.99% (58.12% final) | same layout | **52.71%, missed** | 54.35% | utilization check |
| Static IR drop, SRAMs at 3 and 3.75 mW | 3% per rail | 1.19% (7.5 mV) | 1.47% (9.3 mV) | 1.35%, 1.66% | 1.11% | sign-off ir, estimate |
| Die area | base: at most 26,989 um2; deep: at most 45,014 um2 | 26,355.0 um2 (132.624 x 198.720) | same | 26,988.6 um2 | 45,013.7 um2 | sign-off goals, size |
| Pins, layers and outline | base: names, edges, layers, order of release 1.4 | LEF MOVED, 113 pins moved | same layout | LEF MATCH with release 1.0 | own pin table | `make dropin`, `make views` |
| Netlist against the RTL | equal | proved | proved | proved | proved | sign-off equiv, rtl |
| Base netlist against release 1.4's | equal | byte for byte | same | not applicable | not applicable | sha256 of the synthesized netlist |
| `ID` | 0x5744_0002, 0x5744_0101 | 0x5744_0002 | same | 0x5744_0002 | 0x5744_0101 | reset_x check |
| Every clock gate closes, idle or workload run | all | 494 of 494 | 494 of 494 | 494 of 494 | 596 of 596 | clock_gates check |
| Fill to first merged entry | 7 cycles | 6 | 6 | 6 | 6 | bench |
| Capture and reinsertion rate, sustained workload | 2.0 a cycle | 2.0, 2.0 | 2.0, 2.0 | 2.0, 2.0 | 2.0, 2.0 | bench, +test=workload |
| Coverage | 90% lines and branches | 99.70% and 99.70% | same | 99.70% and 99.70% | 99.706% and 99.706% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (27 and 18 in 1.4) | sign-off mutants |
| Bench at the grade's core clock, RTL | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | bench_clock check |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off decks and layout |

The bench counts cycles, so its figures hold at both clocks. Power and
IR drop rest on the abstract SRAM models, so they are estimates. ASAP7
has no antenna rules, so that check does not apply. The base block's
store check has `STORE_ENTRIES` = 32, the value in the accepted range of
32 to 64 that comes nearest the planned 50,000 cells (Wakefield-DQ
Specification, section 1). The deep block's sizes are its function, and
its 95,184 cells stand against a plan of about 80,000 (Specification,
section 11.1); the count is reported as it is.

### Power of both blocks

The power check runs the bench's sustained workload and idle tests on
the final netlist and weighs each window's activity at SS with the
sign-off parasitics. The table splits its standard-cell figure by
component (`scripts/power_breakdown.tcl`), and gives the SRAMs of the
abstract model and the sign-off command's own figure beside it.

| Part, mW at SS | Base 1.4, 0.8 GHz | Base 1.5, 0.8 GHz | Base 1.4, 1.0 GHz | Base 1.5, 1.0 GHz | Deep 1.4, 0.8 GHz |
|---|---|---|---|---|---|
| clock tree | 2.229 | 2.167 | 2.803 | 2.725 | 3.148 |
| clock gates | 0.155 | 0.156 | 0.195 | 0.196 | 0.175 |
| flop clock pins | 1.293 | 1.290 | 1.634 | 1.631 | 1.927 |
| flop data | 1.636 | 1.594 | 2.155 | 2.101 | 1.899 |
| logic | 5.432 | 5.337 | 7.212 | 7.089 | 7.822 |
| hold buffers | 0.427 | 0.501 | 0.536 | 0.632 | 0.380 |
| port buffers and spares | 0.615 | 0.628 | 0.783 | 0.798 | 0.563 |
| standard cells, full load | 11.787 | 11.673 | 15.318 | 15.173 | 15.916 |
| standard cells, idle | 1.661 | 1.458 | 1.999 | 1.751 | 2.237 |
| idle over full load | 14.1% | 12.5% | 13.0% | 11.5% | 14.1% |
| clock tree at idle | 1.130 | 0.969 | 1.395 | 1.190 | 1.527 |
| SRAMs, abstract model, full load | 18.508 | 18.530 | 23.391 | 23.420 | 20.453 |
| SRAMs, abstract model, idle | 2.320 | 2.320 | 2.320 | 2.320 | 4.383 |
| sign-off `power_mw` (cells, SRAMs and the assumed 3.0 or 3.75 mW a macro) | 82.07 | 81.98 | 101.97 | 101.86 | 135.95 |

The columns of release 1.4 come from its release run, split by
component from the power check's own activity and parasitics (Release
1.4, in the runs), and those of release 1.5 in the same way from its
recording layout, whose final DEF the release run rebuilt byte for byte
and whose power check gave the same totals (Release 1.5, in the runs). On the smaller outline the
free-running clock tree takes 0.16 mW less at idle at 0.8 GHz, which
brings the idle share from 14.1% to 12.5%, and the hold buffers 0.07 mW
more under load. The deep block
spends more than the base in its tree, flops and logic, for 54% more
flops and 596 gates against 494, and little more in its SRAMs, because
only the macro that holds a row is enabled for an access and every SRAM
clock edge carries one (Specification, section 11.7). Its SRAMs idle
at twice the base's, from the leakage of 34 macros against 18.

The two totals differ in what they count. The power check takes the
standard cells over the window of sustained load (580 to 8,080 ns at
0.8 GHz, 478 to 6,478 ns at 1.0 GHz) and the SRAMs by their abstract
Liberty model alone. The sign-off command's `power_mw` takes the whole
workload run from reset to the end of its drain, so its cells read
lower, and adds to the SRAMs' model the `[power]` assumption of the
configurations, 3.0 mW a macro at 0.8 GHz and 3.75 mW at 1.0 GHz (54 and
67.5 mW for the base's 18 macros, 102 mW for the deep block's 34). The
base block has a full-load target of 80% of release 1.2's; the deep
block has none, and its idle share is the one that binds (Specification,
section 11.7).

## Status

Closed: release 1.5 is signed off by the release run above, all three
configurations from one clean checkout at one commit, with every project
check passing and no listed miss. The drop-in, views, views-compare,
clock stages, trial, metal test and equivalence steps of the same run
passed too (Release 1.5, section 6).

Also closed: the base block's outline is fixed again at 53.99% starting
utilization, 130.464 um by 196.560 um of core, derived from its content
in the Specification (section 7.1), and its utilization check passes
within 0.2 points; its pins keep names, edges, layers, order and tracks
and move along their edges (Integration Notes, section 2.1); the drop-in
check compares the new abstract with release 1.4's, rebuilt from its
commit, and lists every shift; the clock-tree trial reads arrivals,
slack and M6 over the columns before routing (`make trial`); the clock
budget is given stage by stage with the spread of a rebuild
(Specification, sections 9.1 and 9.2, `make clock-stages`). Closed
before: the RTL with both sizes as parameters, one testbench and model
for both blocks, the unit testbench and clock-gate check on both blocks,
the protocol models, constraints in both modes, synthesis with clock
gating and equivalence, floorplans, spare cells, power grids, scan,
clock trees, routing, the ECO stage and GDS of both blocks, the
metal-only stage and its test patch, and the hand-off views.
signoff/pending is empty, and so is signoff/misses.txt.

Open, as recorded in the documents:

* The deep block's insertion delay is 9.8 ps inside its limit and its
  idle share 14.1%, 0.9 points inside 15%. A rebuild of the base moved
  its latest arrival by up to 18.1 ps (Specification, section 9.2), so
  the deep block's margin is less than one rebuild's movement.
* The deep block synthesizes to 95,184 cells against a plan of about
  80,000, from the store check's 64 by 64 age order and the sequencer's
  4,096 root and filled flags (Deep Block, First Layouts, in the runs).
* M6 over the bank columns is used 67.5% over the base's west column
  and 41.7 to 50.9% over the deep block's eight columns, against the 35%
  and about 30% that the specification aims for. The deep block's read
  chain links are kept nets, which route over the columns (review
  finding D2). The deep block has two columns without a VDD strap of M7
  over them, kept as released.
* The deep block's sequencer is placed in the north band, away from the
  columns that it reads. `STORE_INDEX` stays 6 on both blocks (sized by
  the 64-row store SRAMs), and the position comparison `pos_before` is
  written in two units, since a shared function with a width argument
  changed the base's synthesis.
* Sign-off mutant 91 (the walk clock-gate enable held open) survives
  the base bench; the clock-gate check on the netlist catches that
  fault. Mutant 105 survives the deep bench, and no output can show it
  (Wakefield-DQ Verification, section 12.4). The bench is locked for
  release 1.5, so three weaknesses wait for its next change: the
  mutant-101 case meets its cycle in 2 of 20 resets at 1.25 ns, and the
  mutant-24 and mutant-29 cases rest on internal timing.
* The check that every clock gate closes passes a gate that closes
  once, so it finds a gate stuck open, not one that opens too often; the
  power bound covers that.
* One net of the refitted base, `scan_in[5]`, is routed 19 um along the
  north edge on M6, 48 nm inside the die, which a block abutting the
  north edge would have to keep clear of (router warning, Release 1.5,
  section 8, in the runs).
* The clock-tree trial reads no idle share, since the power check
  simulates the routed netlist; the idle share was read three minutes
  of flow later, on the routed layout. The stage-sum check of `make
  clock-stages` has not been seen to fail on a bad input.
* The sign-off DRC deck runs on sampled windows (56 of 280 on the
  refitted base, 94 of 468 on the deep block); the clock_slew check does
  not apply, since the constraints set no clock-path slew limit; power
  and IR rest on the abstract SRAM models; the timer's leakage under
  load reads low (Clock and Power Reports, section 4), which leaves the
  idle check on the safe side.

## Releases

Release 1.5 is commit 174e9a7, signed off by the release run above. It
is an area recovery of the base block, with the deep block as released.
CI (`bash .ci/run` on a clean clone with an empty home folder) passed 12
of 12 steps at 174e9a7 in 36 minutes, and at 454c9ab, which makes
release 1.5's abstract the exact reference of `make dropin`, in 29
minutes. The other commits after the release change documents and run
records only. The changes of release 1.5 are listed below.

* The base block's core is 130.464 um by 196.560 um (die 132.624 um by
  198.720 um, 26,355 um2), fixed from the content of release 1.4's
  floorplan at 54% and snapped to the floorplan's grid; the synthesized
  netlist is release 1.4's byte for byte. The register corner's spare
  region, its fabric line and the revision row are placed from the
  core's top-left corner, and every bank column has its own VDD and VSS
  straps of M7.
* The base block's pins come from a table of their own
  (flow/pins_wakefield_dq.txt, `make pin-table-base`); the deep block's
  generator takes release 1.0's outline as its own constant and gives
  release 1.4's table byte for byte (review findings A2 and A5).
* `make dropin` compares the abstract with release 1.4's, rebuilt from
  1195b10, in a moved mode that fails on any change of name, layer,
  shape, edge, order or power stripe and lists every shift; the exact
  mode and its bad cases stay, and one switch in mk/dropin.mk makes
  release 1.5 the exact reference after it (review finding A1).
* The utilization check holds the base to 0.2 points of 54% and the
  deep block to 0.5; signoff/misses.txt is empty.
* `make trial` reads the clock tree before routing, and `make
  clock-stages` breaks each block's clock paths into stages (review
  finding A4, Specification, sections 9.1 and 9.2).

Release 1.4 is commit 1195b10, signed off by its release run (Release
1.4, in the runs). It added the deep block beside the base, with the
sizes as parameters of one RTL, one testbench for both blocks and a
layout of the base built again. Commit f4bfe78, after it, adds bench
cases that catch four of the deep block's surviving mutants, and commit
e6bf199 makes the netlist view check trace every clock gate's test
enable to `scan_en`; release 1.5 includes both.

Release 1.3 is commit 5316619 (Release 1.3, in the runs), which added
clock gating as a new layout of all layers. Release 1.2 is commit
d865599 (Release 1.2, in the runs), which added `CTRL.freeze` and
revision 2 of `ID` as a metal-only change of its base, commit 959de3a.
Release 1.1 is commit 4320401 (Release 1.1, in the runs), which added
the 1.0 GHz grade, and release 1.0 is commit 71dfa08 (Release 1.0, in
the runs), signed off at 0.8 GHz alone.

Each release is rebuilt from a clean checkout of its own commit with

    make signoff

At release 1.5 this synthesizes both blocks, builds both layouts through
the ECO stage to GDS, and runs the sign-off command for the three
configurations and the project's checks at each grade, each sign-off
run alone; `make signoff DESIGN=wakefield_dq` or
`DESIGN=wakefield_dq_deep` does one block. At releases 1.0, 1.1 and 1.3
it builds the one block and signs off its grades, and at release 1.4
both blocks. At release 1.2, whose
Makefile names the base commit in `METAL_BASE`, it builds the base
layout from that commit's files in build/base (`make metal-base`),
synthesizes the changed RTL and applies the patch in metal (`make
finish`). Then

    make views clock-report dropin
    make views-compare clock-stages trial metal-test
    make views clock-report DESIGN=wakefield_dq_deep
    make equiv-release

write the hand-off views and the clock reports of each block into
build/ and build/deep/, compare the base's LEF with release 1.4's in the
moved mode (at releases 1.1 to 1.4 exactly with release 1.0's, and
after release 1.5 exactly with release 1.5's), set the Liberty models against
flat timing, read the clock stages and the trial, put the test patch on
the base layout's spare cells, and prove the base RTL equal to release
1.3's netlist. The views are the
merged GDS, the final netlist with scan, an abstract LEF, Liberty models
of the functional mode at SS and FF, SPEF at SS and FF, and stand-alone
SDC of both modes at both corners, each read back by the tool that takes
it. `make pictures` draws the layout, the clock trees, routing use by
layer and the spare cells. The Wakefield-DQ Integration Notes give the
outline, pins, clocks, resets, power, scan chains, views, spare cells,
revision field and counter freeze of both blocks.

## Use

The test command, which CI runs:

    make ci

It runs the testbench with mutants and coverage on the base block and
with coverage on the deep block, the bench with an LSU that breaks each
interface rule (`make bench-bad`), the unit testbench of the counters
and the `CTRL` copy with its hand-made mutants on both blocks, the check
that every clock gate of each block's synthesized netlist closes with
its failing case, the flow to placement, equivalence of the placed netlist,
the early sign-off of both grades on the placed layout, the floorplan
check with its failing case, the pictures' failing case, and the
metal-only test patch on this commit's layout with its failing case.
`make model` runs the two protocol models (Murphi, outside CI).

`make X DESIGN=wakefield_dq_deep` builds and checks the deep block in
build/deep, from design_deep.json and signoff/wakefield_dq_deep.toml.

Required tools: the sign-off command `signoff`, which is the project's
sign-off, and the tools listed in tools/README.rst, which also says
which tool runs each step. The ASAP7 kit is read from `$FLOW_HOME`.

## Documents

* doc/specification.rst: the plan, with sizes and margins derived
* doc/interface.rst: ports, registers and protocols
* doc/integration.rst: notes for the chip integration
* doc/design_review.rst: the review table
* doc/verification.rst: the test plan
* doc/protocol_models.rst: the Murphi models and what they found
* runs/index.rst: the table of runs and their records
* runs/release_1_5.rst: the outline refit, clock-tree trial, recording and release runs of release 1.5
* runs/release_1_4.rst: the recording and release runs of release 1.4
* runs/deep_first.rst: the deep block's first synthesis and layouts
* runs/power_baseline.rst: release 1.2's power by unit and component
* runs/release_1_3_power.rst: the power measures of release 1.3 and their savings
* runs/metal_eco.rst: the metal-only ECO stage, its patch, its bad case and the test patches
* signoff/misses.txt: the listed misses of the project's own checks (none)
