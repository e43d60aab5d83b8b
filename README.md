# Dentil-L1I

Dentil-L1I is the instruction-supply subsystem of one GPU shader engine, in
ASAP7 at 1.0 GHz. Eight identical hardened cluster caches (`l1i_partition`,
`u_cluster0` to `u_cluster7`) each serve four wave schedulers with decoded
64-bit ops. The top level (`l1i_top`) holds the L2 port, the pre-decoder with
its opcode-class table, the fill bus, the miss arbiter, an inclusive snoop
filter with its victim buffer, the table of open code uploads and the AXI4-Lite
control registers. There are 72 SRAM macros in all.

![Routed partition l1i_partition, run 09](runs/l1i_partition_routed.png)

The design is **not signed off**. The partition has been taken to GDS at full
size and through a whole run of the `signoff` command in both modes at every
corner, which it passes but for three items by small margins, so that its
verdict is SIGNOFF OPEN (run 09). The top has its clock tree, with a trunk
balanced to the partitions, and a global route without overflow, but its
detailed route had not ended when this revision was made, so it has no GDS and
no sign-off run yet (run 12). Every open item stands in `signoff/pending` with
its figure. The RTL is frozen as of commit be906c8.

## Targets and results

The table below gives each target of the requirements against its measured
figure. The partition figures are sign-off's, from run 09 (flow of commit
14ceb20, RTL of be906c8). The top figures are the flow's estimates from run
12 (flow of commit 7e40da3, on run 09's partition views) and run 05. The
bench and coverage figures come from `make ci` on commit cda7b9c. Records
are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.0 ns, 30 ps uncertainty, 5% OCV, SS | partition +3.9 ps; top -197.9 ps on 656 endpoints after global route (estimate) | runs 09, 12 |
| Hold | 8 ps uncertainty, FF | partition +7.1 ps; top -287.8 ps after global route (estimate, repair skipped) | runs 09, 12 |
| Control clock `clk_ctl` | 2.0 ns, divided, synchronous | timed with `clk` in one SDC; tree delayed to the `clk` register mean (26.2 ps FF, 17.9 ps SS apart, flow estimate) | run 12 |
| Port budgets | cluster 350 ps, L2 450 ps, upload 550 ps, control 1.0 ns | in the SDC of each level; sign-off's `sdc` and `constrained` pass on the routed partition and, early, on the top's netlist | run 09, `make ci` |
| Modes, scan, clock gating | `func` and `shift`, full scan, ICG | 3,611 scan flops in 4 chains a partition, 6,610 in 36 chains at the top; every chain shifts in simulation | runs 04, 09 |
| Partition outline | about 2:3 at 50% | 97.2 x 144.72 um (0.672), 49.8% placed, 53.4% routed | runs 03, 09 |
| Top outline | about 4.5:1, channels at most 12 um | 898.56 x 204.12 um (4.40:1), channels 4.75 um, south 8.64 um | run 05 |
| Routing layers | M1-M6 partition, M1-M7 top | M2-M6 and M2-M7; partition DRC 0, router markers 0 | run 09 |
| SLVT share | at most 25% | partition 0.1%, top 0.9% | runs 09, 12 |
| Static IR drop | 2.0% partition, 1.0% top | partition 1.45%; top not run | run 09 |
| Power (workload, TT) | none | partition 58.5 mW, of which 52.6 mW in the banks | run 09 |
| Hit latency | at most 5 cycles | 5 (largest seen) | bench `+test=workload`, `make ci` |
| Hit ops a cycle | at least 4.0 | 4.0 | bench `+test=workload`, `make ci` |
| Filter lookups a cycle | one every two cycles (0.5) | 0.5 | bench `+test=workload`, `make ci` |
| Coverage | 90% of lines and branches | partition 96.5% and 94.1%, top 99.1% and 98.5% | `make ci` |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 86.7% and 75%, top 90% and 70% | `make ci`, run 06 |
| Planned cells | 22,000 a partition, 16,000 top's own | 21,929 and 28,997 after synthesis | runs 09, 12 |

## What is closed and what is open

Closed:
the specification, interface specification and review table (`doc/`); two
Murphi models of the protocol (`make model`, run 00); the RTL of both levels
at full size, `BUFFER_OPS` = 10, frozen as of commit be906c8 (specification
section 13); the self-checking bench in twelve runs, which passes at both
levels; coverage over 90% of lines and branches and both mutant bars at both
levels, all in CI; the four-state reset check (`make xcheck`); the scan shift
through every chain (`make scan-shift`, also on the routed partition); the
constraints of both modes and both levels; the partition taken to GDS and
through a whole sign-off run, which it passes but for three items (run 09);
the partition's LEF and Liberty views written one corner a session with its
insertion delay; the top's clock trunk to the eight partitions, balanced to
their register mean at both corners in the flow's estimate (run 12); the own
checks for flat timing and for the targets that sign-off does not measure,
each seen to fail on bad inputs (run 10); `make signoff`.

Open:
the top's detailed route, GDS and whole sign-off run, and with them the flat
timing and the top's targets and scan shift on its final database (run 12,
`signoff/pending`); the top's own register tree, whose leaves in the
south-east corner are clocked up to 200 ps after the mean, which costs the L2
port about 300 ps of hold and 200 ps of setup (run 12); the partition's three
open items (port skew, 4 pins 1.3% over the slew limit, port buffers of three
chains, run 09; run 11 tried two fixes, and scan stitching now adds the
missing port buffers, not yet routed); the top's own logic, 81% over its
planned cell count; nine surviving mutants at the top (run 06).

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
