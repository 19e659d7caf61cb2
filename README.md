# ashlar-BNC

The compressed BVH node cache of a GPU ray core. Four traversal lanes request
48-byte compressed four-wide BVH nodes; the cache returns each node's four
child boxes decoded into shared-exponent fixed point, rounded outward. It
holds 1,024 nodes in four banks, merges misses to L2 over a 256-bit AXI4 read
master, and has AHB-Lite registers, a TAP and memory BIST. It is hardened in
ASAP7 at 850 MHz as four copies of one bank partition (`bnc_bank`) and an
L-shaped top (`bnc_top`).

**Status: not signed off.** The RTL, testbench, protocol models, scan and the
flow through placement are in place at both levels. The bank has been taken
through its clock tree and global route with timing met at SS and FF (run
route-1), but its first detailed route did not converge; GDS, hand-off views
and the full sign-off run are open at both levels. Figures below come from the runs named in the
last column (see `runs/runs.csv` and the records in `runs/`), on commit
79ede67 for the bank's layout figures (its RTL is unchanged since 8d48d2d), 1fa7f89 for the top's, and on the commit named for the others.

![bnc_top after placement (run place-3)](runs/pictures/bnc_top_place3.png)

## Targets

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 14 cycles | 11 cycles | bench, every run (f307b8e) |
| lookups per bank | min(1, ENTRIES/14) per cycle (857 per 1,000 at ENTRIES 12) | 1,000 per 1,000 cycles | bench `test=workload` (f307b8e) |
| setup at placement, SS, ideal clocks | WNS no worse than -59 ps (5% of the period) | bank +140.0 ps (place-2), top -52.0 ps (place-3) | place-2, place-3 |
| setup and hold after routing, every mode, SS and FF | no negative slack | open; bank at global route: setup +5.9 ps SS, +230.0 ps FF, hold +23.9 ps SS, +15.0 ps FF | route-1 |
| SLVT share | at most 35% of cells | bank 15.5%, top 16.7%, whole design 15.7% (synthesis) | place-2, `make check-vt` |
| idle standard-cell power | at most 15% of full load | 2.8% (estimate: RTL activity on the synthesized netlists, no wires or clock tree) | `make check-power`, commit after 3e43a12 |
| quarter-load power | at most 40% of full load | 37.5% (same estimate; full 40.97 mW, quarter 15.36 mW) | `make check-power`, same |
| flops behind clock gates | at least 90% | 98.8% over the design (bank 99.8%, top 95.9%) | `make check-gating` on synthesis |
| memory enables | none without an access, none in idle | RTL assertions pass in every bench run; 0 of 2,400 idle cycles with a macro enabled | bench, `make check-power` |
| static IR drop at 1.25x full load | at most 3% per rail (0.4% bank, 2.0% top at full load) | open: not measured | |
| partition utilization | 54% | 53.9% | place-2, `scripts/check_floorplan.py` |
| channels between partitions | at most 12 um | met in the floorplan check | place-2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass, with 7 survivors under work | CI on f307b8e |

The bank synthesizes to 36,559 cells at `ENTRIES` = 12 against an estimate of
26,000, and the top to 43,943 cells against the plan's ceiling of 32,000; both
are explained in `doc/plan.rst`, "Sizes", and the top's excess is a pending
item.

## Documents

- `doc/plan.rst`: the specification, with clocking, budgets and sizes
- `doc/interface.rst`: ports, registers, word layouts and the decode
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/floorplan.rst`: floorplan, pins and power grid
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models of the miss protocol
- `doc/own_checks.rst`: the project's own checks, for targets that `signoff` does not measure
- `doc/verification.rst`: the test plan
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its SIGNOFF PASS counts as signed off. `make model` needs `rumur`
(Debian package).

## Use

    make test                                   # the CI checks (about 11 minutes on 15 cores)
    make own-checks                             # gating, Vt, four-state and power checks
    make -f flow/flow.mk LEVEL=bnc_bank place   # one level through placement
    make model                                  # Murphi models of the miss protocol

`build/` holds every output and can be a link to a cache folder.
