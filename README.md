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

The picture shows the routed top of release 1.6: the west column of rows, the
four partitions along the south edge, the keep-out for the TSV field between
`u_part2` and `u_part3`, the north strip with the two FIFO SRAMs, and the
supply band along the north edge. The routed partition is in
`doc/images/part_routed.png`.

## Release 1.6

Release 1.6 is commit `d415e19`; its RTL and layout scripts are those of
`d88a910`. It changes the top's MBIST controller and lays the top out again
from its RTL; the partition is unchanged.

A core reset that clears a run or its result (done, aborted and the fail
bits) before the next request sets reset ended in its place, so the poll of
the interface specification, section 6.4, step 5, ends with a flag after a
core reset at any time, also before the host can have read done and after a
request that the core turns away between runs. The run mark stays open from
a request until the next request or a TAP reset, and one core-reset register
(`held_q`, 1 while the core holds a run, done or aborted) opens it again
after a TAP reset. A request ignored in a core reset clears reset ended, so
start ignored alone tells how it ended. Every flop of the controller reads
at most one flop of the other reset (specification, section 6.5). The
interface specification, sections 6.3 to 6.5, states the flags; the design
review lists the fault as J1 and the run record `runs/release_1_6.rst` gives
the failing case, the fix and the runs.

The testbench's `tap_mbist` run covers it with 27 memory test runs in which
the host polls back to back: a core reset in each cycle that ends at
S + 2,579 to S + 2,593, and, after a request that reaches the core at
A = S + 2,582 and is turned away, in each cycle that ends at A + 2 to
A + 13; each poll must end. `make reset-skew` has core resets after done,
after an abort and after a TAP reset with single flops late (505 runs), and
`make reset-diff` runs the controller beside a copy of release 1.5's on
6,000 random requests and resets, where no output but reset ended may
differ and every poll of a request must end.

The partition is release 1.1's: rebuilt from the same RTL and scripts, its
instances, masters and places equal the committed digest of release 1.1's
partition, which the top's `rebuilt` check compares. The top is laid out
from its RTL, as in release 1.5, so no ECO of a later release has scripts
of its own. The scripts and patch of release 1.2's metal-only change stay in
the tree outside the build and CI (`eco/full_frames.patch`, `tools/eco.mk`,
`scripts/eco_plan.py`, `flow/etdc_top/eco.tcl`,
`signoff/etdc_top-eco1.toml`) and run at commit `a362c56`.

A clone of `d88a910` with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--record`; brought to `d415e19`, whose later commits add
documents and the differential bench only, it ran the release bars at both
levels, each in a folder of its own, on the same layouts, then `make
handoff` and `make cell-counts` (run R15).

| Level | Record run | Release bars |
|---|---|---|
| `etdc_part` | SIGNOFF PASS, 30 checks (R15-P) | SIGNOFF PASS, 31 checks |
| `etdc_top` | SIGNOFF PASS, 32 checks (R15-T) | SIGNOFF PASS, 33 checks |

The top passed slack in every mode and corner (setup +0.252 ns, hold
+0.081 ns), equivalence with its synthesized netlist and the RTL comparison,
the bench and the simulation of the final netlist, mutants (26 of 30, at the
bar, and 20 of 20 in control logic) and coverage, the `rebuilt` digest of
release 1.1's partition and the pin tables, clocks, crossings, electrical
limits, IR, power (358.8 mW), routing, antennas, LVS, DRC with the main
rules, levels and its faults. The own checks on the same layouts passed 10
of 10: scan shift through all 20 chains, the reset X simulation, the bench's
memory-test run on the final netlists (with the 27 new cases), flat timing
in every mode (setup +0.252 ns between registers, hold +0.049 ns, ports
+0.076 ns), total IR 0.950 % VDD and 1.059 % VSS at 1.25 times the
workload's power, both floorplan checks, the mouth tracks, decap and spare
reach. `make handoff` built 89 files in the same clone, and `make test`
passed 14 of 14 in a clone of `d415e19`. **Release 1.6 is
signed off**: the partition and the top ended in SIGNOFF PASS at the release
bars, from a clean checkout, with the own checks passing.
The kit's extra DRC rules also passed on the top's GDS of 1.6 (3 of 3
items, the partition as a black box judged by its own run, 2,455 s alone in
R15's clone, run X7).

Open and weak points:

- The sign-off's crossing check does not judge reset-domain crossings (its
  help says so). The MBIST fixes rest on the testbench's cases, on `make
  reset-skew`, which makes one flop miss or take one edge and models no
  metastable value, on `make reset-diff`, a zero-delay comparison with
  release 1.5's controller on random resets, and on `make reset-reads`, a
  structural search of the RTL that follows bitwise cells and muxes bit by
  bit and takes other cells whole.
- A core reset that falls while `trst_n` is low, or before the third core
  edge after `trst_n` rises, clears an aborted or finished run together with
  the TAP reset and leaves no flag (interface specification, section 6.4).
  This needs both resets at once; the mark can't be set while the TAP reset
  holds it.
- Reset ended also reads 1 after any core reset that follows a complete run,
  until the next request, so a host that reads the register long after a run
  and a later core reset finds reset ended, not done.
- A ring reset can reach the bits of a channel's 5-bit deskew split on either
  side of one edge, so one window of that channel can be sampled with a split
  that is neither the old one nor 0. `make reset-reads` finds it in the
  partition's deskew registers and the waiver names it. Not mended: it lies
  in the partition, which this release does not change.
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
  parasitics (not repeated on 1.5 or 1.6, whose partition is the same), keeps
  setup (+0.221 ns) and hold between registers (+0.051 ns), and misses hold
  at the fast corner in shift mode by 0.004 ns from the port `scan_in[8]`
  into the first flop of a chain in `u_part1`. Release 1.3 missed by up to
  0.035 ns there. These are the partition's input paths, which its next
  layout should repair against the 0.1.4 views with 0.05 ns of margin.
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
- The memory test runs with a request turned away place that request by
  stretching one low phase of `tck`, and the host waits one `tck` in
  Run-Test/Idle after it, so that its first capture reads the status about
  13 core edges after the request reaches the core. Without that wait the
  falls at A + 9 to A + 13 are read as done before the reset acts, and those
  five runs pass on release 1.5's controller too.
- The case generator's table of sampler quarters holds 8,189 of its 8,192
  entries, so a new case that adds quarters needs a larger table in the
  testbench.
- The count rises four edges after a full cycle; the partition's own
  constraints load its outputs with 10 fF where the top's wire is about ten
  times that (flat timing covers the real load).

## Release 1.5

Release 1.5 is commit `3ad87f4`: flops of the MBIST controller formed their
next value from several flops of the other reset (the run mark cleared on
done and not start, the start read both stages of the request
synchronizer); every flop now reads at most one flop of the other reset,
and the run starts at the fifth core edge after Update-DR. The top was laid
out again with each spare group fixed on legal sites of its row, and signed
off at the release bars from a clean checkout (run R13, record
`runs/release_1_5.rst`); the kit's extra DRC rules passed on its GDS (run
X6). After it, commit `5d54b6d` added a testbench case for a trailer held
behind a word in the merge, whose fault passed the twelve runs before
(record `runs/held_trailer.rst`, runs M3 and R14; specification, section
11). Its run mark, closed one edge after done, is the fault that release
1.6 mends.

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
9. Its record is `runs/release_1_1.rst`. Releases 1.4 to 1.6 keep its partition.

## Targets

Results come from run R15, a clone of commit `d88a910` with an empty build
folder: `make signoff SIGNOFF_FLAGS=--record` (record runs `R15-P` and
`R15-T` and the own checks), then, at `d415e19`, the release bars at both
levels, `make cell-counts` and `make handoff`, all on the same layouts. The
partition is release 1.1's, which release 1.6 rebuilds unchanged. Timing is
at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V,
-40 C) for hold, with 5% OCV and extracted parasitics.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at each level, release bars | PASS at the release bars from a clean checkout, partition (31 checks) and top (33 checks) | R15 | met |
| Readout throughput, workload | at least 1.99 events a cycle | 2.000 | R15-T bench `workload` | met |
| Throughput, one saturated partition | two events a cycle | 2.000 | R15-T bench `burst` | met |
| A word in every ready cycle while the FIFO holds one | every ready cycle | no ready cycle without a word until the 912 words owed after an 860-cycle stall are read | R15-T bench `backpressure` | met |
| Window latency | at most 9 cycles | 7, or 8 when staged (RTL assertion) | R15 bench | met |
| Testbench, mutants, coverage | every run; 26 of 30 mutants, 14 of 20 in control logic; 90% of lines and branches | 12 of 12 runs at both levels; top 26 of 30 and 20 of 20; partition 29 of 30 and 18 of 20; lines and branches 98.9% and 97.4% (top), 98.6% and 97.3% (partition) | R15-T, R15-P | met |
| Setup and hold, partition | met at slow with OCV, hold at fast | +0.524 ns, +0.099 ns | R15-P | met |
| Setup and hold, top | met in every mode, no exception on the count | +0.252 ns, +0.081 ns | R15-T | met |
| Setup and hold, flat across levels | met in every mode | worst between registers +0.252 ns setup (func, slow) and +0.049 ns hold (shift, fast); at the ports +0.076 ns hold (shift, fast); every net across a partition edge annotated in full | R15 flat timing | met |
| Static IR drop at the workload's power | 0.6% partition, 1.0% top | 0.113% partition (VDD), 0.648% VDD and 0.776% VSS top | R15-P, R15-T | met |
| Static IR drop at 1.25 times that power | 2% across both levels | 0.950% VDD, 1.059% VSS | R15 total IR | met |
| Power, workload window | reported | 67.5 mW a partition, 358.8 mW the top with its partitions | R15-P, R15-T | - |
| Antennas | none | none at either level | R15 | met |
| DRC | clean, no waiver | clean at both levels with the kit's main rules; the partition also with the extra rules; the top's 1.6 GDS also clean with the extra rules and density (3 of 3 items) | R15-P, R15-T, X7 | met |
| LVS | clean | clean at both levels | R15-P, R15-T | met |
| Density after fill | every rule and window | passes at both levels (TopMetal2 is the top's) | R15 | met |
| Decap | 5% of row area, some in every 100 um square | 6.90% partition, 7.09% top, every square | R15 | met |
| Spare cells | a group within 100 um of every cell | 90.5 um partition, 74.5 um top, every group whole | R15 | met |
| Port buffers | a buffer at each port | every port at both levels | R15 | met |
| MBIST and TAP on final netlists | pass | pass on the final netlists (`tap_mbist`, run start at the fifth core edge after Update-DR, abort at the 13th core edge, every poll ending after a core reset that clears a result) | R15 | met |
| Scan shift through all chains | every chain | 20 of 20 on the final netlists; the top's 4 chains hold 2,200, 2,200, 2,200 and 2,201 flops, every flop of the top | R15 | met |
| Partition size | about 16,000 cells | 16,371 synthesized, 15,818 logic cells placed | R15-P | met |
| Top size | about 12,000 cells | 25,709 synthesized: the top holds the storage listed in the specification, section 10.1 (receive buffers, record FIFOs, photon counters and the output FIFO's wrappers) | R15-T | above the estimate, within the sign-off's 1.5 times the planned 24,000 |
| Placed cells | about 76,000 | 158,830 placed, fill aside: 2.09 times the estimate. Logic, buffers and trees are 118,201 (1.56 times), for the top's storage of the specification, section 10.1, and the repair buffers; decap (28,987), spares (9,945) and antenna diodes (1,697) are the rest, which the estimate does not count | R15 cell counts | above the estimate |
| Outlines | partition about 1.6:1, top about 5:2; die goals 1,222,000 and 7,960,000 um2 | 878.40 x 1,391.04 um (1.58, 1,221,890 um2); 4,461.12 x 1,784.16 um (2.50, 7,959,352 um2) | R15 | met |
| Keep-out | about a tenth of the die, between the third and fourth partitions | 589.44 x 1,391.04 um, 10.3% | R15 | met |
| Bank channel mouths | under 60% of Metal3 and Metal5 tracks | at most 52.7% of both together (channel 3) | R15 mouth tracks | met |
| Stall bound | frame numbers and trailers exact through long stalls | exact up to 16,646,145 frames (30.4 s at the shortest frame) | FW1, FW2 | met, bound stated |

## Size

The placed standard cells of the release layouts are counted by kind below
(`make cell-counts`, run R15). The requirements estimate about 76,000 placed
cells. The four partitions and the top carry 118,201 cells of logic, buffers
and trees, 1.56 times that, and the top alone about twice its estimate of
12,000, for the storage that the specification lists in section 10.1.

| Kind | Partition | 4 partitions | Top | All |
|---|---|---|---|---|
| logic | 16,460 | 65,840 | 24,138 | 89,978 |
| buffers | 2,856 | 11,424 | 6,189 | 17,613 |
| clock tree | 849 | 3,396 | 1,415 | 4,811 |
| reset and scan-enable trees | 549 | 2,196 | 3,603 | 5,799 |
| antenna diodes | 273 | 1,092 | 605 | 1,697 |
| spares | 1,683 | 6,732 | 3,213 | 9,945 |
| decap | 5,125 | 20,500 | 8,487 | 28,987 |
| fill | 39,056 | 156,224 | 45,266 | 201,490 |
| taps | 0 | 0 | 0 | 0 |
| all but fill | 27,795 | 111,180 | 47,650 | 158,830 |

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
bench and its comparison with release 1.5's controller on random resets
(`make reset-diff`); sign-off's lock, design, bench, mutant and coverage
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
`make lint`, `make reset-reads`, `make reset-skew`, `make reset-diff`,
`make reset-diff-copy` (rewrites release 1.5's controller copy for it) and
`make base-digests`.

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
