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

<img src="doc/images/top_routed.png" alt="Top level, routed and filled" width="640">

The picture shows the routed top of release 1.2: the west column of rows, the
four partitions along the south edge, the keep-out for the TSV field between
`u_part2` and `u_part3`, the north strip with the two FIFO SRAMs, and the
supply band along the north edge. The routed partition is in
`doc/images/part_routed.png`.

## Release 1.2

Release 1.2 is commit `a362c56`. It is release 1.1 with the full-frame count
in top-slice bits [31:24]: the number of frames in which the output FIFO held
all 512 words in at least one core cycle, 8 bits, saturating (specification,
section 4.8; interface specification, section 5.2). The count was added as a
metal-only change of release 1.1's top, as for a block whose base masks are
fixed. The partition is release 1.1's, untouched.

The frozen RTL, testbench and scripts still build release 1.1. The change's
RTL and bench are the patch `eco/full_frames.patch`, which make applies to a
copy. `make pnr-top-eco` synthesizes the patched top in the spare groups'
kinds, maps the cones of the new and changed registers onto spare cells of
the routed base (`scripts/eco_plan.py`), rewires them and lets the router
redraw only the touched nets (`flow/etdc_top/eco.tcl`), and writes a GDS whose
fill below Metal1 is the base's. The change uses 90 spare cells in 24 groups;
no cell is added, removed, moved or resized, and the sign-off counts 218 nets
rerouted. The run record `runs/release_1_2.rst` gives the cells with their
places, the nine attempts (E1 to E9) that led there, and the runs below.

A clone of `a362c56` with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--record` and then the release bars at both levels (run R8):

| Level | Record run | Release bars |
|---|---|---|
| `etdc_part` | SIGNOFF PASS, 30 checks (R8-P) | SIGNOFF PASS, 31 checks |
| `etdc_top-eco1` | SIGNOFF PASS, 33 checks (R8-T) | SIGNOFF PASS, 34 checks |

The changed top passed slack in every mode and corner (setup +0.332 ns, hold
+0.063 ns, the change's exceptions included), equivalence with the
resynthesized patched netlist and the RTL comparison, the bench and the
simulation of the final netlist, mutants and coverage on the patched RTL, the
`frozen` check (base layers, pins, pin order and outline kept; cells added,
removed, moved and resized all 0), the `rebuilt` digests of release 1.1's
layouts, clocks, crossings, electrical limits, IR, power (358.4 mW), routing,
antennas, LVS, DRC with the main rules, levels and its faults. The own checks
on the changed layout passed 11 of 11: total IR 0.950 % VDD and 1.052 % VSS at
1.25 times the workload's power, flat timing in every mode (setup +0.332 ns
between registers, hold +0.038 ns, ports +0.020 ns), scan shift through all
20 chains, the reset X simulation, the bench's memory-test run on the final
netlists, both floorplan checks, the mouth tracks, decap and spare reach
(99.1 um after the change, 85.8 um before) and the XOR below Metal1 (no shape
on any of 11 layers). The kit's extra DRC rules passed on the same GDS
(862 rules and density, 0 violations, the partition as a black box): alone on
the machine in 1 h 32 min (run X3, in the clean-checkout build), and in
1 h 50 min beside the clean-checkout run (X2). `make handoff` built the views of
release 1.2 in the same build folder at `366a05d`, which changes only the
hand-off's netlist summary and the record. **Release 1.2 is signed off**: the
partition and the changed top ended in SIGNOFF PASS at the release bars, from
a clean checkout, with the own checks passing.

Open and weak points: the 24 new flops are on no scan chain (0.10 % of the
flops, specification, section 7.3); the count rises four edges after a full
cycle, since the FIFO lies 2.4 mm from the ring slice; the spare grid could
not hold the change near the ring slice, so its cells spread over 1.6 mm of
the west column and the north strip (run record, E2 to E5); mutants 3, 13 and
29 of the patched RTL's draw survive within the bars (the reasons are in the
records of runs M1 and M2 and of the frame-wrap runs; mutant 3 acts only in a
BIST run stopped in its ENTER state, which no bench case makes, and coverage
lists those lines as missed); the partition's own
constraints load its outputs with 10 fF where the top's wire is about ten
times that (flat timing covers the real load); the MBIST controller samples
the asynchronously asserted core reset as data, so a start that meets the
assertion may be flagged or not (a lint waiver gives the reason). The kit's
own Liberty folder holds a later revision of the cell views (0.1.4) than the
platform's copies that the flow and the sign-off read (0.1.3). With those
views the flat timing of 1.2 keeps setup (+0.139 ns) but misses hold at the
fast corner by 0.037 ns at the `smp_data` ports of `u_part3` in shift mode,
by 0.023 ns at the ports in func mode and by 0.010 ns between registers in
shift mode (1.1: 0.038, 0.024 and 0.010 ns). A metal-only change can't add
hold delay on those 256 ports: the next job that rebuilds the layout should
repair the partition's sampler input paths for hold against the 0.1.4 views
(a hold margin of 0.05 ns on `smp_data` at the fast corner), which is its
first item.

Closed in this release: `make lint` passes with a waiver file and runs in
`make test`, as does the lint of the patched RTL; the spare-reach check
measures reach from whole, tied groups only; the base layouts' digests are
committed and compared with every rebuild; an XOR of every layer below
Metal1 between the base and the changed GDS is an own check with a planted
fault; flat timing joins the nets that cross a partition's edge (1,502
drivers were partly annotated, and the outside wire of the partitions' output
nets was missing, up to 0.99 ns on one path); a directed case reaches a frame
end in the cycle in which a pending record of 255 frames is written; the
area column of the run table is filled for every run that reached placement
but two whose layouts can't be rebuilt (PS1, T1); the extra DRC rules, which
had never ended on the top, ran to the end on the GDS of 1.2.

## Release 1.1

Release 1.1 is commit `e257de4`, run R6 in a clone with an empty build folder:
the partition and the top ended in SIGNOFF PASS at their record runs (30 and
32 checks) and at the release bars (31 and 33), and the own checks passed 9 of
9. Its record is `runs/release_1_1.rst`. Release 1.2 keeps its partition and
its top's layout below the metal layers.

## Targets

Results come from run R8, release 1.2 from a clean checkout: the record runs
`R8-P` and `R8-T`, the release bars at both levels, and the own checks on the
same layouts. A row that names R6 is release 1.1's and holds for 1.2 because
the change leaves it unchanged (the partition, the placement, the cell
counts). Timing is at the slow corner (1.08 V, 125 C)
for setup and the fast corner (1.32 V, -40 C) for hold, with 5% OCV and
extracted parasitics.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at each level, release bars | PASS at the release bars from a clean checkout, partition (31 checks) and changed top (34 checks) | R8 | met |
| Readout throughput, workload | at least 1.99 events a cycle | 2.000 | R6-T bench `workload` | met |
| Throughput, one saturated partition | two events a cycle | 2.000 | R6-T bench `burst` | met |
| Window latency | at most 9 cycles | 7, or 8 when staged (RTL assertion) | R6 bench | met |
| Testbench, mutants, coverage | every run; 26 of 30 mutants, 14 of 20 in control logic; 90% of lines and branches | 12 of 12 runs at both levels; top 27 of 30 and 20 of 20 on the patched RTL; partition 29 of 30 and 18 of 20; lines and branches 99.1% and 97.5% (top), 98.9% and 97.8% (partition) | R8-T, R8-P | met |
| Setup and hold, partition | met at slow with OCV, hold at fast | +0.524 ns, +0.099 ns | R8-P | met |
| Setup and hold, top | met | +0.332 ns, +0.063 ns | R8-T | met |
| Setup and hold, flat across levels | met in every mode | worst between registers +0.332 ns setup (func, slow) and +0.038 ns hold (shift, fast); at the ports +0.020 ns hold (shift, fast); every net across a partition edge annotated in full | R8 flat timing | met |
| Static IR drop at the workload's power | 0.6% partition, 1.0% top | 0.113% partition (VDD), 0.647% VDD and 0.770% VSS top | R8-P, R8-T | met |
| Static IR drop at 1.25 times that power | 2% across both levels | 0.950% VDD, 1.052% VSS | R8 total IR | met |
| Power, workload window | reported | 67.5 mW a partition, 358.4 mW the top with its partitions | R8-P, R8-T | - |
| Antennas | none | none at either level | R8 | met |
| DRC | clean, no waiver | clean at both levels with the kit's main rules; the top's release 1.2 GDS also clean with the extra rules (862 rules, 1 h 32 min alone) | R8-P, R8-T, X3 | met |
| LVS | clean | clean at both levels | R8-P, R8-T | met |
| Density after fill | every rule and window | passes at both levels (TopMetal2 is the top's); most filled 800 um window of the changed top 64.3% (Metal5), within the kit's 75% | R8 | met |
| Decap | 5% of row area, some in every 100 um square | 6.90% partition, 7.11% top, every square | R6 | met |
| Spare cells | a group within 100 um of every cell | 90.5 um partition; top 99.1 um after the change used 24 groups (85.8 um before) | R6-P, R8 spare reach | met |
| Port buffers | a buffer at each port | every port at both levels | R6 | met |
| MBIST and TAP on final netlists | pass | pass on the changed top's netlist with the patched bench (its memory-test run checks the full-frame count kept through the run) | R8 | met |
| Scan shift through all chains | every chain | 20 of 20 on the final netlists; the change's 24 flops are on no chain | R8 | met |
| Partition size | about 16,000 cells | 16,371 synthesized, 15,818 logic cells placed | R6-P | met |
| Top size | about 12,000 cells | 25,350 synthesized: the top holds the storage listed in the specification, section 10.1 (receive buffers, record FIFOs, photon counters and the output FIFO's wrappers) | R6-T | above the estimate, within the sign-off's 1.5 times the planned 24,000 |
| Placed cells | about 76,000 | 157,984 placed, fill aside: 2.08 times the estimate, 81,984 over it. Logic, buffers and trees are 117,395 (1.54 times), for the top's storage of the specification, section 10.1, and the repair buffers; decap (28,945), spares (9,945) and antenna diodes (1,699) are the rest, which the estimate does not count | R6 cell counts (unchanged in 1.2) | above the estimate |
| Outlines | partition about 1.6:1, top about 5:2; die goals 1,222,000 and 7,960,000 um2 | 878.40 x 1,391.04 um (1.58, 1,221,890 um2); 4,461.12 x 1,784.16 um (2.50, 7,959,352 um2) | R6 | met |
| Keep-out | about a tenth of the die, between the third and fourth partitions | 589.44 x 1,391.04 um, 10.3% | R6 | met |
| Bank channel mouths | under 60% of Metal3 and Metal5 tracks | 45.0% to 52.7% of both together, at most 59.7% on Metal3 alone | R6 mouth tracks | met |
| Stall bound | frame numbers and trailers exact through long stalls | exact up to 16,646,145 frames (30.4 s at the shortest frame) | FW1, FW2 | met, bound stated |

## Size

The placed standard cells of the release layouts are counted by kind below
(`make cell-counts`, run R6). The requirements estimate about 76,000 placed
cells. The four partitions and the top carry 117,395 cells of logic, buffers
and trees, 1.54 times that, and the top alone about twice its estimate of
12,000, for the storage that the specification lists in section 10.1.

| Kind | Partition | 4 partitions | Top | All |
|---|---|---|---|---|
| logic | 16,460 | 65,840 | 23,808 | 89,648 |
| buffers | 2,856 | 11,424 | 5,956 | 17,380 |
| clock tree | 849 | 3,396 | 1,393 | 4,789 |
| reset and scan-enable trees | 549 | 2,196 | 3,382 | 5,578 |
| antenna diodes | 273 | 1,092 | 607 | 1,699 |
| spares | 1,683 | 6,732 | 3,213 | 9,945 |
| decap | 5,125 | 20,500 | 8,445 | 28,945 |
| fill | 39,056 | 156,224 | 47,372 | 203,596 |
| taps | 0 | 0 | 0 | 0 |
| all but fill | 27,795 | 111,180 | 46,804 | 157,984 |

The kit's cells carry their own substrate and well ties, so the rows hold no
tap cells.

## Hand-off

`make handoff` builds, from the signed-off layouts and sign-off runs, every
view that chip integration receives into `build/handoff/`:

| Level | Views |
|---|---|
| `etdc_top` | filled GDS merged with the partitions' and the SRAMs', LEF abstract with pins, keep-out and obstructions, Liberty at slow, typical and fast, Verilog netlist with scan, partition instances and the spare cells, those the change took and those left, SPEF at each corner, SDC of each mode |
| `etdc_part` | LEF abstract, Liberty at three corners, GDS, netlist with its spare cells, SPEF at each corner, SDC of each mode |
| reports | worst setup and hold paths of every mode at slow and fast for each level and flat, IR of each rail at the workload's power and at 1.25 times it with voltage maps, density of every layer with the least and most filled windows, decap share, spare reach, cell counts |
| pins | pin orders of the sampler array and the readout, the outline with keep-out and taps, the scan chains |

`MANIFEST.txt` lists every file with its size, SHA-256 and the commit it was
built from. The pin tables are also committed under `doc/pins/`, generated by
`make doc-pins`, and the top's sign-off compares them with the ones built from
its layout. The integration notes (`doc/integration.rst`) include them.

## Building and testing

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the sign-off
command `signoff`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. Everything that names those
tools lives in `tools/`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests; the lint of the RTL and of the patched RTL;
sign-off's lock, design, bench, mutant and coverage checks at both levels (the
top's on the patched RTL and bench); the four-state reset bench on the RTL; the
partition flow through global placement with its constraint, macro and supply
checks; the equivalence check of that netlist against the RTL; early sign-off
at both levels; the floorplan check; and the scan shift bench on the stitched
partition.

`make signoff` rebuilds both levels of release 1.1 to GDS, applies the
metal-only change of release 1.2 to the top (`make pnr-top-eco`), writes the
digests of the base layouts, runs the sign-off command on the partition and
the changed top (`signoff/etdc_top-eco1.toml`) and then the project's own
checks on the final layouts; `SIGNOFF_FLAGS=--record` writes the record, and
`make release` then runs the release bars at both levels (the sign-off takes
`--record` and `--release` only in runs of their own). `signoff run signoff/etdc_top-extra.toml --only drc` runs the
kit's extra DRC rules on the top. Other targets: `make synth`, `make pnr-part`,
`make pnr-part-views`, `make pnr-top`, `make handoff`, `make doc-pins`,
`make cell-counts`, `make cases` (regenerates `tests/cases/` from `model/`),
`make eco-src` (the patched copy of the RTL and bench in `build/eco/src`),
`make lint`, `make lint-eco`, `make base-digests` and `make check-base-xor`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, SRAM models with fault injection, scan shift and reset benches |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model unit tests, generated cases and the planted faults of the own checks |
| `constraints/` | SDC for each mode and level |
| `flow/` | layout flow library and per-block scripts |
| `scripts/` | floorplan and mouth checks, fill, GDS, decap, spare, flat timing, IR, cell counts and hand-off scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes with their generated pin tables, design review |
| `runs/` | run table and run records |
| `tools/` | tool layer: synthesis script, make includes, tool notes |
| `eco/` | the patch of release 1.2's change and the digests of release 1.1's base layouts |
| `lint/` | lint waivers, each by rule, file and line |
