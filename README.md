# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

## Targets and results

No run has measured the design yet, so it is not signed off.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func and bist modes | 850 MHz at SS (0.63 V, 100 C), 5% OCV | not run yet | none | none |
| Fabric clock | 400 MHz, asynchronous | not run yet | none | none |
| Scan shift clock | 100 MHz | not run yet | none | none |
| Clock uncertainty | setup 35 ps, hold 8 ps, hold also at FF | not run yet | none | none |
| Enqueue input delay | 470 ps | not run yet | none | none |
| Dequeue request input delay | 590 ps | not run yet | none | none |
| Free-pointer output delay | 470 ps | not run yet | none | none |
| East pointer output delay | 530 ps | not run yet | none | none |
| AHB-Lite input and output delay | 1.25 ns | not run yet | none | none |
| Dequeue request to cell pointer, every slice | at most 9 core cycles | not run yet | none | none |
| Enqueues and dequeues per slice | one of each per cycle | not run yet | none | none |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | not run yet | none | none |
| Setup slack on macro paths | at least 40 ps | not run yet | none | none |
| Slice utilization | 52% | not run yet | none | none |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | not run yet | none | none |
| SLVT share per level | at most 32% of cells | not run yet | none | none |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | not run yet | none | none |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | not run yet | none | none |
| Slice budgets | held in every placed position | not run yet | none | none |
| Flat timing | both levels with extracted parasitics | not run yet | none | none |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 cells in all | not run yet | none | none |
| Drop walks per slice | 4 to 16, 8 planned | not run yet | none | none |
| Outlines | top 5:2 with channels of at most 10 um, slice 3:2 and never mirrored east to west | not run yet | none | none |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | not run yet | none | none |
| Sign-off | both levels in all three modes | not run yet | none | none |

## Status

The plan and the interface specification are written, and every finding of the design review has a fix in them. The slice port budgets are derived from the kit's figures and are estimates until flat timing confirms them. Everything in the table above is open.

## Documents

The documents are reStructuredText in `doc/`: the Thunersee-QM plan (the main chapter of the specification, with the floorplan, clocking and budgets), the Thunersee-QM interface (ports, registers and the outcome of every race), the Thunersee-QM design review, the Thunersee-QM integration notes, and Thunersee-QM slice, Thunersee-QM top and Thunersee-QM protocol models, which describe the units and the model checks. `runs/` keeps the table of runs and a record of each run that decided something.

## Building and testing

Run the CI checks from the root of the checkout:

```
bash .ci/run
```

The other targets run outside CI:

```
make model      # Murphi models of the link protocol
make signoff    # every level from a clean checkout to GDS, then sign-off
make handoff    # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
```

`make signoff` takes hours. Build outputs go to `build/`, which is never committed.

## Tools

The project needs the `signoff` command, which judges each level against its configuration in `signoff/`, and the following tools. The ASAP7 kit is read from the OpenROAD flow scripts' platform folder, `$FLOW_HOME/platforms/asap7`.

| Tool | Used for | Version in use |
|---|---|---|
| signoff | sign-off checks | 1.6d |
| OpenROAD | floorplan, placement, clock tree, routing, timing | 26Q2 |
| Yosys, with read_slang built in | synthesis | 0.69 |
| Verilator | lint and simulation | 5.046 |
| Icarus Verilog | four-state simulation | 13.0 |
| KLayout | GDS | 0.30.8 |
| rumur (Debian package) | `make model` | 2025.02.02 |
