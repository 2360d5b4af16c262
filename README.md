# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_5.png" alt="Routed qm_top, top_route_5" width="720">

The picture is the placement density of the routed top of `top_route_5`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

The design is not signed off. Bench figures come from the sign-off runs named in the table. Flow runs are recorded in `runs/`: `so_slice_3` is the full sign-off run of the routed slice (record `slice_route_4c`), `so_top_5` the sign-off run of the routed top of `top_route_5` with every check but drc, and `so_top_5_drc` its drc run. The top of `top_route_5` stands on the views of `slice_route_4c`. Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view, and the project's flat timing times both levels together.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | setup passes in every mode at SS in sign-off, WNS +11.5 ps | so_slice_3 | 250f20f |
| Core clock, func mode, top | 850 MHz at SS | not met: -72.5 ps in sign-off on 10 endpoints, the lanes from the west column into u_slice_3 (-28.9 ps in so_top_2); -143.2 ps at SS in flat timing, into the enqueue registers of u_slice_3 | so_top_5, flat timing | dc90e77 |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +5.6 ps at FF; top not met: -21.9 ps at SS (32 endpoints, slice outputs into the top's registers) and -8.7 ps at TT in sign-off, met at FF; -177.3 ps at SS and -98.1 ps at FF in flat timing | so_slice_3, so_top_5, flat timing | 250f20f, dc90e77 |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | slice passes both; top: every path between the clock domains, the core_rst_n removal and the scan outputs meet hold in shift; both modes miss only on the functional paths above (-72.5 ps setup in bist, -21.9 ps hold at SS in both) | so_slice_3, so_top_5 | 250f20f, dc90e77 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints; met except the misses above; the port registers stand up to 76 ps from the mean clock arrival at SS against 58.8 ps (142 of 543) | so_top_5 | dc90e77 |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists and the bench | so_top_5, latency check | dc90e77 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_3 | 250f20f |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 667 cycles | so_slice_3 | 250f20f |
| Setup slack on macro paths | at least 40 ps | 40.3 ps out of the head table on the slice alone, 51.2 ps or more in every slice copy in flat timing | so_slice_3, flat timing | 250f20f, 1fd70ad |
| Slice utilization | 52% | 52.52%, just over the project check's window of 51.5% to 52.5%; an area recovery of 438 hold buffers (about 52.39%) did not route (slice_route_5) | slice_route_4c, slice_route_5 | 250f20f, 19cf7d1 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | met: slice 0.69% on VDD and 0.73% on VSS; top 1.68% on VDD and 1.84% on VSS against its 2.0% (3.40% and 3.46% in so_top_ir, before the top's M8 and M9 mesh was thickened); 2.37% and 2.57% against 3% together | so_slice_3, so_top_5, IR split check | 250f20f, dc90e77 |
| SLVT share per level | at most 32% of cells | slice 0.5%, top 0.6% | slice_route_4c, top_route_5 | 250f20f, dc90e77 |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_5, bist check | dc90e77 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,505 to 1,506 flops, shifted in simulation; top 4 of 958 with one lockup latch; the scan check shifted every chain of both levels through the routed netlists (68 chains at the top, the slices' included) | slice_route_4, top_route_5, scan check | 90156d1, dc90e77 |
| Slice budgets | derived from the farthest placed position, held in every position | not met: the slice's constraints carry 480 ps in and 400 ps out, and flat timing finds inputs up to 534 ps later than that at u_slice_3 and hold margins down to -178 ps; the plan's figures for the 800 um hop (640 ps and 560 ps) are not in the constraints | flat timing | 1fd70ad |
| Flat timing | both levels with extracted parasitics, every mode and corner | run on the netlists of so_slice_3 and so_top_5 in func, shift and bist at SS and FF: fails with 80 misses, setup -143.2 ps, hold -177.3 ps at SS and -98.1 ps at FF, slice budget margins down to -593.2 ps (setup, u_slice_3/enq_cell[3]) and -195.8 ps (hold, u_slice_3/ptr_valid), macro paths 51.2 ps or more in every copy; an earlier attempt in this session was stopped by the kernel for memory | flat timing | dc90e77 |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 76,879 cells per slice and 27,261 at the top after routing, about 642,000 in all | slice_route_4c, top_route_5 | 250f20f, dc90e77 |
| Drop walks per slice | 4 to 16, 8 planned | 4 | design parameter | 56f8c42 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 197.424 x 132.300 um (26,119 um2), top 839.81 x 335.88 um (282,075 um2), channels 8 um, slices in R0 | slice_route_4c, top_route_5 | 250f20f, dc90e77 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_3, so_top_5 | 250f20f, dc90e77 |
| Sign-off | both levels in all three modes | not signed off; slice OPEN with 28 checks passing and only faults open; top FAIL with 24 checks passing in `so_top_5` (among them LVS, routing, IR drop, power, equivalence, gate-level simulation, the bench, coverage and mutants), slack, clocks, electrical, levels and faults open, and record failing since `runs/signoff.csv` held the figures of `so_top_2` (now written with those of `so_top_5`); drc passed in `so_top_5_drc` on 572 of the die's 2,856 windows that the deck samples | so_slice_3, so_top_5, so_top_5_drc | 250f20f, dc90e77 |

## Status

The bench passes all twelve runs at both levels, coverage and mutants pass at both levels. Both levels are routed to GDS with hand-off views. The slice passes every check of its full sign-off run but faults, which stays open because the outline check it plants a fault in already fails. The top passes its function, layout and logic checks, and since this session its shift mode and its IR drop, but misses timing. The RTL is frozen (see below). The following is open, and `signoff/pending` lists each miss with its figure:

- Top setup in func and bist modes: the lanes from the lane stations in the west column into u_slice_3, across about 630 um with no stage between, miss by up to 72.5 ps in sign-off (`so_top_5`). The clock tree of `top_route_5` sits about 80 ps later than that of `top_route_2` (-28.9 ps), since its long-wire repeaters made the latest slice clock pin later.
- Top hold: -21.9 ps at SS and -8.7 ps at TT on slice outputs into the top's registers. Flat timing reads the slice outputs' hold worse than the sign-off run: the slice's timing views hold one clock-to-output arc for each output, the longest path (write_timing_model writes no shortest-path arc), so at FF `bist_fail[0]` leaves the slice 229.3 ps after its clock pin on its shortest path and 262.0 ps on its longest.
- Port skew: the registers on the lane ports stand up to 76 ps from the mean clock arrival at SS against 58.8 ps. Balancing them (`top_route_3`) moved the west lane stations to the mean and cost the far lanes their setup, so the two have to be solved together, for instance by a lane stage near the far slice column.
- 45 pins of the top are over the 320 ps slew limit at SS (up to 434 ps), on long repeated lane and column wires, and one clock pin has 113 ps of slew at TT against 60 ps.
- The slice budgets in the slice's constraints do not hold where the slices stand, and the plan's re-derived budgets are not in them yet. Changing them rebuilds the slice.
- Slice utilization is 52.52% against the check's window of 51.5% to 52.5%. Any detailed route of the routed slice in a new session, with or without changes, shows about 1,000 spacing violations on M1 and M2 in its first pass (`slice_route_5`), so the recovery has to route the slice again from its guides.

## RTL freeze

The RTL of both levels is frozen from commit 1fd70ad. The slice's RTL has not changed since 4541bc6 and the top's since b97a09a. A later RTL change needs a reason from a report, a review or a failing test. The outlines for the limits, at 52% slice utilization, are 197.424 x 132.300 um (26,119 um2) for the slice and 839.81 x 335.88 um (282,075 um2) for the top.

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
