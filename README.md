# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure.

**Release 1.1 is commit `05034a9`.** It adds a programmable bias against
field mode (`FIELD_BIAS`, `CONTROL` bits 7 to 1) and gives every output port
a net of its own, as a functional ECO on the routed database of release 1.0
(`eco/`, `runs/eco.rst`). Built from a clean checkout of it, `make signoff`
rebuilds both layouts and ends with both configurations at SIGNOFF PASS, and
the record and release runs of release 1.1 pass (`runs/release.rst`,
section 4). Release 1.0 is commit `b00f218`; its database still rebuilds from
the same checkout with the released RTL and flow and still passes. One
target of the flow, the global route overflow before detailed routing, which
the sign-off command does not check, is still open (see Status).

![Routed layout of run G6: macro columns with their M8 straps, the M8 mesh over the rows and the M9 strap pairs](runs/pictures/layout_G6.png)

![A corner of the routed ECO layout of run E2 in the east of the centre region: the ECO's cells highlighted among the placed cells, signal wires on M1 to M3, and the M8 and M9 grid over them](runs/pictures/layout_E2_wires.png)

## Targets and results

The figures below come from run E2 (`make signoff` in a clean checkout of
release 1.1, `runs/release.rst`, section 4), with the project's own checks of
that run, on the ECO layout. Figures marked *estimate* rest on the SRAM's
typical-only timing view or on the specification's SRAM power estimates.
Release 1.0's own figures are those of run R1 (`runs/release.rst`, sections
1 to 3).

| Target | Specification | Measured (run E2, release 1.1) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns | setup slack +42 ps, hold +8 ps over every mode and corner (SRAM paths: estimate) | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | met |
| Field bias | `FIELD_BIAS` as specified | 12 bench runs, each result at the bias its reference captured, RTL and netlist | met |
| SRAM accesses | at most 5 reads and 2 writes a cycle, per-macro rule | asserted at every edge of every run, RTL and netlist | met |
| Clock insertion, SS / FF | at most 350 ps | 321 ps / 198 ps | met |
| Clock skew, SS / FF | at most 80 ps | 70 ps / 49 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 291 to 311 / 183 to 197 ps | met |
| Hold buffers | under 10% of cell area | 3.7% | met |
| SLVT cells | at most 25% | 7.6% | met |
| Outline | 3:2 at 52% utilization, die at most 67,000 um2 | 314.28 x 209.52 um core, 52.05%, die 66,984 um2 | met |
| Pin sides, macro faces, scan chains | specification sections 8 and 9 | floorplan check 15 of 15 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | met |
| Static IR drop | at most 3% per rail | 2.74% VDD, 2.65% VSS at 101.3 mW (estimate) | met |
| ECO size | added and removed at most 1% of placed logic cells, none moved | 266 added, 74 removed (340 of 475), none moved | met |
| Output ports | each port the only load of its net; views agree with the block within 1% or 5 ps | 167 of 167; 766 of 786 ports agree, the 2 resets listed, 18 without an arc | met |
| Global route overflow | none | release 1.0: 38 gcell edges; release 1.1: 11 edges | open |
| DRC, LVS | no class beyond a stock block | pass | met |
| Mutants | at least 85% / 70% | 30 of 30, 20 of 20 | met |
| Size | about 50,000 cells planned | 36,064 synthesized at `COLUMNS = 10` (36,193 with the bias) | see Status |

## Status

Closed in release 1.1 (runs E2 to E4, `runs/release.rst`, section 4), on the
ECO layout: function with the patched bench (the field bias, the SRAM access
rule, gate simulation, coverage, mutants), logic (equivalence with the
patched RTL's netlist and the patched RTL, structure, crossings with the new
held-word register), the frozen check against release 1.0 with the ECO's
size goal, timing in both modes at SS, TT and FF with extracted parasitics,
clocks, electrical, placement, grid, routing, power, static drop, DRC, LVS,
the goals and the project's own checks (clock report per sink class,
hold-buffer area, SLVT share, floorplan and scan check, scan shift
simulation of all 17 chains, four-state check, output port loads, the views
against the block's own timing port by port). The same `make signoff` run
rebuilt release 1.0 from the released RTL and flow and passed its
configuration and checks again. The hand-off views of release 1.1 are
written by `make handoff` (`doc/integration.rst`).

The ECO added 266 cells and removed 74, moved no cell of release 1.0, and
changed setup and hold by about 1 ps and the drop not at all
(`runs/eco.rst`). The views' 811 ps on `res_data[14]` and `res_data[15]` came
from the port net of `res_data[13]`, which also drove their buffers; every
output port net now drives its port alone and the views agree with the block
(`runs/eco.rst`, section 4).

Open, listed in `signoff/pending` with its figures:

- **Global route overflow** before detailed routing, one track over the
  flow's 25%-reduced capacity: 38 gcell edges for release 1.0, at the macro
  pin edges and in the west channel (`runs/closure.rst`, section 2), and 11
  for release 1.1 when its placement is routed globally afresh
  (`make eco-congestion`), at the east inner macro face. Three attempts took
  release 1.0 from 110 to 38 edges. The route stage allows it
  (`ROUTE_ALLOW_OVERFLOW`, set by `make backend`). Detailed routing and the
  sign-off's routing check are clean on both layouts.
- **Size.** `COLUMNS = 10` comes nearest the planned 50,000 cells and gives
  36,064 synthesized cells (36,193 with the bias). Nothing was added to reach
  the plan (`runs/synthesis.rst`).
- **Resets in the views.** `rst_n` and `ring_rst_n` are bounded in the block
  by a maximum delay that no timing view holds, so their setup arcs differ
  from the block's timing. The views check lists them with that reason, and
  the chip takes their bound from the SDC (`doc/integration.rst`, section 7).

The block is flat, the only level, so flat timing across a hierarchy does not
apply. RTL freeze was declared at commit `2f50a94`, and `rtl/` and the
released bench are locked as release 1.0: release 1.1 changes them only
through the patches in `eco/`.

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
function checks (`lock`, `design`, `bench`, `mutants`, `coverage`) of both
configurations (`make signoff-function`, `make eco-function`), the flow
through global placement with its constraint checks, the equivalence proof
of the placed netlist, the early sign-off run on the placed design, and the
floorplan and scan check.

`make signoff` rebuilds both layouts from a clean checkout to GDS: release
1.0 (`build/backend`, `build/flow`) and its ECO, release 1.1 (`build/eco`).
It writes the hand-off views of release 1.1 (`make handoff`, in
`build/eco/handoff`: `nowra_ime.gds`, `nowra_ime.lef`, `nowra_ime_SS.lib`,
`nowra_ime_TT.lib`, `nowra_ime_FF.lib`, `nowra_ime.v`, `nowra_ime.spef`,
`nowra_ime_func.sdc`, `nowra_ime_shift.sdc`, `clock_report.rpt` and
`port_timing.txt`), runs the project's own checks on both layouts and the
whole sign-off on both configurations (`signoff/nowra_ime.toml` and
`signoff/nowra_ime_eco.toml`), and reports what failed. `make eco-layout`
builds the ECO alone, `make eco-picture` draws a corner of it with its wires,
and `make layout-picture` and `make congestion-picture` draw release 1.0's
routed layout and congestion map. Build output goes to `build/`, which may be
a link to a cache folder.

## Tools

The project needs the `signoff` command, which is its sign-off (only SIGNOFF
PASS is signed off), OpenROAD, Verilator, KLayout and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.
