# Dentil-L1I

Dentil-L1I is the instruction-supply subsystem of one GPU shader engine, in
ASAP7 at 1.0 GHz. Eight identical hardened cluster caches (`l1i_partition`,
`u_cluster0` to `u_cluster7`) each serve four wave schedulers with decoded
64-bit ops. The top level (`l1i_top`) holds the L2 port, the pre-decoder with
its opcode-class table, the fill bus, the miss arbiter, an inclusive snoop
filter with its victim buffer, the table of open code uploads and the AXI4-Lite
control registers. There are 72 SRAM macros in all. The base revision is the
design as frozen; the final revision adds the final RTL drop, a next-line
prefetcher, as an ECO in the same outline and pins.

![Routed partition l1i_partition, run 21](runs/l1i_partition_routed.png)

## Release 1.0

Release 1.0 is not declared. Every level of both revisions gives SIGNOFF
PASS in a whole sign-off run with `--record` (runs 48 and 49), and three of
the four levels in `--release` runs. The final top's `--release` run had
passed 28 checks, with none failed, when it was stopped together with the
machine that held the build folder. The routed databases of runs 48 and 49
were lost with that folder, since layouts are built and never committed, so
the release waits for a `--release` run of the final top on a database that
make rebuilds. Run 50 rebuilt both partitions from a clean checkout with
make (flow of commit f0a61cc), cell for cell equal to runs 49 and 48: the
same slew swaps, every name of the threshold-swap lists found, the same
clock insertion delays, and sign-off figures equal to the record. Its
machine was replaced in turn during the base top's detailed route. Run 51
rebuilt both partitions again on the next one, with the same lines and
figures, and both partitions pass their `--release` runs there; the
base top's rebuild gave run 50's figures to global route and was stopped
in its detailed route, which could not end within the session.

The table below gives the verdicts. The figures of the first three columns
come from runs 48 and 49 (flow of commits 6f11546 and 77551c9, RTL frozen
as of commit be906c8 with the changes of specification section 13.1, final
RTL drop in `eco/`).

| Level | Database | Whole run with `--record` | `--release` run | Rebuilt by make (runs 50, 51) |
|---|---|---|---|---|
| `l1i_partition` (base) | run 49: run 21 with 24 threshold swaps | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | equal to run 49; SIGNOFF PASS, 29 checks, `record` within 2%; run 51: `--release` SIGNOFF PASS, 29 checks |
| `l1i_top` (base) | run 49: run 46 with 4 threshold swaps, on run 49's partition | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | global route with no overflow (setup -20.0 ps, hold -46.0 ps before the routed rounds) in both runs; detailed route stopped in both |
| `l1i_partition` (final) | run 48: run 28 with 7 threshold swaps | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | equal to run 48; SIGNOFF PASS, 30 checks, `record` within 2%; run 51: same lines, `--release` SIGNOFF PASS, 30 checks |
| `l1i_top` (final) | run 48: run 47c with 4 threshold swaps, on run 48's partition | SIGNOFF PASS, 30 checks | stopped after 28 passed checks, none failed | not started (needs the base top) |

The project's own checks on the layouts of runs 48 and 49: flat timing
across the hierarchy passes in both modes at both corners on both revisions
(base: setup +1.8 ps, hold +1.7 ps; final: setup +1.2 ps, hold +1.5 ps);
the targets check passes on the base and on the final top, and misses one
item on the final partition (below); the scan shift passes through every
chain of both tops (36 of 36) and both partitions (4 of 4); the four-state
reset check passes. The hand-off views of both revisions (GDS, LEF, Liberty
at three corners written one corner a session, netlist, SPEF by corner, SDC
by mode) were gathered by `make handoff-views` and `make
final-handoff-views` from runs 48 and 49; make rebuilds the partitions'
views (run 50), and the tops' with them. doc/integration.rst is the
integration note.

Open items, each with its reason:

* The final partition's utilisation reads 55.9% in the targets check,
  against the band of 45 to 55% that the check applies to both revisions
  (about 50% in the requirements; specification section 7.1 estimates about
  54% after the drop, whose logic adds 4.0% of cell area). It stands in
  the run record as a miss; the band is not widened.
* `make signoff` has not been run whole from a clean checkout. Runs 50 and
  51 ran its partition steps from one, and both partitions came out equal
  to the judged ones of runs 49 and 48 and pass sign-off with their
  recorded figures. The top's routed stage now resumes after its last
  marked step on the same build folder (`5_route.marks`), but neither
  run 50 nor run 51 took a rebuilt top through its routed stage. The rest
  rebuilds the base top, with four routed ECO rounds and
  the flat round, and then the final top as a netlist ECO on it: several
  hours more than a working session on this machine (stage times of runs
  37 to 47 and 50), and every run ends with the session. The judged top
  databases came from rounds run stage by stage on sign-off's extraction;
  make's rounds choose on the flow's own extraction, so a clean rebuild of
  the tops is not expected to reproduce runs 46 and 47c cell for cell, and
  the tops' threshold-swap lists hold names of those databases only; a
  list chosen again on make's database reruns the list step alone.
* Mutants that survive sign-off's `mutants` check (run 51, bench of
  commit ffb49ac): the top keeps 6 of 50 (27 of 30 drawn from all logic, 17
  of 20 from control logic), the final top 7 of 50 (27 of 30 and 16 of
  20). Two bench cases of this run killed mutants that had survived: a victim-buffer entry
  reused while an upload of its line is open (`test_victim_entry_reuse`,
  mutant 91) and an upload table filled to 16 open uploads
  (`test_full_table`, mutant 92). `+test=resets` ends with a core reset
  after which every port fetches one line whose tag field is all zeros and
  one whose tag field is all ones, and each must miss. It is the one run
  that catches a tag sweep writing ones where it should write zeros (the
  sweep's write data in `l1i_lookup`): with that fault in a copy of the RTL
  it fails (128 errors, 32 of them from the step's own miss check), and
  without it it passes. `+test=workload`, the partition's sign-off bench,
  passes with the fault. The six survivors were read against the
  RTL and look equivalent or unreachable, which no tool has proved: 2 (a
  fourth invalidation is never in flight), 10 (the first beat also writes
  banks 2 and 3, which the second beat overwrites before the line is
  valid), 23 and 97 (the PLRU reset value is overwritten by the tag sweep
  that follows every reset), 99 (seen only with a reset of one cycle, below
  the minimum length) and 105 (`inv_ack_id` changes only while
  `inv_ack_valid` is low). The final top's survivor 107 (`last_grant[1]`
  of the final arbiter) was not analysed, nor was the final partition's one
  survivor. The partition's sign-off bench runs `+test=workload` alone, so
  its survivors 5, 20, 26, 31, 97, 100, 106 and 108 are gaps of that bench,
  and 102 (the order of misses) is one that the interface leaves free; more
  runs there change the partition's design file and so rebuild the whole
  partition chain.
* The full-table case reaches 16 open uploads for about one cycle only, and
  no `OPEN_UPLOADS` read has caught all 16 entries at once, so the rule that
  `up_ready` stays low while 16 uploads are open is judged only through the
  mutant above.
* The top's own logic is 81% over its planned cell count (run 13).
* The SRAM macros have typical views only and no layout, so their timing,
  power and IR drop are estimates.

## How the design was closed

The partition closed first: run 21 gives SIGNOFF PASS in both modes at
every corner (setup +6.2 ps, hold +8.7 ps), and its LEF and Liberty views
were written one corner a session from constraints without a driving cell.
The top was built on those views. Run 37 placed it with the register tree
centred; each of eight rounds of the routed ECO stage then routed its
changes again, SLVT twins took back what longer wires cost, a threshold trim
of the trunk buffers kept the partition clock pins within 12 ps, and the
paths across a partition edge kept the margins of specification section
9.3. Run 46 trimmed `clk_ctl`'s delay chain to bring it within 30 ps of the
`clk` register mean at both corners; it gave SIGNOFF PASS with setup
+2.2 ps at SS and hold +3.2 ps at FF.

The final RTL drop is patches in `eco/` applied to a copy of the frozen
sources. Its partition (run 28) was built from the base floorplan with the
base's pins, pin order and outline. Its top is an ECO on run 46's routed
database (specification section 12.9, run 47): `final_patch.py` cuts the
netlist patch from the synthesis of the patched sources (12 new arbiter
registers, 23 changed ones and their 609 gates), `final_eco.tcl` makes it
with the new registers on their siblings' clock leaves and scan chains,
and the partitions take the final partition's view; sign-off's `equiv`
proves the layout equal to the final synthesis, and `frozen` holds it to
run 46's pins, pin order and outline (6,257 pin shapes, equal shape for
shape).

Flat timing, the project's own check of both levels' sign-off netlists and
extraction together, still failed after that: setup -12.3 ps and hold
-3.8 ps on the base, -8.2 and -2.5 ps on the final revision. The setup
misses lie inside the partition, on inputs without an edge register behind
hold cells, which the partition's own sign-off passes because it counts its
budgets from its own mean register clock. Runs 48 and 49 mend them with
short lists of threshold swaps in the partition and at the top
(`flow/l1i_partition/*_twins.txt`, `flow/l1i_top/*_twins.txt`), chosen in
sta on sign-off's extraction and checked in the partition alone, which
need no routing (specification section 9.3, runs/48_flat_twins.rst).

## Targets and results

The table below gives each target of the requirements against its measured
figure, for the base and the final revision. Sign-off's figures come from
the whole runs of runs 49 (base) and 48 (final) with `--record` (flow of
commits 6f11546 and 77551c9; RTL of 7204c4e at the top and be906c8 in the
partition, with the final drop of `eco/`); the own checks' figures come from
`make flat-timing`, `make targets` and the scan shift on the same layouts
(commit e064b2d), and the bench, mutant and coverage figures from the same
sign-off runs, but for the tops' mutants, which come from run 51 on the
bench of commit ffb49ac. Records are in `runs/`.

| Target | Limit | Base (run 49) | Final (run 48) | Source |
|---|---|---|---|---|
| Core clock `clk`, setup | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | partition +20.1 ps; top +2.2 ps; flat +1.8 ps (own check; -12.3 ps on run 46) | partition +6.8 ps; top +1.2 ps; flat +1.2 ps (own check; -8.2 ps on run 47c) | runs 48, 49 |
| Hold | 8 ps uncertainty, FF | partition +8.7 ps; top +3.2 ps at FF, +0.8 ps at SS; flat +1.7 ps (own check; -3.8 ps on run 46) | partition +2.0 ps; top +3.5 ps at FF, +0.3 ps at SS; flat +1.5 ps (own check; -2.5 ps on run 47c) | runs 48, 49 |
| Control clock `clk_ctl` | 2.0 ns, divided, synchronous | timed with `clk` in one SDC; 25.5 ps after (SS) and 28.8 ps before (FF) the `clk` register mean, limit 30 ps (own check) | 25.0 ps after and 29.2 ps before (own check) | runs 48, 49 |
| Port budgets | cluster 350 ps, L2 450 ps, upload 550 ps, control 1.0 ns | in the SDC of each level; sign-off's `sdc` and `constrained` pass | the same | runs 48, 49 |
| Port skew | 50 ps at port registers | partition 27.1 ps (SS); top 40.4 ps at SS and 48.2 ps at FF at `u_predecode.beat_tag[3]` | partition 31.2 ps (FF); top 40.2 ps at SS and 48.1 ps at FF | runs 48, 49 |
| Modes, scan, clock gating | `func` and `shift`, full scan, ICG | 3,611 scan flops in 4 chains a partition, 6,610 in 36 chains at the top; every chain shifts on the routed layouts | every chain shifts (4 of 4, 36 of 36) | runs 48, 49 |
| Partition outline | about 2:3 at 50% | 97.2 x 144.72 um (0.672, the locked 14,067 um2), 53.7% of the rows (own check) | same outline and pins; 55.9% (own check, band 45 to 55%: **miss**) | runs 48, 49 |
| Top outline | about 4.5:1, channels at most 12 um | 898.56 x 204.12 um (4.40:1, the locked 183,415 um2), channels 4.75 um, south 8.64 um (own check) | the same outline and pins | runs 48, 49 |
| Routing layers | M1-M6 partition, M1-M7 top | M2-M6 and M2-M7; DRC, LVS and routing clean at both levels | the same | runs 48, 49 |
| SLVT share | at most 25% | partition 0.1%, top 3.4% | partition 0.1%, top 4.0% | runs 48, 49 |
| Static IR drop | 2.0% partition, 1.0% top | partition 1.45%; top 0.75% on VDD and 0.76% on VSS | partition 1.45%; top 0.75% and 0.76% | runs 48, 49 |
| Slew, load | library limits | pass at both levels; top worst 139.4 ps at a partition fill data input against the views' 150 ps | pass; top worst 138.6 ps | runs 48, 49 |
| Power (workload, TT) | none | partition 58.4 mW, mostly the banks; top 529.3 mW with the eight partitions | partition 58.7 mW; top 532.1 mW | runs 48, 49 |
| Hit latency | at most 5 cycles | 5 (largest seen) | 5, with the prefetcher | bench `+test=workload`, `make ci` |
| Hit ops a cycle | at least 4.0 | 4.0 | 4.0 | bench `+test=workload`, `make ci` |
| Filter lookups a cycle | one every two cycles (0.5) | 0.5 | 0.5 | bench `+test=workload`, `make ci` |
| Coverage | 90% of lines and branches | partition 95.4% and 93.5%, top 99.1% and 98.6% | partition 97.9% and 97.0%, top 99.1% and 98.6% | runs 48, 49 |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 75%, top 90% and 85% | partition 100% and 95%, top 90% and 80% | runs 48, 49; tops run 51 |
| Planned cells | 22,000 a partition, 16,000 top's own | 21,929 and about 29,000 after synthesis (81% over at the top) | 22,747 in the partition | runs 21, 13, 28 |

## What is closed and what is open

Closed: the specification, interface specification, review table and
integration notes (`doc/`); three Murphi models (`make model`, the prefetch
model with `make -C model final final-variants`, run 00); the RTL of both
levels at full size, frozen as of commit be906c8 with the later changes
listed in specification section 13.1; the self-checking bench in twelve
runs, which passes at both levels, with coverage and both mutant bars in
CI; the four-state reset check; the scan shift through every chain, with a
check that `scan_en` and `test_mode` hold steady across capture, seen to
fail on a bad case; the constraints of both modes and both levels; both
levels of both revisions, signed off in whole runs with `--record` (runs 48
and 49) and, but for the final top, in `--release` runs; both partitions
rebuilt by make from a clean checkout equal to the judged ones (runs 50
and 51); flat timing, targets and scan shift on those layouts, but for the
one target below; a launch latency that the bench measures on every launch
and the interface specification now states (25 cycles, section 4.9); the final drop's
specification, review, models, RTL and bench patches; the final top as an
ECO on the base top with pins identical shape for shape; the LEF and
Liberty views of every level, written one corner a session; the hand-off
sets of both revisions (`make handoff-views`, `make final-handoff-views`).

Open: release 1.0, which waits for the final top's `--release` run, and
the items listed under Release 1.0 above. Also: the routed ECO still
chooses each change on the timing before the round, and its routing of
neighbours' nets lengthens some of them; the tops' threshold-swap lists
hold names of the databases they were chosen on; the `clk_ctl` mean sits
1.2 ps inside its limit at FF on the base and 0.8 ps on the final top; the final top's control mutants sit at 80%,
10 points over the bar; the top-level routed ECO stage printed "after: setup -1547.3 ps" in one
round of run 47 while its own report read -4.7 ps, not traced.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys
(with its built-in slang reader), Verilator 5, Icarus Verilog, and rumur for
the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sources, bench, mutants and coverage of both levels; the four-state reset check; the partition through placement with its floorplan check and early sign-off; the top's netlist with early sign-off |
| `make signoff` | rebuilds both levels of both revisions to GDS and the partitions' views, then runs `signoff` on each level and the project's own checks (hours, outside CI) |
| `make partition-final`, `make partition-abstract` | partition to GDS; its LEF and Liberty views, one corner a session |
| `make top-final`, `make top-abstract` | top to GDS on the partition's views; its LEF and Liberty views |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both base levels, in `build/handoff/`, with a manifest |
| `make handoff-views` | the same gathering alone, from the folders that `PARTITION_DIR` and `TOP_WORK` name |
| `make top-flat-eco` | the flat round alone on a routed top (`TOP_FLAT_ROUND=0` leaves it out of `top-route`) |
| `make eco-source`, `make final-partition`, `make final-signoff` | the final RTL drop: patched copy of the sources, its partition to GDS, its sign-off against the base |
| `make final-partition-views`, `make final-top`, `make final-top-signoff`, `make final-handoff` | the final partition's views (its LEF with obstructions per layer); the final top as an ECO on the base top's routed database (netlist patch, one routed ECO round, the twins of `flow/l1i_top/final_twins.txt`, finish and GDS); its sign-off against the base top; the hand-off views of both final levels |
| `make final-checks`, `make final-handoff-views` | flat timing, targets and scan shift of the final revision; the final revision's views gathered alone |
| `make flat-timing` | the top with the eight partitions from both levels' sign-off netlists and parasitics, in sta |
| `make targets` | the specification targets that `signoff` does not measure, on the final databases |
| `make xcheck`, `make scan-shift` | four-state reset check; scan shift through every chain |
| `make model` | the Murphi models (outside the landing checks) |

Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface specification, review table, integration notes |
| `eco/` | the final RTL drop as patches to the frozen sources |
| `runs/` | runs table, run records and layout pictures |
| `tests/` | inputs of the project's own checks that fail on purpose |
