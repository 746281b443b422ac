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
`wakefield_dq`, of 63,115 standard cells and 18 SRAM macros at 0.8 GHz,
hardened once and placed in each of 32 cores.

<img src="doc/layout.png" alt="wakefield_dq layout" width="160">

The four slice banks stand as SRAM columns on the east side, the store
SRAMs at the south-east, and the logic west of them next to the issue
ports.

## Results

The block is signed off. The table gives the specification's targets
against the release run, `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of commit 71dfa08 (Release 1.0, in the runs). The sign-off
command gave SIGNOFF PASS with the release bars (29 checks passed, five
not applicable), and every project check passed. The closing run at
commit 14d5de8 built the same layout, byte for byte, and gave the same
figures (Closing Sign-off Run). The source of each figure is the
sign-off command, a project check of `make signoff-scripts`, or the
testbench run named.

| Target | Limit | Measured at 71dfa08 | Source in the release run |
|---|---|---|---|
| core_clk setup, func, SS | 0 ps or more | +144.2 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.88 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +9.0 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 280.8 ps | clock_tree check |
| Skew, flops and SRAM clock pins, SS | 80 ps | 27.3 ps | clock_tree check |
| Hold buffers | under 10% of cell area | 3.39% | hold_area check |
| Idle over full-load power, standard cells, SS | 15% | 7.0% (1.088 mW against 15.498 mW, estimate) | power check |
| SLVT share | 25% of cells | 0% | slvt_share check |
| Starting utilization | 54% | 54.17% (58.2% final) | utilization check |
| Static IR drop | 3% per rail | 2.38% (15.0 mV, estimate) | sign-off ir |
| Die area, outline fixed at RTL freeze | 26,989 um2 | 26,988.6 um2 | sign-off goals |
| Drain decision | 1 cycle | 1 cycle (6 back-to-back and 7 in-pair dependences) | bench, +test=decision |
| Fill to first merged entry | 7 cycles | 6 | bench |
| Capture rate, sustained workload | 2.0 a cycle | 2.0 | bench, +test=workload |
| Reinsertion rate, sustained workload | 2.0 a cycle | 2.0 | bench, +test=workload |
| Coverage | 90% lines and branches | 99.7% and 99.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS, routing | clean | clean | sign-off decks and layout |

Power and IR drop rest on the abstract SRAM models, so they are
estimates. ASAP7 has no antenna rules, so that check does not apply.
The store-check size is `STORE_ENTRIES` = 32, the value in the accepted
range of 32 to 64 that comes nearest the planned 50,000 cells. The rest
of the block alone takes about 49,000 cells, so the plan cannot be
reached with this parameter (Wakefield-DQ Specification, section 1).

The clock arrivals in both modes at SS and FF and the power split by
group are in the Clock and Power Reports, and the Wakefield-DQ
Integration Notes give them for the chip.

## Status

Closed: the RTL, frozen at commit d06c2eb with two changes since, each
from a failing test (RTL Freeze, section 3); the reference model and
testbench, with review cases R14 to R17; the protocol models;
constraints in both modes; synthesis with equivalence; floorplan, power
grid, scan, clock tree, routing, the ECO stage and GDS; the hand-off
views; and the whole sign-off. signoff/pending is empty.

Open, as recorded in the documents: the SRAM clock pins are balanced
with the flops rather than at the early side of the skew window, and
hold into them (+15.0 ps at FF) is closed by hold buffers; M6 over the
west bank column is about 69% used against the 35% that the
specification aims for; one mutant (the walk clock-gate enable held
open) changes no port and survives; the sign-off DRC deck runs on 59 of
the die's 294 windows, and four more draws of it passed.

## Release 1.0

Release 1.0 is commit 71dfa08, signed off by the release run above.
Later commits change the documents, the run records, the layout
picture, which was drawn again from the released layout, and the
testbench, which gained checks that kill six mutants of a second draw
(Release 1.0, section 6). The RTL, constraints and flow are those of the
release. The block is
rebuilt and signed off from a clean checkout with

    make signoff

which synthesizes the RTL, runs the layout through the ECO stage to GDS,
runs the sign-off command and the project's checks (about 40 minutes
with `THREADS=8 FLOW_THREADS=8`). Then

    make views
    make clock-report

write the hand-off views and the clock reports into build/. The views
are the merged GDS, the final netlist with scan, an abstract LEF, Liberty
models of the functional mode at SS and FF, SPEF at SS and FF, and
stand-alone SDC of both modes at both corners, each read back by the
tool that takes it. The Wakefield-DQ Integration Notes give
the outline, pins, clocks, resets, power, scan chains and views.

## Use

The test command, which CI runs:

    make ci

It runs the testbench with mutants and coverage, the bench with an LSU
that breaks each interface rule (`make bench-bad`), the flow through
placement, equivalence of the placed netlist, the early sign-off on the
placed layout and the floorplan check with its failing case. `make
model` runs the two protocol models (Murphi, outside CI).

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
