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
`wakefield_dq`, of about 63,000 standard cells and 18 SRAM macros at
0.8 GHz, hardened once and placed in each of 32 cores.

<img src="doc/layout.png" alt="wakefield_dq layout" width="160">

The four slice banks stand as SRAM columns on the east side, the store
SRAMs at the south-east, and the logic west of them next to the issue
ports.

## Results

The table gives the specification's targets against the measured
results. Every figure comes from the sign-off run `signoff run
signoff/wakefield_dq.toml` of the layout built from commit 5753e32
(flow input id b6b20429), and from `make signoff-scripts` on the same
layout, unless another run is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, func, SS | 0 ps or more | +110.7 ps | sign-off slack |
| fab_clk and crossings, func, SS | 0 ps or more | met | sign-off slack |
| setup, shift, SS | 0 ps or more | +6.90 ns | sign-off slack |
| hold, func, FF | 0 ps or more | +8.8 ps | sign-off slack |
| hold, shift, FF and TT | 0 ps or more | **-5.8 ps**, one endpoint (`fab_rst_n` into its synchronizer) | sign-off slack |
| Insertion delay, flops and SRAM clock pins, SS | 350 ps | 294.4 ps | clock_tree script |
| Skew, flops and SRAM clock pins, SS | 80 ps | 26.5 ps | clock_tree script |
| Hold buffers | under 10% of cell area | 3.36% | hold_area script |
| Idle power over full-load power, standard cells, SS | 15% | 6.7% (1.06 mW against 15.8 mW, estimate) | power script |
| SLVT share | 25% of cells | 0% | slvt_share script |
| Starting utilization | 54% | 54.1% (58.1% final) | utilization script |
| Static IR drop | 3% per rail | 2.30% (14.5 mV, estimate) | sign-off ir |
| Capture rate, sustained workload | 2.0 a cycle | 2.0 | bench, +test=workload |
| Reinsertion rate, sustained workload | 2.0 a cycle | 2.0 | bench, +test=workload |
| Fill to first merged entry | 7 cycles | 6 | bench |
| Coverage | 90% lines and branches | 99.7% and 99.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS, routing, antenna | clean | clean (ASAP7 has no antenna rules) | sign-off decks and layout |

Power and IR drop rest on the abstract SRAM models, so they are
estimates. The store-check size is `STORE_ENTRIES` = 32, the value in
the accepted range of 32 to 64 that comes nearest the planned 50,000
cells. The synthesized netlist has 62,339 cells at that size (63,088 in
the sign-off run), because the rest of the block alone takes about
43,000 (see runs/synth_first.rst).

## Status

Closed: RTL, reference model and testbench, protocol models,
constraints in both modes, synthesis with equivalence, floorplan,
power grid, scan, clock tree, routing and GDS, and every sign-off check
but the ones below.

Open, each listed in signoff/pending:

* Hold in shift mode misses by 5.8 ps at FF from `fab_rst_n` to the
  first stage of its synchronizer, because the flow repairs hold with
  the functional constraints, in which the reset pins have no hold check.
* The sign-off record (runs/signoff.csv) is written by the next full run.

The block is therefore not signed off yet. The RTL is not frozen.

## Use

The test command, which CI runs:

    make ci

It runs the testbench with mutants, the flow through placement,
equivalence of the placed netlist, the early sign-off on the placed
layout and the floorplan check with its failing case. `make signoff`
rebuilds the block from a clean checkout to GDS and runs the sign-off
command and the project's own checks. `make model` runs the two
protocol models (Murphi, outside CI).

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
