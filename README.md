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
`wakefield_dq`, of about 62,000 standard cells and 18 SRAM macros at
0.8 GHz, hardened once and placed in each of 32 cores.

<img src="doc/layout.png" alt="wakefield_dq layout" width="160">

The four slice banks stand as SRAM columns on the east side, the store
SRAMs at the south-east, and the logic west of them next to the issue
ports.

## Results

The block is signed off: `signoff run signoff/wakefield_dq.toml` gave
SIGNOFF PASS on the layout built from commit 780db36 with the
configuration of commit 449af7c, and `make signoff-scripts` passed on
the same layout (Full Sign-off Runs, section 3). The table gives the
specification's targets against those two runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func, SS | 0 ps or more | +128.3 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.88 ns | sign-off slack |
| hold, both modes, SS, TT and FF | 0 ps or more | +8.7 ps | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 304.2 ps | clock_tree script |
| Skew, flops and SRAM clock pins, SS | 80 ps | 26.6 ps | clock_tree script |
| Hold buffers | under 10% of cell area | 3.53% | hold_area script |
| Idle over full-load power, standard cells, SS | 15% | 7.3% (1.14 mW against 15.6 mW, estimate) | power script |
| SLVT share | 25% of cells | 0% | slvt_share script |
| Starting utilization | 54% | 54.06% (58.2% final) | utilization script |
| Static IR drop | 3% per rail | 2.38% (15.0 mV, estimate) | sign-off ir |
| Capture rate, sustained workload | 2.0 a cycle | 2.0 | bench, +test=workload |
| Reinsertion rate, sustained workload | 2.0 a cycle | 2.0 | bench, +test=workload |
| Fill to first merged entry | 7 cycles | 6 | bench |
| Coverage | 90% lines and branches | 99.7% and 99.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS, routing | clean | clean | sign-off decks and layout |

Power and IR drop rest on the abstract SRAM models, so they are
estimates. ASAP7 has no antenna rules, so that check does not apply.
The store-check size is `STORE_ENTRIES` = 32, the value in the accepted
range of 32 to 64 that comes nearest the planned 50,000 cells. The
frozen RTL synthesizes to 62,320 cells (62,302 in the passing run),
because the rest of the block alone takes about 43,000
(First Synthesis, section 3).

## Status

Closed: RTL, frozen at commit d06c2eb with a core of 132.192 x
198.720 um and a die of 134.352 x 200.880 um (RTL Freeze, section 2),
reference
model and testbench, protocol models, constraints in both modes,
synthesis with equivalence, floorplan, power grid, scan, clock tree,
routing, GDS and the whole sign-off. signoff/pending is empty.

Open, as recorded in the documents: the SRAM clock pins are balanced
with the flops rather than at the early side of the skew window, M6
over the west bank column is about 69% used against the 35% that the
specification aims for, and one mutant (a clock-gate enable held open)
changes no port and survives.

## Use

The test command, which CI runs:

    make ci

It runs the testbench with mutants and coverage, the flow through
placement, equivalence of the placed netlist, the early sign-off on the
placed layout and the floorplan check with its failing case.
`make signoff` rebuilds the block from a clean checkout to GDS and runs
the sign-off command and the project's own checks. `make model` runs the
two protocol models (Murphi, outside CI).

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
