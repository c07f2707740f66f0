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

The picture shows the routed top of release 1.5: the west column of rows, the
four partitions along the south edge, the keep-out for the TSV field between
`u_part2` and `u_part3`, the north strip with the two FIFO SRAMs, and the
supply band along the north edge. The routed partition is in
`doc/images/part_routed.png`.

## Release 1.5

Release 1.5 is commit `3ad87f4`; the commits after it change documents,
records and, at `5d54b6d`, the testbench (below), but no RTL and no layout
script. It mends one fault of release 1.4's MBIST controller and lays
the top out again from its RTL.

- Flops of the controller formed their next value from several flops of the
  other reset. The run mark, on the TAP reset, cleared on done and not
  start, both on the core reset. After a complete run, a core reset that
  fell just before the edge at which a second run started could clear start
  before that edge and done after it, and the poll then read busy 0 with no
  flag. The start register read the two stages of the request synchronizer,
  so a TAP reset with no request could start a run that held the data path
  and was then aborted. Every flop of the controller now reads at most one
  flop of the other reset (specification, section 6.5). The run starts at
  the fifth core edge after Update-DR, one later than before, and every edge
  counted from the start is unchanged; a core reset in the cycle after a
  request that the core turns away now also reads reset ended (interface
  specification, sections 6.4 and 6.5).

`make reset-skew` has cases for both that fail on release 1.4's controller
(12 of 144 runs) and pass on 1.5's (144 of 144). `make reset-reads`, new in
`make test`, searches the flattened RTL for every register that reads two or
more flops of a reset that does not clear it. It fails on release 1.4's
controller (three registers) and finds none in 1.5's but the partition's
deskew registers, which read the ring configuration's split and are waived
with their reason in `lint/reset_reads.txt`. The design review lists the
fault as I1, and the run record `runs/release_1_5.rst` gives the failing
lines, the edges before and after, and the runs.

The first layout of the fixed top left five cells beyond 100 um of a whole
spare group (105.9 um, run W4): legalization spread a group over 110 um in
the packed sampler rows under a partition. Each group of the top is now
fixed on legal sites of its row while the cells around it are legalized.

The partition is release 1.1's: rebuilt from the same RTL and scripts, its
instances, masters and places equal the committed digest of release 1.1's
partition, which the top's `rebuilt` check compares. The scripts and patch of
release 1.2's metal-only change stay in the tree outside the build and CI
(`eco/full_frames.patch`, `tools/eco.mk`, `scripts/eco_plan.py`,
`flow/etdc_top/eco.tcl`, `signoff/etdc_top-eco1.toml`) and run at commit
`a362c56`.

A clone of `3ad87f4` with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--record`, and then the release bars at both levels, each run
in a folder of its own, on the same layouts (run R13). An earlier clone of
`7123a71` (run R12) built the same layouts and stopped at a planted fault of
the top's sign-off whose box no longer fitted the spare groups, which
`3ad87f4` moves.

| Level | Record run | Release bars |
|---|---|---|
| `etdc_part` | SIGNOFF PASS, 30 checks (R13-P) | SIGNOFF PASS, 31 checks |
| `etdc_top` | SIGNOFF PASS, 32 checks (R13-T) | SIGNOFF PASS, 33 checks |

The top passed slack in every mode and corner (setup +0.426 ns, hold
+0.094 ns), equivalence with its synthesized netlist and the RTL comparison,
the bench and the simulation of the final netlist, mutants (26 of 30, at the
bar, and 20 of 20 in control logic) and coverage, the `rebuilt` digest of
release 1.1's partition and the pin tables, clocks, crossings, electrical
limits, IR, power (358.6 mW), routing, antennas, LVS, DRC with the main
rules, levels and its faults. The own checks on the same layouts passed 10
of 10: scan shift through all 20 chains, the reset X simulation, the bench's
memory-test run on the final netlists, flat timing in every mode (setup
+0.426 ns between registers, hold +0.074 ns, ports +0.075 ns), total IR
0.983 % VDD and 1.061 % VSS at 1.25 times the workload's power, both
floorplan checks, the mouth tracks, decap and spare reach. `make handoff`
built 89 files in the same clone. **Release 1.5 is signed off**: the
partition and the top ended in SIGNOFF PASS at the release bars, from a
clean checkout, with the own checks passing. The kit's extra DRC rules also
passed on the top's GDS of 1.5 (3 of 3 items, 0 violations, the partition as
a black box judged by its own run, 2,254 s in R13's clone, run X6; a first
attempt beside other runs ran out of memory).

Open and weak points:

- The sign-off's crossing check does not judge reset-domain crossings (its
  help says so). The MBIST fixes rest on `make reset-skew`, which makes one
  flop miss or take one edge and models no metastable value, and on `make
  reset-reads`, a structural search of the RTL that follows bitwise cells and
  muxes bit by bit and takes other cells whole.
- A ring reset can reach the bits of a channel's 5-bit deskew split on either
  side of one edge, so one window of that channel can be sampled with a split
  that is neither the old one nor 0. `make reset-reads` finds it in the
  partition's deskew registers and the waiver names it. Not mended: it lies
  in the partition, which this release does not change.
- A core reset that falls after edge S + 2,578 of a run and before the TAP
  can have read done (up to about S + 2,590) clears done and sets no flag, so
  the poll never ends. The same holds for a core reset 7 to 12 edges after a
  request that the core turns away. A run ended by a core reset leaves reset
  ended set, and a request that then reaches the core while it is still held
  sets start ignored beside it, so the poll reads two flags. Both controllers
  of 1.4 and 1.5 behave alike in these; found by the edge sweep of the 1.5
  record, not mended.
- A ring capture whose snapshot edge meets a `trst_n` fall can take some bits
  of the MBIST-starts-ignored count before the TAP reset clears it and others
  after, and the same holds for the status counts of both levels and a core
  reset. No flop of the run or the MBIST flags reads the snapshot.
- Mutants 3, 11, 16 and 29 survive, 26 of 30, exactly the bar. Mutant 3
  acts only in a BIST run stopped in its ENTER state, which no bench case
  makes, and coverage lists those lines as missed. Mutant 16 leaves the
  count's first frame-start register unreset, which reaches no output
  because the FIFO is empty until the first start. Mutant 29 holds a queue
  entry flag at 0 in a case that a bank never makes, and release 1.4's draw
  set it aside; mutant 11 is argued in the records of runs M1 and M2.
- The kit's own Liberty folder holds a later revision of the cell views
  (0.1.4) than the platform's copies that the flow and the sign-off read
  (0.1.3). With those views the flat timing of 1.4, on R11's netlists and
  parasitics (not repeated on 1.5, whose partition is the same), keeps setup (+0.221 ns) and hold between registers
  (+0.051 ns), and misses hold at the fast corner in shift mode by 0.004 ns
  from the port `scan_in[8]` into the first flop of a chain in `u_part1`.
  Release 1.3 missed by up to 0.035 ns there. These are the partition's
  input paths, which its next layout should repair against the 0.1.4 views
  with 0.05 ns of margin.
- The flow's own extraction reads the lower metals' resistance about three
  times lower than the sign-off's. The flow's timing of long nets is
  therefore optimistic, and the top's flow read its worst recovery path
  1.1 ns better than the sign-off did before the repeaters.
- An intensity record that waits for room does not hold back merged words in
  the 16 cycles in which a closing frame's counts are added into it, so a
  stall that begins behind it is counted (specification, section 4.8).
- The bench's full-frame check rests on a stall start traced from the RTL
  (512 steps before the next start), and the FIFO check stops about 25 cycles
  before the FIFO is empty.
- The backpressure run's case of a trailer held behind a word in the merge
  rests on the words that a stalled readout holds (518): with one word fewer
  or two more it misses its aim, which the testbench then reports as a
  failed purpose. In that run the drain ends with the trailer, so a word
  written after its trailer is found by the trailer's counts rather than
  read.
- The count rises four edges after a full cycle; the partition's own
  constraints load its outputs with 10 fF where the top's wire is about ten
  times that (flat timing covers the real load).

### Testbench after release 1.5

A one-line fault of the merge passed all twelve testbench runs of
`7f06959`: the count of words queued before the latest record
(`rtl/etdc_merge.sv`, line 167) counting down in cycles with no take, which
lets a trailer go ahead of a word of its own frame. The backpressure run now
ends with a frame whose words fill the stalled output FIFO and its
read-ahead buffer (518 words) with one word more, which waits in the merge
while every record of the frame passes; the trailer must follow that word
(specification, section 11). The RTL passes the twelve runs, and with the
fault the backpressure run fails. The testbench requires the case's aim (a
trailer that follows one or two words of its frame right after the frame's
intensity record), and that check fails when the case holds a word fewer or
two more. The sign-off's function checks at both levels keep R13's figures:
mutants 26 of 30 and 20 of 20 (top), 29 of 30 and 18 of 20 (partition),
coverage 98.9 % and 97.4 % (top). A clone of `5d54b6d` with an empty build
folder (run R14) passed `make test` (13 of 13), the record runs (SIGNOFF
PASS, 30 and 32 checks) and the release bars (SIGNOFF PASS, 31 and 33
checks), with the new case in the bench, mutant, coverage and gate-level
runs; it rebuilt R13's layouts (the top's GDS byte-identical), and every
figure of the record and of the own checks (10 of 10) equals R13's, so the
tables below hold for `5d54b6d` as well. Run record `runs/held_trailer.rst`
(runs M3 and R14).

## Release 1.4

Release 1.4 is commit `9ee37f5`: the MBIST run's flops take the start from
one core-reset register, and the top's reset and scan-enable trees take
repeaters, signed off at the release bars from a clean checkout (run R11,
record `runs/release_1_4.rst`). Its run mark and request read are the fault
that release 1.5 mends.

## Release 1.3

Release 1.3 is commit `964b55b`: the top laid out again from its RTL with the
full-frame count and three fixes of release 1.2 (FIFO read priority, the
count at any spacing, the MBIST reset synchronizers), signed off at the
release bars from a clean checkout (run R9, record `runs/release_1_3.rst`).
Its MBIST start path is the fault that release 1.4 mends.

## Release 1.2

Release 1.2 is commit `a362c56`: release 1.1 with the full-frame count joined
in as a metal-only change of the top on 90 spare cells, signed off at the
release bars from a clean checkout (run R8, record `runs/release_1_2.rst`).
Its FIFO read priority, count spacing, count exceptions and MBIST reset
handling are the faults that release 1.3 mends.

## Release 1.1

Release 1.1 is commit `e257de4`, run R6 in a clone with an empty build folder:
the partition and the top ended in SIGNOFF PASS at their record runs (30 and
32 checks) and at the release bars (31 and 33), and the own checks passed 9 of
9. Its record is `runs/release_1_1.rst`. Releases 1.4 and 1.5 keep its partition.

## Targets

Results come from run R13, a clone of commit `3ad87f4` with an empty build
folder: `make signoff SIGNOFF_FLAGS=--record` (record runs `R13-P` and
`R13-T` and the own checks), the release bars at both levels and `make
cell-counts`, all on the same layouts. Run R14, a clone of `5d54b6d`,
rebuilt the same layouts and gave the same sign-off and own-check figures
with the testbench's new case. The partition is release 1.1's, which
release 1.5 rebuilds unchanged. Timing is at the slow corner (1.08 V, 125 C)
for setup and the fast corner (1.32 V, -40 C) for hold, with 5% OCV and
extracted parasitics.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at each level, release bars | PASS at the release bars from a clean checkout, partition (31 checks) and top (33 checks) | R13 | met |
| Readout throughput, workload | at least 1.99 events a cycle | 2.000 | R13-T bench `workload` | met |
| Throughput, one saturated partition | two events a cycle | 2.000 | R13-T bench `burst` | met |
| A word in every ready cycle while the FIFO holds one | every ready cycle | no ready cycle without a word until the 912 words owed after an 860-cycle stall are read | R13-T bench `backpressure` | met |
| Window latency | at most 9 cycles | 7, or 8 when staged (RTL assertion) | R13 bench | met |
| Testbench, mutants, coverage | every run; 26 of 30 mutants, 14 of 20 in control logic; 90% of lines and branches | 12 of 12 runs at both levels; top 26 of 30 and 20 of 20; partition 29 of 30 and 18 of 20; lines and branches 98.9% and 97.4% (top), 98.6% and 97.3% (partition) | R13-T, R13-P | met |
| Setup and hold, partition | met at slow with OCV, hold at fast | +0.524 ns, +0.099 ns | R13-P | met |
| Setup and hold, top | met in every mode, no exception on the count | +0.426 ns, +0.094 ns | R13-T | met |
| Setup and hold, flat across levels | met in every mode | worst between registers +0.426 ns setup (func, slow) and +0.074 ns hold (shift, fast); at the ports +0.075 ns hold (shift, fast); every net across a partition edge annotated in full | R13 flat timing | met |
| Static IR drop at the workload's power | 0.6% partition, 1.0% top | 0.113% partition (VDD), 0.673% VDD and 0.777% VSS top | R13-P, R13-T | met |
| Static IR drop at 1.25 times that power | 2% across both levels | 0.983% VDD, 1.061% VSS | R13 total IR | met |
| Power, workload window | reported | 67.5 mW a partition, 358.6 mW the top with its partitions | R13-P, R13-T | - |
| Antennas | none | none at either level | R13 | met |
| DRC | clean, no waiver | clean at both levels with the kit's main rules; the partition also with the extra rules; the top's 1.5 GDS also clean with the extra rules and density (0 violations) | R13-P, R13-T, X6 | met |
| LVS | clean | clean at both levels | R13-P, R13-T | met |
| Density after fill | every rule and window | passes at both levels (TopMetal2 is the top's) | R13 | met |
| Decap | 5% of row area, some in every 100 um square | 6.90% partition, 7.08% top, every square | R13 | met |
| Spare cells | a group within 100 um of every cell | 90.5 um partition, 74.3 um top, every group whole | R13 | met |
| Port buffers | a buffer at each port | every port at both levels | R13 | met |
| MBIST and TAP on final netlists | pass | pass on the final netlists (`tap_mbist`, run start at the fifth core edge after Update-DR, abort at the 13th core edge) | R13 | met |
| Scan shift through all chains | every chain | 20 of 20 on the final netlists; the top's 4 chains hold 2,200, 2,200, 2,200 and 2,201 flops, every flop of the top | R13 | met |
| Partition size | about 16,000 cells | 16,371 synthesized, 15,818 logic cells placed | R13-P | met |
| Top size | about 12,000 cells | 25,791 synthesized: the top holds the storage listed in the specification, section 10.1 (receive buffers, record FIFOs, photon counters and the output FIFO's wrappers) | R13-T | above the estimate, within the sign-off's 1.5 times the planned 24,000 |
| Placed cells | about 76,000 | 158,813 placed, fill aside: 2.09 times the estimate. Logic, buffers and trees are 118,174 (1.55 times), for the top's storage of the specification, section 10.1, and the repair buffers; decap (28,996), spares (9,945) and antenna diodes (1,698) are the rest, which the estimate does not count | R13 cell counts | above the estimate |
| Outlines | partition about 1.6:1, top about 5:2; die goals 1,222,000 and 7,960,000 um2 | 878.40 x 1,391.04 um (1.58, 1,221,890 um2); 4,461.12 x 1,784.16 um (2.50, 7,959,352 um2) | R13 | met |
| Keep-out | about a tenth of the die, between the third and fourth partitions | 589.44 x 1,391.04 um, 10.3% | R13 | met |
| Bank channel mouths | under 60% of Metal3 and Metal5 tracks | at most 52.7% of both together (channel 3) | R13 mouth tracks | met |
| Stall bound | frame numbers and trailers exact through long stalls | exact up to 16,646,145 frames (30.4 s at the shortest frame) | FW1, FW2 | met, bound stated |

## Size

The placed standard cells of the release layouts are counted by kind below
(`make cell-counts`, run R13). The requirements estimate about 76,000 placed
cells. The four partitions and the top carry 118,174 cells of logic, buffers
and trees, 1.55 times that, and the top alone about twice its estimate of
12,000, for the storage that the specification lists in section 10.1.

| Kind | Partition | 4 partitions | Top | All |
|---|---|---|---|---|
| logic | 16,460 | 65,840 | 24,243 | 90,083 |
| buffers | 2,856 | 11,424 | 6,054 | 17,478 |
| clock tree | 849 | 3,396 | 1,396 | 4,792 |
| reset and scan-enable trees | 549 | 2,196 | 3,625 | 5,821 |
| antenna diodes | 273 | 1,092 | 606 | 1,698 |
| spares | 1,683 | 6,732 | 3,213 | 9,945 |
| decap | 5,125 | 20,500 | 8,496 | 28,996 |
| fill | 39,056 | 156,224 | 45,841 | 202,065 |
| taps | 0 | 0 | 0 | 0 |
| all but fill | 27,795 | 111,180 | 47,633 | 158,813 |

The kit's cells carry their own substrate and well ties, so the rows hold no
tap cells.

## Hand-off

`make handoff` builds, from the signed-off layouts and sign-off runs, every
view that chip integration receives into `build/handoff/`:

| Level | Views |
|---|---|
| `etdc_top` | filled GDS merged with the partitions' and the SRAMs', LEF abstract with pins, keep-out and obstructions, Liberty at slow, typical and fast, Verilog netlist with scan, partition instances and the spare cells, SPEF at each corner, SDC of each mode |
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

It runs the model's unit tests; the lint of the RTL; the search for
registers that read two or more flops of another reset (`make reset-reads`,
which needs Yosys with `read_slang`); the MBIST controller's reset-skew unit
bench; sign-off's lock, design, bench, mutant and coverage
checks at both levels; the four-state reset bench on the RTL; the
partition flow through global placement with its constraint, macro and supply
checks; the equivalence check of that netlist against the RTL; early sign-off
at both levels; the floorplan check; and the scan shift bench on the stitched
partition.

`make signoff` rebuilds both levels to GDS, writes the partition's digest,
runs the sign-off command on the partition and the top and then the project's
own checks on the final layouts; `SIGNOFF_FLAGS=--record` writes the record, and
`make release` then runs the release bars at both levels (the sign-off takes
`--record` and `--release` only in runs of their own). `signoff run signoff/etdc_top-extra.toml --only drc` runs the
kit's extra DRC rules on the top. Other targets: `make synth`, `make pnr-part`,
`make pnr-part-views`, `make pnr-top`, `make handoff`, `make doc-pins`,
`make cell-counts`, `make cases` (regenerates `tests/cases/` from `model/`),
`make lint`, `make reset-reads`, `make reset-skew` and `make base-digests`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, SRAM models with fault injection, scan shift, reset and reset-skew benches |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model unit tests, generated cases and the planted faults of the own checks |
| `constraints/` | SDC for each mode and level |
| `flow/` | layout flow library and per-block scripts |
| `scripts/` | floorplan and mouth checks, fill, GDS, decap, spare, flat timing, IR, cell counts and hand-off scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes with their generated pin tables, design review |
| `runs/` | run table and run records |
| `tools/` | tool layer: synthesis script, make includes, tool notes |
| `eco/` | the patch of release 1.2's metal-only change (run at `a362c56`) and the digests of release 1.1's layouts, of which the partition's is compared |
| `lint/` | lint waivers, each by rule, file and line |
