# Elberton-TDC

Elberton-TDC is the 32-channel multiphase SPAD edge extractor of a lidar
receiver's logic die, in IHP SG13G2 at 140 MHz. Each cycle it takes a 32-bit
phase word from each of 32 macropixel channels, finds the leading edges after
deskew and a bubble filter, and turns them into timestamped photon events,
framed with intensity records and trailers onto a 64-bit valid/ready readout
port. It is built as a top level (`etdc_top`) with four copies of one hardened
partition (`etdc_part`, eight channels and four queue SRAMs each) and two
output FIFO SRAMs. The specification, interface and integration notes are in
`doc/`.

![Top level after detailed placement](doc/images/top_placed.png)

The picture shows the top after detailed placement (run T1): the four
partitions along the south edge, the keep-out for the TSV field between
`u_part2` and `u_part3`, and the north strip with the two FIFO SRAMs. The
partition after placement is in `doc/images/part_placed.png`.

## Status

The design is not signed off. Both levels are placed at full size and meet
timing at placement; clock trees, routing, fill, GDS and the whole sign-off
run are the next step. Every check that is not met stands in
`signoff/pending` with its reason.

Results below come from commit `086a5f7` (CI and run P2) unless the run named
gives another; run records and their commits are in `runs/`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Readout throughput, workload | at least 1.99 events a cycle | 2.000 | bench `workload` | met |
| Throughput, one saturated partition | two events a cycle | 2.000 | bench `burst` | met |
| Window latency | at most 9 cycles | 7, or 8 when staged (RTL assertion) | bench, all runs | met |
| Testbench | all runs pass | 12 of 12 | `make test` | met |
| Scan shift, partition | every chain shifts and captures | 4 of 4 chains | P2 | met |
| Control outputs after reset | never unknown | pass on RTL and placed netlists | `make test`, T1 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | M1 | met |
| Partition size | about 16,000 cells | 16,255 (EDGE_SLOTS 4) | S1 | met |
| Top size | at most 1.5 x 24,000 cells | 24,928 | S1 | met |
| Placed timing, partition | within 5% of 7.14 ns at slow | +0.113 ns | P2 | met |
| Placed timing, top | within 5% of 7.14 ns at slow | +0.948 ns | T1 | met |
| Partition utilization | 46% at the start | 47.5% after global placement | P2 | met |
| Top utilization | 52% at the start | 51.7% floorplan, 54.5% placed | T1 | met |
| Equivalence, placed partition | proved | equivalent | `make test` | met |
| Setup and hold, slow with OCV; hold at fast | met after routing | not routed yet | | open |
| Static IR drop | 2% at 1.25 times peak power | not run (partition estimate 0.38% at flat activity) | P1 | open |
| Antennas, DRC, LVS on filled GDS | clean, no waiver | no GDS yet | | open |
| Density after fill | every window within rule | no GDS yet | | open |
| Decap | 5% of row area, some in every 100 um square | not placed yet | | open |
| Spare cells | a group within 100 um of every cell | not placed yet | | open |
| MBIST and TAP on final netlists | pass | pass on RTL (`tap_mbist`); netlists not run | | open |

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the sign-off
command `signoff`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. Everything that names those
tools lives in `tools/`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, sign-off's lock, design, bench and mutant
checks at both levels, the partition flow through global placement with its
constraint, macro and supply checks, the equivalence check of that netlist
against the RTL, early sign-off at both levels and the floorplan check.

Other targets: `make synth`, `make pnr-part`, `make pnr-part-views`,
`make pnr-top`, `make cases` (regenerates `tests/cases/` from `model/`),
`make lint` and `make signoff` (outside CI).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model unit tests and generated cases |
| `constraints/` | SDC for each mode and level |
| `flow/` | layout flow library and per-block scripts |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool layer: synthesis script, make includes, tool notes |
