# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/slice_route_4.png" alt="Routed qm_slice, slice_route_4" width="360">

The picture is the placement density of the routed slice of `slice_route_4`, with the six macros in a row along the south edge.

## Targets and results

The design is not signed off. Bench figures come from sign-off runs of the design and bench groups on this tree. Flow runs are recorded in `runs/`, and `so_slice_1` is the full sign-off run of the routed slice (record `slice_route_4`). Timing figures rest on the SRAMs' typical-only views, and the top's on the slice's abstract, so they are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | WNS +11.5 ps after routing and extraction; setup passes in every mode at SS in sign-off (estimate, on the SRAMs' typical-only views) | slice_route_4, so_slice_1 | 90156d1 |
| Core clock, func mode, top | 850 MHz at SS | +129.1 ps at placement and +35.8 ps after the clock tree (estimates on the clocked slice views); -272.3 ps on global-route parasitics, where the stage stopped with GRT-0228 | top_place_9, top_cts_5, top_route_1 | b97a09a |
| Core clock, bist and shift modes | 850 MHz in bist, 100 MHz in shift, at SS | slice: setup and hold pass in the func, shift and bist modes at SS and FF; top: not timed in shift and bist | so_slice_1 | 90156d1 |
| Hold | at SS and FF, 8 ps uncertainty | slice +6.4 ps at FF after the routed repair, and hold passes in every mode in sign-off; top +9.5 ps at FF after the clock tree | slice_route_4, so_slice_1, top_cts_5 | 90156d1, b97a09a |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints; met at placement and after the clock tree, not on global-route parasitics | top_cts_5, top_route_1 | b97a09a |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on RTL | bench run of this tree | 3f5ab10 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | bench run of this tree | 3f5ab10 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 667 cycles | bench run of this tree | 3f5ab10 |
| Setup slack on macro paths | at least 40 ps | not met, 27.7 ps out of the head table, 61.7 ps or more on every other macro side (estimate) | slice_route_4, so_slice_1 | 90156d1 |
| Slice utilization | 52% | 52.52%, just over the project check's window of 51.5% to 52.5% | slice_route_4, so_slice_1 | 90156d1 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | slice passes the sign-off ir check at its 1.0% share; top not run | so_slice_1 | 90156d1 |
| SLVT share per level | at most 32% of cells | slice 0.5%; top 0.0% at placement | slice_route_4, so_slice_1, top_place_9 | 90156d1, b97a09a |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | bench run of this tree | 3f5ab10 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,505 to 1,506 flops, no lockup latch; top 4 of 951 to 952 with one lockup latch | slice_route_4, so_slice_1, top_place_9 | 90156d1, b97a09a |
| Slice budgets | derived from the farthest placed position, held in every position | derived again for the 800 um hop (input 640 ps, output 560 ps); the slice constraints still carry 480 ps and 400 ps, and the top does not hold the derived figures at the far slices | top_place_8 | b97a09a |
| Flat timing | both levels with extracted parasitics | not run, because the top is not routed | none | none |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 76,879 placed cells per slice after the tree and 25,448 at the top, about 640,000 in all | slice_route_4, so_slice_1, top_cts_5 | 90156d1, b97a09a |
| Drop walks per slice | 4 to 16, 8 planned | 4 | design parameter | 56f8c42 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 197.424 x 132.300 um (3:2), top 838.08 x 335.34 um (5:2), channels 8 um, slices in R0 | slice_route_4, so_slice_1, top_place_9 | 90156d1, b97a09a |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice routed on M2 to M6 with 0 router violations; top not routed | slice_route_4, so_slice_1 | 90156d1 |
| Sign-off | both levels in all three modes | not signed off; slice 27 checks pass, the faults check is open (the outline check fails on the clean design) and two failed only on pending rows that the slew repair had made stale; top not run | so_slice_2 | 15e89ab |

## Status

The bench passes all twelve runs, coverage is 100% of lines and branches at both levels, and the slice's mutants catch 26 of 30. The slice is routed to GDS with its hand-off views and has had a full sign-off run in every mode (`so_slice_1`): 27 checks pass, among them slack, DRC, LVS, IR drop, power, gate-level simulation and equivalence. The RTL of the slice is frozen; the top's RTL may still change for timing. The slice outline for the limits is 197.424 x 132.300 um (26,119 um2) at 52.5% utilization. The following is open (`signoff/pending` lists each miss with its figure):

- The routed repair stage removed the slice's one slew miss (4.7 ps in `so_slice_1`), and `so_slice_2` recorded the slice's figures in `runs/signoff.csv`. Its verdict still read FAIL because the slew and record rows of the pending list were then stale; they are removed. The faults check stays open, because the outline check it plants a fault in already fails.
- The head table keeps 27.7 ps of setup slack on one output path against the 40 ps target, and slice utilization is 52.52% against the check's upper bound of 52.5%.
- The top is placed (+129.1 ps) and has a clock tree (+35.8 ps, hold +9.5 ps at FF) on the clocked slice views, but its global routing stopped with GRT-0228 after the lane wires to the far columns lost about 440 ps. The top is not routed, so it has no GDS, flat timing, IR split or sign-off run, and its clock tree must be built again on the routed slice's views.
- The slice budgets were derived again for the 800 um hop (input 640 ps, output 560 ps), but the slice constraints still carry 480 ps and 400 ps, and the top does not yet hold the derived figures at the far slices.
- The top's mutants catch 25 of 30 against a bar of 26, after the counter banks' read class was registered.
- The scan shift simulation passes on the routed slice; the top has none.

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
