# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure.

**Release 1.2 is commit `433b264`.** It makes register 3 `REVISION` (read
only, 0x12), each bit taken from its own pair of tie cells, and adds 61
groups of spare cells, so that a later fix can be made in metal alone and
show itself in the revision. It is an ECO on the routed database of release
1.1 in which no cell of release 1.1 moves (`eco/`, `runs/spares.rst`). Built
from a clean checkout of it, `make signoff` builds all three layouts, release
1.0 from the released RTL and flow, release 1.1 (commit `05034a9`) from its
patches on release 1.0 and release 1.2 on release 1.1, and ends with all
three configurations at SIGNOFF PASS (run V7). The record and release runs of
release 1.2 pass (`runs/release.rst`, section 5). Release 1.0 is commit
`b00f218`. The global route overflow before detailed routing, which the
sign-off command does not check, and the spare groups' tie wires on M3 are
open (see Status).

![Routed layout of release 1.2 (run V3): the 18 macros in grey, the density of placed cells in blue, the signal wires of every layer in green, a yellow mark at each of the 61 spare groups and magenta marks at the revision pairs by the ring node](runs/pictures/layout_V3_spares.png)

## Targets and results

The figures below come from run V7 (`make signoff` in a clean checkout of
release 1.2, `runs/release.rst`, section 5), with the project's own checks of
that run, on the release 1.2 layout. Figures marked *estimate* rest
on the SRAM's typical-only timing view or on the specification's SRAM power
estimates. The figures of releases 1.0 and 1.1 are in `runs/release.rst` and
`runs/eco.rst`.

| Target | Specification | Measured (run V7, release 1.2) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns | setup slack +42 ps, hold +8 ps over every mode and corner (SRAM paths: estimate) | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | met |
| Field bias, `REVISION` | as specified | 12 bench runs, RTL and netlist; register 3 reads 0x12 | met |
| SRAM accesses | at most 5 reads and 2 writes a cycle, per-macro rule | asserted at every edge of every run, RTL and netlist | met |
| Clock insertion, SS / FF | at most 350 ps | 321 ps / 198 ps | met |
| Clock skew, SS / FF | at most 80 ps | 70 ps / 49 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 291 to 311 / 183 to 197 ps | met |
| Clock arrival change against release 1.1 | listed at every sink | -0.14 to +0.74 ps at SS, 7,223 sinks | met |
| Hold buffers | under 10% of cell area | 3.6% | met |
| SLVT cells | at most 25% | 7.6% (spares apart) | met |
| Outline | 3:2 at 52% utilization, die at most 67,000 um2 | 314.28 x 209.52 um core, 52.05%, die 66,984 um2 | met |
| Pin sides, macro faces, scan chains | specification sections 8 and 9 | floorplan check 15 of 15 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | met |
| Static IR drop | at most 3% per rail | 2.74% VDD, 2.65% VSS at 101.3 mW (estimate) | met |
| ECO of release 1.2 | no start cell moved; change other than spares at most 1%; nets routed again well under 1,829 | 0 moved; 76 added and 62 removed (0.29%); 361 nets | met |
| Spares | groups of the specified cells, every logic cell within 30 um of a whole group | 61 groups, 732 cells, 29.65 um at most | met |
| Spare tie wiring | inside the group on M1 and M2 | inside each group, but on M1 to M3, M4 on 17 groups | open |
| `REVISION` pairs | 8 pairs, one read-path connection a bit | 8 pairs beside the ring node, read path on the cells of 0x12 | met |
| Output ports | each port the only load of its net; views agree with the block within 1% or 5 ps | 167 of 167; 766 of 786 ports agree in `func` and in `shift`, the 2 resets listed, 18 without an arc | met |
| Global route overflow | none | release 1.0: 38 gcell edges; 1.1: 11; 1.2: 16 | open |
| DRC, LVS | no class beyond a stock block | pass | met |
| Mutants | at least 85% / 70% | 30 of 30, 20 of 20 | met |
| Size | about 50,000 cells planned | 36,064 synthesized at `COLUMNS = 10` (36,495 in release 1.2) | see Status |

## Status

Closed in release 1.2 (runs V7 and V8, `runs/release.rst`, section 5), on
the release 1.2 layout: function with the bench patched for release 1.2 (the
field bias, `REVISION` in the reply model and every register 3 check, the
SRAM access rule, gate simulation, coverage, mutants), logic (equivalence
with the netlist of the patched RTL and the patched RTL, structure,
crossings), the frozen check against release 1.1 with the goals on cells
added, the change other than spares, cells moved and nets routed again,
timing in both modes at SS, TT and FF with extracted parasitics, clocks,
electrical, placement, grid, routing, power, static drop, DRC, LVS and the
record, and the project's own checks (spare groups, reach, ties and revision
pairs, the size of the change, the clock arrival change at every sink
against release 1.1, clock report per sink class, hold-buffer area, SLVT
share, floorplan and scan check with the spares apart, scan shift simulation
of all 17 chains, four-state check, output port loads, and the views of both
modes against the block's own timing port by port). The same run rebuilt
releases 1.0 and 1.1 and passed their configurations (29 and 30 checks) and
checks again.

The ECO placed 61 spare groups and 8 revision pairs on fill sites, replaced
the reply cones of the ring node (60 cells added, 62 removed), and moved no
cell of release 1.1. Its new and cleared nets were routed among the held
wires of every other net, so that 361 nets were routed again against 9,129 in
a first trial, no clock net among them, and setup, hold, drop and the clock
figures stay those of release 1.1 (`runs/spares.rst`).

Open:

- **Global route overflow** before detailed routing, in `signoff/pending`
  with its figures, one track over the flow's 25%-reduced capacity: 38 gcell
  edges for release 1.0, at the macro pin edges and in the west channel
  (`runs/closure.rst`, section 2), 11 for release 1.1 and 16 for release 1.2
  when their placements are routed globally afresh (`make eco-congestion`,
  `make spares-congestion`). Three attempts took release 1.0 from 110 to 38
  edges. The route stage allows it (`ROUTE_ALLOW_OVERFLOW`, set by `make
  backend`). Detailed routing and the sign-off's routing check are clean on
  all three layouts.
- **Spare tie wires on M3.** Each group's inputs are tied to its tie cell by
  wires inside the group, but on M1 to M3 (M4 on 17 groups), where the
  specification gives M1 and M2. A trial on M1 and M2 alone left 87 shorts
  (`runs/spares.rst`, section 2). The sign-off command does not check it.
- **Plan figures not kept.** The plan's group of 13 cells lists 12, which the
  groups hold. Its 50 to 60 groups, with two or three in each channel's
  middle clear of the M6 bands, leave channel cells up to 44 um from a group;
  61 groups, three of them in bands, meet the 30 um reach.
- **Size.** `COLUMNS = 10` comes nearest the planned 50,000 cells and gives
  36,064 synthesized cells (36,495 in release 1.2). Nothing was added to
  reach the plan (`runs/synthesis.rst`).
- **Resets in the views.** `rst_n` and `ring_rst_n` are bounded in the block
  by a maximum delay that no timing view holds, so their setup arcs differ
  from the block's timing in both modes. The views check lists them with that
  reason, and the chip takes their bound from the SDC
  (`doc/integration.rst`, section 7).

The block is flat, the only level, so flat timing across a hierarchy does not
apply. RTL freeze was declared at commit `2f50a94`, and `rtl/` and the
released bench are locked as release 1.0: releases 1.1 and 1.2 change them
only through the patches in `eco/`, which are locked for release 1.1.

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
releases 1.0 and 1.1 and `lock`, `design` and `bench` of release 1.2
(`make signoff-function`, `make eco-function`, `make spares-ci`), the flow
through global placement with its constraint checks, the equivalence proof
of the placed netlist, the early sign-off run on the placed design, and the
floorplan and scan check.

`make signoff` rebuilds the three layouts from a clean checkout to GDS:
release 1.0 (`build/backend`, `build/flow`), release 1.1 (`build/eco`) and
release 1.2 (`build/spares`). It writes the hand-off views of release 1.2
(`make handoff`, in `build/spares/handoff`: `nowra_ime.gds`, `nowra_ime.lef`,
`nowra_ime_SS.lib`, `nowra_ime_TT.lib`, `nowra_ime_FF.lib`, the same three of
`shift` as `nowra_ime_shift_*.lib`, `nowra_ime.v`, `nowra_ime.spef`,
`nowra_ime_func.sdc`, `nowra_ime_shift.sdc`, `clock_report.rpt` and
`port_timing.txt`), runs the project's own checks on every layout and the
whole sign-off on each configuration (`signoff/nowra_ime.toml`,
`signoff/nowra_ime_eco.toml` and `signoff/nowra_ime_spares.toml`), and
reports what failed. `make spares-layout` builds release 1.2 alone, `make
spares-checks` and `make spares-checks-bad` run its own checks on it and on
faulty copies, and `make spares-picture` draws it. Build output goes to
`build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command, which is its sign-off (only SIGNOFF
PASS is signed off), OpenROAD, Verilator, KLayout and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.
