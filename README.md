# Dentil-L1I

Dentil-L1I is the instruction-supply subsystem of one GPU shader engine, in
ASAP7 at 1.0 GHz. Eight identical hardened cluster caches (`l1i_partition`,
`u_cluster0` to `u_cluster7`) each serve four wave schedulers with decoded
64-bit ops. The top level (`l1i_top`) holds the L2 port, the pre-decoder with
its opcode-class table, the fill bus, the miss arbiter, an inclusive snoop
filter with its victim buffer, the table of open code uploads and the AXI4-Lite
control registers. There are 72 SRAM macros in all.

![Routed partition l1i_partition, run 09](runs/l1i_partition_routed.png)

The design is **not signed off**. Both levels have been taken to GDS at
full size and through a whole run of the `signoff` command in both modes at
every corner. The partition of the committed flow (run 16) fails one item,
setup by 21.1 ps on the paths from its one unregistered input, so that its
verdict is SIGNOFF OPEN with that row pending. The first routed top (run 13)
was built on an older flow and fails on its router's leftovers, timing, clock
skew, slew and IR drop. The flow has since been changed at the causes that
run found (run 14). The new flow has been judged at global route and by the
detailed router's first two passes (4,615 markers left against run 13's
13,692, most of them still in the opcode-class table's block), and has not
been routed to the end. Every open item stands in `signoff/pending`
with its figure. The RTL is frozen as of commit be906c8.

## Targets and results

The table below gives each target of the requirements against its measured
figure. The partition figures are sign-off's, from run 16 (flow of commit
56ec08d, RTL of be906c8). The top figures are sign-off's from run 13 (the
global route of run 12, flow of commit 7e40da3, on run 09's partition), or
the project's own checks on that layout where so marked. The bench and
coverage figures come from `make ci` on commit 7309ec1. Records are in
`runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | partition -21.1 ps on 66 endpoints; top -148.8 ps on 559 endpoints; flat -233.3 ps (own check) | runs 16, 13 |
| Hold | 8 ps uncertainty, FF | partition +8.1 ps; top -176.9 ps on 374 endpoints; flat -192.1 ps (own check) | runs 16, 13 |
| Control clock `clk_ctl` | 2.0 ns, divided, synchronous | timed with `clk` in one SDC; routed top 21.0 ps (SS) and 61.7 ps (FF) before the `clk` register mean, limit 30 ps (own check) | run 13 |
| Port budgets | cluster 350 ps, L2 450 ps, upload 550 ps, control 1.0 ns | in the SDC of each level; sign-off's `sdc` and `constrained` pass on both routed levels | runs 16, 13 |
| Port skew | 50 ps at port registers | partition 31.6 ps (run 15), passes in run 16; top 293.8 ps | runs 15, 16, 13 |
| Modes, scan, clock gating | `func` and `shift`, full scan, ICG | 3,611 scan flops in 4 chains a partition, 6,610 in 36 chains at the top; every chain shifts on both routed levels | runs 09, 13 |
| Partition outline | about 2:3 at 50% | 97.2 x 144.72 um (0.672), 49.8% placed, 53.4% routed | runs 03, 09 |
| Top outline | about 4.5:1, channels at most 12 um | 898.56 x 204.12 um (4.40:1), channels 4.75 um, south 8.64 um (own check) | run 13 |
| Routing layers | M1-M6 partition, M1-M7 top | M2-M6 and M2-M7; partition DRC, LVS and router clean; top 12,345 router markers left | runs 16, 13 |
| SLVT share | at most 25% | partition 0.1%, top 0.9% | runs 09, 13 |
| Static IR drop | 2.0% partition, 1.0% top | partition 1.45%; top 2.62% | runs 16, 13 |
| Slew, load | library limits | partition passes (fanout limit 32); top 590 pins over at SS | runs 16, 13 |
| Power (workload, TT) | none | partition 58.5 mW, of which 52.6 mW in the banks; top 62.8 mW for its own logic and filter banks, the partitions' views carrying no power | runs 16, 13 |
| Hit latency | at most 5 cycles | 5 (largest seen) | bench `+test=workload`, `make ci` |
| Hit ops a cycle | at least 4.0 | 4.0 | bench `+test=workload`, `make ci` |
| Filter lookups a cycle | one every two cycles (0.5) | 0.5 | bench `+test=workload`, `make ci` |
| Coverage | 90% of lines and branches | partition 96.5% and 94.1%, top 99.1% and 98.5% | `make ci` |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 75%, top 90% and 70% | `make ci`, run 06 |
| Planned cells | 22,000 a partition, 16,000 top's own | 21,929 and 28,997 after synthesis | runs 16, 13 |

## What is closed and what is open

Closed:
the specification, interface specification and review table (`doc/`); two
Murphi models of the protocol (`make model`, run 00); the RTL of both levels
at full size, `BUFFER_OPS` = 10, frozen as of commit be906c8 (specification
section 13); the self-checking bench in twelve runs, which passes at both
levels; coverage over 90% of lines and branches and both mutant bars at both
levels, all in CI; the four-state reset check (`make xcheck`); the scan shift
through every chain, on both routed levels; the constraints of both modes
and both levels; both levels taken to GDS and through a whole sign-off run
(runs 13, 16); the partition's port skew, slew, load and port buffers (run
16); the partition's LEF and Liberty views written one corner a session with
its insertion delay; the top's trunk to the eight partitions; the own checks
for flat timing and for the targets that sign-off does not measure, each
seen to fail on bad inputs (run 10) and run on both routed levels (run 13);
`make signoff`.

Open:
the partition's setup on the `op_ready` paths, -21.1 ps (run 16); the top
on the committed flow, which gives the east column its own clock tree and
spreads the opcode-class table (run 14), still to be routed in detail and
signed off; on the routed top of run 13, the router's leftovers in the class
table's block, setup and hold, port skew, slew, the clock balance of the
routed trunk (45 ps of spread against 15 ps), and a static drop of 2.62%
against the top's 1.0% in the east column; hold repair at global route,
which stalls on the partitions' cluster-bus inputs (run 14); the top's own
logic, 81% over its planned cell count; nine surviving mutants at the top
(run 06).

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
| `make top-final` | top to GDS on the partition's views |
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
| `doc/` | specification, interface specification, review table |
| `runs/` | runs table, run records and layout pictures |
| `tests/` | inputs of the project's own checks that fail on purpose |
