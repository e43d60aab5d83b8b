# Dentil-L1I

Dentil-L1I is the instruction-supply subsystem of one GPU shader engine, in
ASAP7 at 1.0 GHz. Eight identical hardened cluster caches (`l1i_partition`,
`u_cluster0` to `u_cluster7`) each serve four wave schedulers with decoded
64-bit ops. The top level (`l1i_top`) holds the L2 port, the pre-decoder with
its opcode-class table, the fill bus, the miss arbiter, an inclusive snoop
filter with its victim buffer, the table of open code uploads and the AXI4-Lite
control registers. There are 72 SRAM macros in all.

![Routed partition l1i_partition, run 21](runs/l1i_partition_routed.png)

The design is **not signed off**: the partition and its final revision are,
the top is not. The partition of the committed flow (run 21) gives SIGNOFF
PASS in both modes at every corner, again in a whole run on the RTL of
commit 7204c4e (29 checks), and the final revision's partition,
built from the patches in `eco/` with the base's pins, pin order and outline,
gives SIGNOFF PASS in a whole run on run 28's database (29 checks, mutants
100% and 95%). Both have their figures in `runs/signoff.csv`.

The best judged top is run 40: run 37's placement and centred clock tree,
routed, then four rounds of the routed ECO stage with the trunk trim and
SLVT twins after the last three (RTL of 7204c4e; the rounds ran the ECO
stage of commits a28ea70, 47828a5, 9e89ed5 and 93e9015 in turn). Its whole
sign-off run passes setup at every corner, routing, LVS, DRC, the static
drop (0.75% on VDD, 0.76% on VSS) and levels, and leaves hold -28.5 ps at
FF on 12 endpoints, 39 pins over the slew limit at SS, port skew of 51.9 to
59.6 ps at one L2 response register (limit 50 ps) and 5 clock pins at
198.4 ps at TT (limit 60 ps). The hold and clock-pin misses sit at one
class table clock leaf that the fourth round routed again, with 65 ps of
wire, to close the open leaf of run 39. Run 39, one round earlier, had hold
-13.2 ps on 7 endpoints and 114 slew pins with that leaf open. Run 36, on
the old tree, missed setup by 43.8 ps on 25 endpoints and hold by 19.2 ps
on 204.

Each round of the routed ECO stage routes its changed nets and their
neighbours again, and some come back much longer in the crowded east column
(run 37's round took setup from +13.4 to -134.8 ps at one fill bus
register). SLVT twins after each round, which need no routing, took it back
to +2.4 ps (run 38). The trunk's legs are routed unequally, so the
partition clock pins spread 34 ps on run 37. A threshold trim of the trunk
buffers, chosen from one table for each corner, brought the spread to 11.3
ps at SS and 14.1 ps at FF (run 39). The flow's sessions that load both
corners read the FF clock trees up to 10 ps off a session of the fast
corner alone, as sign-off times it, so the hold misses are now found in a
session of their own (specification section 5, runs 38 and 39).

The final RTL drop, a next-line prefetcher, is specified (specification
section 12), reviewed (review table, P1 to P3), model-checked, and written as
patches in `eco/` with its bench (`+test=prefetch`). Its partition is signed
off as above. Its top is built from the patched sources on the base top's
pin, outline, macro and grid scripts (`make final-top`, run 29), with its
own sign-off configuration holding it to the base's pins, pin order and
outline. Routed in run 32 and judged by four checks alone, it keeps the
base's pins, pin order and outline (frozen passes) and passes clocks, and
misses setup by 87.7 ps, hold by 32.5 ps and the slew limit on 19 pins, with
13 router markers. The base's routed ECO was started on it, and the system
stopped that run for want of memory while another top's router ran; it was
not run again. Run 32 predates the new grid and the views' input slew
limit, so the final top has to be built again on both.

## Targets and results

The table below gives each target of the requirements against its measured
figure. The partition figures are sign-off's, from run 21 (flow of commit
7b72882, RTL of be906c8). The top figures are sign-off's from run 40's whole
run (ECO stage of commit 93e9015 on run 37, RTL of 7204c4e) or run 36's
(flow of commit 9bf4562) where they name it, from run 30 (flow and RTL of
commit 8d3c0bb) and from run 24's whole run (flow of commit b496701) for
the rest, or the project's own checks (flat timing and targets on run 40's
layout, the scan shift on run 26's) where so marked. The bench, mutant and coverage figures come from
`make ci` on commit 8d3c0bb. Records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | partition +6.2 ps; top passes at every corner (run 40; run 36 -43.8 ps on 25 endpoints); flat -22.3 ps on 115 endpoints (own check, run 40) | runs 21, 36, 40 |
| Hold | 8 ps uncertainty, FF | partition +8.7 ps; top -28.5 ps on 12 endpoints (run 40; run 39 -13.2 ps on 7, run 36 -19.2 ps on 204); flat -28.5 ps on 74 endpoints (own check, run 40) | runs 21, 36, 39, 40 |
| Control clock `clk_ctl` | 2.0 ns, divided, synchronous | timed with `clk` in one SDC; routed top 21.3 ps after (SS, passes) and 33.1 ps before (FF) the `clk` register mean, limit 30 ps (own check) | run 40 |
| Port budgets | cluster 350 ps, L2 450 ps, upload 550 ps, control 1.0 ns | in the SDC of each level; sign-off's `sdc` and `constrained` pass on both routed levels | runs 21, 24 |
| Port skew | 50 ps at port registers | partition passes; top 51.9 ps at SS, 59.6 ps at FF on one L2 response register (run 40; run 36 passes) | runs 21, 36, 40 |
| Modes, scan, clock gating | `func` and `shift`, full scan, ICG | 3,611 scan flops in 4 chains a partition, 6,610 in 36 chains at the top; every chain shifts on the routed top (36 of 36) | runs 26, 21 |
| Partition outline | about 2:3 at 50% | 97.2 x 144.72 um (0.672, the locked 14,067 um2), 49.8% placed, 53.4% routed | runs 03, 09 |
| Top outline | about 4.5:1, channels at most 12 um | 898.56 x 204.12 um (4.40:1, the locked 183,415 um2), channels 4.75 um, south 8.64 um (own check) | run 24 |
| Routing layers | M1-M6 partition, M1-M7 top | M2-M6 and M2-M7; partition DRC, LVS and router clean; top DRC, LVS and routing clean (run 40; run 39 had one clock leaf open) | runs 21, 39, 40 |
| SLVT share | at most 25% | partition 0.1%, top 3.3% | runs 21, 40 |
| Static IR drop | 2.0% partition, 1.0% top | partition 1.45%; top 0.75% on VDD and 0.76% on VSS with the strap clusters (runs 36 to 40; 3.97% and 4.02% on run 24's grid) | runs 21, 36, 40 |
| Slew, load | library limits | partition passes; top 39 pins over at SS, worst 462.4 ps, and 5 clock pins at 198.4 ps at TT (run 40; run 39: 114 pins; run 36: 95) | runs 21, 36, 40 |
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
the top's clocks (run 30: port skew, clock-pin slew and tree); the own checks
for flat timing and for the targets that sign-off does not measure (run 10);
the final drop's specification, review, models, RTL and bench patches.

Open:
the top's hold (-28.5 ps at FF on 12 endpoints), slew (39 pins) and clocks
(5 clock pins at 198.4 ps at TT on one class table leaf, port skew 51.9 to
59.6 ps at one L2 response register), from run 40's whole run (SIGNOFF FAIL
only because its pending rows still named run 39's open leaf; with the rows
of run 40, routing, LVS and parasitics pass in a run of their own, and
slack, electrical and clocks are open); flat timing on run 40
(setup -22.3 ps on 115 endpoints at the partitions' fill data inputs, hold
-28.5 ps); and `clk_ctl` at FF in the targets check (-33.1 ps, limit 30
ps), which threshold swaps cannot close because the delay chain scales more
between the corners than the register tree. The routed ECO still chooses
each change on the timing before the round, and its routing of neighbours'
nets lengthens some of them. The register tree's level-5 branches 18 and
19 read about 60 to 70 ps after the mean once routed, which the clock tree
step does not yet foresee. The fixes of commits 794e249 and 1d6bc9a (a
moved register's clock net routed again; the flow's barred cells barred in
the ECO session, so repair_design no longer resizes registers) came after
run 40 and have not been run. The final top must be built again on the new grid, the new clock
tree and final partition views with the input slew limit, then go through
the routed ECO and a whole sign-off run. The hand-off views of both
revisions were not gathered; the top's LEF and its Liberty views at three
corners were written from run 36 by the steps of `top-abstract`. The top's
own logic is 81% over its planned cell count. The partition level's nine
surviving mutants were not examined (run 06). `make signoff` and
`make handoff` are written but were never run whole from a clean checkout.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys
(with its built-in slang reader), Verilator 5, Icarus Verilog, and rumur for
the protocol models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sources, bench, mutants and coverage of both levels; the four-state reset check; the partition through placement with its floorplan check and early sign-off; the top's netlist with early sign-off |
| `make signoff` | rebuilds both levels to GDS and the partition's views, then runs `signoff` on each level and the project's own checks (hours, outside CI) |
| `make partition-final`, `make partition-abstract` | partition to GDS; its LEF and Liberty views, one corner a session |
| `make top-final`, `make top-abstract` | top to GDS on the partition's views; its LEF and Liberty views |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode of both base levels, in `build/handoff/` |
| `make eco-source`, `make final-partition`, `make final-signoff` | the final RTL drop: patched copy of the sources, its partition to GDS, its sign-off against the base |
| `make final-partition-views`, `make final-top`, `make final-top-signoff`, `make final-handoff` | the final partition's views; the final top to GDS on the base top's floorplan scripts; its sign-off against the base top; the hand-off views of both final levels |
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
