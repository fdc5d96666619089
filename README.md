# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure.

**Release 1.4 is commit `7e67adf`.** It adds `nowra_ime-compact`, a
compact derivative of release 1.3: the same function and netlist, laid out
afresh on a 3:2 outline at 60% utilization with a die of 58,224.5 um2, 13.1%
under the 66,984 um2 of release 1.3, with its own floorplan, grid, bump
lattice, clock tree, output port stage, spares, sign-off and hand-off views
(`compact/`, `runs/compact.rst`). Both layouts of release 1.4 read
`REVISION` 0x13, since the register numbers the function. Built from a clean
checkout of it, `make signoff` builds all five layouts, release 1.0 from the
released RTL and flow, release 1.1 (commit `05034a9`) on release 1.0, release
1.2 (commit `433b264`) on release 1.1, release 1.3 (commit `435ca04`) on
release 1.2, and the derivative from the release 1.3 netlist, and ends with
all five configurations at SIGNOFF PASS and every own check passing (run
X4), with the DEFs of releases 1.0 to 1.3 the same byte for byte as in run
W5. The derivative's record and release runs pass (runs C13 and C14,
`runs/release.rst`, section 7). Release 1.0 is commit `b00f218`. The global
route overflow before detailed routing, which the sign-off command does not
check, stays open (see Status).

![Routed compact derivative (run C12): the 18 macros in grey, the density of placed cells in blue, the signal wires in green, the flop of each of the 52 spare groups in yellow and the 8 revision pairs in pink by the ring node](runs/pictures/layout_C12_compact.png)

## Targets and results

The figures below come from run X4 (`make signoff` in a clean checkout of
release 1.4, `runs/release.rst`, section 7), with the project's own checks of
that run, on the release 1.3 layout and on the compact derivative, whose
layouts are the same byte for byte as those of runs W5 and C13. Figures
marked *estimate* rest on the SRAM's typical-only timing view or on the
specification's SRAM power estimates. The clock report now runs on the
place-and-route tool, which times both corners with the extracted wires, so
the release 1.3 clock figures differ from those of its own record by up to 5
ps. The figures of releases 1.0 to 1.2 are in `runs/release.rst`,
`runs/eco.rst` and `runs/spares.rst`.

| Target | Specification | Release 1.3 (run X4) | Compact derivative (run X4) | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns | setup +42 ps, hold +8 ps over every mode and corner (SRAM paths: estimate) | setup +42 ps, hold +10 ps | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | the same | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | 1,360 | met |
| Default weight, field bias, `REVISION` | as specified | 12 bench runs, RTL and netlist; `WEIGHT` resets to 16, register 3 reads 0x13 | the same bench on the derivative's netlist, 0x13 | met |
| SRAM accesses | at most 5 reads and 2 writes a cycle, per-macro rule | asserted at every edge of every run, RTL and netlist | the same | met |
| Clock insertion, SS / FF | at most 350 ps | 319.5 ps / 200.3 ps | 324.1 ps / 205.0 ps | met |
| Clock skew, SS / FF | at most 80 ps | 73.2 ps / 48.4 ps | 69.4 ps / 46.8 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 285.8 to 306.2 / 186.8 to 200.3 ps | 295.4 to 315.0 / 187.8 to 205.0 ps | met |
| SRAM clock lead, SS / FF | at most 45 ps / about 25 ps | 41.2 ps / 26.0 ps | 33.8 ps / 20.7 ps | met |
| Hold buffers | under 10% of cell area | 3.6% | 3.73% | met |
| SLVT cells | at most 25% | 7.6% (spares apart) | 5.36% (spares apart) | met |
| Outline | 3:2; 52% (release 1.3) and 60% (derivative) utilization | 314.28 x 209.52 um core, 52.05%, die 66,984 um2 | 292.84 x 195.21 um core, 59.95%, die 58,224.5 um2 (goal at most 58,225.5) | met |
| Pin sides, macro faces, keep-outs, scan chains | specification sections 8, 9 and 14.6 | floorplan check 15 of 15 | floorplan check 15 of 15, the 8 edge strips kept out | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | the same | met |
| Static IR drop | at most 3% per rail | 2.74% VDD, 2.65% VSS at 101.3 mW (estimate) | 2.20% VDD, 2.50% VSS at 100.6 mW, 24 bumps a rail (estimate) | met |
| Metal-only fix of release 1.3 | no cell changed; V4 and above, base layers and clock tree as in release 1.2 | frozen 19 of 19; 1 added and 1 removed (the tie pair of bit 0), 9 of 9 nets; M1 to M4 and V1 to V3 only | - | met |
| Spares | whole groups of 12, each logic cell within 30 um, pins clear of M1 to M3, ties inside the group on M1 to M4 | 60 groups left after the fix, 30.37 um at most, 3 cells beyond 30 um | 52 groups, 28.00 um at most; every pin 45 nm clear on M1 to M3; no placed cell moved | met (1.3 reach listed) |
| `REVISION` pairs | 8 pairs side by side, one read-path connection a bit | read path on the cells of 0x13 | the same, restored by the spare stage | met |
| Output ports | each port the only load of its net; views agree with the block within 1% or 5 ps | 167 of 167; 766 of 786 ports agree in `func` and in `shift`, the 2 resets listed, 18 without an arc | the same | met |
| Global route overflow | none | release 1.0: 38 gcell edges; 1.1: 11; 1.2: 16; 1.3 keeps the placement of 1.2 | 70 gcell edges (best of runs C2 to C4 and C9 that meets every limit) | open |
| DRC, LVS | no class beyond a stock block | pass | pass | met |
| Mutants | at least 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | met |
| Size | about 50,000 cells planned | 36,064 synthesized at `COLUMNS = 10` (36,155 for release 1.3) | 36,155 | see Status |

## Status

Closed in release 1.4 (runs X4, C13 and C14, `runs/release.rst`, section 7),
on the compact derivative: function with the locked bench of release 1.3 on
its netlist (bench, gate simulation, coverage, mutants), logic (equivalence
with the release 1.3 netlist and RTL, structure, crossings), timing in both
modes at SS, TT and FF with extracted parasitics, clocks, electrical,
placement, grid, routing, power, static drop with the derivative's own bump
lattice, DRC, LVS, the goal on the die area and the record, and the
project's own checks (floorplan and scan at 60% with the edge strips kept
out, clock report per sink class, hold-buffer area, SLVT share, spares with
their reach, tie wires, pin clearance and revision pairs at 0x13, every cell
and wire of the routed derivative kept by the spare stage, scan shift
simulation of all 17 chains, four-state check, output port loads, the views
of both modes against the block's own timing port by port, and the feed
points against the final DEF). The same run rebuilt releases 1.0 to 1.3,
whose DEFs kept their digests, and passed their configurations and checks
again. The clock report of every release now runs on the place-and-route
tool, which times both corners with extracted wires, and the clock figures of
the released layouts move by up to 5 ps on it, all within their limits. The metal fix finds the ring reset leaf by
query, and the release 1.3 DEF keeps its digest.

Open:

- **Global route overflow** before detailed routing, in `signoff/pending`
  with its figures, one track over the flow's 25%-reduced capacity: 38 gcell
  edges for release 1.0, at the macro pin edges and in the west channel
  (`runs/closure.rst`, section 2), 11 for release 1.1 and 16 for release 1.2
  when their placements are routed globally afresh (`make eco-congestion`,
  `make spares-congestion`); release 1.3 keeps the placement of release 1.2.
  The compact derivative has 70, mostly at the pin faces of the east inner
  column and of the current-block macros. Four changes at their causes were
  tried on it (runs C2 to C4 and C9): the tree's branch points took it from
  108 to 68 and stayed, and taking the supply stacks 1.2 um from two pin
  edges off gave 42 but raised the `VSS` drop to 3.10%, over the limit
  (`runs/compact.rst`). The route stage allows the overflow
  (`ROUTE_ALLOW_OVERFLOW`). Detailed routing and the sign-off's routing check
  are clean on all five layouts.
- **Plan figures not kept in the derivative.** A rail above about 2.7% was to
  get a narrower M9 pitch, but 18 pairs put a second strap of each net into
  both channels and the channels then read up to 27.7% on `VSS`; the
  current-block macros moved 5.13 um east instead (the specification, section
  14.6.4). The centre loses 21.44 um, not 21.9 um.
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
sign-off run on the placed design, and the floorplan and scan check, then
the compact derivative's flow through placement with its floorplan check and
its early sign-off run (`make compact-ci`).

`make signoff` rebuilds the five layouts from a clean checkout to GDS:
release 1.0 (`build/backend`, `build/flow`), release 1.1 (`build/eco`),
release 1.2 (`build/spares`), release 1.3 (`build/metal`) and the compact
derivative (`build/compact`). It writes the hand-off views of releases 1.2
and 1.3 and of the derivative (`build/compact/handoff`, the same files). `make handoff` gives those of release
1.3, in `build/metal/handoff`: `nowra_ime.gds`, `nowra_ime.lef`,
`nowra_ime_SS.lib`, `nowra_ime_TT.lib`, `nowra_ime_FF.lib`, the same three of
`shift` as `nowra_ime_shift_*.lib`, `nowra_ime.v`, `nowra_ime.spef`,
`nowra_ime_func.sdc`, `nowra_ime_shift.sdc`, `clock_report.rpt` and
`port_timing.txt`. It then runs the project's own checks on every layout and
the whole sign-off on each configuration (`signoff/nowra_ime.toml`,
`signoff/nowra_ime_eco.toml`, `signoff/nowra_ime_spares.toml`,
`signoff/nowra_ime_metal.toml` and `signoff/nowra_ime_compact.toml`), and
reports what failed. `make compact-spares-layout` builds the derivative
alone, `make compact-groute` stops a trial of it after the global route,
`make compact-own-checks`, `make compact-spares-check` and their `-bad`
targets run its checks on it and on faulty copies, and `make compact-picture`
draws it. `make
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
