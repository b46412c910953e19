# bmr: bulk-motion registration block

`bmr` aligns each A-line of a repeated OCT B-scan to the same A-line of the
previous repeat, ahead of the angiography stage. It correlates the current
and reference A-lines over 24 lags with 12 lag lanes, fits a parabola to the
correlation peak, interpolates the reference by the measured shift, finds the
bulk phase from a magnitude-weighted 256-bin phase histogram and rotates the
current A-line by it. It is one flat block in IHP SG13G2 with 16 SRAM macros,
clocked at 160 MHz at the slow corner (1.08 V, 125 C), on an L-shaped outline
around the FFT engine.

![placed design](runs/placement.png)

The design is **not signed off**. The RTL, its testbench and the layout flow
to a routed, filled GDS are in place, and the sign-off's timing checks pass
on the routed layout. The full sign-off run (gate-level simulation,
equivalence, crossings, power, IR drop, DRC and LVS) has not been run yet.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode, slow corner with OCV | 0 ns at 6.25 ns | +0.022 ns on the routed layout | sign-off timing, run r1 (runs/) |
| Pair interval, inputs always ready | 912 cycles at 2 passes | 632 cycles | bench run workload |
| Latency, last input to first output beat | 1,194 cycles at 2 passes | 981 cycles | bench run workload |
| Cells | about 110,000 (ceiling 220,000) | 120,800 at synthesis, 119,640 with the flow's settings | runs/lane_count.rst |
| Utilization over the L | 62% at RTL freeze | 57.6% after placement | floorplan check |
| Die (bounding box) | 1.6:1, notch 0.4 W by 0.45 H | 3,060 x 1,912.68 um, 5,852,801 um2 | floorplan check |
| Coverage, lines and branches | 90% | lines 100%, branches 99.2% | signoff coverage, 22 December |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (87%), control passed | run m1 (runs/) |
| Static IR drop | 1.6% at full load | not run yet | |
| Idle power | under 15% of full load | not run yet | |
| Half-load power | under 60% of full load | not run yet | |
| Gated flops | at least 90% | 99.0% of clk flops (8,533 of 8,619) | gating check on the placed netlist, run p3 |
| Hold, every mode, both corners | 0 ns | +0.083 ns on the routed layout | sign-off timing, run r1 |
| Router DRC | 0 | 67 pin-edge markers at the notch (open, signoff/pending) | run r1 |

Figures come from the runs named in the last column, on the commit that adds
them. runs/ holds the run table and a record of each run that decided
something.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the
simulator, synthesis, the router and the equivalence checker named in
tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2
PDK in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It checks the locked limits, the design description and every testbench run
(`signoff run signoff/bmr.toml -j 4 --only lock,design,bench,mutants`), runs the
reference model's self-test, builds the full design through routing to the
GDS, runs
`signoff run --early` on the placed DEF, holds the placed design to the
floorplan and scan targets, proves the placed netlist equal to the RTL, measures the share of gated
flops, simulates the reset of the control outputs in four states and a scan
shift through every chain, and fails on negative placement slack that
signoff/pending does not list, and on routed slack or router DRC markers
that it does not list.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (the GDS), and
`make sim TEST=name` for one testbench run in the simulator.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and its reference package |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors and the bad floorplan input |
| constraints/ | SDC for the modes func, capture, shift and bist |
| flow/ | floorplan, macro, pin, grid, scan and placement scripts |
| tools/ | synthesis script, tool commands, tool versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, microarchitecture, review |
| runs/ | run table, run records, pictures |
