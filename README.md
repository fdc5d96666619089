# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over 48 x 17 candidates, scores the
frame and both field searches in one pass, and returns the best frame vector,
the best vector of each field and the frame or field decision. It is a flat
ASAP7 block at 1.06 GHz with 18 `fakeram7_64x256` macros, its own clock tree
and hold closure.

Release 1.6 is delivered as three layouts of one function, each laid out
afresh from its netlist: `nowra_ime-status` on release 1.3's outline, pins
and bumps at 943 ps, which takes release 1.3's place on the chip; the compact
derivative `nowra_ime-compact` on a 3:2 outline at 60% utilization; and the
speed grade `nowra_ime-fast` at 1.2 GHz on release 1.3's outline. Release 1.6
reads `STATUS` correctly after a ring reset, reads 0x16 in `REVISION`, and is
timed with the SRAM's setup and hold checks at 55 ps.

![Routed release 1.6 layout on release 1.3's outline (run N12, the layout of run X6): the 18 macros in grey, the density of placed cells in blue, the signal wires in green, the flop of each of the 70 spare groups in yellow and the 8 revision pairs in pink by the ring node](runs/pictures/layout_N12_status.png)

## 1 Targets and Results

The figures come from run X6, `make signoff SIGNOFF_OPTIONS=--record` on a
clean checkout of commit `d6d435e`, with the project's own checks of that run,
and the derivative's sign-off figures from run X7 on the same build after its
configuration was corrected (`runs/status.rst`, section 6). Figures marked
*estimate* rest on the SRAM's typical-only timing view or on the
specification's SRAM power estimates. The clock figures are those of the
clock report on the place-and-route tool.

| Target | Specification | Release 1.6 on release 1.3's outline | Compact derivative | 1.2 GHz grade | Status |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.943 ns (grade 0.833 ns) | setup +62.5 ps, hold +1.5 ps over every mode and corner (SRAM paths: estimate) | setup +69.7 ps, hold +8.4 ps | setup +30.8 ps, hold +12.0 ps | met |
| SRAM setup and hold | 55 ps at every corner | timed so in every mode, corner, repair and sign-off | the same | the same | met |
| Ring clock / scan shift | 5.0 ns / 10 ns | met in `func` and `shift` | met in `func` and `shift` | met in `func` and `shift` | met |
| Port budgets, uncertainty, 5% OCV | as specified | sdc, constrained, exceptions pass | the same | the same, budgets in ps | met |
| Throughput | at most 2,165 cycles a two-reference block | 1,360 (testbench workload) | 1,360 | 1,360 | met |
| `STATUS` after a ring reset | 0 until the handshake, then the count | read every `ring_clk` cycle after two ring resets held over results (`ring_reset` run); release 1.3 fails the check | the same bench on the release 1.6 RTL | the same bench on the grade's RTL at 833 ps (sign-off) and 943 ps (`make fast-bench`) | met |
| Default weight, field bias, `REVISION` | as specified | 12 bench runs, RTL and netlist; `WEIGHT` resets to 16, register 3 reads 0x16 | the same, 0x16 | the same, 0x16 | met |
| SRAM accesses | at most 5 reads and 2 writes a cycle, per-macro rule | asserted at every edge of every run, RTL and netlist | the same | the same | met |
| Clock insertion, SS / FF | at most 350 ps | 332.0 ps / 206.7 ps | 308.3 ps / 203.5 ps | 305.2 ps / 196.4 ps | met |
| Clock skew, SS / FF | at most 80 ps | 78.3 ps / 45.7 ps | 65.5 ps / 49.3 ps | 70.3 ps / 50.0 ps | met |
| Port registers' arrival, SS / FF | 300 / 190 ps within 25 ps | 286.3 to 319.4 / 183.9 to 205.7 ps | 287.7 to 308.3 / 185.3 to 200.9 ps | 276.2 to 300.3 / 178.7 to 194.6 ps | met |
| SRAM clock lead, SS / FF | at most 45 ps / about 25 ps | 36.1 ps / 21.5 ps | 39.3 ps / 24.4 ps | 36.2 ps / 24.2 ps | met |
| Hold buffers | under 10% of cell area | 3.47% | 3.78% | 3.06% | met |
| SLVT cells | at most 25% | 11.33% (spares apart) | 8.68% (spares apart) | 8.95% (spares apart) | met |
| Outline | 3:2; 52% (release 1.3's outline) and 60% (derivative) utilization | 314.28 x 209.52 um core, 52.09%, die 66,984 um2; die, pins, macros, rows and grid as release 1.3's | 292.84 x 195.21 um core, 59.96%, die 58,224.5 um2 (goal at most 58,225.5) | release 1.3's core and die, 51.56%; counted cells 5,756.9 um2 against 6,106.0 um2 | met |
| Pin sides, macro faces, keep-outs, scan chains | specification sections 8, 9 and 14.6 | floorplan check 15 of 15 | floorplan check 15 of 15, the 8 edge strips kept out | floorplan check 15 of 15; LEF footprint 5 of 5 against the release 1.6 layout's | met |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supplies M1, M2, M8, M9 | the same | the same | met |
| Static IR drop | at most 3% per rail | 2.62% VDD, 2.56% VSS at 101.0 mW (estimate) | 2.41% VDD, 2.65% VSS at 101.3 mW (estimate) | 2.60% VDD, 2.69% VSS at 112.6 mW, every SRAM charged 2.83 mW (estimate) | met |
| Spares | whole groups of 12, each logic cell within 30 um, pins clear of M1 to M3, ties inside the group on M1 to M4 | 70 groups, 27.97 um at most; every pin 45 nm clear on M1 to M3; no placed cell moved | 54 groups, 28.00 um at most; every pin 45 nm clear on M1 to M3 and 90 nm from other cells' pins; no placed cell moved | 71 groups, 27.97 um at most; every pin 45 nm clear on M1 to M3; no placed cell moved | met |
| `REVISION` pairs | 8 pairs side by side, one read-path connection a bit | read path on the cells of 0x16, put back by the spare stage | the same | the same | met |
| Output ports | each port the only load of its net; views agree with the block within 1% or 5 ps | 167 of 167; 766 of 786 ports agree in `func` and in `shift`, the 2 resets listed, 18 without an arc | 167 of 167; 766 of 786 ports agree in `func` and in `shift` | 167 of 167; 766 of 786 ports agree in `func` and in `shift` | met |
| Global route overflow | none | 21 gcell edges (release 1.0: 38) | 102 gcell edges | 122 gcell edges | open |
| DRC, LVS | no class beyond a stock block | pass | pass | pass | met |
| Mutants | at least 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 18 of 20; 5 survivors in the key compare tree | met |
| Size | about 50,000 cells planned | 36,313 synthesized at `COLUMNS = 10` | 36,313 | 33,569 synthesized | see Status |

## 2 Status

Every target marked met is closed. Every sign-off configuration of the
three layouts passes, in runs X6 and X7 (`runs/status.rst`, section 6). What each
release changed, its commit, runs and build are recorded in
`runs/release.rst`. `rtl/` and the released bench are locked as release 1.0
and change only through the patches in `eco/`. The open items are these.

| Item | Where it stands | Record |
|---|---|---|
| Global route overflow before detailed routing | in `signoff/pending`, since the sign-off does not check it; the derivative and the grade have more edges than their release 1.4 and 1.5 layouts (70 and 91), and no change was tried against them in this release; detailed routing and the sign-off's routing check are clean | `runs/status.rst`, section 4.4 |
| Hold margin at the `cur_data` inputs | the layout on release 1.3's outline keeps +1.5 ps of hold at FF from `cur_data[186]` to its fill control register, where the sign-off's extraction reads about 7 ps less than the flow's 8.8 ps | `runs/status.rst`, section 6 |
| Plan figures not kept | 12 cells a spare group, not 13; the derivative's current-block macros 5.13 um east in place of a narrower M9 pitch, and the centre loses 21.44 um, not 21.9 um | the specification, sections 14.4, 14.6.2 and 14.6.4 |
| Size | nothing added to reach the planned 50,000 cells | `runs/synthesis.rst` |
| Resets in the views | setup arcs of `rst_n` and `ring_rst_n` differ from the block's, and the chip takes their bound from the SDC | `doc/integration.rst`, section 7 |
| Grade: proof of the top | every changed unit is proved against release 1.6's, the aligners and row engines and best select with the accumulators by induction in the open formal tools; the aligners' row sums only after the first engine edge that follows power-up, and the whole-design proof ends with no answer | the specification, section 14.7.8 |
| Grade: surviving mutants | 5 of 50 survive the locked bench, all in the key compare tree of best select, which its cases do not reach; the bench and cases are locked, and the proof of the key compare against release 1.6's compare refuses each of their edits (`make fast-equiv-key-bad`) | `runs/fast.rst`, section 4 |
| Releases 1.0 to 1.5 | no longer built: the flow changed after them (the tree stage, the constraints), so their layouts, ECO stages and metal fix rebuild as released only from commit `231a4a3`, where `make signoff` builds all six | `runs/release.rst`, section 9 |

## 3 Building and Testing

CI runs `.ci/run`, which checks for the tools and calls

```
make ci THREADS=8
```

for the model check, the function checks of release 1.6 (lock, design,
bench, mutants and coverage), its `STATUS` and register 3 runs on the release
1.3 RTL (which must fail), the flow of release 1.6 on release 1.3's outline
through global placement with the floorplan check, the equivalence of its
placed netlist and its early sign-off run, and the derivative's flow through
placement with its early sign-off run. Beside these, on cores of its own,
runs the grade's chain: its bench, synthesis, counted area, flow through
global placement with the floorplan check, unit proofs with the induction
proof of best select, the equivalence of its placed netlist and its early
sign-off run. Each part prints its time.

`make signoff` rebuilds the three layouts from a clean checkout to GDS with
their hand-off views, runs the project's own checks and the sign-off of each
configuration, and reports what failed (`SIGNOFF_OPTIONS=--record` also
writes the record rows of `runs/signoff.csv`). Output goes to `build/`, which
may be a link to a cache folder: the layout on release 1.3's outline in
`status`, the derivative in `compact` and the grade in `fast`, each with its
views in `handoff`.

## 4 Documents and Tools

The specification, interface, integration notes and design review are in
`doc/`, and every run is listed in `runs/README.rst`. The project needs the
`signoff` command, which is its sign-off (only SIGNOFF PASS is signed off),
OpenROAD, Verilator, KLayout, Python 3, Yosys with SymbiYosys and Yices, and
cvc5 (Debian package `cvc5`, for the aligner proof in `make signoff`), and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.
