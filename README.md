# ashlar-BNC

The compressed BVH node cache of a GPU ray core. Four traversal lanes request
48-byte compressed four-wide BVH nodes; the cache returns each node's four
child boxes decoded into shared-exponent fixed point, rounded outward. It
holds 1,024 nodes in four banks, merges misses to L2 over a 256-bit AXI4 read
master, and has AHB-Lite registers, a TAP and memory BIST. It is hardened in
ASAP7 at 850 MHz as four copies of one bank partition (`bnc_bank`) and an
L-shaped top (`bnc_top`).

**Status: not signed off.** The RTL, testbench and the flow through placement
exist; clock trees, routing, GDS and the full sign-off run are open. The
table below says which figure comes from which run.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 14 cycles | open | |
| lookups per bank | min(1, ENTRIES/14) per cycle | open | |
| setup, every mode, SS with OCV | no negative slack | open | |
| hold, SS and FF | no negative slack | open | |
| SLVT share | at most 35% of cells | open | |
| idle standard-cell power | at most 15% of full load | open | |
| quarter-load power | at most 40% of full load | open | |
| flops behind clock gates | at least 90% | open | |
| memory enables | none without an access, none in idle | RTL assertions | |
| static IR drop at 1.25x full load | at most 3% per rail | open | |
| partition utilization | 54% | open | |
| channels between partitions | at most 12 um | open | |

## Layout

## Documents

- `doc/plan.rst`: the specification, with clocking, budgets and sizes
- `doc/interface.rst`: ports, registers, word layouts and the decode
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/floorplan.rst`: floorplan, pins and power grid
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models of the miss protocol
- `doc/verification.rst`: the test plan
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its SIGNOFF PASS counts as signed off. `make model` needs `rumur`
(Debian package).

## Use

    make test                                   # the CI checks (about 20 minutes)
    make -f flow/flow.mk LEVEL=bnc_bank place   # one level through placement
    make model                                  # Murphi models of the miss protocol

`build/` holds every output and can be a link to a cache folder.
