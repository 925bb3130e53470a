<!-- ========================================================================
     README.md : Talc-HPE engine, status and use
     ======================================================================== -->

# Talc-HPE

Talc-HPE is the HTTP/1.1 transaction pairing engine of the application
performance probe. One engine takes in-order TCP payload of up to 1,024
connections, 32 bytes a beat, parses both directions in parser lanes, pairs
each final response with the oldest outstanding request, sends a 64-bit
record for each pair and keeps a latency histogram of 16 log-scaled bins for
each of 256 URL templates. It is built flat as the level `talc_hpe`, on ASAP7
with routing and supplies on M1 to M7 only, at 1.15 GHz, with 18 SRAM macros.

![Placed layout](doc/figures/talc_hpe_placed.png)

The picture shows run 05 after placement: request-queue, flow-state and
histogram macros in the north and south rows, the export FIFO at the east
end of the band, and the M5 to M7 grid.

## Status

The design is **not signed off**. The full-size RTL, the bench, the
constraints and the flow from RTL to GDS exist and run; a first whole
sign-off run has been made on the routed layout. The targets are listed
below against the latest measured figure and the run that made it.

The figures come from the runs named in `runs/`. Runs 07 to 09 changed the lane, the pairing unit, the distributor and the synthesis effort, and were taken to placement only, so the routed and sign-off figures still come from runs 05 and 06, on the RTL before them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 869.5 ps, WNS >= 0 | placed func -0.3 ps (09); routed +5.9 ps on the run 05 layout (flow's own timing) | 09, 05 |
| Hold, fast corner | >= 0 | routed +10.1 ps (flow's own timing) | 05 |
| Fabric clock | 2.5 ns | within the func figures above | 05 |
| Scan shift clock | 10 ns | placed +537.8 ps | 09 |
| Port budgets (west 350 ps, east 435 ps, north 1.1 ns) | in the SDC, from the mean clock arrival | early sign-off PASS (sdc, constrained) | 05 |
| Sustained workload, four connections | 32 bytes a cycle | 32.00 | bench `test=workload` |
| Rate on 8 and 64 connections | 32 bytes a cycle | 32.00 and 32.00, and 32.00 on four after mixed traffic | bench `test=rate`, 09 |
| Rate on other numbers of connections in turn | 32 bytes a cycle | 32.00 on 12 and on 20 or more; 11.43 to 25.60 on 5 to 11 other than 8, and on 16 (open) | 07, outside the bench |
| SLVT share | at most 25% of instances | 17.4% after ECO | 05 |
| Outline | 1.4:1, taller than wide | die 210.5 x 294.7 um, 1.400 | 05 |
| Starting utilization | 66% | 66.04% | 05 |
| Layers | M1 to M7 only | GDS layer check PASS, 0 shapes above M7 | 05 |
| Static IR drop | at most 3% a rail | 7.26% VDD, 6.91% VSS, fed at the M7 strap ends (open) | 06 |
| Size | about 80,000 placed instances | 114,959 synthesized; 128,537 placed without taps (open) | 09 |
| SRAM macros | 18 | 18 | 05 |
| Router DRC, overflow | 0 | 0, 0 | 05 |
| DRC (kit deck), LVS | clean | sign-off drc and lvs PASS | 06 |
| Clock trees | built, slew and port-register skew in limits | sign-off clocks PASS, 16 of 16 items | 06 |
| Timing with extracted parasitics | all modes and corners | sign-off slack PASS, 42 of 42 items | 06 |
| Equivalence | final netlist equal to synthesis and RTL | sign-off equiv and rtl PASS | 06 |
| Routing check | no rule marker, open or short | sign-off routing PASS | 06 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, gatesim, coverage, mutants, record and three bench runs; structure and crossings pass with their entries since | 06 |

What is closed and what is open:

- Closed: the full-size RTL and its bench (all 12 runs pass, the workload
  measures 32.00 bytes a cycle on four connections, and the rate run 32.00
  on eight, sixty-four and mixed connections); the reference
  model; constraints for both modes, which pass the early sign-off; the
  seven-metal set-up and the GDS layer check; the designed floorplan, grid
  and scan chains, which pass the floorplan check; placement within 5% of
  the period in func mode and met in shift mode; clock trees, routing with
  no overflow and no router DRC marker, the ECO stage and the GDS.
- Open: the rate on numbers of connections that do not divide evenly among
  four lanes (11.43 to 25.60 bytes a cycle on five to eleven other than
  eight, and on sixteen connections in turn, run 07), since four lanes leave
  no spare parse capacity; the size, 114,959 synthesized cells at four
  lanes against about 80,000 placed instances planned, because a lane came
  to about 24,800 cells before its contexts were added; the RTL of run 09
  through clock trees, routing and sign-off; mutants and
  coverage, not yet judged on this RTL; the static IR drop; the
  equivalence run in CI, the scan shift simulation, the hand-off views, and the sign-off items listed in
  `signoff/pending`. The RTL is not frozen.
- The design is one flat level, so no flat timing across a hierarchy is
  needed.

Every failing item of sign-off stands in `signoff/pending` with its figure
and cause.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, the GDS layer check and the four-state reset
check with their self-tests, `signoff run signoff/talc_hpe.toml --only
lock,design,bench`, synthesis and placement at full size, the floorplan
check with its self-test, and `signoff run --early` on the placed design.
`make place`, `make route`, `make gds` and `make picture` build the stages
one by one under `build/talc_hpe/`.

## Tools

The build needs the machine's `signoff` command, which is the project's
sign-off, and the installed synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD, Yosys, Verilator, KLayout (with its Python module) and Python 3.
The ASAP7 kit is used as installed, through `$FLOW_HOME/platforms/asap7`,
and the seven-metal technology view is derived from it at build time by
`flow/stack/seven_metal.py`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking testbench and the macro and clock gate models |
| `model/` | Python reference model |
| `tests/` | model tests, generated bench vectors, reset check, fault patches |
| `constraints/` | functional and shift mode constraints |
| `flow/` | layout stages, seven-metal set-up and GDS merge |
| `tools/` | tool invocations and tool notes |
| `scripts/` | floorplan check, cell count, stage digests |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | interface specification, plan, review table |
| `runs/` | run table and run records |
