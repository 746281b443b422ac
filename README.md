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
`wakefield_dq`, of 61,644 synthesized standard cells, 520 spare cells
and 18 SRAM macros, hardened once and placed in each of 32 cores. One
layout is signed off at two speed grades, with the core clock at 0.8 GHz
and at 1.0 GHz.

<img src="doc/release_1_2_spares.png" alt="wakefield_dq spare cells, release 1.2" width="480">

The four slice banks stand as SRAM columns on the east side, the store
SRAMs at the south-east, and the logic west of them next to the issue
ports. The picture gives the 40 spare-cell groups by kind, and in yellow
the 43 spares that release 1.2's metal-only change uses, all but three in
the register block's corner. The placement, the clock trees and the
routing use by layer are drawn in doc/release_1_2_layout.png,
doc/release_1_2_clock.png and doc/release_1_2_routing.png, and those of
earlier releases beside them.

## Results

The block is signed off at both grades. The table gives the
specification's targets against the release run of release 1.2, `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
d865599 (Release 1.2, in the runs). It rebuilt the base layout from
commit 959de3a, applied the metal-only patch, ran the sign-off command
with signoff/wakefield_dq.toml (0.8 GHz) and with
signoff/wakefield_dq_1g.toml (1.0 GHz), each with its `[frozen]`
section against the base, and ran the project checks at each grade's
clock. Both configurations gave SIGNOFF PASS with the release bars (30 passed each, frozen and record included), and every project check passed. The source of each figure is the sign-off command, a
project check of `make signoff-scripts`, or the testbench run named.

| Target | Limit | 0.8 GHz | 1.0 GHz | Source in the release run |
|---|---|---|---|---|
| core_clk setup, func, SS | 0 ps or more | +270.1 ps | +20.1 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.77 ns | +6.77 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +6.4 ps | +6.4 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 304.2 ps | 304.2 ps | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 25.9 ps | 25.9 ps | clock_tree check |
| Hold buffers (spares not counted) | under 10% of cell area | 3.72% | 3.72% | hold_area check |
| Idle over full-load power, standard cells with the spares, SS | 15% | 8.0% (1.247 against 15.553 mW) | 7.5% (1.487 against 19.937 mW) | power check, estimate |
| SLVT share | 25% of cells | 0% | 0% | slvt_share check |
| Starting utilization, spares counted | 54% | 54.03% (58.11% final) | same layout | utilization check |
| Static IR drop, SRAMs at 3 and 3.75 mW | 3% per rail | 1.50% (9.4 mV) | 1.86% (11.7 mV) | sign-off ir, estimate |
| Die area, outline of release 1.0 | 26,989 um2 | 26,988.6 um2 | 26,988.6 um2 | sign-off goals |
| Pins, layers and outline of release 1.0 | equal | equal | same layout | `make dropin` |
| Base layers of 959de3a | unchanged | 0 cells added, removed, resized or moved; 99 nets rerouted | same | sign-off frozen |
| Patched netlist against the new synthesis and the RTL | equal | proved | proved | sign-off equiv, rtl |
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
that comes nearest the planned 50,000 cells. The rest of the block alone
takes about 49,000 cells, so the plan cannot be reached with this
parameter (Wakefield-DQ Specification, section 1).

Three cell counts are in use. The sign-off figure `synth_cells` counts
the standard cells of the synthesized netlist that it proves against the
layout, which for release 1.2 is a new synthesis of the changed RTL
(63,066), and its `logic_cells` counts the same netlist without buffers
and ties (62,764). The placed cells are those of the final layout
without fill, decap and taps (74,231, of which 520 spare cells and 40
ties). The layout is the base's, whose synthesis had 61,644 standard
cells; the specification's section 1 gives all three for each release,
and the synthesis summary prints 18 more in each case for the SRAMs.

## Status

Closed: the RTL, frozen at commit d06c2eb with four changes since, each
listed with its reason (RTL Freeze, section 3); the reference model and
testbench, with review cases R14 to R17 and the counter freeze; the
protocol models; constraints in both modes, with the core period of
each speed grade; synthesis with equivalence; floorplan, spare cells,
power grid, scan, clock tree, routing, the ECO stage and GDS; the
metal-only ECO stage; the hand-off views; the drop-in check against
release 1.0; and the whole sign-off at both grades. signoff/pending is
empty.

Open, as recorded in the documents: the bench cannot see the cycle in
which a copy of `CTRL.freeze` lands, so the counting rule is checked
with a range around each landing and exactly away from it, and three
bench mutants of that rule survive (Wakefield-DQ Verification, section 9); the register
block's corner holds 15 spare `AO21x1`, and the sixteenth counter enable
of the patch took one 44 um away, the patch's tightest path at 1.0 GHz
(+20.9 ps of setup by the flow's timing), and few `AO21x1` are left for
a later change there (Metal-only ECO, section 5); the configuration copy's timing exception names its
registers, so the spare flop of the new bit is timed as an ordinary path
between the clocks and needed five spare buffers for hold; the SRAM
clock pins are balanced with the flops, and hold into them is closed by
hold buffers; M6 over the west bank column is 62.5% used against the 35%
that the specification aims for; one sign-off mutant (the walk
clock-gate enable held open) changes no port and survives; the sign-off
DRC deck runs on 59 of the die's 294 windows; the timer's leakage under
load reads low (Clock and Power Reports, section 4), which leaves the
idle check on the safe side.

## Releases

Release 1.2 is commit d865599, signed off by the release run above. It
adds `CTRL.freeze`, which holds the 16 event counters, and revision 2 of
`ID` (0x5744_0002), as a metal-only change of its base. The base,
commit 959de3a, has the function of release 1.1 with 40 groups of spare
cells and a revision field of tie cells, and was signed off at both
grades on its own (Release 1.2 Base, in the runs). The patch uses 4
spare flops, 33 spare gates and 6 spare buffers, moves two revision
bits between their tie cells and reroutes 99 nets; no cell is added,
removed, moved or resized, which the `[frozen]` check of both
configurations confirms against the base's layout (Metal-only ECO, in
the runs). Outline and pins are those of release 1.0 (`make dropin`).
CI (`bash .ci/run` on a clean clone with an empty home folder) passed 8
of 8 steps at d865599 in 28 minutes; later commits change documents,
run records and pictures only.

Release 1.1 is commit 4320401 (Release 1.1, in the runs), which added
the 1.0 GHz grade, and release 1.0 is commit 71dfa08 (Release 1.0, in
the runs), signed off at 0.8 GHz alone.

Each release is rebuilt from a clean checkout of its own commit with

    make signoff

At release 1.0 and 1.1 this synthesizes the RTL and runs the layout
through the ECO stage to GDS. At release 1.2, whose Makefile names the
base commit in `METAL_BASE`, it builds the base layout from that
commit's files in build/base (`make metal-base`), synthesizes the
changed RTL and applies the patch in metal (`make finish`). Either way
it then runs the sign-off command for both configurations and the
project's checks at both grades (about 85 minutes with `THREADS=8
FLOW_THREADS=8`, 20 more for a base). Then

    make views
    make clock-report
    make dropin

write the hand-off views and the clock reports into build/ and compare
the LEF with release 1.0's. The views are the merged GDS, the final
netlist with scan, an abstract LEF, Liberty models of the functional
mode at SS and FF, SPEF at SS and FF, and stand-alone SDC of both modes
at both corners, with the core clock at 1.0 ns, each read back by the
tool that takes it. `make pictures` draws the layout, the clock trees,
routing use by layer and the spare cells. `make metal-bad` shows that
the metal-only stage stops on a patch that adds a cell. The
Wakefield-DQ Integration Notes give the outline, pins, clocks, resets,
power, scan chains, views, spare cells, revision field and counter
freeze.

## Use

The test command, which CI runs:

    make ci

It runs the testbench with mutants and coverage, the bench with an LSU
that breaks each interface rule (`make bench-bad`), the base build and
the metal-only patch, equivalence of the patched netlist, the early
sign-off of both grades on the placed layout, the floorplan check with
its failing case and the pictures' failing case. `make model` runs the two protocol
models (Murphi, outside CI).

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
* runs/metal_eco.rst: the metal-only ECO stage, its patch and its bad case
