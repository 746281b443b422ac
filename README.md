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
`wakefield_dq`, of 62,645 standard cells and 18 SRAM macros, hardened
once and placed in each of 32 cores. One layout is signed off at two
speed grades, with the core clock at 0.8 GHz and at 1.0 GHz.

<img src="doc/release_1_1_layout.png" alt="wakefield_dq layout, release 1.1" width="480">

The four slice banks stand as SRAM columns on the east side, the store
SRAMs at the south-east, and the logic west of them next to the issue
ports. The clock trees and the routing use by layer are drawn in
doc/release_1_1_clock.png and doc/release_1_1_routing.png, and those of
release 1.0 beside them.

## Results

The block is signed off at both grades. The table gives the
specification's targets against the release run of release 1.1, `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 4320401
(Release 1.1, in the runs). It built one layout and ran the sign-off
command with signoff/wakefield_dq.toml (0.8 GHz) and with
signoff/wakefield_dq_1g.toml (1.0 GHz), and the project checks at each
grade's clock. Both configurations gave SIGNOFF PASS with the release
bars, and every project check passed. The source of each figure is the
sign-off command, a project check of `make signoff-scripts`, or the
testbench run named.

| Target | Limit | 0.8 GHz | 1.0 GHz | Source in the release run |
|---|---|---|---|---|
| core_clk setup, func, SS | 0 ps or more | +286.1 ps | +36.1 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.80 ns | +6.80 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +6.8 ps | +6.8 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 288.8 ps | 288.8 ps | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 29.2 ps | 29.2 ps | clock_tree check |
| Hold buffers | under 10% of cell area | 3.24% | 3.24% | hold_area check |
| Idle over full-load power, standard cells, SS | 15% | 7.1% (1.099 against 15.590 mW) | 6.5% (1.298 against 19.996 mW) | power check, estimate |
| SLVT share | 25% of cells | 0% | 0% | slvt_share check |
| Starting utilization | 54% | 53.96% (57.9% final) | same layout | utilization check |
| Static IR drop, SRAMs at 3 and 3.75 mW | 3% per rail | 1.50% (9.5 mV) | 1.86% (11.7 mV) | sign-off ir, estimate |
| Die area, outline of release 1.0 | 26,989 um2 | 26,988.6 um2 | 26,988.6 um2 | sign-off goals |
| Pins, layers and outline of release 1.0 | equal | equal | same layout | `make dropin` |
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
parameter (Wakefield-DQ Specification, section 1). The synthesis summary
prints 62,663 cells, because it counts the SRAM macros as well.

The clock arrivals in both modes at SS and FF and the power split by
group are in the Clock and Power Reports and the Specification, and
the Wakefield-DQ Integration Notes give them for the chip.

## Status

Closed: the RTL, frozen at commit d06c2eb with two changes since, each
from a failing test (RTL Freeze, section 3); the reference model and
testbench, with review cases R14 to R17; the protocol models;
constraints in both modes, with the core period of each speed grade;
synthesis with equivalence; floorplan, power grid, scan, clock tree,
routing, the ECO stage and GDS; the hand-off views; the drop-in check
against release 1.0; and the whole sign-off at both grades.
signoff/pending is empty.

Open, as recorded in the documents: the SRAM clock pins are balanced
with the flops rather than at the early side of the skew window, and
hold into them (+13.5 ps at FF) is closed by hold buffers; M6 over the
west bank column is 67.1% used against the 35% that the specification
aims for; one mutant (the walk clock-gate enable held open) changes no
port and survives; the sign-off DRC deck runs on 59 of the die's 294
windows; the timer's leakage under load weights its states by
independent pin duties and reads low (Clock and Power Reports, section
4), which leaves the idle check on the safe side.

## Releases

Release 1.1 is commit 4320401, signed off by the release run above. It
adds the 1.0 GHz speed grade to the same block (1.0 GHz Speed Grade, in
the runs). Synthesis and layout take the 1.0 ns period, which closed
every class of path that failed when release 1.0 was timed at 1.0 ns
(worst -114.3 ps), with no RTL change and no new placement constraint. The pins are
placed from a table of release 1.0's, and `make dropin` finds the LEF's
outline and every pin equal to release 1.0's. One more VSS strap of M7
over the east SRAM column took the drop at 3.75 mW a macro from 2.95% to
1.86%. The bench now also runs at each grade's clock on the RTL
(bench_clock, 12 of 12 at both). Later commits change the documents, the
run records, the pictures and the SLVT bad case only.

Release 1.0 is commit 71dfa08 (Release 1.0, in the runs), signed off at
0.8 GHz alone. It is rebuilt by checking that commit out and running
`make signoff` there; `make dropin-reference` builds its layout and LEF
from that commit in build/ for the comparison of the LEF.

The block is rebuilt and signed off from a clean checkout with

    make signoff

which synthesizes the RTL, runs the layout through the ECO stage to GDS,
runs the sign-off command for both configurations and the project's
checks at both grades (about 85 minutes with `THREADS=8
FLOW_THREADS=8`). Then

    make views
    make clock-report
    make dropin

write the hand-off views and the clock reports into build/ and compare
the LEF with release 1.0's. The views are the merged GDS, the final
netlist with scan, an abstract LEF, Liberty models of the functional
mode at SS and FF, SPEF at SS and FF, and stand-alone SDC of both modes
at both corners, with the core clock at 1.0 ns, each read back by the
tool that takes it. `make pictures` draws the layout, the clock trees
and routing use by layer. The Wakefield-DQ Integration Notes give the
outline, pins, clocks, resets, power, scan chains and views.

## Use

The test command, which CI runs:

    make ci

It runs the testbench with mutants and coverage, the bench with an LSU
that breaks each interface rule (`make bench-bad`), the flow through
placement, equivalence of the placed netlist, the early sign-off of both
grades on the placed layout, the floorplan check with its failing case
and the pictures' failing case. `make model` runs the two protocol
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
