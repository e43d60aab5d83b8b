# Dentil-L1I

Dentil-L1I is the instruction-supply subsystem of one GPU shader engine, in
ASAP7 at 1.0 GHz. Eight identical hardened cluster caches (`l1i_partition`,
`u_cluster0` to `u_cluster7`) each serve four wave schedulers with decoded
64-bit ops. The top level (`l1i_top`) holds the L2 port, the pre-decoder with
its opcode-class table, the fill bus, the miss arbiter, an inclusive snoop
filter with its victim buffer, the table of open code uploads and the AXI4-Lite
control registers. There are 72 SRAM macros in all.

![Routed partition l1i_partition, run 21](runs/l1i_partition_routed.png)

The design is **not signed off**: all four levels of both revisions give
SIGNOFF PASS (the base partition and top, the final partition, and the
final top of run 47c in a whole run with `--record`, 30 checks), and the
base's targets check passes, but the project's own flat
timing still fails on both revisions, the final partition's utilisation is
0.9 points over the targets check's band, the final top has had no
`--release` run, and no single `make signoff` run from a clean checkout has
rebuilt them. Release 1.0 is therefore not declared. The partition of the
committed flow (run 21) gives SIGNOFF PASS in both modes at every corner,
again in a whole run on the RTL of commit 7204c4e (29 checks) and in a
`--release` run (29 checks), and the final revision's partition, built from
the patches in `eco/` with the base's pins, pin order and outline, gives
SIGNOFF PASS in a whole run on run 28's database (29 checks, mutants 100%
and 95%) and in a `--release` run (30 checks).

The top gives SIGNOFF PASS on run 46 (29 checks with `--record`, and 30
checks in a `--release` run): run 37's
placement and centred clock tree, routed, then eight rounds of the routed
ECO stage with SLVT twins after each and the trunk trim after the second to
the sixth, and last the trim of `clk_ctl`'s delay chain (RTL of 7204c4e;
the eighth round ran the ECO stage of commit 567cd1b, the chain trim that
of commit 49a6e00). Setup is +2.2 ps at SS, and hold +0.8 ps at SS and
+3.2 ps at FF. Run 44, the same database before the chain trim, gave the
same verdict and figures in a whole run and in a `--release` run (30
checks). The three levels' figures are in `runs/signoff.csv`. Run 43, one
round earlier, had one hold miss of -2.2 ps at an upload table register
that paths from several upload input bits reach, and the eighth round
mended every bit's path into it. The base revision's views (GDS, LEF,
Liberty at three corners, netlist, SPEF and SDC of both levels) were
gathered from runs 21 and 46 by `make handoff-views`.

Each round of the routed ECO stage routes its changed nets and their
neighbours again, and some come back much longer in the crowded east column
(run 37's round took setup from +13.4 to -134.8 ps at one fill bus
register). SLVT twins after each round, which need no routing, take that
back (run 38: +2.4 ps; run 42: from -23.2 to +4.0 ps in the flow's
reading). The trunk's legs are routed unequally, and a threshold trim of
the trunk buffers, chosen from one table for each corner, keeps the
partition clock pins within 12 ps (runs 39 to 42). Nets that no driver
size mends get a buffer for their far loads, the registers of a leaf with
a slow clock pin get leaf buffers, and port registers far from the clock
mean move to a nearer leaf (runs 41 and 42, specification section 5). The
partition's views carry no derate inside the partition, so paths across
its edge keep the margins of specification section 9.3, which took flat
timing from -20.4 to -10.1 ps of setup and from -17.5 to -6.7 ps of hold
(runs 41 and 42). A flat round after the ECO rounds (specification section
9.3) closed flat hold and took flat setup from -12.3 to -5.1 ps on run 45,
but its routed round broke the slew limit on 8 pins, so run 45 is not the
judged top. The trim of `clk_ctl`'s chain with both RVT and SLVT buffers
brought `clk_ctl` within 30 ps of the `clk` register mean at both corners
(run 46: +25.5 ps at SS, -28.8 ps at FF).

The final RTL drop, a next-line prefetcher, is specified (specification
section 12), reviewed (review table, P1 to P3), model-checked, and written as
patches in `eco/` with its bench (`+test=prefetch`). Its partition is signed
off as above. Its top is an ECO on the signed-off base top (`make
final-top`, specification section 12.9, run 47): `final_patch.py` cuts the
netlist patch from the synthesis of the patched sources (12 new arbiter
registers, 23 changed ones and their 609 gates), `final_eco.tcl` makes it in
a copy of run 46's routed database with the new registers on their
siblings' clock leaves and scan chains and the dead gates removed, and the
partitions take the final partition's view. The routed ECO stage then places
and routes what changed (router markers 3,409 to 0) and one round mends hold
on the newly live `miss_tag[2]` inputs. Sign-off's `equiv` proves the final
layout equal to the final synthesis register by register, and `frozen` holds
it to run 46's pins, pin order and outline. Run 47's whole run left setup at
-4.7 ps on 6 endpoints and 5 M6 shorts against the final partition's
blanket LEF obstruction; SLVT twins on the two paths (run 47b) and the
final partition's LEF with obstructions per layer (run 47c) answer both.
Run 47c's whole sign-off run (with `--record`) gives SIGNOFF PASS with 30
checks, slack (setup +1.2 ps at SS, hold +0.3 ps at SS and +3.2 ps at
FF), electrical, frozen, equiv, rtl, gatesim, lvs, DRC, routing, macros,
clocks, mutants and ir among them.
The final top's pins equal run 46's shape for shape (6,257 shapes of 5,805
pins), its own targets pass (`clk_ctl` +25.0 ps at SS and -29.2 ps at FF,
partition clock pins within 9.5 and 11.4 ps), and the scan shift passes
all 36 chains.

## Targets and results

The table below gives each target of the requirements against its measured
figure. The partition figures are sign-off's, from run 21 (flow of commit
7b72882, RTL of be906c8). The top figures are sign-off's from run 46's whole
run (run 44's database, the ECO stage of commit 567cd1b on run 43, with the
chain trim of commit 49a6e00; RTL of 7204c4e), from the runs
that they name, from run 30 (flow and RTL of commit 8d3c0bb) and from run
24's whole run (flow of commit b496701) for the rest, or the project's own
checks (flat timing and targets on run 46's layout, the scan shift on run
26's) where so marked. The bench, mutant and coverage figures come from
`make ci` on commit 8d3c0bb. Records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | partition +6.2 ps; top +2.2 ps (runs 44 and 46; run 36 -43.8 ps on 25 endpoints); flat -12.3 ps on 110 endpoints (own check, run 46; run 45 -5.1 ps, run 40 -22.3 ps) | runs 21, 36, 45, 46 |
| Hold | 8 ps uncertainty, FF | partition +8.7 ps; top +3.2 ps at FF, +0.8 ps at SS (runs 44 and 46; run 43 -2.2 ps on 1 endpoint, run 40 -28.5 ps on 12); flat -3.8 ps on 4 endpoints (own check, run 46; run 45 +3.0 ps, run 40 -28.5 ps) | runs 21, 40, 45, 46 |
| Control clock `clk_ctl` | 2.0 ns, divided, synchronous | timed with `clk` in one SDC; routed top 25.5 ps after (SS) and 28.8 ps before (FF) the `clk` register mean, limit 30 ps, passes (own check; run 44: +21.2 and -33.1 ps) | runs 44, 46 |
| Port budgets | cluster 350 ps, L2 450 ps, upload 550 ps, control 1.0 ns | in the SDC of each level; sign-off's `sdc` and `constrained` pass on both routed levels | runs 21, 24 |
| Port skew | 50 ps at port registers | partition passes; top passes, 40.4 ps at SS and 48.2 ps at FF at `u_predecode.beat_tag[3]` (run 46; run 40 59.6 ps at FF) | runs 21, 40, 46 |
| Modes, scan, clock gating | `func` and `shift`, full scan, ICG | 3,611 scan flops in 4 chains a partition, 6,610 in 36 chains at the top; every chain shifts on the routed top (36 of 36) | runs 26, 21 |
| Partition outline | about 2:3 at 50% | 97.2 x 144.72 um (0.672, the locked 14,067 um2), 49.8% placed, 53.4% routed | runs 03, 09 |
| Top outline | about 4.5:1, channels at most 12 um | 898.56 x 204.12 um (4.40:1, the locked 183,415 um2), channels 4.75 um, south 8.64 um (own check) | run 24 |
| Routing layers | M1-M6 partition, M1-M7 top | M2-M6 and M2-M7; partition DRC, LVS and router clean; top DRC, LVS and routing clean (runs 40 to 46; run 39 had one clock leaf open) | runs 21, 39, 46 |
| SLVT share | at most 25% | partition 0.1%, top 3.4% | runs 21, 44 |
| Static IR drop | 2.0% partition, 1.0% top | partition 1.45%; top 0.75% on VDD and 0.76% on VSS with the strap clusters (runs 36 to 46; 3.97% and 4.02% on run 24's grid) | runs 21, 36, 46 |
| Slew, load | library limits | partition passes; top passes, clock pins too, worst 139.4 ps at a partition fill data input against the views' 150 ps (run 46; run 45: 8 pins; run 40: 39 pins and 5 clock pins at 198.4 ps) | runs 21, 40, 45, 46 |
| Power (workload, TT) | none | partition 58.4 mW, mostly the banks; top 529.3 mW with the eight partitions at 58.4 mW each | runs 21, 24 |
| Hit latency | at most 5 cycles | 5 (largest seen), also with the prefetcher | bench `+test=workload`, `make ci` |
| Hit ops a cycle | at least 4.0 | 4.0, also with the prefetcher | bench `+test=workload`, `make ci` |
| Filter lookups a cycle | one every two cycles (0.5) | 0.5, also with the prefetcher | bench `+test=workload`, `make ci` |
| Coverage | 90% of lines and branches | partition 95.4% and 93.5%, top 99.1% and 98.6% | `make ci` |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 75%, top 90% and 75%; final partition 100% and 95% | `make ci`, runs 06, 27 |
| Planned cells | 22,000 a partition, 16,000 top's own | 21,929 and about 29,000 after synthesis | runs 21, 13 |

## What is closed and what is open

Closed:
the specification, interface specification, review table and integration
notes (`doc/`); three Murphi models (`make model`, the prefetch model with
`make -C model final final-variants`, run 00); the RTL of both levels at full
size, frozen as of commit be906c8 with the later changes listed in
specification section 13.1; the self-checking bench in twelve runs, which
passes at both levels, with coverage and both mutant bars in CI; the
four-state reset check; the scan shift through every chain, with a check
that `scan_en` and `test_mode` hold steady across capture, seen to fail on a
bad case; the constraints of both modes and both levels; the partition,
signed off (run 21) with its LEF and Liberty views written one corner a
session; the final revision's partition, signed off (run 28) with its views;
the top, signed off (run 46, SIGNOFF PASS in a whole run with `--record`
and in a `--release` run; run 44 likewise), with its LEF and Liberty views written one
corner a session; `--release` runs of both partitions; the hand-off views
of the base revision (`make handoff-views`, runs 21 and 46); the targets
that sign-off does not measure (own check, run 46); the own checks for flat
timing and for those targets (run 10);
the final drop's specification, review, models, RTL and bench patches; the
final top as an ECO on run 46 (run 47c, SIGNOFF PASS in a whole run with
`--record`, pins identical shape for shape to run 46's), with its LEF and
Liberty views written one corner a session; the hand-off views of the final
revision (`make final-handoff-views`, runs 28 and 47c); the scan shift
through all 36 chains of the final top (run 47c).

Open:
flat timing on run 46 (setup -12.3 ps on 110 endpoints, the east fill bus
into the fill unit data registers of two partitions behind their input
hold cells; hold -3.8 ps on 4, worst a miss arbiter register from a
partition's `miss_addr`) and on the final revision (run 47c: setup -8.2 ps
on 24 endpoints, `op_ready` inputs into the op buffers' data registers of
three final partitions; hold -2.5 ps at two upload table registers from
upload inputs). Run 45's flat round closed flat hold and left setup at
-5.1 ps, but its routed round broke the slew limit on 8 pins; a further
round on run 45, or the flat round within the make flow's rounds, was not
run. The final partition's utilisation reads 55.9% in the targets check
(band 45 to 55%, specification section 7.1 estimates about 54%). The final
top had no `--release` run, so release 1.0 is not declared. The `clk_ctl`
mean sits 1.2 ps inside its limit at FF on the base and 0.8 ps on the
final top. The routed ECO still chooses each change on the timing before
the round, and its routing of neighbours' nets lengthens some of them. The
final top's last twins were chosen on its own sign-off extraction and are
listed in `flow/l1i_top/final_twins.txt`, whose names hold for a patch of
run 46's database. The top's own logic is 81% over its planned cell
count. The partition level's nine surviving mutants were not examined (run
06). `make signoff` and `make handoff` are written but were never run whole
from a clean checkout, and the top's signed-off databases came from rounds
run stage by stage on sign-off's extraction (run 47's as the make targets
of commits b1718c9 to b09f94f, run by hand), where `make` runs four rounds
on the flow's own and then the flat round for the base.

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
