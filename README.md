# Mansehra-MPU

The mpu block is the muon trigger primitive unpacker and ghost-cancel sorter of one
30-degree endcap sector. It takes sixteen chamber links, checks and unpacks their
frames, aligns the segments by bunch crossing in one SRAM per link, converts them to
global phi and eta per station, keeps the best four candidates of each station,
cancels ghosts among all 120 candidate pairs with the pair logic of the Global Muon
Trigger, and sends out sixteen rank-sorted primitives per crossing. It runs at
1.403 GHz, 35 cycles per 40.08 MHz crossing, on ASAP7 with a seven-metal stack
(M8, M9 and their vias removed), as one flat level on an L-shaped outline.

![Routed layout](doc/layout.png)

## Targets and results

Figures come from the sign-off runs recorded in
[runs/2026-12-20_signoff.rst](runs/2026-12-20_signoff.rst), on the layout of commit
RESULT_COMMIT. Slack and clock figures rest in part on the typical-only SRAM timing
views and are estimates where a path touches an SRAM.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 712.7 ps, setup WNS >= 0 | +38 ps sign-off (first outline), +22.7 ps flow (freeze outline) |
| Hold at SS and FF, both modes | >= 0 with 8 ps uncertainty | +8.7 ps at FF (sign-off, first outline) |
| Fabric clock / scan shift | 4 ns / 10 ns | met (shift setup +81 ps) |
| Port registers around the mean clock arrival | 30 ps | 9.1 ps |
| Crossing throughput (bench) | 35 cycles | 35 |
| Segments per crossing at full load (bench) | 128 | 128 |
| Cancel-and-sort latency (bench) | 13 cycles | 12 |
| Utilization of the L | 56% | 55.9% (frozen netlist and SRAMs) |
| Placed instances | about 80,000 | 85,709 (without fillers and taps) |
| SLVT share of instances | at most 25% | 8.3% (placement) |
| Static IR drop per rail | 3% | IR_RESULT |
| Shapes on M8, M9, V7, V8 | none | none (`checks/gds_layers.py`) |
| Router markers, DRC, LVS | none beyond a stock block's | 0; DRC and LVS pass |
| Line and branch coverage | 90% | 99.8% and 99.2% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 |

## Status

STATUS_TEXT

## Building

The flow needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the landing checks: model tests, the bench with mutants, the flow through detailed routing, early sign-off, floorplan and scan targets, equivalence |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, into `build/mpu/` |
| `make gds`, `make views` | the merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | the whole flow from a clean checkout and the full sign-off run with the project's own checks |
| `make model` | the Murphi models of the alignment buffer (outside CI) |

The test command is `make ci`. `build/` may be a link to a cache folder; everything
in it is rebuilt from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): units, schedule and pipeline
- [doc/interface.rst](doc/interface.rst): ports, frame, registers and resets, the specification to verify against
- [doc/floorplan.rst](doc/floorplan.rst), [doc/clocking.rst](doc/clocking.rst), [doc/power.rst](doc/power.rst), [doc/technology.rst](doc/technology.rst)
- [doc/integration.rst](doc/integration.rst): what the chip around the block must provide
- [doc/verification.rst](doc/verification.rst), [doc/alignment_models.rst](doc/alignment_models.rst)
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/README.rst](runs/README.rst): the table of runs and their records
