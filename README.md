# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_6.png" alt="Routed qm_top, top_route_6" width="720">

The picture is the placement density of the routed top of `top_route_6`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

The design is not signed off. Bench figures come from the sign-off runs named in the table. Flow runs are recorded in `runs/`: `so_slice_3` is the full sign-off run of the routed slice (record `slice_route_4c`), `so_top_6` the sign-off run of the routed top of `top_route_6` with every check but drc, and `so_top_6_drc` its drc run. The top of `top_route_6` stands on the views of `slice_route_4c`. Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view, and the project's flat timing times both levels together.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | setup passes in every mode at SS in sign-off, WNS +11.5 ps | so_slice_3 | 250f20f |
| Core clock, func mode, top | 850 MHz at SS | not met: -17.4 ps in sign-off on 1 endpoint, a lane from the west column into u_slice_3 (-72.5 ps on 10 endpoints in so_top_5); -72.0 ps at SS in flat timing, into the enqueue registers of u_slice_3 | so_top_6, flat timing | fac3020 |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +5.6 ps at FF; top met at SS, TT and FF in sign-off; not met in flat timing: -106.7 ps at SS (slice outputs into the drop counters) and -44.4 ps at FF (BIST results) | so_slice_3, so_top_6, flat timing | 250f20f, fac3020 |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | slice passes both; top: hold met in both modes at every corner; bist misses setup only on the lane endpoint above (-17.4 ps) | so_slice_3, so_top_6 | 250f20f, fac3020 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints; met except the miss above; the port registers stand up to 98.6 ps from the mean clock arrival at SS against 58.8 ps (167 of 543; 76 ps in so_top_5) | so_top_6 | fac3020 |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists and the bench | so_top_6, latency check | fac3020 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_3 | 250f20f |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 667 cycles | so_slice_3 | 250f20f |
| Setup slack on macro paths | at least 40 ps | 40.3 ps out of the head table on the slice alone, 51.2 ps or more in every slice copy in flat timing | so_slice_3, flat timing | 250f20f, 1fd70ad |
| Slice utilization | 52% | 52.52%, just over the project check's window of 51.5% to 52.5%; an area recovery of 438 hold buffers (about 52.39%) did not route (slice_route_5) | slice_route_4c, slice_route_5 | 250f20f, 19cf7d1 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | met: slice 0.69% on VDD and 0.73% on VSS; top 1.65% on VDD and 1.77% on VSS against its 2.0% (3.40% and 3.46% in so_top_ir, before the top's M8 and M9 mesh was thickened); 2.35% and 2.50% against 3% together | so_slice_3, so_top_6, IR split check | 250f20f, fac3020 |
| SLVT share per level | at most 32% of cells | slice 0.5%, top 0.4% | slice_route_4c, top_route_6 | 250f20f, fac3020 |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_6, bist check | fac3020 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,505 to 1,506 flops, shifted in simulation; top 4 of 958 with one lockup latch; the scan check shifted every chain of both levels through the routed netlists (68 chains at the top, the slices' included) | slice_route_4, top_route_6, scan check | 90156d1, fac3020 |
| Slice budgets | derived from the farthest placed position, held in every position | not met: the slice's constraints carry 480 ps in and 400 ps out, and flat timing finds inputs up to 521 ps later than that at u_slice_3 and hold margins down to -102.5 ps; the plan's figures for the 800 um hop (640 ps and 560 ps) are not in the constraints | flat timing | fac3020 |
| Flat timing | both levels with extracted parasitics, every mode and corner | run on the netlists of so_slice_3 and so_top_6 in func, shift and bist at SS and FF: fails with 80 misses, setup -72.0 ps at SS, hold -106.7 ps at SS and -44.4 ps at FF, slice budget margins down to -521.0 ps (setup, u_slice_3/enq_cell[5]) and -102.5 ps (hold, u_slice_0/drop_class[1]), macro paths 51.2 ps or more in every copy; the mean clock arrival at the slices' registers spreads over 92 ps at SS (834 to 926 ps), against 266 ps on so_top_5 | flat timing | fac3020 |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 76,879 cells per slice and 26,085 at the top after routing, about 641,000 in all | slice_route_4c, top_route_6 | 250f20f, fac3020 |
| Drop walks per slice | 4 to 16, 8 planned | 4 | design parameter | 56f8c42 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 197.424 x 132.300 um (26,119 um2), top 839.81 x 335.88 um (282,075 um2), channels 8 um, slices in R0 | slice_route_4c, top_route_6 | 250f20f, fac3020 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_3, so_top_6 | 250f20f, fac3020 |
| Sign-off | both levels in all three modes | not signed off; slice OPEN with 28 checks passing and only faults open; top FAIL with 24 checks passing in `so_top_6` (among them LVS, routing, IR drop, power, equivalence, gate-level simulation, the bench, coverage and mutants), clocks, electrical, levels and faults open, slack failing on the three hold rows of the pending list that nothing failed under any more (now removed) beside its open setup miss, and record failing since `runs/signoff.csv` held the figures of `so_top_5` (now written with those of `so_top_6`); drc passed in `so_top_6_drc` on 572 of the die's 2,856 windows that the deck samples | so_slice_3, so_top_6, so_top_6_drc | 250f20f, fac3020 |

## Status

The bench passes all twelve runs at both levels, coverage and mutants pass at both levels. Both levels are routed to GDS with hand-off views. The slice passes every check of its full sign-off run but faults, which stays open because the outline check it plants a fault in already fails. The top passes its function, layout and logic checks, its IR drop, and since `top_route_6` hold in every mode at every corner. The RTL is frozen (see below). The following is open, and `signoff/pending` lists each miss with its figure:

- Top setup in func and bist modes: one lane from the lane stations in the west column into u_slice_3, across about 630 um with no stage between, misses by 17.4 ps in sign-off (`so_top_6`; 72.5 ps on ten endpoints in `so_top_5`, when u_slice_3 was clocked about 300 ps before the top's registers because the clock tree stage had balanced the slice pins on placement estimates). The flow now trims the slice clock pins on global route parasitics.
- Flat timing still fails: the slice's timing views hold one clock-to-output arc for each output, the longest path (write_timing_model writes no shortest-path arc), so sign-off with the views reads hold on the slice outputs more kindly than flat timing, which finds -106.7 ps at SS into the drop counters; flat setup is -72.0 ps into u_slice_3. The slice budgets in the slice's constraints (480 ps in, 400 ps out) do not hold where the slices stand, and the plan's re-derived budgets are not in them yet. Changing them rebuilds the slice.
- Port skew: the registers on the lane ports stand up to 98.6 ps from the mean clock arrival at SS against 58.8 ps. The register tree padding met it on placement estimates, but the west column's stations came out about 100 ps early once routed; the padding needs the same global-route measurement as the slice pins.
- 35 pins of the top are over the 320 ps slew limit at SS (up to 527 ps), on long repeated lane and column wires, and one clock pin has 90.5 ps of slew at TT against 60 ps.
- Slice utilization is 52.52% against the check's window of 51.5% to 52.5%. Any detailed route of the routed slice in a new session, with or without changes, shows about 1,000 spacing violations on M1 and M2 in its first pass (`slice_route_5`), so the recovery has to route the slice again from its guides.
- The mutants check passes at the top with four survivors that the run names (a bist_done value in qm_slice, a constant bit of the BIST sequencer's count, a bit of the table clear address, and the walk threshold compare in qm_link_arbiter); none has a better test yet.
- The top's record check fails in each run whose figures moved, since it compares with `runs/signoff.csv`, which now holds the figures of `so_top_6`.
- No release run from an empty build folder has been made since `top_route_6`; the top was rebuilt from synthesis in `top_route_6`, the slice last in `slice_route_4c`.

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
