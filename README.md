# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/slice_place_4.png" alt="Placed qm_slice, slice_place_4" width="360">

The picture is the placed slice of `slice_place_4` (RTL 7ca40fd), with the six macros in a row along the south edge.

## Targets and results

The design is not signed off, and its RTL is not frozen yet. Bench figures come from the sign-off run `so_top3` (design and bench groups only) at commit 56f8c42. Flow runs are recorded in `runs/`. Timing figures rest on the SRAMs' typical-only views, and the top's on the slice's abstract, so they are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | WNS +0.3 ps after clock tree and -0.2 ps after global route on the older RTL, not routed; current RTL -6.5 ps at placement with ideal clocks | slice_cts_1, slice_route_1, slice_place_5 | 1c4b4a2, 56f8c42 |
| Core clock, func mode, top | 850 MHz at SS | not met, WNS -324.2 ps at placement | top_place_5b | 4383f5b |
| Core clock, bist mode | 850 MHz at SS | not run | none | none |
| Fabric clock | 400 MHz, asynchronous | not reported separately, and the top misses timing | none | none |
| Scan shift clock | 100 MHz | not run | none | none |
| Clock uncertainty | setup 35 ps, hold 8 ps, hold also at FF | in the constraints, slice hold 0.0 ps at FF after clock tree | slice_cts_1 | 1c4b4a2 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | not met (the top misses timing; one ptr_ output misses by 344.9 ps) | top_place_5 | 4383f5b |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on RTL | so_top3 | 56f8c42 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_top3 | 56f8c42 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 699 cycles | so_top3 | 56f8c42 |
| Setup slack on macro paths | at least 40 ps | not met, +36.9 ps into and +0.3 ps out of the macros | slice_cts_1 | 1c4b4a2 |
| Slice utilization | 52% | not met at placement (48.5%), 50.7% after clock tree on the older RTL | slice_place_5, slice_cts_1 | 56f8c42, 1c4b4a2 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | not run | none | none |
| SLVT share per level | at most 32% of cells | slice 0.0% to 0.7%, top 9.2% | slice_place_4, slice_place_5, slice_route_1, top_place_3 | 7ca40fd, 56f8c42, 1c4b4a2, uncommitted |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, results per macro read in the bench | so_top3 | 56f8c42 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,493 to 1,494 flops, top 4 of 812 to 813 with one lockup latch | slice_place_5, top_place_1 | 56f8c42, uncommitted |
| Slice budgets | held in every placed position | not run, and to be derived again for the present outline | none | none |
| Flat timing | both levels with extracted parasitics | not run | none | none |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 67,300 placed cells per slice and 25,258 at the top, about 564,000 in all | slice_place_5, top_place_3 | 56f8c42, uncommitted |
| Drop walks per slice | 4 to 16, 8 planned | 4 | design parameter | 56f8c42 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 196.99 x 132.03 um (3:2), top 810.4 x 324.3 um on the older 190.08 x 127.44 um slice, channels 8 um, slices in R0 | slice_place_5, top_place_1 | 56f8c42, uncommitted |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice global route on M2 to M6 without overflow, top not routed | slice_route_1 | 1c4b4a2 |
| Sign-off | both levels in all three modes | not run | none | none |

## Status

The bench passes all twelve runs, coverage is 100% of lines and branches at both levels, and the slice is routed to GDS with its hand-off views (`slice_route_3`: 0 router violations, setup +7.4 ps and hold -7.6 ps at FF on the flow's extraction, die 197.424 x 132.300 um at 50.9%). The RTL of the slice is frozen at this commit; the top's RTL may still change for timing. The following is open:

- No full sign-off run has been made on the routed slice, and neither level is signed off. Hold at FF misses by 7.6 ps on the routed slice.
- The top has no placement on its new floorplan (838.08 x 335.34 um, with placement regions for the stations and counter banks): the last attempt stopped with GPL-0305 in a counter bank's region. Its last placed timing is -324.2 ps (`top_place_5b`).
- The slice's mutants catch 25 of 30 against a bar of 26 (`signoff/pending`); the top's catch 26 of 30.
- The scan stitcher leaves the RTL's tie-low cell on each scan_out net; the final stage removes it. The stitcher should also start the top's clock-changing chain with the fabric_clk flops.
- The slice port budgets were derived for a hop of about 540 um and are not derived again for the present outline.
- IR drop, power, flat timing, DRC, LVS and the project's checks have not been run on final databases.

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
