# Dentil-L1I

Dentil-L1I is the instruction-supply subsystem of one GPU shader engine, in
ASAP7 at 1.0 GHz. Eight identical hardened cluster caches (`l1i_partition`,
`u_cluster0` to `u_cluster7`) each serve four wave schedulers with decoded
64-bit ops. The top level (`l1i_top`) holds the L2 port, the pre-decoder with
its opcode-class table, the fill bus, the miss arbiter, an inclusive snoop
filter with its victim buffer, the table of open code uploads and the AXI4-Lite
control registers. There are 72 SRAM macros in all.

![Routed partition l1i_partition, run 21](runs/l1i_partition_routed.png)

The design is **not signed off**: the partition is, the top is not. The
partition of the committed flow (run 21) gives SIGNOFF PASS in both modes at
every corner, and its figures are recorded in `runs/signoff.csv`. The top of
the committed flow was routed in detail for the first time in run 24 (commit
b496701 on run 21's partition): global route converged, the router left no
marker, and sign-off found DRC, LVS and routing clean, beside 21 other
checks that passed. It fails on timing that only the routed wires show (setup -268.1 ps in the miss
arbiter, hold -41.2 ps in the fill bus's delay registers), on static IR drop
(3.97%, now that the partitions count with their 58.4 mW each), on one
clock leaf of 195 um and nine slow clock pins, and on the partitions' long
output nets, which the resizer left unbuffered. The committed flow buffers
those outputs at placement (run 26), which took the worst slew from 1,009 to
442 ps, but 338 pins of scan hops and strip logic stay over the limit, and
setup (-242.1 ps) and hold (-56.5 ps) stay open, since the flow repairs
timing only on the placement estimate. Every open item stands in
`signoff/pending` with its figure.

The final RTL drop, a next-line prefetcher, is specified (specification
section 12), reviewed (review table, P1 to P3), model-checked, and written as
patches in `eco/` with its bench (`+test=prefetch`, 18 cases, passing on the
patched copy). Its partition, built by `make final-partition` and judged by
`make final-signoff` (run 22), keeps the base's pins, pin order and outline
and meets setup (+6.8 ps) and hold (+2.0 ps). Its latest whole sign-off run
(after run 27) is SIGNOFF OPEN on one clock pin's slew alone, 62.0 ps against
60 ps at TT after an SLVT swap of its leaf (run 25), and on its record row.
Its mutants, 83.3% in run 22, reach 100% with two more bench runs (run 27).
The top's ECO has not been started.

## Targets and results

The table below gives each target of the requirements against its measured
figure. The partition figures are sign-off's, from run 21 (flow of commit
7b72882, RTL of be906c8). The top figures are sign-off's from run 24 (flow of
commit b496701, RTL of 976bd34, on run 21's partition), or the project's own
checks on run 24's layout where so marked; the scan shift ran on run 26's. The bench, mutant and coverage figures come from
`make ci` on commit 905a97a. Records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | partition +6.2 ps; top -268.1 ps on 547 endpoints; flat -268.1 ps (own check) | runs 21, 24 |
| Hold | 8 ps uncertainty, FF | partition +8.7 ps; top -41.2 ps on 260 endpoints; flat -44.5 ps (own check) | runs 21, 24 |
| Control clock `clk_ctl` | 2.0 ns, divided, synchronous | timed with `clk` in one SDC; routed top 27.9 ps (SS) and 50.3 ps (FF) before the `clk` register mean, limit 30 ps (own check) | run 24 |
| Port budgets | cluster 350 ps, L2 450 ps, upload 550 ps, control 1.0 ns | in the SDC of each level; sign-off's `sdc` and `constrained` pass on both routed levels | runs 21, 24 |
| Port skew | 50 ps at port registers | partition passes; top 52.3 ps at one of 419 (the core reset synchroniser) | runs 21, 24 |
| Modes, scan, clock gating | `func` and `shift`, full scan, ICG | 3,611 scan flops in 4 chains a partition, 6,610 in 36 chains at the top; every chain shifts on the routed top (36 of 36) | runs 26, 21 |
| Partition outline | about 2:3 at 50% | 97.2 x 144.72 um (0.672, the locked 14,067 um2), 49.8% placed, 53.4% routed | runs 03, 09 |
| Top outline | about 4.5:1, channels at most 12 um | 898.56 x 204.12 um (4.40:1, the locked 183,415 um2), channels 4.75 um, south 8.64 um (own check) | run 24 |
| Routing layers | M1-M6 partition, M1-M7 top | M2-M6 and M2-M7; DRC, LVS and router clean at both levels | runs 21, 24 |
| SLVT share | at most 25% | partition 0.1%, top 1.3% | runs 09, 24 |
| Static IR drop | 2.0% partition, 1.0% top | partition 1.45%; top 3.97% on VDD, 4.02% on VSS | runs 21, 24 |
| Slew, load | library limits | partition passes (4 drivers swapped to SLVT after routing); top 346 pins over at SS, 417 drivers swapped | runs 21, 24 |
| Power (workload, TT) | none | partition 58.4 mW, mostly the banks; top 529.3 mW with the eight partitions at 58.4 mW each | runs 21, 24 |
| Hit latency | at most 5 cycles | 5 (largest seen), also with the prefetcher | bench `+test=workload`, `make ci` |
| Hit ops a cycle | at least 4.0 | 4.0, also with the prefetcher | bench `+test=workload`, `make ci` |
| Filter lookups a cycle | one every two cycles (0.5) | 0.5, also with the prefetcher | bench `+test=workload`, `make ci` |
| Coverage | 90% of lines and branches | partition 96.5% and 94.1%, top 99.1% and 98.6% | `make ci` |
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
session; the top's global and detailed route on the committed flow, clean
in sign-off's routing, DRC and LVS (run 24); the own checks for flat timing
and for the targets that sign-off does not measure (run 10); the final
drop's specification, review, models, RTL and bench patches.

Open:
the top's timing and slew on the routed wires, static IR drop, one long
clock leaf and nine slow clock pins, and its record row (runs 24 and 26);
flat timing (setup -268.1 ps, hold -44.5 ps) and the targets check
(partition clock pin spread 20.3 ps, `clk_ctl` 50.3 ps early at FF) on run
24; the final revision's clock-pin slew (runs 25 and 27) and record row, its
top ECO on the routed base top, and the hand-off views of both revisions;
the top's own logic, 81% over its planned cell count; the partition level's
nine surviving mutants, not examined (run 06); `make signoff` and
`make handoff`, written but never run whole from a clean checkout.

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
