# Nowra-IME

Nowra-IME is the integer motion refiner of a broadcast MPEG-2 to HEVC
transcoder. For each 16x16 luma block and each of its one or two reference
pictures it refines the MPEG-2 seed vector over a 48 x 17 search window, scores
frame and field candidates in one pass, and returns the best frame vector, the
best vector of each field and the frame or field decision. The block is
implemented flat in ASAP7 at 1.06 GHz with 18 `fakeram7_64x256` macros.

The layout picture, the table of targets and the status are filled in from the
runs recorded in `runs/`.

## Test

```
make test
```

runs what CI runs (`.ci/run`): the reference model's check, the sign-off
command's function checks (`lock`, `design`, `bench`, `mutants`), the flow
through global placement with its constraint checks, the equivalence proof of
the placed netlist, the early sign-off run on the placed design, and the
floorplan and scan check.

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD, Verilator,
KLayout and Python 3, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step.
