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
(64 entries) for a core whose misses take longer, on its own outline at
0.8 GHz; it is release 1.4's, which is not yet signed off (below).

<img src="doc/release_1_3_clock.png" alt="wakefield_dq clock trees and clock gates, release 1.3" width="520">

The four slice banks stand as SRAM columns on the east side, the store
SRAMs at the south-east, and the logic west of them next to the issue
ports. The picture gives the clock trees of release 1.3 with its 494
clock gates in yellow: the gates of the SRAM ports beside the columns,
and those that synthesis put on tracker rows, CAM entries and queue
slots among the logic. The placement, the routing use by layer and the
spare cells are drawn in doc/release_1_3_layout.png,
doc/release_1_3_routing.png and doc/release_1_3_spares.png, the spares
that a test patch uses in doc/release_1_3_metal_test_spares.png, and
those of earlier releases beside them.

## Results

The block is signed off at both grades. The table gives the
specification's targets against the release run of release 1.3, `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
5316619 (Release 1.3, in the runs). It synthesized the RTL, built the
layout through the ECO stage to GDS, ran the sign-off command with
signoff/wakefield_dq.toml (0.8 GHz) and with signoff/wakefield_dq_1g.toml
(1.0 GHz), and ran the project checks at each grade's clock. Both configurations
gave SIGNOFF PASS with the release bars (29 passed each, record
included), and every project check passed at both grades but the one
listed miss, the floorplan's utilization (signoff/misses.txt); `make
signoff` ended with exit code 0.
The source of each figure is the sign-off command, a project check of
`make signoff-scripts`, or the testbench run named.

| Target | Limit | 0.8 GHz | 1.0 GHz | Source in the release run |
|---|---|---|---|---|
| Standard-cell power, sustained workload, SS | 80% of release 1.2: 12.44 and 15.95 mW | 11.637 mW (74.8%) | 15.133 mW (75.9%) | power check, estimate |
| core_clk setup, func, SS | 0 ps or more | +272.4 ps | +22.4 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.81 ns | +6.81 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +8.0 ps | +8.0 ps | sign-off slack |
| Clock-gate enables (494), both modes, SS and FF | 0 ps or more | setup +298.4 ps, hold +55.0 ps | setup +48.4 ps, hold +55.0 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 337.9 ps | 337.9 ps | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 34.8 ps | 34.8 ps | clock_tree check |
| Hold buffers (spares not counted) | under 10% of cell area | 3.03% | 3.03% | hold_area check |
| Idle over full-load power, standard cells with the spares, SS | 15% | 12.7% (1.475 against 11.637 mW) | 11.7% (1.775 against 15.133 mW) | power check, estimate |
| SLVT share | 25% of cells | 0% | 0% | slvt_share check |
| Starting utilization, spares counted | 54% within 0.5 points | **52.71%, missed** (56.59% final) | same layout | utilization check, listed miss |
| Static IR drop, SRAMs at 3 and 3.75 mW | 3% per rail | 1.35% (8.5 mV) | 1.66% (10.5 mV) | sign-off ir, estimate |
| Die area, outline of release 1.0 | 26,989 um2 | 26,988.6 um2 | 26,988.6 um2 | sign-off goals |
| Pins, layers and outline of release 1.0 | equal | LEF MATCH | same layout | `make dropin` |
| Netlist against the RTL | equal | proved | proved | sign-off equiv, rtl |
| `ID` | 0x5744_0002 | 0x5744_0002 | same | reset_x check, bench +test=ahb |
| Every clock gate closes, idle or workload run | all | 494 of 494 | 494 of 494 | clock_gates check |
| Drain decision | 1 cycle | 1 cycle | 1 cycle | bench, +test=decision |
| Fill to first merged entry | 7 cycles | 6 | 6 | bench |
| Capture rate, sustained workload | 2.0 a cycle | 2.0 | 2.0 | bench, +test=workload |
| Reinsertion rate, sustained workload | 2.0 a cycle | 2.0 | 2.0 | bench, +test=workload |
| Coverage | 90% lines and branches | 99.7% and 99.7% | same | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | sign-off mutants |
| Bench at the grade's core clock, RTL | every run passes | 12 of 12 | 12 of 12 | bench_clock check |
| DRC, LVS, routing | clean | clean | clean | sign-off decks and layout |

The bench counts cycles, so its figures hold at both clocks. Power and
IR drop rest on the abstract SRAM models, so they are estimates. ASAP7
has no antenna rules, so that check does not apply. The store-check size
is `STORE_ENTRIES` = 32, the value in the accepted range of 32 to 64
that comes nearest the planned 50,000 cells; at 56,400 standard cells
release 1.3 is the nearest any release has come (Wakefield-DQ
Specification, section 1).

### Power, release 1.2 against release 1.3

The power check runs the bench's sustained workload and idle tests on
the final netlist and weighs each window's activity at SS with the
sign-off parasitics. The table splits its standard-cell figure by
component (`scripts/power_breakdown.tcl`), and gives the SRAMs of the
abstract model and the sign-off command's own figure beside it.

| Part, mW at SS | 1.2, 0.8 GHz | 1.3, 0.8 GHz | 1.2, 1.0 GHz | 1.3, 1.0 GHz |
|---|---|---|---|---|
| clock tree | 3.232 | 2.146 | 4.085 | 2.700 |
| clock gates | 0.029 | 0.155 | 0.037 | 0.195 |
| flop clock pins | 4.461 | 1.288 | 5.613 | 1.628 |
| flop data | 1.424 | 1.618 | 1.800 | 2.131 |
| logic | 5.479 | 5.398 | 7.223 | 7.172 |
| hold buffers | 0.240 | 0.419 | 0.301 | 0.525 |
| port buffers and spares | 0.688 | 0.614 | 0.878 | 0.783 |
| standard cells, full load | 15.553 | 11.637 | 19.937 | 15.133 |
| standard cells, idle | 1.247 | 1.475 | 1.487 | 1.775 |
| SRAMs, abstract model, full load | 27.490 | 18.524 | 36.760 | 23.412 |
| sign-off `power_mw` (cells, SRAMs and the assumed 3.0 or 3.75 mW a macro) | 93.6 | 81.9 | 115.7 | 101.8 |

The figures of release 1.2 are those of its release run, split by
component in the Power Baseline record. Clock gating took the flops'
clock pins from 4.46 to 1.29 mW at 0.8 GHz and the tree from 3.23 to
2.15 mW. The gates themselves, hold buffers on paths that lost their
enable multiplexers, and data pins that now follow their buses took
part of it back (Release 1.3 Power, in the runs).

The two totals differ in what they count. The power check takes the
standard cells over the window of sustained load (580 to 8,080 ns at
0.8 GHz, 478 to 6,478 ns at 1.0 GHz) and the SRAMs by their abstract
Liberty model alone. The sign-off command's `power_mw` takes the whole
workload run from reset to the end of its drain (8,827 and 7,137 ns),
so its cells read lower, and adds to the SRAMs' model the `[power]`
assumption of the configurations, 3.0 mW a macro at 0.8 GHz and 3.75 mW
at 1.0 GHz (54 and 67.5 mW for the 18). Both rest on the abstract SRAM
models (Release 1.3, in the runs).

## Release 1.4 in progress: the deep block

Release 1.4 adds `wakefield_dq_deep` beside the base and is not signed
off yet: its release run, `make signoff SIGNOFF_ARGS=--release` from a
clean checkout at one commit, which builds both layouts and signs off
all three configurations, has not been run. Until it has, the base's
release stays 1.3 (commit 5316619) and the deep block has no signed-off
layout. What stands at commit 1ba74f8 and after is listed here.

<img src="doc/release_1_4_deep_layout.png" alt="wakefield_dq_deep placement, recording run" width="520">

| Item | `wakefield_dq` | `wakefield_dq_deep` | Source |
|---|---|---|---|
| Entries a thread bank, store check | 256, 32 | 512, 64 | RTL parameters |
| SRAM macros, clock pins | 18, 36 | 34, 68 | synthesis |
| Standard cells, synthesized | 56,400 | 95,184 (plan about 80,000) | synthesis |
| `ID` | 0x5744_0002 | 0x5744_0101 | bench +test=ahb, reset_x check |
| Die | 134.352 x 200.880 um | 173.664 x 259.200 um | floorplan |
| Utilization at the floorplan, spares counted | 52.71% (listed miss) | 54.35% | utilization check |
| Insertion delay, skew, SS | 337.9 ps, 34.8 ps | 340.2 ps, 42.0 ps | clock_tree check |
| Clock gates above a sink, most | 2 (1,423 sinks) | 1 | clock report |
| Setup, hold at 1.25 ns | +272.4 ps, +8.0 ps | +148.0 ps, +10.0 ps | sign-off slack |
| Static IR drop, 3 mW a macro | 1.35% | 1.11% (6.99 mV) | sign-off ir |
| Sign-off `power_mw` (cells, SRAM model and 3 mW a macro) | 81.9 mW | 135.95 mW | sign-off power |
| Idle over full load, standard cells | 12.7% | 13.9% (2.247 against 16.189 mW) | power check, flow parasitics |
| Hold buffers, SLVT | 3.03%, 0% | 2.31%, 0% | project checks |
| M6 use over the bank columns, west to east | 67.2, 44.6, 31.5% | 41.7 to 50.9% | routing table |
| Bench: slice and store entries held | 256, 32 | 512, 64 | bench figures |
| Coverage, mutants | 99.7%, 30 of 30 and 19 of 20 | 99.7%, 27 of 30 and 18 of 20 | sign-off coverage, mutants |

The base's figures are release 1.3's; its RTL at 256 and 32 entries
synthesizes to release 1.3's netlist with 40 instance names mapped, and
`make equiv-release` proves the RTL equal to that netlist rebuilt from
its commit (review finding D5). The base's layout does change: the
renamed instances come in another order, and placement follows it
(Release 1.4, in the runs). Its recording runs at commit 4bd5a1e gave
SIGNOFF PASS at both grades, with setup +280.0 ps at 0.8 GHz and
+30.0 ps at 1.0 GHz (release 1.3: +22.4 ps), hold +8.9 ps, and an
insertion delay of 343.6 ps, 6.4 ps inside its limit.

The deep block's figures come from its layout in build/deep at commit
2c959a3. The sign-off command's recording run on it gave SIGNOFF PASS
(28 passed) and wrote its figures to runs/signoff.csv, and every project
check passed on it (Deep Block, First Layouts, and Release 1.4, in the
runs). Its margins are thin: 9.8 ps to the insertion limit and about one
point of idle share. The release run itself, one clean checkout for all
three configurations, is still to come.

## Status

Closed for release 1.3: the RTL, frozen at commit d06c2eb with eight
changes since, each listed with its reason (RTL Freeze, section 3); the
reference model and testbench of release 1.2, then locked; the unit testbench of the counters and
the `CTRL` copy; the check that every clock gate closes; the protocol
models; constraints in both modes, with the core period of each speed
grade and crossing bounds by clock; synthesis with clock gating and
equivalence; floorplan, spare cells, power grid, scan, clock tree,
routing, the ECO stage and GDS; the metal-only stage and its test patch;
the hand-off views; the drop-in check against release 1.0; and the whole
sign-off at both grades. signoff/pending is empty.

Release 1.4 so far: the sizes as parameters of one RTL with the deep
top (RTL changes 9 to 12), one testbench and model for both blocks, which
left the lock and take their sizes from the design file's define, the
deep block's flow, floorplan, clock tree and project checks, its
recording sign-off run (SIGNOFF PASS), the metal test patch on its
layout, and the base RTL's equivalence to release 1.3's netlist. Open
for release 1.4: the release run of all three configurations from one
clean checkout, and the deep block's views read back on that layout.

Open, as recorded in the documents: the floorplan starts at 52.71%
utilization against 54% within 0.5 points, because the outline is
release 1.0's and clock gating took 4.2% of the cell area out of the
synthesized netlist; the miss is listed in signoff/misses.txt, where the
project's checks read it, and adding spare cells to close it would pad
the design. Idle power rose from 8.0% to 12.7% of full load, within its
15%, because 366 inferred gates hang on the free-running tree. The
insertion delay rose by 34 ps to 337.9 ps, 12 ps inside its limit, and
setup at 1.0 GHz is +22.4 ps, with the worst clock-gate enable at +48.4 ps.
The check that every clock gate closes passes a gate that closes once,
so it finds a gate stuck open, not one that opens too often; the power
bound covers that. Sign-off mutant 91 (the walk clock-gate enable held
open) still survives the RTL bench. The SRAM clock pins are balanced
with the flops, and hold into them is closed by hold buffers; M6 over
the west bank column is 66.9% used against the 35% that the
specification aims for; the sign-off DRC deck runs on 59 of the die's
294 windows; the timer's leakage under load reads low (Clock and Power
Reports, section 4), which leaves the idle check on the safe side. Power
and IR rest on the abstract SRAM models.

## Releases

Release 1.3 is commit 5316619, signed off by the release run above. It
has the function of release 1.2, `ID` included, and recovers power
under load as a new layout of all layers. Synthesis now infers clock
gates and weighs power on the workload's activity; the RTL adds a gate
for each SRAM port, for each group of 32 root and filled flags and for
the store check's age order, and moves rows, entries and slots with
their own enables off the unit gates (RTL changes 5 to 8); the flow
puts `scan_en` on every gate's test enable and a `BUFx8` at every tree
root. The crossing constraints bound every path between the clocks
rather than naming registers. The register block's corner holds a
second `AO21x1` in each spare group, and a test patch shaped like
release 1.2's uses 37 spares there (`make metal-test`, in CI). The power
check bounds full load at each grade, and the measures and their savings
are in Release 1.3 Power, in the runs. CI (`bash .ci/run` on a clean clone
with an empty home folder) passed 11 of 11 steps at 5316619 in 27
minutes; later commits change documents, run records and pictures only.

Release 1.2 is commit d865599 (Release 1.2, in the runs), which added
`CTRL.freeze` and revision 2 of `ID` as a metal-only change of its base,
commit 959de3a. Release 1.1 is commit 4320401 (Release 1.1, in the
runs), which added the 1.0 GHz grade, and release 1.0 is commit 71dfa08
(Release 1.0, in the runs), signed off at 0.8 GHz alone.

Each release is rebuilt from a clean checkout of its own commit with

    make signoff

At releases 1.0, 1.1 and 1.3 this synthesizes the RTL and runs the
layout through the ECO stage to GDS. At release 1.2, whose Makefile
names the base commit in `METAL_BASE`, it builds the base layout from
that commit's files in build/base (`make metal-base`), synthesizes the
changed RTL and applies the patch in metal (`make finish`). Either way
it then runs the sign-off command for both configurations and the
project's checks at both grades (about 55 minutes with `THREADS=8
FLOW_THREADS=8` at release 1.3). Then

    make views
    make clock-report
    make dropin

write the hand-off views and the clock reports into build/ and compare
the LEF with release 1.0's. The views are the merged GDS, the final
netlist with scan, an abstract LEF, Liberty models of the functional
mode at SS and FF, SPEF at SS and FF, and stand-alone SDC of both modes
at both corners, with the core clock at 1.0 ns, each read back by the
tool that takes it. `make pictures` draws the layout, the clock trees,
routing use by layer and the spare cells. The Wakefield-DQ Integration
Notes give the outline, pins, clocks, resets, power, scan chains,
views, spare cells, revision field and counter freeze.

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
build/deep, from design_deep.json and signoff/wakefield_dq_deep.toml;
without a DESIGN, `make signoff` builds both layouts and signs off all
three configurations.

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
* runs/power_baseline.rst: release 1.2's power by unit and component
* runs/release_1_3_power.rst: the power measures of release 1.3 and their savings
* runs/metal_eco.rst: the metal-only ECO stage, its patch, its bad case and the test patch
* signoff/misses.txt: the listed misses of the project's own checks
