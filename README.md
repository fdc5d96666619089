# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure.

**Release 1.3 is commit `435ca04`.** It raises the weight that a ring
reset loads from 4 to 16 and makes `REVISION` read 0x13, as the first fix made
with the spares of release 1.2 in metal alone: four gates of one spare group
on the D pins of two weight registers, and bit 0 of the revision moved to the
other tie cell of its pair. Every cell of release 1.2 keeps its master, place
and orientation, and only M1 to M4 and V1 to V3 change, seven masks
(`eco/`, `runs/metal.rst`). Built from a clean checkout of it, `make signoff`
builds all four layouts, release 1.0 from the released RTL and flow, release
1.1 (commit `05034a9`) on release 1.0, release 1.2 (commit `433b264`) on
release 1.1 and release 1.3 on release 1.2, and ends with all four
configurations at SIGNOFF PASS (run W5), so releases 1.0, 1.1 and 1.2 still
rebuild and pass. The record and release runs of release 1.3 pass (runs W2
and W4, `runs/release.rst`, section 6). Release 1.0 is commit `b00f218`. The global
route overflow before detailed routing, which the sign-off command does not
check, stays open (see Status).

![Routed layout of release 1.3 (run W1): the 18 macros in grey, the density of placed cells in blue, the signal wires of every layer in green, and the spare group g59 that the fix uses framed in yellow at the south edge by the ring node](runs/pictures/layout_W1_metal.png)

## Targets and results

The figures below come from run W5 (`make signoff` in a clean checkout of
release 1.3, `runs/release.rst`, section 6), with the project's own checks of
that run, on the release 1.3 layout, which is the same byte for byte as that
of run W1 (`runs/metal.rst`). Figures marked *estimate* rest on the
SRAM's typical-only timing view or on the specification's SRAM power
estimates. The figures of releases 1.0 to 1.2 are in `runs/release.rst`,
`runs/eco.rst` and `runs/spares.rst`.

| Target | Specification | Measured (run W5, release 1.3) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns | setup slack +42 ps, hold +8 ps over every mode and corner (SRAM paths: estimate) | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | met |
| Default weight, field bias, `REVISION` | as specified | 12 bench runs, RTL and netlist; `WEIGHT` resets to 16, register 3 reads 0x13 | met |
| SRAM accesses | at most 5 reads and 2 writes a cycle, per-macro rule | asserted at every edge of every run, RTL and netlist | met |
| Clock insertion, SS / FF | at most 350 ps | 321 ps / 198 ps | met |
| Clock skew, SS / FF | at most 80 ps | 70 ps / 49 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 291 to 311 / 183 to 197 ps | met |
| Clock arrival change against release 1.2 | listed at every sink | -0.06 to 0.00 ps at SS, 7,223 sinks | met |
| Hold buffers | under 10% of cell area | 3.6% | met |
| SLVT cells | at most 25% | 7.6% (spares apart) | met |
| Outline | 3:2 at 52% utilization, die at most 67,000 um2 | 314.28 x 209.52 um core, 52.05%, die 66,984 um2 | met |
| Pin sides, macro faces, scan chains | specification sections 8 and 9 | floorplan check 15 of 15 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | met |
| Static IR drop | at most 3% per rail | 2.74% VDD, 2.65% VSS at 101.3 mW (estimate) | met |
| Metal-only fix of release 1.3 | no cell changed; V4 and above, base layers and clock tree as in release 1.2; nets routed again at most those listed | frozen 19 of 19; 1 added and 1 removed (the tie pair of bit 0), 0 moved or resized; 9 of 9 nets; shapes changed on M1 to M4 and V1 to V3 only | met |
| Spares used | only the fix's gates, each input on a fix net, each output loaded | 4 gates of g59; the other 728 spares as in release 1.2 | met |
| Spares left | whole groups, reach listed | 60 groups, 720 cells; 30.37 um at most, 3 cells beyond 30 um | listed |
| Spare tie wiring | inside the group on M1 to M4 | inside each group, on M1 to M4 | met |
| `REVISION` pairs | 8 pairs, one read-path connection a bit | read path on the cells of 0x13 | met |
| Output ports | each port the only load of its net; views agree with the block within 1% or 5 ps | 167 of 167; 766 of 786 ports agree in `func` and in `shift`, the 2 resets listed, 18 without an arc | met |
| Global route overflow | none | release 1.0: 38 gcell edges; 1.1: 11; 1.2: 16; 1.3 keeps the placement of 1.2 | open |
| DRC, LVS | no class beyond a stock block | pass | met |
| Mutants | at least 85% / 70% | 30 of 30, 20 of 20 | met |
| Size | about 50,000 cells planned | 36,064 synthesized at `COLUMNS = 10` (36,155 for release 1.3) | see Status |

## Status

Closed in release 1.3 (runs W5 and W4, `runs/release.rst`, section 6), on
the release 1.3 layout: function with the bench patched for release 1.3 (the
default weight and `REVISION` as parameters, the probe of the ring reset run
at the new default, the runs that start after a reset without a write, the
field bias, the SRAM access rule, gate simulation, coverage, mutants), logic
(equivalence with the netlist of the patched RTL and the patched RTL,
structure, crossings), the frozen check against release 1.2 with placement,
base layers, clock tree and every layer from V4 up, the goals on cells added,
removed, resized and moved and nets routed again, timing in both modes at SS,
TT and FF with extracted parasitics, clocks, electrical, placement, grid,
routing, power, static drop, DRC, LVS and the record, and the project's own
checks (the fix's gates and the spares used, the reset net, the changed nets
against the connection record, no cell changed, the revision pairs at 0x13,
the groups left whole and their reach, the clock arrival change at every sink
against release 1.2, clock report per sink class, hold-buffer area, SLVT
share, floorplan and scan check with the spares apart, scan shift simulation
of all 17 chains, four-state check, output port loads, and the views of both
modes against the block's own timing port by port). The same run rebuilt
releases 1.0, 1.1 and 1.2 and passed their configurations and checks again.

The fix changed the pins of 9 nets, 4 of them new, and routed them on M1 to
M4 among the held wires of every other net with no router marker. Setup,
hold, drop and the clock figures stay those of release 1.2
(`runs/metal.rst`).

Open:

- **Global route overflow** before detailed routing, in `signoff/pending`
  with its figures, one track over the flow's 25%-reduced capacity: 38 gcell
  edges for release 1.0, at the macro pin edges and in the west channel
  (`runs/closure.rst`, section 2), 11 for release 1.1 and 16 for release 1.2
  when their placements are routed globally afresh (`make eco-congestion`,
  `make spares-congestion`). Release 1.3 keeps the placement of release 1.2
  and was not counted again. Three attempts took release 1.0 from 110 to 38
  edges. The route stage allows it (`ROUTE_ALLOW_OVERFLOW`, set by `make
  backend`). Detailed routing and the sign-off's routing check are clean on
  all four layouts.
- **Spare reach after the fix.** With group 59 used, three logic cells by the
  ring node are 30.37 um from a whole group, over the 30 um that release 1.2
  met. The figure is listed and holds no bar (`runs/metal.rst`, section 6).
- **Plan figures not kept.** The first plan's group of 13 cells and 50 to 60
  groups were corrected to 12 cells and 61 groups, which the groups hold
  (the specification, section 14.4).
- **Size.** `COLUMNS = 10` comes nearest the planned 50,000 cells and gives
  36,064 synthesized cells (36,155 in release 1.3). Nothing was added to
  reach the plan (`runs/synthesis.rst`).
- **Resets in the views.** `rst_n` and `ring_rst_n` are bounded in the block
  by a maximum delay that no timing view holds, so their setup arcs differ
  from the block's timing in both modes. The views check lists them with that
  reason, and the chip takes their bound from the SDC
  (`doc/integration.rst`, section 7).

Closed against the specification, section 14.4: the spare tie wires, which
lie inside each group on M1 to M4, as the amended specification gives. The
first plan's M1 and M2 left 87 shorts (`runs/spares.rst`, section 2).

The block is flat, the only level, so flat timing across a hierarchy does not
apply. RTL freeze was declared at commit `2f50a94`, and `rtl/` and the
released bench are locked as release 1.0: releases 1.1 to 1.3 change them
only through the patches in `eco/`, of which those of releases 1.1 and 1.2
are locked.

## Documents

`doc/specification.rst` (function, clocks, floorplan, power and budgets),
`doc/interface.rst` (ports, words, order rules), `doc/integration.rst`,
`doc/design_review.rst`, and the run records in `runs/`.

## Building and testing

```
make test
```

runs what CI runs (`.ci/run`): the reference model's check (including a
byte-for-byte regeneration of the committed cases), the sign-off command's
function checks (`lock`, `design`, `bench`, `mutants`, `coverage`) of
releases 1.0 and 1.1 and `lock`, `design` and `bench` of releases 1.2 and
1.3 (`make signoff-function`, `make eco-function`, `make spares-ci`, `make
metal-ci`), the release 1.3 bench on the release 1.2 RTL, which must fail
(`make metal-bench-old`), the flow through global placement with its
constraint checks, the equivalence proof of the placed netlist, the early
sign-off run on the placed design, and the floorplan and scan check.

`make signoff` rebuilds the four layouts from a clean checkout to GDS:
release 1.0 (`build/backend`, `build/flow`), release 1.1 (`build/eco`),
release 1.2 (`build/spares`) and release 1.3 (`build/metal`). It writes the
hand-off views of releases 1.2 and 1.3. `make handoff` gives those of release
1.3, in `build/metal/handoff`: `nowra_ime.gds`, `nowra_ime.lef`,
`nowra_ime_SS.lib`, `nowra_ime_TT.lib`, `nowra_ime_FF.lib`, the same three of
`shift` as `nowra_ime_shift_*.lib`, `nowra_ime.v`, `nowra_ime.spef`,
`nowra_ime_func.sdc`, `nowra_ime_shift.sdc`, `clock_report.rpt` and
`port_timing.txt`. It then runs the project's own checks on every layout and
the whole sign-off on each configuration (`signoff/nowra_ime.toml`,
`signoff/nowra_ime_eco.toml`, `signoff/nowra_ime_spares.toml` and
`signoff/nowra_ime_metal.toml`), and reports what failed. `make
metal-layout` builds release 1.3 alone, `make metal-own-checks` and `make
metal-checks-bad` run its own checks on it and on faulty copies, `make
metal-layer-changes` lists the shapes changed on each layer, and `make
metal-picture` draws it. Build output goes to `build/`, which may be a link
to a cache folder.

## Tools

The project needs the `signoff` command, which is its sign-off (only SIGNOFF
PASS is signed off), OpenROAD, Verilator, KLayout and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.
