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

Figures come from the whole sign-off run recorded in
[runs/2026-12-20_signoff_pass.rst](runs/2026-12-20_signoff_pass.rst), on the layout
built from commit 8dae788 (the later commits change no layout input). Slack, clock,
power and drop figures rest in part on the typical-only SRAM views and the
specification's estimated SRAM powers, and are estimates where they touch an SRAM.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 712.7 ps, setup WNS >= 0 | +31.9 ps |
| Hold at SS and FF, both modes | >= 0 with 8 ps uncertainty | +7.8 ps at FF, +22.2 ps at SS |
| Fabric clock / scan shift | 4 ns / 10 ns | met (shift setup +72 ps at SS) |
| Port registers around the mean clock arrival | 30 ps | 11.1 ps |
| Crossing throughput (bench) | 35 cycles | 35 |
| Segments per crossing at full load (bench) | 128 | 128 |
| Cancel-and-sort latency (bench) | 13 cycles | 12 |
| Utilization of the L | 56% | 55.9% (frozen netlist and SRAMs) |
| Outline | 39,114.1 um2 bounding box | 39,114.1 um2 |
| Placed instances | about 80,000 | 85,191 (without fillers and taps) |
| SLVT share of instances | at most 25% | 3.07% (final layout, `checks/vt_mix.py`) |
| Static IR drop per rail | 3% | VDD 2.15% (15.0 mV), VSS 2.02% (14.2 mV) at 155.8 mW |
| Shapes on M8, M9, V7, V8 | none | none (`checks/gds_layers.py`) |
| Router markers, DRC, LVS | none beyond a stock block's | 0; DRC and LVS pass |
| Line and branch coverage | 90% | 99.8% and 99.2% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 |

## Status

The RTL is frozen at N = 4 candidates per station (commit 19df61f and the fixes
after it), and the outline was fixed from the frozen netlist at 56% utilization of
the L: a 223.56 x 174.96 um die with a 74.52 x 87.48 um notch.

**Signed off.** The whole `signoff run` on one layout gives SIGNOFF PASS, with
`--release` too, and the
project's own checks (floorplan, flow gate, equivalence, scan shift, reset and Vt
mix) pass. `signoff/pending` is empty.

Closed:
- RTL of every unit at full size, with the reference model, the bench (10 runs) and
  the Murphi models of the alignment buffer; coverage, mutants, gate-level
  simulation, equivalence and the RTL check pass, the last with no retimed
  registers.
- Layout from synthesis to GDS on M1 to M7 with no router marker; setup and hold met
  at SS, TT and FF in `func` and `shift`; DRC and LVS pass; no shape above M7.
- Static IR drop within 3% on both rails, with a 40 um bump array for each rail.
  The bump array is a demand on the chip (doc/integration.rst).
- Post-route ECO stage (`make eco`), which mended a 17.6 ps setup miss of the
  routed layout.
- Clock-domain crossings and netlist structure pass with every entry explained.

Open:
- Placed instances are 6% above the 80,000 of the target; N = 4 is the smallest N
  that the specification accepts.
- SRAM timing and power rest on typical-only views and the specification's estimated
  macro powers, so those figures are estimates. By the grid plan the drop stays
  within 3% with 20% more SRAM power (19.2 mV on VDD, doc/power.rst); sign-off has
  not been run at that power.
- 9 of 44,234 compare points of the RTL check (the event counters) rest on random
  cycles rather than a proof.

## Building

The flow needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the landing checks: model tests, the bench with mutants, the flow through detailed routing, early sign-off, floorplan and scan targets, equivalence |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage each, into `build/mpu/`; `eco` repairs on the routed database whatever fails on extracted wires and otherwise passes it on unchanged |
| `make gds`, `make views` | the merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make lef-check`, `make lef-check-bad` | the LEF abstract against the final layout and beside a stand-in receiver in the notch, and the same checks on faulty copies, which must fail (doc/integration.rst) |
| `make signoff` | the whole flow from a clean checkout and the full sign-off run with the project's own checks |
| `make model` | the Murphi models of the alignment buffer (outside CI) |
| `make eco-case` | the ECO stage on a routed copy with setup, hold and slew faults put in (outside CI) |
| `make views-timing`, `make views-timing-cases` | the hand-off netlist, SPEF, SDCs and Liberty models timed in OpenSTA against the whole sign-off run, and the bad inputs that this comparison must refuse (outside CI) |
| `make bumps`, `make grid-plan` | the bump feed points for sign-off, and the static drop of one rail (`PLAN_NET`) from a sign-off power run, for sizing the grid |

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
