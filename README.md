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

The picture shows the routed top of run SO3: the four partitions along the
south edge on their band of port buffers, the keep-out for the TSV field
between `u_part2` and `u_part3`, the north strip with the two FIFO SRAMs, and
the supply band along the north edge. The TopMetal2 straps cover most of the
view. The routed partition is in `doc/images/part_routed.png`.

## Status

Release 1.0 is being run from a clean clone. At commit `dce1cc6` the
partition's record and release runs (run R3-P) end in SIGNOFF PASS with 30 and
31 checks, on its filled GDS, DRC clean with the kit's main and extra rules
and LVS clean. The top's first release attempts on the 5:2 outline failed
one check each, and each was fixed at its cause: the ring's capture
acknowledge missed hold by 57 ps in shift mode at the fast corner (a delay
cell now stands ahead of each synchronizer), and the drop on VSS was 1.026%
against the top's 1.0% at the south end of the west column (the first tap now
stands beside the column). The top's record and release runs on the fixed
layout are in progress, and until they pass the design is not signed off.
`runs/release_1.rst` records the attempts, and `signoff/pending` is empty.

The table below is from runs SO3-P and SO3-T, on the outline of RTL freeze
(4,242.24 x 1,874.88 um); the release figures replace it when the release
runs end.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at each level | PASS, partition (29 checks) and top (30 checks) | SO3-P, SO3-T | met |
| Readout throughput, workload | at least 1.99 events a cycle | 2.000 | SO3-T bench `workload` | met |
| Throughput, one saturated partition | two events a cycle | 2.000 | SO3-T bench `burst` | met |
| Window latency | at most 9 cycles | 7, or 8 when staged (RTL assertion) | SO3 bench | met |
| Testbench, mutants, coverage | every run; the mutation and coverage bars | 12 of 12 runs; 27 (top) and 28 (partition) of 30 mutants; 98.9% and 98.6% of lines | SO3-T, SO3-P | met |
| Setup and hold, partition | met at slow with OCV, hold at fast | +0.129 ns, +0.105 ns | SO3-P | met |
| Setup and hold, top | met | +0.440 ns, +0.080 ns | SO3-T | met |
| Setup and hold, flat across levels | met in every mode | worst register paths +0.161 ns setup (func), +0.014 ns hold (shift, fast) | SO3 flat timing | met |
| Static IR drop at the workload's power | 0.6% partition, 1.0% top | 0.103% partition, 0.806% top (VSS) | SO3-P, SO3-T | met |
| Static IR drop at 1.25 times that power | 2% across both levels | 1.120% (VSS) | SO3 total IR | met |
| Power, workload window | reported | 67.4 mW a partition, 356.5 mW the top with its partitions | SO3-P, SO3-T | - |
| Antennas | none | none at either level | SO3 | met |
| DRC | clean, no waiver | clean at both levels | SO3-P, SO3-T | met |
| LVS | clean | clean at both levels | SO3-P, SO3-T | met |
| Density after fill | every rule | passes at both levels (TopMetal2 is the top's) | SO3 | met |
| Decap | 5% of row area, some in every 100 um square | 6.91% partition, 7.10% top, every square | SO3 | met |
| Spare cells | a group within 100 um of every cell | 90.0 um partition, 73.8 um top | SO3 | met |
| Port buffers | a buffer at each port | every port at both levels | SO3 | met |
| MBIST and TAP on final netlists | pass | pass | SO3 | met |
| Scan shift through all chains | every chain | 20 of 20 on final netlists | SO3 | met |
| Partition size | about 16,000 cells | 15,786 logic cells (EDGE_SLOTS 4) | SO3-P | met |
| Top size | at most 1.5 x 24,000 cells | 24,937 synthesized | SO3-T | met |
| Outlines | partition about 1.6:1, top about 5:2 | 878.40 x 1,391.04 um (1.58); 4,242.24 x 1,874.88 um (2.26) | SO3 | partition met; the top is flatter than planned (specification, section 10.1) |
| Bank channel mouths | under 60% of Metal3 and Metal5 tracks | 65% to 80%, no global route overflow | P1 | open |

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

`make handoff` gathers what chip integration receives into `build/handoff/`
from the signed-off layouts, the sign-off runs of both levels and
`make flat-timing-final`: GDS, LEF, Liberty at three corners, netlists, SPEF,
the SDC of each mode, the timing, IR and density reports, the pin orders and
a manifest with sizes and SHA-256 sums. `make doc-pins` regenerates the pin,
outline and scan chain tables under `doc/pins/` that the integration notes
include, and the top's sign-off compares them with those built from its
layout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, scan shift and reset benches |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model unit tests and generated cases |
| `constraints/` | SDC for each mode and level |
| `flow/` | layout flow library and per-block scripts |
| `scripts/` | floorplan check, fill, GDS, decap, spare, flat timing, IR and hand-off scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes with their generated pin tables, design review |
| `runs/` | run table and run records |
| `tools/` | tool layer: synthesis script, make includes, tool notes |
