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

The picture shows run 11 after placement (drawn by `make picture` and
reduced by `make figures`): flow-state and request-queue macros in the south
row, histogram and request-queue macros in the north row, the export FIFO at
the east end of the band, and the M5 to M7 grid. The routed layout is in
`doc/figures/talc_hpe_routed.png`.

## Status

The design is **signed off**. `make signoff` in a clean checkout of commit
7237fba rebuilt every stage and gave SIGNOFF PASS with every own check
passing (run 14), as it did on c275b04 (run 13). Sign-off judged its DRC
on a sample of the die's windows and its RTL match partly by random
cycles, as listed below.

The figures below come from runs 13 and 14 on commits c275b04 and 7237fba
(layout of run 11, whose stages every later build has rebuilt unchanged, RTL frozen at
fdad833) and the runs named in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 869.5 ps, WNS >= 0 | sign-off +16.2 ps (func, slow corner, extracted); flow +5.1 ps | 13 |
| Hold, fast corner | >= 0 | sign-off +7.3 ps; flow +8.3 ps | 13 |
| Fabric clock | 2.5 ns | within the sign-off slack above | 13 |
| Scan shift clock | 10 ns | placed +533.0 ps; sign-off slack in shift mode as above | 11, 13 |
| Port budgets (west 350 ps, east 435 ps, north 1.1 ns) | in the SDC, from the mean clock arrival | sign-off sdc, constrained and exceptions PASS | 13 |
| Sustained workload, four connections | 32 bytes a cycle | 32.00 | bench `test=workload` |
| Rate on 8 and 64 connections in turn, and after mixed traffic | 32 bytes a cycle | 32.00, 32.00, 32.00 | bench `test=rate` |
| Minimum-size exchanges, export full and histogram readout | 32 bytes a cycle | 32.00, 32.00 | bench `test=export`, `test=ahb` |
| SLVT share | at most 25% of instances | 23.0% of logic cells (`make check-vt-share`) | 11 |
| Outline | 1.4:1, taller than wide | die 212.8 x 297.9 um, 1.400 | 11 |
| Starting utilization | 66% | 66.03% | 11 |
| Layers | M1 to M7 only | GDS layer check PASS, 0 shapes above M7 | 11 |
| Static IR drop | at most 3% a rail | 2.69% VDD (18.9 mV), 2.72% VSS (19.0 mV), fed only at the 176 and 184 M7 strap ends on the north and south edges (estimate, macro power as stated) | 13 |
| Size | about 80,000 placed instances | 114,959 synthesized; 128,695 placed without taps (open) | 11 |
| SRAM macros | 18 | 18 | 11 |
| Global route overflow, router DRC | 0 | 0, 0 | 11 |
| DRC (kit deck), LVS | clean | sign-off drc PASS (deck run on 132 of 660 windows; four more draws also passed) and lvs PASS | 13 |
| Clock trees | built, slew and port-register skew in limits | sign-off clocks PASS, 16 of 16 items | 13 |
| Equivalence | final netlist equal to the RTL | sign-off equiv and rtl PASS; own equivalence run PASS (2,501 points) | 13 |
| Scan | 16 chains, shift through every chain | 16 chains of 86 to 1,648 flops, shift simulation PASS | 13 |
| Coverage, mutants | 90% lines and branches; mutant bars | coverage PASS; mutants 28 of 30 and 19 of 20 caught (PASS) | 14 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, every own check passing | 13, 14 |

What is closed and what is open:

- Closed: SIGNOFF PASS from a clean checkout (runs 13 and 14); the full-size RTL
  and its bench, all 12 runs passing (32.00 bytes a cycle on the sustained
  workload, on 8 and 64 connections in turn and after mixed traffic, and
  with minimum-size exchanges); coverage and mutants in CI; the reference
  model; constraints for both modes; the seven-metal set-up and the GDS
  layer check; the designed floorplan, grid and scan chains; placement,
  clock trees, routing with no overflow and no router DRC marker, the ECO
  stage with threshold recovery, and the GDS; the equivalence run, the scan
  shift simulation and the scan_en tree check in CI; the hand-off views and
  `make signoff`.
- Open: the size (below). Surviving mutants, with their reasons:
  8 (the acknowledge cleared in every state rather than two) is judged from
  the RTL to change no output, since the acknowledge is already 0 in the
  other states. 24 (one term of lane 3's single-digit chunk-size test held
  at 1) changes no output in a lock-step simulation of the design and a
  mutated copy over the 12 bench runs, run outside the committed bench,
  because the term feeds either a table entry that is never read or a
  parse state that rejoins the design's within a beat. Neither is proven:
  an equivalence run of each mutated copy against the RTL, tried outside
  the committed flow, gave no answer within 15 minutes. 106 (the histogram's clock gate held open) changes
  only timing that the specification leaves free.
- Limits of the sign-off, from its own notes: DRC ran the kit's deck on 132
  of the die's 660 windows of 10 um (four more draws, run apart, also
  passed); the RTL match rests on 20,000 random
  cycles for 1,254 of 78,160 compare points; one set of RC rules serves both
  corners; the macros have typical timing and stated power only, so the
  figures that rest on them are estimates.
- Weaknesses of the bench: the onebank section that reaches a lane idle
  with all three contexts taken while its parsed connection is asked back
  depends on exact pipeline timing, so a later change can stop reaching
  that state without an error; the release of the fabric reset is not
  timed, only that of the core reset.
- The rate falls short of 32 bytes a cycle on some numbers of connections
  in turn that do not divide evenly among four lanes (5 to 11 other than
  8, and 16; 11.4 to 25.6 in run 08), since four lanes leave no spare
  parse capacity. The Interface Specification, section 3.2, states it.
- The size is about 44% over the planned 80,000 placed instances, because a
  lane came to about 25,000 cells; 6 lanes would exceed the cell ceiling,
  and 3 lanes cannot reach 32 bytes a cycle (run 03).
- The design is one flat level, so no flat timing across a hierarchy is
  needed.

The RTL is frozen at commit fdad833. A later RTL change must cite the
report, review or failing test that needs it.

Every failing item of sign-off stands in `signoff/pending` with its figure
and cause.

## Use

The test command, which CI runs, is:

    make -j2 ci

It runs the model's unit tests, the seven-metal set-up check, the GDS layer
check and the four-state reset check with their self-tests, `signoff run signoff/talc_hpe.toml --only
lock,design,bench,coverage,mutants`, the flow at full size through detailed
routing, the ECO stage and the GDS, the floorplan, route, SLVT, abstract,
scan shift and scan_en tree checks with their self-tests, the equivalence
run of the ECO netlist against the RTL, and `signoff run --early` on the
placed design. `make place`, `make route`, `make eco`, `make gds` and `make
views` build the stages and the hand-off views one by one under
`build/talc_hpe/`. `make signoff` builds everything from a clean checkout,
runs the project's own checks and the whole sign-off with `--record`.

`make views-check` runs the checks of the hand-off views listed below, and
`make views-selftest` runs each of them on faulty copies and expects them
to fail. `make views` and CI run the abstract check only, because the SDC
readback of shift mode fails. The Talc-HPE Integration Notes, section 5,
describe the views, the checks' bounds and that failure.

| Target | Checks | Self-test |
|---|---|---|
| `check-abstract` | LEF abstract against the ECO DEF: pins, edges, layers, size, obstructions on M1 to M7 only | `check-abstract-selftest` |
| `check-models` | slow, typical and fast Liberty models against OpenSTA on the routed netlist with the same corner's SPEF, per port group | `check-models-selftest` |
| `check-sdc` | written and hand-off SDC of both modes read back into OpenSTA, no unmatched object, no unconstrained endpoint | `check-sdc-selftest` |

## Tools

The build needs the machine's `signoff` command, which is the project's
sign-off, and the installed synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD, Yosys, Verilator, KLayout (with its Python module), ImageMagick
for `make figures`, and Python 3. The ASAP7 kit is used as installed,
through `$FLOW_HOME/platforms/asap7`, and the seven-metal technology view is
derived from it at build time by `flow/stack/seven_metal.py`, whose use and
self-test the integration guide gives (section 12).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `tb/` | self-checking testbench and the macro and clock gate models |
| `model/` | Python reference model |
| `tests/` | model tests, generated bench vectors, reset check, scan shift simulation, fault patches |
| `constraints/` | functional and shift mode constraints |
| `flow/` | layout stages, hand-off views, seven-metal set-up and GDS merge |
| `tools/` | tool invocations and tool notes |
| `scripts/` | floorplan, route, SLVT, abstract, model and SDC checks, hand-off SDC, IR feed points, cell count, stage digests |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | interface specification, plan, review table, integration guide, figures |
| `runs/` | run table, run records and the sign-off record |
