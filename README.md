# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure. The compact derivative `nowra_ime-compact` lays out the
release 1.3 netlist afresh on a 3:2 outline at 60% utilization, and the
speed grade `nowra_ime-fast` runs the same function at 1.2 GHz on release
1.3's outline, pins and bumps.

![Routed 1.2 GHz grade (run H14): the 18 macros in grey, the density of placed cells in blue, the signal wires in green, the flop of each of the 70 spare groups in yellow and the 8 revision pairs in pink by the ring node](runs/pictures/layout_H14_fast.png)

## 1 Targets and Results

The figures of release 1.3 and the derivative come from run X4, `make
signoff` in a clean checkout of release 1.4 (commit `7e67adf`), with the
project's own checks of that run. Those of the grade come from its record
run H14 and its own checks on the layout built from commit `9a0f3e0`
(`runs/fast.rst`). Run X5, `make signoff` in a clean checkout of commit
`2fb0c7d`, rebuilt all six layouts with the same DEFs and passed every
configuration and own check again. Figures marked *estimate* rest on the SRAM's typical-only timing view or on
the specification's SRAM power estimates. The clock figures are those of the
clock report on the place-and-route tool (`runs/release.rst`, section 7).

| Target | Specification | Release 1.3 (run X4) | Compact derivative (run X4) | 1.2 GHz grade (run H14) | Status |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns (grade 0.833 ns) | setup +42 ps, hold +8 ps over every mode and corner (SRAM paths: estimate) | setup +42 ps, hold +10 ps | setup +17 ps, hold +13 ps over every mode and corner (SRAM paths: estimate) | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met in `func` and `shift` | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | the same | the same, budgets in ps | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | 1,360 | 1,360 | met |
| Default weight, field bias, `REVISION` | as specified | 12 bench runs, RTL and netlist; `WEIGHT` resets to 16, register 3 reads 0x13 | the same bench on the derivative's netlist, 0x13 | the same bench on the grade's RTL at 943 and 833 ps and its netlist, 0x13 | met |
| SRAM accesses | at most 5 reads and 2 writes a cycle, per-macro rule | asserted at every edge of every run, RTL and netlist | the same | the same | met |
| Clock insertion, SS / FF | at most 350 ps | 319.5 ps / 200.3 ps | 324.1 ps / 205.0 ps | 317.9 ps / 203.9 ps | met |
| Clock skew, SS / FF | at most 80 ps | 73.2 ps / 48.4 ps | 69.4 ps / 46.8 ps | 71.3 ps / 48.8 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 285.8 to 306.2 / 186.8 to 200.3 ps | 295.4 to 315.0 / 187.8 to 205.0 ps | 285.5 to 312.4 / 186.1 to 202.5 ps | met |
| SRAM clock lead, SS / FF | at most 45 ps / about 25 ps | 41.2 ps / 26.0 ps | 33.8 ps / 20.7 ps | 32.6 ps / 21.1 ps | met |
| Hold buffers | under 10% of cell area | 3.6% | 3.73% | 3.03% | met |
| SLVT cells | at most 25% | 7.6% (spares apart) | 5.36% (spares apart) | 5.96% (spares apart) | met |
| Outline | 3:2; 52% (release 1.3) and 60% (derivative) utilization | 314.28 x 209.52 um core, 52.05%, die 66,984 um2 | 292.84 x 195.21 um core, 59.95%, die 58,224.5 um2 (goal at most 58,225.5) | release 1.3's core and die, 51.61%; counted cells 5,784.6 um2 against 6,096.6 um2 | met |
| Pin sides, macro faces, keep-outs, scan chains | specification sections 8, 9 and 14.6 | floorplan check 15 of 15 | floorplan check 15 of 15, the 8 edge strips kept out | floorplan check 15 of 15; abstract's outline and signal pins as release 1.3's, 4 more supply pieces a rail under the same bumps | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | the same | the same | met |
| Static IR drop | at most 3% per rail | 2.74% VDD, 2.65% VSS at 101.3 mW (estimate) | 2.20% VDD, 2.50% VSS at 100.6 mW, 24 bumps a rail (estimate) | 2.60% VDD, 2.86% VSS at 112.3 mW, every SRAM charged 2.83 mW (estimate) | met |
| Metal-only fix of release 1.3 | no cell changed; V4 and above, base layers and clock tree as in release 1.2 | frozen 19 of 19; 1 added and 1 removed (the tie pair of bit 0), 9 of 9 nets; M1 to M4 and V1 to V3 only | - | - | met |
| Spares | whole groups of 12, each logic cell within 30 um, pins clear of M1 to M3, ties inside the group on M1 to M4 | 60 groups left after the fix, 30.37 um at most, 3 cells beyond 30 um | 52 groups, 28.00 um at most; every pin 45 nm clear on M1 to M3; no placed cell moved | 70 groups, 27.65 um at most; every pin 45 nm clear on M1 to M3; no placed cell moved | met (1.3 reach listed) |
| `REVISION` pairs | 8 pairs side by side, one read-path connection a bit | read path on the cells of 0x13 | the same, restored by the spare stage | the same, restored by the spare stage | met |
| Output ports | each port the only load of its net; views agree with the block within 1% or 5 ps | 167 of 167; 766 of 786 ports agree in `func` and in `shift`, the 2 resets listed, 18 without an arc | the same | 167 of 167; 766 of 786 ports agree in `func` and in `shift` | met |
| Global route overflow | none | release 1.0: 38 gcell edges; 1.1: 11; 1.2: 16; 1.3 keeps the placement of 1.2 | 70 gcell edges (best of runs C2 to C4 and C9 that meets every limit) | 91 gcell edges | open |
| DRC, LVS | no class beyond a stock block | pass | pass | pass | met |
| Mutants | at least 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 18 of 20; 5 survivors in the key compare tree | met |
| Size | about 50,000 cells planned | 36,064 synthesized at `COLUMNS = 10` (36,155 for release 1.3) | 36,155 | 33,811 synthesized | see Status |

## 2 Status

Every target marked met is closed. Every sign-off configuration of the six
layouts passes in run X5 (`runs/release.rst`, section 8), the grade's also
in runs H14 (record) and H15 (release bars). What each release changed, its
commit, runs and build are recorded in `runs/release.rst`. `rtl/` and the
released bench are locked as release 1.0 and change only through the patches
in `eco/`. The open items are these.

| Item | Where it stands | Record |
|---|---|---|
| Global route overflow before detailed routing | in `signoff/pending`, since the sign-off does not check it; detailed routing and the sign-off's routing check are clean | `runs/compact.rst`, section 2, and `runs/fast.rst`, section 7 (the trials of the derivative and the grade) |
| Spare reach after the fix | three cells of release 1.3 at 30.37 um from a whole group, listed with no bar | `runs/metal.rst`, section 6 |
| Plan figures not kept | 12 cells in 61 groups, not 13 in 50 to 60; the derivative's current-block macros 5.13 um east in place of a narrower M9 pitch, and the centre loses 21.44 um, not 21.9 um | the specification, sections 14.4, 14.6.2 and 14.6.4 |
| Size | nothing added to reach the planned 50,000 cells | `runs/synthesis.rst` |
| Resets in the views | setup arcs of `rst_n` and `ring_rst_n` differ from the block's, and the chip takes their bound from the SDC | `doc/integration.rst`, section 7 |
| Grade: proof of the top | every changed unit is proved against release 1.3, the aligners and row engines and best select with the accumulators by induction in the open formal tools; the aligners' row sums only after the first engine edge that follows power-up, and the whole-design proof ends with no answer | the specification, section 14.7.8 |
| Grade: surviving mutants | 5 of 50 survive the locked bench, all in the key compare tree of best select, which its cases do not reach; the bench and cases are locked, and the proof of the key compare against release 1.3's compare refuses each of their edits (`make fast-equiv-key-bad`) | `runs/fast.rst`, section 4 |
| Grade: abstract's supply pins | release 1.3's pieces and 4 more a rail on the channel straps under the same bumps | `doc/integration.rst`, section 12.1 |

## 3 Building and Testing

CI runs `.ci/run`, which checks for the tools and calls

```
make ci THREADS=8
```

for the model check, the function checks of releases 1.0 to 1.3, the release
1.3 bench on the release 1.2 RTL (which must fail), the flow of release 1.0
through global placement with the equivalence of its netlist, and that of
the derivative through placement, each with its floorplan check and early
sign-off run. Beside these, on cores of its own, runs the grade's chain: its
bench, synthesis, counted area, flow through global placement with the
floorplan check, unit proofs with the induction proof of best select, the
equivalence of its placed netlist and its early sign-off run. Each part
prints its time.

`make signoff` rebuilds every layout from a clean checkout to GDS, runs the
project's own checks and the sign-off of each configuration in `signoff/`,
and reports what failed. Output goes to `build/`, which may be a link to a
cache folder. Release 1.0 is built in `flow` and `backend`, 1.1 in `eco`, 1.2
in `spares`, 1.3 in `metal`, the derivative in `compact` and the grade in
`fast`, and the hand-off views of the last four in `handoff` below their
folders.

## 4 Documents and Tools

The specification, interface, integration notes and design review are in
`doc/`, and every run is listed in `runs/README.rst`. The project needs the
`signoff` command, which is its sign-off (only SIGNOFF PASS is signed off),
OpenROAD, Verilator, KLayout, Python 3, Yosys with SymbiYosys and Yices, and
cvc5 (Debian package `cvc5`, for the aligner proof in `make signoff`), and
the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.
