# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure. **It is not signed off:** the static drop is over its limit
(see Status).

![Final layout of run F3: macro columns facing their channels, cell density in the centre](runs/pictures/final_F3.png)

## Targets and results

The figures below come from the whole sign-off run F3 (`signoff run
signoff/nowra_ime.toml`) and the project's own checks on the layout built
from commit `53d3e43` (`runs/signoff_run3.rst`).

| Target | Specification | Measured (run F3) | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns | setup slack +47 ps, hold +7 ps over every mode and corner | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | met |
| Clock insertion, SS / FF | at most 350 ps | 309 ps / 196 ps | met |
| Clock skew, SS / FF | at most 80 ps | 63 ps / 42 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 284 to 307 / 180 to 196 ps | met |
| Hold buffers | under 10% of cell area | 3.5% | met |
| SLVT cells | at most 25% | 6.1% | met |
| Outline | 3:2 at 52% utilization | 314.28 x 209.52 um core, 52.05% | met |
| Pin sides, macro faces, scan chains | specification sections 8 and 9 | floorplan check 15 of 15 | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | met |
| Global route overflow | none | 63 gcell edges (one track each) | open |
| Static IR drop | at most 3% per rail | 11.6% VDD, 12.1% VSS | open |
| DRC, LVS | no class beyond a stock block | pass (DRC on 141 of 704 windows) | met |
| Size | about 50,000 cells planned | 36,064 synthesized at `COLUMNS = 10` | see Status |

## Status

Closed in run F3: function (bench, gate simulation, coverage, mutants),
logic (equivalence with the synthesized netlist and the RTL, structure,
crossings), timing in both modes at SS, TT and FF with extracted parasitics,
clocks, electrical, placement, grid, routing, power, DRC, LVS, the throughput goal
and the project's own checks (clock report per sink class, hold-buffer area,
SLVT share, floorplan and scan check, scan shift simulation of all 17 chains,
four-state check).

Open, each listed in `signoff/pending` with its figure:

- **Static IR drop** is 11.6% on VDD and 12.1% on VSS against 3%, with every
  SRAM charged 2.5 mW as if accessed in every cycle. The strap
  pairs that no bump column reaches, in the macro channels and between bump
  columns, are fed only through the rails. M8 bridges into the channels and a
  brick mesh of M8 over the logic, applied to the routed database
  (`make grid-trial`), gave 3.05% and 3.46%, but the mesh's added stacks
  collide with signal wires, so the grid stage does not yet draw them
  (`runs/signoff_run1.rst`).
- **Global route overflow** is 63 gcell edges, one track each over the flow's
  25%-reduced capacity, at the macro pin faces (`runs/placement.rst`, section
  9). Detailed routing and the sign-off's routing check are clean.
- **Size.** `COLUMNS = 10` comes nearest the planned 50,000 cells and gives
  36,064 synthesized cells. Nothing was added to reach the plan
  (`runs/synthesis.rst`).

Run F3 ended `SIGNOFF FAIL ... 27 passed; failed: ir` before the drop was
listed, and reads SIGNOFF OPEN with `signoff/pending`. The block is flat, the only level, so flat timing across a hierarchy does not
apply. RTL freeze was declared at commit `2f50a94`: later RTL changes need a
reason from a report, a review or a failing test.

## Documents

`doc/specification.rst` (function, clocks, floorplan, power and budgets),
`doc/interface.rst` (ports, words, order rules), `doc/integration.rst`,
`doc/design_review.rst`, and the run records in `runs/`.

## Building and testing

```
make test
```

runs what CI runs (`.ci/run`): the reference model's check, the sign-off
command's function checks (`lock`, `design`, `bench`, `mutants`, `coverage`),
the flow through global placement with its constraint checks, the equivalence
proof of the placed netlist, the early sign-off run on the placed design, and
the floorplan and scan check.

`make signoff` rebuilds the layout from a clean checkout to GDS, writes the
hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC and the clock report), runs the project's own checks and the whole
sign-off, and reports what failed. Build output goes to `build/`, which may be
a link to a cache folder.

## Tools

The project needs the `signoff` command, which is its sign-off (only SIGNOFF
PASS is signed off), OpenROAD, Verilator, KLayout and Python 3, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.
