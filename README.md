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
and is signed off at 0.8 GHz. Release 1.4, commit 1195b10, signs off
both blocks.

<img src="doc/release_1_4_clock.png" alt="wakefield_dq clock trees and clock gates, release 1.4" height="400"> <img src="doc/release_1_4_deep_layout.png" alt="wakefield_dq_deep placement, release 1.4" height="400">

In both blocks the slice banks stand as SRAM columns on the east side,
the store SRAMs at the south-east, and the logic west of them next to
the issue ports. The base block's picture gives its clock trees with the
494 clock gates in yellow. The deep block's gives its placement, with
eight bank columns in facing pairs and the register block in the
north-west corner. The placement, clock trees, routing use by layer and
spare cells of each block are drawn in doc/release_1_4_*.png (base) and
doc/release_1_4_deep_*.png, with the routing tables beside them, and
those of earlier releases are kept.

## Results

The table gives the specification's targets against the release run of
release 1.4, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of commit 1195b10 (Release 1.4, in the runs). It synthesized both
blocks, built both layouts through the ECO stage to GDS, ran the sign-off
command with signoff/wakefield_dq.toml (base, 0.8 GHz),
signoff/wakefield_dq_1g.toml (base, 1.0 GHz) and
signoff/wakefield_dq_deep.toml (deep, 0.8 GHz), and ran the project
checks of each at its grade's clock. All three configurations gave
SIGNOFF PASS with the release bars (29 passed each, record included),
and every project check passed at each grade but the base block's one
listed miss, the floorplan's utilization (signoff/misses.txt); `make
signoff` ended with exit code 0 after 162 minutes.
The source of each figure is the sign-off command, a project check of
`make signoff-scripts`, or the testbench run named.

| Target | Limit | Base, 0.8 GHz | Base, 1.0 GHz | Deep, 0.8 GHz | Source in the release run |
|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed | sign-off command |
| core_clk setup, func, SS, gate enables included | 0 ps or more | +280.0 ps | +30.0 ps | +148.0 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | met | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.83 ns | +6.83 ns | +6.91 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +8.9 ps | +8.9 ps | +10.0 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 343.6 ps | 343.6 ps | 340.2 ps | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 34.9 ps | 34.9 ps | 42.0 ps | clock_tree check |
| Clock gates above a sink | deep: 1 | 2 (1,423 sinks) | same | 1 | clock_tree check |
| Standard-cell power, sustained workload, SS | base: 80% of release 1.2, 12.44 and 15.95 mW | 11.787 mW (75.8%) | 15.318 mW (76.8%) | 15.916 mW, no target | power check, estimate |
| Idle over full-load power, standard cells with the spares, SS | 15% | 14.1% (1.661 mW) | 13.0% (1.999 mW) | 14.1% (2.237 mW) | power check, estimate |
| Hold buffers (spares not counted) | under 10% of cell area | 3.20% | 3.20% | 2.31% | hold_area check |
| SLVT share | 25% of cells | 0% | 0% | 0% | slvt_share check |
| Starting utilization, spares counted | 54% within 0.5 points | **52.71%, missed** (56.54% final) | same layout | 54.35% (58.12% final) | utilization check, base's listed miss |
| Static IR drop, SRAMs at 3 and 3.75 mW | 3% per rail | 1.35% (8.5 mV) | 1.66% (10.5 mV) | 1.11% (7.0 mV) | sign-off ir, estimate |
| Die area | base: outline of release 1.0, 26,989 um2; deep: 1.5 times as tall as wide, fixed at its freeze | 26,988.6 um2 | same | 45,013.7 um2 (173.664 x 259.200 um) | sign-off goals, size |
| Pins, layers and outline | base: those of release 1.0 | LEF MATCH | same layout | own pin table, views read back | `make dropin`, `make views` |
| Netlist against the RTL | equal | proved | proved | proved | sign-off equiv, rtl |
| Base RTL against release 1.3's netlist | equal | proved | same | not applicable | `make equiv-release` |
| `ID` | 0x5744_0002, 0x5744_0101 | 0x5744_0002 | same | 0x5744_0101 | reset_x check, bench +test=ahb |
| Every clock gate closes, idle or workload run | all | 494 of 494 | 494 of 494 | 596 of 596 | clock_gates check |
| Slice and store entries held at once | deep: 512 and 64 | 256, 32 | same | 512, 64 | bench figures, sign-off goals |
| Fill to first merged entry | 7 cycles | 6 | 6 | 6 | bench |
| Capture and reinsertion rate, sustained workload | 2.0 a cycle | 2.0, 2.0 | 2.0, 2.0 | 2.0, 2.0 | bench, +test=workload |
| Coverage | 90% lines and branches | 99.70% and 99.70% | same | 99.706% and 99.706% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | 27 of 30, 18 of 20 (30 and 19 from f4bfe78) | sign-off mutants |
| Bench at the grade's core clock, RTL | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | bench_clock check |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off decks and layout |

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

| Part, mW at SS | Base 1.3, 0.8 GHz | Base 1.4, 0.8 GHz | Base 1.4, 1.0 GHz | Deep 1.4, 0.8 GHz |
|---|---|---|---|---|
| clock tree | 2.146 | 2.229 | 2.803 | 3.148 |
| clock gates | 0.155 | 0.155 | 0.195 | 0.175 |
| flop clock pins | 1.288 | 1.293 | 1.634 | 1.927 |
| flop data | 1.618 | 1.636 | 2.155 | 1.899 |
| logic | 5.398 | 5.432 | 7.212 | 7.822 |
| hold buffers | 0.419 | 0.427 | 0.536 | 0.380 |
| port buffers and spares | 0.614 | 0.615 | 0.783 | 0.563 |
| standard cells, full load | 11.637 | 11.787 | 15.318 | 15.916 |
| standard cells, idle | 1.475 | 1.661 | 1.999 | 2.237 |
| idle over full load | 12.7% | 14.1% | 13.0% | 14.1% |
| SRAMs, abstract model, full load | 18.524 | 18.508 | 23.391 | 20.453 |
| SRAMs, abstract model, idle | 2.320 | 2.320 | 2.320 | 4.383 |
| sign-off `power_mw` (cells, SRAMs and the assumed 3.0 or 3.75 mW a macro) | 81.9 | 82.07 | 101.97 | 135.95 |

The columns of release 1.4 come from its release run, split by
component from the power check's own activity and parasitics (Release
1.4, in the runs); release 1.3's from its release run. The deep block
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

Closed: both blocks are signed off by one release run, with every
project check passing at each grade but the base's one listed miss.
Closed with them are the RTL, with both sizes as parameters of one
source and the deep block as a top that sets them (RTL Freeze, in the
runs, lists every change since the freeze with its reason); one
testbench and reference model for both blocks, which take the sizes from
the design file's define; the unit testbench of the counters and the
`CTRL` copy and the check that every clock gate closes, on both blocks;
the protocol models; constraints in both modes, with the core period of
each speed grade and crossing bounds by clock; synthesis with clock
gating and equivalence; floorplans, spare cells, power grids, scan,
clock trees, routing, the ECO stage and GDS of both blocks; the
metal-only stage and its test patch on both layouts; the hand-off views
of both blocks; the drop-in check of the base against release 1.0; and
the proof that the base RTL equals release 1.3's netlist.
signoff/pending is empty.

Open, as recorded in the documents:

* The base block's floorplan starts at 52.71% utilization against 54%
  within 0.5 points, because the outline is release 1.0's and clock
  gating took 4.2% of the cell area out of the synthesized netlist. The
  miss is listed in signoff/misses.txt, where the project's checks read
  it, and adding spare cells to close it would pad the design.
* Margins are thin in places. The base's insertion delay is 6.4 ps
  inside its limit and its setup at 1.0 GHz +30.0 ps. Its idle share at
  0.8 GHz is 14.1%, 0.9 points inside 15%, against 12.7% in release 1.3:
  the rebuilt layout's free-running clock tree takes 0.14 mW more at
  idle. The deep block's insertion delay is 9.8 ps inside its limit and
  its idle share 14.1%. Most of both blocks' idle power is taken by the
  free-running part of the clock tree, which feeds the gates.
* The deep block synthesizes to 95,184 cells against a plan of about
  80,000, from the store check's 64 by 64 age order and the sequencer's
  4,096 root and filled flags (Deep Block, First Layouts, in the runs).
* M6 over the bank columns is used 67.4% over the base's west column
  and 41.7 to 50.9% over the deep block's eight columns, against the 35%
  and about 30% that the specification aims for. The deep block's read
  chain links are kept nets, which route over the columns (review
  finding D2).
* The deep block's sequencer is placed in the north band, away from the
  columns that it reads. `STORE_INDEX` stays 6 on both blocks (sized by
  the 64-row store SRAMs), and the position comparison `pos_before` is
  written in two units, since a shared function with a width argument
  changed the base's synthesis.
* Sign-off mutant 91 (the walk clock-gate enable held open) survives
  the base bench; the clock-gate check on the netlist catches that
  fault. On the deep block the release run's draw left mutants 24, 28, 29,
  101 and 105; bench cases added after the release (f4bfe78) catch all
  but 105, which no output can show (Wakefield-DQ Verification, section 12.4).
* The check that every clock gate closes passes a gate that closes
  once, so it finds a gate stuck open, not one that opens too often; the
  power bound covers that. The release run's netlist view check did not
  read the gates' test enables, so `make views-bad` missed its case that
  unwires one; the check reads them after the release (Release 1.4,
  section 7, in the runs).
* The sign-off DRC deck runs on sampled windows (59 of 294 on the base,
  94 of 468 on the deep block); the clock_slew check does not apply,
  since the constraints set no clock-path slew limit; power and IR rest
  on the abstract SRAM models; the timer's leakage under load reads low
  (Clock and Power Reports, section 4), which leaves the idle check on
  the safe side.

## Releases

Release 1.4 is commit 1195b10, signed off by the release run above. It
adds the deep block beside the base. Commit f4bfe78, after it, adds
bench cases that catch four of the deep block's surviving mutants and
states three outcomes in the Interface that those cases check.
Commit e6bf199 makes the netlist view check trace every clock gate's
test enable to `scan_en`, and the other commits after the release
change documents, run records and pictures only. CI (`bash .ci/run` on
a clean clone with an empty home folder) passed 12 of 12 steps at
e6bf199 in 33 minutes. The changes of release 1.4 are listed
below.

* The sizes `SLICE_ENTRIES` and `STORE_ENTRIES` are parameters of the
  top, with every width that follows from them derived, and
  `wakefield_dq_deep` wraps the top at 512 and 64 entries with `ID`
  0x5744_0101, whose bits 15:8 now give the variant (RTL changes 9 to
  12). Five ports widen on the deep block (Wakefield-DQ Interface,
  section 2).
* Each bank of the deep block takes one 128 x 64 macro for each 128
  rows, with its own clock gate on every port, the row range selected
  beside the bank and the thread by a chain from bank 3 westward.
* The testbench and reference model left the lock and serve both blocks;
  a define of the design file picks the top and the sizes. The bench
  reports the most slice and store entries that a run held
  (`FIGURE slice_entries`, `FIGURE store_entries`).
* The deep block has its own flow settings, floorplan, pin table, clock
  budget, spare cells and project checks, with at most one clock gate
  above every sink (review finding D1).
* The base block's netlist is release 1.3's, with 40 SRAM and gate
  instances renamed by the bank generate; `make equiv-release` proves
  the RTL equal to release 1.3's netlist rebuilt from its commit. Its
  layout is built again, because placement follows the instances'
  order, so its figures move a little against release 1.3's (Release
  1.4, in the runs).
* `make signoff` without a DESIGN builds both layouts and signs off all
  three configurations, each sign-off run alone.

Release 1.3 is commit 5316619 (Release 1.3, in the runs), which added
clock gating as a new layout of all layers. Release 1.2 is commit
d865599 (Release 1.2, in the runs), which added `CTRL.freeze` and
revision 2 of `ID` as a metal-only change of its base, commit 959de3a.
Release 1.1 is commit 4320401 (Release 1.1, in the runs), which added
the 1.0 GHz grade, and release 1.0 is commit 71dfa08 (Release 1.0, in
the runs), signed off at 0.8 GHz alone.

Each release is rebuilt from a clean checkout of its own commit with

    make signoff

At release 1.4 this synthesizes both blocks, builds both layouts through
the ECO stage to GDS, and runs the sign-off command for the three
configurations and the project's checks at each grade (162 minutes with
`THREADS=8 FLOW_THREADS=8`); `make signoff DESIGN=wakefield_dq` or
`DESIGN=wakefield_dq_deep` does one block. At releases 1.0, 1.1 and 1.3
it builds the one block and signs off its grades. At release 1.2, whose
Makefile names the base commit in `METAL_BASE`, it builds the base
layout from that commit's files in build/base (`make metal-base`),
synthesizes the changed RTL and applies the patch in metal (`make
finish`). Then

    make views clock-report dropin
    make views clock-report DESIGN=wakefield_dq_deep
    make equiv-release

write the hand-off views and the clock reports of each block into
build/ and build/deep/, compare the base's LEF with release 1.0's, and
prove the base RTL equal to release 1.3's netlist. The views are the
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
* runs/release_1_4.rst: the recording and release runs of release 1.4
* runs/deep_first.rst: the deep block's first synthesis and layouts
* runs/power_baseline.rst: release 1.2's power by unit and component
* runs/release_1_3_power.rst: the power measures of release 1.3 and their savings
* runs/metal_eco.rst: the metal-only ECO stage, its patch, its bad case and the test patches
* signoff/misses.txt: the listed misses of the project's own checks
