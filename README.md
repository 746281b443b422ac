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
`wakefield_dq`, of 55,456 synthesized standard cells, 535 spare cells
and 18 SRAM macros, hardened once and placed in each of 32 cores. One
layout is signed off at two speed grades, with the core clock at 0.8 GHz
and at 1.0 GHz. A derivative from the same RTL, `wakefield_dq_deep`,
doubles the thread banks (512 entries in 32 SRAMs) and the store check
(64 entries) for a core whose misses take longer. It has its own outline
and is signed off at 0.8 GHz. Release 1.6, commit 8e7bba3, signs off
both blocks with the idle case that the locked bench now runs: all
threads running and the data pins of the issue and LSU links toggling.
It gates each of those pins at the block's edge with its register's
enable, on a new layout of both blocks with release 1.5's outlines and
pins.

<img src="doc/release_1_6_clock.png" alt="wakefield_dq clock trees and clock gates, release 1.6" height="400"> <img src="doc/release_1_6_deep_layout.png" alt="wakefield_dq_deep placement, release 1.6" height="400">

In both blocks the slice banks stand as SRAM columns on the east side,
the store SRAMs at the south-east, and the logic west of them next to
the issue ports. The base block's picture gives its clock trees with the
499 clock gates in yellow. The deep block's gives its placement, with
eight bank columns in facing pairs and the register block in the
north-west corner. The placement, clock trees, routing use by layer and
spare cells of each block are drawn in doc/release_1_6_*.png (base) and
doc/release_1_6_deep_*.png (deep), from the final DEF of each block's
sign-off runs, with the routing tables beside them, and those of earlier
releases are kept.

## Results

The table gives the specification's targets against the release run of
release 1.6, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit 8e7bba3 (Input Isolation, sections 5 and 7, in the
runs), beside the release run of release 1.5 (commit 174e9a7; Release
1.5, in the runs) for the base block. The run synthesized both blocks,
built both layouts through the ECO stage to GDS, ran the sign-off
command with signoff/wakefield_dq.toml (base, 0.8 GHz),
signoff/wakefield_dq_1g.toml (base, 1.0 GHz) and
signoff/wakefield_dq_deep.toml (deep, 0.8 GHz), and ran the project
checks of each at its grade's clock. All three configurations gave
SIGNOFF PASS with the release bars, 28 passed each with the record
check (lock N/A in a clone without the lock folder; `signoff lock`
passes in the project), every project check passed at each grade but
the listed utilization miss, and `make signoff` ended with exit code 0
after 88 minutes. Its final DEFs equal those of the recording runs that
wrote runs/signoff.csv, whose figures the table gives. The source of
each figure is the sign-off command, a project check of `make
signoff-scripts`, or the testbench run named.

| Target | Limit | Base 1.6, 0.8 GHz | Base 1.6, 1.0 GHz | Base 1.5, 0.8 and 1.0 GHz | Deep 1.6, 0.8 GHz | Source |
|---|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | PASS, 28 passed | PASS, 28 passed | PASS, 29 passed each | PASS, 28 passed | sign-off command |
| core_clk setup, func, SS, gate enables included | 0 ps or more | +278.6 ps | +28.6 ps | +278.9, +28.9 ps | +109.7 ps | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.81 ns | +6.81 ns | +6.83 ns | +6.80 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +0.1 ps (shift, FF, at the `core_rst_n` synchronizer); func +7.6 ps | same | +8.7 ps | +9.3 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps, aim 340 ps | 338.7 ps (11.3 ps inside) | same | 325.5 ps (24.5 ps inside) | 340.5 ps (9.5 ps inside) | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 37.3 ps | 37.3 ps | 34.9 ps | 41.0 ps | clock_tree check |
| Clock gates above a sink | deep: 1 | 2 (1,436 sinks) | same | 2 (1,423 sinks) | 1 | clock_tree check |
| Standard-cell power, sustained workload, SS | base: 80% of release 1.2, 12.44 and 15.95 mW | 12.090 mW (77.7%) | 15.699 mW (78.7%) | 11.673, 15.173 mW | 16.271 mW, no target | power check, estimate |
| Idle over full-load power, all threads running, input pins toggling, SS | 15%, aim 14% | 14.3% (1.732 mW, 0.7 points inside) | 13.3% (2.088 mW, 1.7 points inside) | 12.5%, 11.5% with the input pins still; 18.6%, 17.5% toggling (flow parasitics) | 14.8% (2.404 mW, 0.2 points inside) | power check, estimate |
| Hold buffers (spares not counted) | under 10% of cell area | 3.17% | 3.17% | 3.58% | 2.07% | hold_area check |
| SLVT share | 25% of cells | 0% | 0% | 0% | 0% | slvt_share check |
| Starting utilization, spares counted | 54% within 0.5 points; base within 0.2 | **53.79%, listed miss** of the 0.2-point margin (57.91% final) | same layout | 53.99% | 54.32% | utilization check |
| Static IR drop, SRAMs at 3 and 3.75 mW | 3% per rail | 1.19% (7.5 mV) | 1.47% (9.3 mV) | 1.19%, 1.47% | 1.11% | sign-off ir, estimate |
| Die area | base: at most 26,989 um2; deep: at most 45,014 um2 | 26,355.0 um2 (132.624 x 198.720) | same | 26,355.0 um2 | 45,013.7 um2 | sign-off goals, size |
| Pins, layers and outline | base: those of release 1.5 | LEF MATCH with release 1.5, 969 pins | same layout | LEF MOVED against release 1.4 | pin table of release 1.4 | `make dropin`, `make views` |
| Input isolation gates at their pins | all, within 10 um | 467 of 467 | same | none | 469 of 469 | floorplan check |
| Netlist against the RTL | equal | proved | proved | proved | proved | sign-off equiv, rtl |
| RTL against release 1.3's netlist | equal | proved | same | proved | not applicable | `make equiv-release` |
| `ID` | 0x5744_0002, 0x5744_0101 | 0x5744_0002 | same | 0x5744_0002 | 0x5744_0101 | reset_x check |
| Every clock gate closes, idle or workload run | all | 499 of 499 | 499 of 499 | 494 of 494 | 598 of 598 | clock_gates check |
| Fill to first merged entry | 7 cycles | 6 | 6 | 6 | 6 | bench |
| Capture and reinsertion rate, sustained workload | 2.0 a cycle | 2.0, 2.0 | 2.0, 2.0 | 2.0, 2.0 | 2.0, 2.0 | bench, +test=workload |
| Coverage | 90% lines and branches | 99.70% and 99.70% | same | 99.70% and 99.70% | 99.71% and 99.71% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | same | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Bench at the grade's core clock, RTL | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | bench_clock check |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off decks and layout |

The bench counts cycles, so its figures hold at both clocks. Power and
IR drop rest on the abstract SRAM models, so they are estimates. ASAP7
has no antenna rules, so that check does not apply. The base block's
store check has `STORE_ENTRIES` = 32, the value in the accepted range of
32 to 64 that comes nearest the planned 50,000 cells (Wakefield-DQ
Specification, section 1). The deep block's sizes are its function, and
its 95,927 cells stand against a plan of about 80,000 (Specification,
section 11.1); the count is reported as it is.

### Power of both blocks

The power check runs the bench's sustained workload and idle tests on
the final netlist and weighs each window's activity at SS with the
sign-off parasitics. In both tests the data pins of links that transfer
nothing carry random values in every cycle; release 1.5's idle figures
were taken with them held still, which the locked bench no longer does.
The table splits each standard-cell figure by component
(`scripts/power_breakdown.tcl`), and gives the SRAMs of the abstract
model and the sign-off command's own figure beside it.

| Part, mW at SS | Base 1.5, 0.8 GHz | Base 1.6, 0.8 GHz | Base 1.5, 1.0 GHz | Base 1.6, 1.0 GHz | Deep 1.6, 0.8 GHz |
|---|---|---|---|---|---|
| clock tree | 2.167 | 2.173 | 2.725 | 2.731 | 3.347 |
| clock gates | 0.156 | 0.160 | 0.196 | 0.201 | 0.172 |
| flop clock pins | 1.290 | 1.291 | 1.631 | 1.632 | 1.932 |
| flop data | 1.594 | 1.582 | 2.101 | 2.086 | 1.937 |
| logic, isolation gates included | 5.337 | 6.117 | 7.089 | 8.079 | 8.403 |
| hold buffers | 0.501 | 0.310 | 0.632 | 0.388 | 0.216 |
| port buffers and spares | 0.628 | 0.456 | 0.798 | 0.581 | 0.262 |
| standard cells, full load | 11.673 | 12.090 | 15.173 | 15.699 | 16.271 |
| standard cells, idle | 1.458, pins still | 1.732 | 1.751, pins still | 2.088 | 2.404 |
| idle over full load | 12.5%, pins still | 14.3% | 11.5%, pins still | 13.3% | 14.8% |
| clock tree at idle | 0.969 | 1.076 | 1.190 | 1.325 | 1.634 |
| port buffers and spares at idle | not split | 0.161 | not split | 0.196 | 0.113 |
| SRAMs, abstract model, full load | 18.530 | 18.509 | 23.420 | 23.393 | 20.452 |
| SRAMs, abstract model, idle | 2.320 | 2.320 | 2.320 | 2.320 | 4.383 |
| sign-off `power_mw` (cells, SRAMs and the assumed 3.0 or 3.75 mW a macro) | 81.98 | 82.31 | 101.86 | 102.26 | 136.25 |

The columns of release 1.5 come from its release run (Release 1.5, in
the runs), and those of release 1.6 from its sign-off runs, split by
component from the power check's own activity and parasitics (Input
Isolation, in the runs). With the input pins toggling, release 1.5's
layouts read 18.6% and 17.5% at idle with the flow's parasitics, and
the deep block's 16.6%: the noise charged 0.75 mW of hold buffers, port
buffers and long input wires on the base block at 0.8 GHz. Behind the
isolation gates it charges the port buffers alone, about 0.13 mW. Under
load the isolation gates drive the long input wires that the port and
hold buffers drove before, so logic rises and buffers fall; the new
synthesis and layout add the rest, and the base block takes 77.7% and
78.7% of release 1.2's power against the limit of 80%.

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

Closed: release 1.6 is signed off by the release run above, all three
configurations from one clean checkout at one commit, with every project
check passing but one listed miss (below). The idle case now has the input pins
toggling, as the locked bench runs it, and both blocks meet 15% at
every grade: base 14.3% and 13.3%, deep 14.8% (release 1.5's layouts
read 18.6%, 17.5% and 16.6% with the flow's parasitics). CI runs the
deep block's early sign-off on its synthesized netlist. The drop-in
check matches release 1.5's abstract exactly (`LEF MATCH`), the base
RTL is proved equal to release 1.3's netlist, and the metal test patch
meets timing on the new base layout (Input Isolation, sections 3 to 5,
in the runs). Closed before: the RTL with both sizes as parameters, one
testbench and model for both blocks, the unit testbench and clock-gate
check on both blocks, the protocol models, constraints in both modes,
synthesis with clock gating and equivalence, floorplans, spare cells,
power grids, scan, clock trees, routing, the ECO stage and GDS of both
blocks, the metal-only stage and its test patch, the hand-off views,
the base block's outline of release 1.5 and its pin moves, the drop-in
check in both modes, the clock-tree trial and the clock stages.
signoff/pending is empty.

Open, as recorded in the documents:

* The drop-in, views, views-compare, clock stages, metal test and
  equivalence steps ran in the working build on layouts equal to the
  release run's, not in the release run's clone; the deep block's views
  passed only after 9b8c6ba, which lets the netlist check follow
  inverter pairs on `scan_en`.
* The base block's floorplan starts at 53.79%, 0.21 points below 54% and
  outside the project's margin of 0.2 points, though inside the
  specification's half point; it is listed in signoff/misses.txt. The
  new synthesis of the RTL with the isolation gates has 944 fewer cells
  than release 1.5's netlist on the same outline, which is kept so that
  the pins stay those of release 1.5.
* Margins are thin: the deep block's idle share is 0.2 points inside
  15% and its insertion delay 9.5 ps inside 350 ps; the base block's
  full load takes 97.2% and 98.4% of its limits, its idle share is 0.7
  points inside 15% at 0.8 GHz, and its shift-mode hold slack at FF is
  +0.1 ps at the `core_rst_n` synchronizer. A new synthesis moved the
  tree by a whole buffer level on both blocks (Specification, section
  9.2), more than these margins.
* The deep block synthesizes to 95,927 cells against a plan of about
  80,000, from the store check's 64 by 64 age order and the sequencer's
  4,096 root and filled flags (Deep Block, First Layouts, in the runs).
* M6 over the bank columns is used 67.0% over the base's west column
  and 37.2 to 49.2% over the deep block's first seven columns, against
  the 35% and about 30% that the specification aims for. The deep
  block's read chain links are kept nets, which route over the columns
  (review finding D2). The deep block has two columns without a VDD
  strap of M7 over them, kept as released.
* The deep block's sequencer is placed in the north band, away from the
  columns that it reads. `STORE_INDEX` stays 6 on both blocks (sized by
  the 64-row store SRAMs), and the position comparison `pos_before` is
  written in two units, since a shared function with a width argument
  changed the base's synthesis.
* Sign-off mutant 91 (the walk clock-gate enable held open) survives
  the base bench; the clock-gate check on the netlist catches that
  fault. Mutant 100 (the enable of lane 1's entry register held at 1)
  survives too: the register is read only in the cycle after its
  lane's enable, so no output shows it, and synthesis then infers no
  gate for it, so the clock-gate check does not find it either (Input
  Isolation, section 6). The deep block's draw has no survivor. The
  bench is locked, so three weaknesses wait for its next change: the
  mutant-101 case meets its cycle in 2 of 20 resets at 1.25 ns, and the
  mutant-24 and mutant-29 cases rest on internal timing.
* The check that every clock gate closes passes a gate that closes
  once, so it finds a gate stuck open, not one that opens too often; the
  power bound covers that.
* One net of the base, `scan_in[5]`, was routed 19 um along the north
  edge on M6, 48 nm inside the die, on release 1.5's layout (router
  warning DRT-9970, Release 1.5, section 8, in the runs). Release
  1.6's base routing logs hold no such warning, but the deep block's
  hold one: `scan_in[6]` has metal on M5 at (140.22, 259.189) um, 11 nm
  inside the north edge, in one place (sign-off found no violation);
  a block that abuts the north edge would have to keep clear of it.
* The clock-tree trial reads no idle share, and it read the base
  block's tree 6.4 ps earlier than routed on release 1.6 (332.3 against
  338.7 ps). The stage-sum check of `make clock-stages` has not been
  seen to fail on a bad input.
* The sign-off DRC deck runs on sampled windows; the clock_slew check
  does not apply, since the constraints set no clock-path slew limit;
  power and IR rest on the abstract SRAM models; the timer's leakage
  under load reads low (Clock and Power Reports, section 4), which
  leaves the idle check on the safe side.

## Releases

Release 1.6 is commit 8e7bba3, signed off by the release run above. It
keeps the base block's and the deep block's outlines and pins and lays
both out again. Commit 2f4b99e before it holds the record of the
recording runs, and 8e7bba3 lets `make signoff` start in a clone without
a build folder. CI (`bash .ci/run` on a clean clone with an empty home
folder) passed 12 of 12 steps at 2f4b99e in 21 minutes and at 9b8c6ba,
after the views check's change, in 24 minutes; the commits after
9b8c6ba change documents and run records only, apart from a comment of
the locked bench, which took the wording of the lock. The changes of release
1.6 are listed below.

* The locked bench's idle test keeps the input noise through its
  window. Every data bit of the drain, entry, fill, store-check, retire
  and replay-miss links passes an AND gate with its register's enable
  (`rtl/dq_isolate.sv`, 467 gates on the base block, 469 on the deep
  one), and the layout stands each gate and its port buffer at the pin
  with the nets before the gate kept from repairs
  (`flow/isolation.tcl`); the floorplan check holds them there.
* The base block's clock tree takes leaf clusters of up to 32 sinks;
  the deep block gets no synthesis gate behind the walk gate for the
  sequencer's s2 registers, its pin buffer stands at the `core_clk`
  pin, and its isolated ports have BUFx2 RVT buffers.
* The metal ECO counts the loads that a patch adds to a net against the
  size of the net's driver.
* CI's early step also signs off the deep block's constraints on its
  synthesized netlist.

Release 1.5 is commit 174e9a7, signed off by its release run (Release
1.5, in the runs). It fixed the base block's outline again at 54%
starting utilization, 2.35% smaller, with release 1.4's netlist and its
pins moved along their edges, and kept the deep block as released in
1.4. CI passed 12 of 12 steps at 174e9a7.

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

At releases 1.5 and 1.6 this synthesizes both blocks, builds both layouts through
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
moved mode at release 1.5 (at releases 1.1 to 1.4 exactly with release
1.0's, and from release 1.6 on exactly with release 1.5's), set the Liberty models against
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
the early sign-off of both grades on the placed layout and of the deep
block on its synthesized netlist, the floorplan check (input isolation
gates included) with its failing case, the pictures' failing case, and the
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
* runs/input_isolation.rst: the idle case with the input pins toggling, the isolation gates, and the layouts and sign-off runs of release 1.6
* runs/release_1_5.rst: the outline refit, clock-tree trial, recording and release runs of release 1.5
* runs/release_1_4.rst: the recording and release runs of release 1.4
* runs/deep_first.rst: the deep block's first synthesis and layouts
* runs/power_baseline.rst: release 1.2's power by unit and component
* runs/release_1_3_power.rst: the power measures of release 1.3 and their savings
* runs/metal_eco.rst: the metal-only ECO stage, its patch, its bad case and the test patches
* signoff/misses.txt: the listed misses of the project's own checks (the base block's starting utilization)
