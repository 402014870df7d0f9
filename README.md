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

Release 1.2 is commit 04de6b3. Its layout is release 1.1's with the per-link mask
register `LINK_MASK` added by an all-layer ECO (`eco/link_mask.tcl`): 127 cells in
free sites, no placed cell moved or removed. Every figure below comes from the release
run on it ([runs/2026-12-21_release12.rst](runs/2026-12-21_release12.rst)):
`make signoff` from a clean checkout with an empty `build/`, which rebuilt releases
1.0 and 1.1 byte for byte, applied the ECO and gave SIGNOFF PASS with every project
check passing, then `signoff run signoff/mpu_link_mask.toml --release`, which passed
too. Paths through the SRAMs, the power and the drop rest on the SRAMs' typical-only
views and the specification's estimated SRAM powers, so those figures are estimates.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, `func` | 712.7 ps, setup WNS >= 0 | +24.6 ps |
| Hold at SS and FF, both modes | >= 0 with 8 ps uncertainty | +8.5 ps at FF, +23.3 ps at SS |
| Fabric clock / scan shift | 4 ns / 10 ns | met (shift setup +47.5 ps at SS) |
| Port registers around the mean clock arrival | 30 ps (sign-off applies 35.6 ps) | 11.3 ps |
| Link inputs, 250 ps input delay | setup and hold >= 0 | +76.6 ps setup at SS, +8.7 ps hold at FF |
| Crossing throughput (bench) | 35 cycles | 35, also with links masked |
| Segments per crossing at full load (bench) | 128 | 128 |
| Cancel-and-sort latency (bench) | 13 cycles | 12, also with links masked |
| Utilization of the L | 56% | 56.0% (synthesized netlist of release 1.2 and SRAMs) |
| Outline | 39,114.1 um2 bounding box | 39,114.1 um2 |
| Placed instances | about 80,000 | 85,298 cells and 20 SRAMs (without fillers and taps) |
| SLVT share of instances | at most 25% | 3.08% (`checks/vt_mix.py`) |
| Static IR drop per rail | 3% | VDD 2.15% (15.0 mV), VSS 2.03% (14.2 mV) at 155.9 mW |
| Link-mask ECO on release 1.1 (frozen check) | cells added at most 200, nets routed at most 300, no cell moved, resized or removed | 127 cells added, 294 nets routed, 0 moved, resized or removed |
| Abutting receiver (`make lef-check-lm`) | routes with any router | 1,195 nets, 0 violations and 0 unrouted with the layout tool and with OpenROAD |
| Shapes on M8, M9, V7, V8, or in the notch | none | none (GDS checks of `make link-mask-eco`) |
| Router markers, DRC, LVS | none beyond a stock block's | 0; DRC and LVS pass |
| Line and branch coverage | 90% | 100% and 99.6% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 |
| Planted faults of the mask | each caught | 3 of 3, by the bench |
| Hand-off views against sign-off | stated tolerance | netlist with SPEF and SDC within 2.1 ps (3 ps allowed), Liberty models within 3.3 ps at the ports (5 ps allowed) |

## Status

**Signed off.** The release run gives SIGNOFF PASS for the whole `signoff run` on
the layout that ships now (`signoff/mpu_link_mask.toml`, with `--release` too), and
every project check of `make signoff` passes on it: the abstract with the notch test,
the GDS checks, the timing views, floorplan, flow gate, equivalence with the patched
RTL, scan shift through every chain at its new length, reset on the patched RTL and
the final netlist, and Vt mix. `signoff/pending` is empty, so no item is open there.
Releases 1.0 and 1.1 are rebuilt byte for byte as inputs of the ECO
(`runs/release_inputs.sha256`), and their own sign-off runs stay available as
`make signoff-1.0` and `make signoff-1.1`.

The RTL is frozen at N = 4 candidates per station, and the outline was fixed from
the frozen netlist at 56% utilization of the L: a 223.56 x 174.96 um die with a
74.52 x 87.48 um notch. Changes after release 1.0 are made as ECOs on the released
database, with the RTL, bench and model changes as patches in `eco/`.

Closed:
- RTL of every unit at full size, with the reference model, the bench (11 runs with
  the mask's) and the Murphi models of the alignment buffer. Coverage, mutants,
  gate-level simulation, equivalence and the RTL check pass, the last with no
  retimed registers.
- Layout from synthesis to GDS on M1 to M7 with no router marker. Setup and hold are
  met at SS, TT and FF in `func` and `shift`, DRC and LVS pass, and there is no
  shape above M7.
- Static IR drop within 3% on both rails, with a 40 um bump array for each rail.
- Post-route ECO stage (`make eco`), the pin ECO of release 1.1 (`make pin-eco`) and
  the link-mask ECO of release 1.2 (`make link-mask-eco`), each with its own frozen
  sign-off.
- Hand-off views: an abstract LEF over the L with every link pin on the notch edge,
  routed to an abutting stand-in receiver by two routers; a GDS with nothing in the
  notch or above M7; Liberty models with the block's derates on every arc, netlist,
  SPEF and SDC that give sign-off's slack in OpenSTA alone. doc/integration.rst
  holds what the chip needs.

Open (none of these is a sign-off item):
- Placed instances are 6.6% above the 80,000 of the target. N = 4 is the smallest N
  that the specification accepts.
- SRAM timing and power rest on typical-only views and the specification's estimated
  macro powers. By the grid plan the drop stays within 3% with 20% more SRAM power
  (19.2 mV on VDD, doc/power.rst), but sign-off has not been run at that power.
- 8 of 44,282 compare points of the RTL check (the event counters) rest on random
  cycles rather than a proof.

## Release 1.2

Commit 04de6b3, tagged `v1.2` where tags are kept. Verdict: SIGNOFF PASS, whole run and
`--release` ([runs/2026-12-21_release12.rst](runs/2026-12-21_release12.rst)).

What changed, and why:
- Software can switch off any of the 16 links, so that a dead or noisy chamber link
  no longer fills the error counters and alignment slots or reaches the ghost
  cancel. `LINK_MASK` (0x014, RW, reset 0) drops every frame whose header a masked
  link delivers, whole and without a count; a frame already open completes, and a
  cleared bit takes effect at the link's next header (doc/interface.rst, "Link
  mask").
- The change is an all-layer ECO on release 1.1's final database, since the layout
  has no spare cells: 103 cells of logic and 24 buffers in free sites near their
  loads, the new flops on the nearest scan chain and clock, reset and scan enable
  leaves, and only the changed nets routed again
  ([runs/2026-12-21_link_mask.rst](runs/2026-12-21_link_mask.rst)). The RTL, bench
  and model changes are patches in `eco/link_mask`, applied to a copy under
  `build/`, and the copy's synthesis is the reference netlist.
- The bench gains the `link_mask` run and the regenerated `ahb` run, and sign-off
  plants three faults of the mask that the bench must catch.

Known limitations:
- The layout has no spare cells, so each functional change after release is an
  all-layer ECO with new cells in free sites and a new route of the changed nets.
- A masked header that arrives while an earlier, unmasked frame of the link is
  open cuts that frame and counts `ERR_SOF` once, for the cut frame.
- All 16 mask flops went into chain 10, which is now 947 flops long.
- A core reset clears the mask, so software must write it again before `link_bc0`
  locks the timer.
- The Liberty models read link input hold at FF as +11.9 ps, where sign-off gives
  +8.7 ps, within the 5 ps that the views are held to. The chip must keep each link
  net a direct connection, as doc/integration.rst asks.
- The limitations of release 1.1 below still hold.

## Release 1.1

Commit 2b4d491, tagged `v1.1` where tags are kept. Verdict: SIGNOFF PASS on both layouts, and `--release` on the
ECO's ([runs/2026-12-20_release11.rst](runs/2026-12-20_release11.rst)). `make pin-eco`
still builds its layout and views into `build/mpu_pin_eco`, and `make signoff-1.1`
repeats its sign-off runs and checks from any later commit.

What changed, and why:
- The link pins end on the notch edges, so the receiver can abut the block and meet
  every pin from the notch on its own layer and track. A metal-only ECO on release
  1.0's final database lengthens each pin to the edge and pulls the M4 and M5 notch
  obstructions back by 0.072 um; `make` still rebuilds release 1.0 byte for byte
  ([runs/2026-12-20_pin_eco.rst](runs/2026-12-20_pin_eco.rst)).
- The notch test places a stand-in receiver that fills the notch and faces each
  link pin, and routes all 1,195 signal pins with the layout tool and with OpenROAD's
  detailed router ([runs/2026-12-20_pin_eco_notch.rst](runs/2026-12-20_pin_eco_notch.rst)).
- The Liberty models carry the block's derates on every arc, so the chip applies
  none to the instance ([runs/2026-12-20_model_derates.rst](runs/2026-12-20_model_derates.rst)).
- The four-state reset check runs on the final netlist as well as the RTL.

Known limitations:
- The receiver's M4 tracks must be laid out at 0.036 um modulo 0.048 um from its
  lower edge, because the notch is 1822.5 M4 pitches high (doc/integration.rst).
- The models hold each output's early and late clock-to-output delay as two
  parallel arcs. OpenSTA reads them so; another chip timer must be checked.
- SRAM timing is typical-only and SRAM power is estimated, so every figure through
  an SRAM is an estimate, in the models too.
- The chip must follow the bump map of doc/integration.rst: 40 um arrays per rail
  at a fixed offset, pads landing on the block's own M7 straps.
- `scan_out` and `ahb_hrdata` are unknown after reset until shifted or read.
- The SRAM cells are empty in the GDS, since the kit has only their abstracts.

## Release 1.0

Commit 7a58932, tagged `v1.0` where tags are kept. Verdict: SIGNOFF PASS, whole run and `--release`
([runs/2026-12-20_release.rst](runs/2026-12-20_release.rst)). `make views` still
builds its views into `build/mpu/views`, `make lef-check` checks its abstract and
`make signoff-1.0` repeats its sign-off run and checks, so release 1.0 can be handed
off again from any later commit.

Delivered:
- the RTL, the bench and the reference model, constraints for `func` and `shift`,
  and the scripts from synthesis through ECO to GDS;
- the sign-off configuration (`signoff/`) and the run records (`runs/`);
- `make views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and the
  SDC of each mode, each checked by `make gds-check`, `make lef-check` and
  `make views-timing`;
- the plan, the interface specification and the integration notes (`doc/`).

Release 1.0's link pins stand 0.144 um inside the notch edge behind narrow slots in
the abstract, which OpenROAD's detailed router cannot enter, and its Liberty models
left the derate of the clock-to-output arcs to the chip. Release 1.1 removes both.
Since release 1.1, `make views` writes 1.0's models with the derates on every arc
too.

## Building

The flow needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the landing checks: model tests, the bench with mutants, the flow through detailed routing, early sign-off, floorplan and scan targets, equivalence, and for release 1.2 the patched model and bench, the link-mask ECO, its flow gate and its equivalence |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage each, into `build/mpu/`; `eco` repairs on the routed database whatever fails on extracted wires and otherwise passes it on unchanged |
| `make gds`, `make views` | the merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make gds-check`, `make gds-case` | the GDS held to the outline and the seven metals, and damaged copies that must fail (outside CI) |
| `make pin-eco` | release 1.1: the pin ECO on release 1.0's final database, with its GDS, views and picture, into `build/mpu_pin_eco/` |
| `make lef-check`, `make lef-check-eco`, `make lef-check-lm`, `make lef-check-bad` | the LEF abstract of release 1.0, 1.1 or 1.2 against its layout and beside a stand-in receiver in the notch (for 1.1 abutting and routed by two routers), and faulty copies, which must fail (doc/integration.rst) |
| `make reset-check`, `make reset-check-bad` | four states after reset on the RTL and the final netlist, and damaged netlists that must fail (outside CI) |
| `make link-mask-source`, `make link-mask-synth` | release 1.2: the RTL, bench and model with the patches of `eco/link_mask` applied to a copy in `build/mpu_link_mask/source/`, and its synthesis, the ECO's reference netlist |
| `make link-mask-eco` | release 1.2: the link-mask ECO on release 1.1's final database, with its GDS, views and picture, into `build/mpu_link_mask/` |
| `make signoff` | release 1.2: releases 1.0 and 1.1 rebuilt from a clean checkout and checked against `runs/release_inputs.sha256`, the link-mask ECO, and the full sign-off run of its layout with the project's own checks |
| `make signoff-1.0`, `make signoff-1.1` | the sign-off runs of releases 1.0 and 1.1 with their own checks, as they were released |
| `make model` | the Murphi models of the alignment buffer (outside CI) |
| `make eco-case` | the ECO stage on a routed copy with setup, hold and slew faults put in (outside CI) |
| `make views-timing`, `make views-timing-eco`, `make views-timing-lm`, `make views-timing-cases` | the hand-off netlist, SPEF, SDCs and Liberty models of release 1.0, 1.1 or 1.2 timed in OpenSTA against the whole sign-off run of that layout, and the bad inputs that this comparison must refuse (outside CI) |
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
