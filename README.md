# Elberton-TDC

Elberton-TDC is the 32-channel multiphase SPAD edge extractor of a lidar
receiver's logic die, in IHP SG13G2 at 140 MHz. Each cycle it takes a 32-bit
phase word from each of 32 macropixel channels, finds the leading edges after
deskew and a bubble filter, and turns them into timestamped photon events,
framed with intensity records and trailers onto a 64-bit valid/ready readout
port with a ready latency of one cycle. It is built as a top level
(`etdc_top`) with four copies of one hardened partition (`etdc_part`, eight
channels and four queue SRAMs each) and two output FIFO SRAMs. The
specification, interface and integration notes are in `doc/`.

![Top level, routed and filled](doc/images/top_routed.png)

The picture shows the routed top of run SO1: the four partitions along the
south edge, the keep-out for the TSV field between `u_part2` and `u_part3`,
and the north strip with the two FIFO SRAMs. The routed partition is in
`doc/images/part_routed.png`.

## Status

The design is not signed off. The RTL is frozen at commit `c9eeed8`. Both
levels are routed, filled and merged to GDS from a clean checkout by
`make signoff` (run SO1, commit `4d2da84`, 62 minutes). The partition passes
every check of the sign-off command except DRC, whose markers all came from
the flow's own metal fill, and the record of figures. The fill has since been
fixed (commits `71023bf` and `dbfc1cf`), and DRC alone passes on the
partition refilled with it (run SO1-D). The top misses its IR
budget by far (3.66% against 1.0%) and buffers no ports; its whole run was
stopped by the machine's memory limit before DRC and LVS, and LVS run alone
then found one short of VDD with two signal nets (run SO1-T). Flat timing across the
hierarchy misses hold by 2.4 ns, although each level passes alone. Every
miss stands in `signoff/pending` with its figure and cause, and the run
records in `runs/` say what was run and what was not.

Results below come from run SO1 (commit `4d2da84`) unless the row names
another run. Timing is at the slow corner (1.08 V, 125 C) for setup and the
fast corner (1.32 V, -40 C) for hold, with 5% OCV and extracted parasitics.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Readout throughput, workload | at least 1.99 events a cycle | 2.000 | SO1 bench `workload` | met |
| Throughput, one saturated partition | two events a cycle | 2.000 | SO1 bench `burst` | met |
| Window latency | at most 9 cycles | 7, or 8 when staged (RTL assertion) | SO1 bench | met |
| Testbench, mutants, coverage | all runs; 26 of 30 and 14 of 20 mutants; 90% | 12 of 12; pass at both levels; pass | SO1 | met |
| Setup and hold, partition | met at slow with OCV, hold at fast | +0.275 ns, +0.099 ns | SO1 | met |
| Setup and hold, top alone | met | +0.537 ns setup; hold met | SO1 | met |
| Setup and hold, flat across levels | met | -0.294 ns setup, -2.447 ns hold | SO1 | open |
| Static IR drop | 2% at 1.25 times peak power (0.6% partition, 1.0% top) | 0.094% partition, 3.66% top | SO1 | open |
| Antennas | none | none at either level | SO1 | met |
| DRC, partition | clean, no waiver | 1,254 fill markers in SO1; none with the fixed fill | SO1, SO1-D | met by DRC alone; whole run not repeated |
| DRC and LVS, top | clean, no waiver | LVS: one short of VDD with two signal nets; DRC not finished | SO1-T | open |
| LVS, partition | clean | clean | SO1 | met |
| Density after fill | every window within rule | top passes with SO1's fill; the fixed fill passes at the partition (TopMetal2 is the top's) and is not yet run at the top | SO1, SO1-D | open |
| Decap | 5% of row area, some in every 100 um square | 6.91% partition, 7.08% top, every square | SO1 | met |
| Spare cells | a group within 100 um of every cell | 90.0 um partition, 81.1 um top | SO1 | met |
| MBIST and TAP on final netlists | pass | pass | SO1 | met |
| Scan shift through all chains | every chain | 20 of 20 on final netlists | SO1 | met |
| Port buffers | a buffer at each port | partition yes; top 1,080 ports without | SO1 | open |
| Partition size | about 16,000 cells | 15,786 logic cells (EDGE_SLOTS 4) | SO1 | met |
| Top size | at most 1.5 x 24,000 cells | 24,928 synthesized | S1 | met |
| Outlines | partition about 1.6:1, top about 5:2 | 878.40 x 1,391.04 um (1.58); 4,242.24 x 1,799.28 um (2.36) | SO1 | met |

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the sign-off
command `signoff`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. Everything that names those
tools lives in `tools/`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests; sign-off's lock, design, bench, mutant and
coverage checks at both levels; the four-state reset bench on the RTL; the
partition flow through global placement with its constraint, macro and supply
checks; the equivalence check of that netlist against the RTL; early sign-off
at both levels; the floorplan check; and the scan shift bench on the stitched
partition.

`make signoff` rebuilds both levels to GDS, runs the sign-off command at both
levels and then the project's own checks on the final layouts. Other
targets: `make synth`, `make pnr-part`, `make pnr-part-views`, `make pnr-top`,
`make cases` (regenerates `tests/cases/` from `model/`) and `make lint`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, scan shift and reset benches |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model unit tests and generated cases |
| `constraints/` | SDC for each mode and level |
| `flow/` | layout flow library and per-block scripts |
| `scripts/` | floorplan check, fill, GDS, decap, spare, flat timing and IR scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool layer: synthesis script, make includes, tool notes |
