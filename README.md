# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_8.png" alt="Routed qm_top, top_route_8" width="720">

The picture is the placement density of the routed top of `top_route_8`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

The design is not signed off. Bench figures come from the sign-off runs named in the table. Flow runs are recorded in `runs/`: `so_slice_4` is the full sign-off run of the routed slice of `slice_route_6`, rebuilt from an empty build folder with the 800 um lane budgets and its port buffers at the pins, and `so_top_8` the sign-off run, with every check but drc, of the routed top of `top_route_8`, rebuilt on that slice's views; its drc run `so_top_8_drc` was stopped before it ended, so drc of this top is not known (`so_top_6_drc` passed on an earlier layout). Rows that still name `so_top_7` or `top_route_7` are figures of the earlier top on the slice of `slice_route_4c`, where this session's runs did not measure them again. Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view, and the project's flat timing times both levels together, with the slice-side wires stitched into each net that crosses a slice pin.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | setup passes in every mode at SS in sign-off, WNS +4.2 ps | so_slice_4 | 38203f5 |
| Core clock, func mode, top | 850 MHz at SS | not met: -27.4 ps in sign-off on 1 endpoint, the free-cell return from u_slice_3 to a west-column station register (-1.1 ps on a lane in so_top_7); -127.8 ps at SS in flat timing, on a scan input path inside u_slice_7 | so_top_8, flat timing | 1a13a8f |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +6.2 ps in sign-off; top met in sign-off at SS (+10.4 ps), TT (+7.5 ps) and FF (+3.1 ps); not met in flat timing: -9.1 ps at SS (into ptr_cell[79]_reg) and -2.1 ps at FF (BIST results) | so_slice_4, so_top_8, flat timing | 38203f5, 1a13a8f |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | slice passes both; top: hold met in both modes at every corner; bist misses setup only on the endpoint above (-27.4 ps) | so_slice_4, so_top_8 | 38203f5, 1a13a8f |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints; met except the miss above; the port registers stand up to 84.8 ps from the mean clock arrival at SS against 58.8 ps (174 of 543) | so_top_8 | 1a13a8f |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists and the bench | so_top_8, latency check | 1a13a8f |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_4 | 38203f5 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 658 cycles | so_slice_4 | 38203f5 |
| Setup slack on macro paths | at least 40 ps | 40.2 ps out of the head table on the slice alone, 51.1 ps or more in every copy in flat timing | so_slice_4, macro margin check, flat timing | 38203f5, 1a13a8f |
| Slice utilization | 52% | 52.56% in `slice_route_6`, over the project check's window of 51.5% to 52.5%; two recoveries did not work: 438 hold buffers taken out of the routed slice did not route (slice_route_5), and making inner cells smaller before routing reached 52.3% but left setup at -215.6 ps or worse (slice_route_7) | slice_route_6, slice_route_5, slice_route_7 | 38203f5, 19cf7d1, 6fdd711 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | not met: slice 0.69% on VDD and 0.73% on VSS; top 1.67% on VDD and 2.51% on VSS against its 2.0%, at a clock delay buffer by the west column (1.77% in so_top_7); together 2.36% on VDD and 3.24% on VSS against 3% | so_slice_4, so_top_8, IR split check | 38203f5, 1a13a8f |
| SLVT share per level | at most 32% of cells | slice 0.6%, top 0.5% | slice_route_6, top_route_8 | 38203f5, 1a13a8f |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_8, bist check | 1a13a8f |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,505 to 1,506 flops, shifted in simulation; top 4 of 958 with one lockup latch; the scan check shifted every chain of both levels through the routed netlists (68 chains at the top, the slices' included) | slice_route_4, top_route_7, scan check | 90156d1, fde6102 |
| Slice budgets | derived from the farthest placed position, held in every position | not met: flat timing on the slice of `slice_route_6` (640 ps in, 560 ps out on the lanes) finds margins down to -515.1 ps (setup, u_slice_7/scan_in[3] in shift; -398.6 ps at u_slice_4/ptr_queue[1] in func) and -65.2 ps (hold, u_slice_7/ptr_queue[0] in shift) | flat timing | 1a13a8f |
| Flat timing | both levels with extracted parasitics, every mode and corner | run on the netlists of so_slice_4 and so_top_8 in func, shift and bist at SS and FF, with the slice-side wires stitched into the 1,200 boundary nets: fails with 74 misses, setup -127.8 ps at SS (a scan input path inside u_slice_7), hold -9.1 ps at SS and -2.1 ps at FF, slice budget margins as above, macro paths 51.1 ps or more in every copy; the mean clock arrival at the slices' registers spreads over 100 ps at SS (862.0 to 962.0 ps) | flat timing | 1a13a8f |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 76,982 cells per slice (`slice_route_6`) and 25,709 at the top (`top_route_8`) after routing, about 641,600 in all | slice_route_6, top_route_8 | 38203f5, 1a13a8f |
| Drop walks per slice | 4 to 16, 8 planned | 4 | design parameter | 56f8c42 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 197.424 x 132.300 um (26,119 um2), top 839.81 x 335.88 um (282,075 um2), channels 8 um, slices in R0 | slice_route_4c, top_route_7 | 250f20f, fde6102 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_4, so_top_8 | 38203f5, 1a13a8f |
| Sign-off | both levels in all three modes | not signed off; slice OPEN with 29 checks passing in `so_slice_4` and only faults open; top FAIL in `so_top_8` with 23 checks passing (among them LVS, routing, power, equivalence, gate-level simulation, the bench, coverage and mutants), ir failing (VSS 2.51%, its pending row added after the run) and record failing (the setup figure moved from -1.1 to -27.4 ps; runs/signoff.csv now holds the new figures), slack, clocks, electrical, levels and faults open; drc not known for this top | so_slice_4, so_top_8 | 38203f5, 1a13a8f |

## Status

The bench passes all twelve runs at both levels, coverage and mutants pass at both levels. Both levels are routed to GDS with hand-off views. The slice passes every check of its full sign-off run but faults, which stays open because the outline check it plants a fault in already fails. The top passes its function, layout and logic checks and, since `top_route_6`, hold in every mode at every corner in sign-off; its VSS drop fails in `so_top_8`. The RTL is frozen (see below). The following is open, and `signoff/pending` lists each miss with its figure:

- Top setup in func and bist modes: the free-cell return from u_slice_3 to a station register in the west column, 526.5 ps inside the slice and about 800 ps of repeaters across the top, misses by 27.4 ps in sign-off (`so_top_8`); the second routed repair pass had read it at +7.3 ps before its detailed route.
- Flat timing fails with 74 misses on `so_slice_4` and `so_top_8`: setup -127.8 ps at SS on a scan input path inside u_slice_7, hold -9.1 ps at SS and -2.1 ps at FF, and the slice budgets do not hold where the slices stand (down to -515.1 ps of setup margin on u_slice_7/scan_in[3] in shift and -398.6 ps on u_slice_4/ptr_queue[1] in func). The far_slice_wires fault stays open since the clean design already fails the check.
- Port skew: the registers on the lane ports stand up to 84.8 ps from the mean clock arrival at SS against 58.8 ps (174 of 543; 98.5 ps in `so_top_7`). The register tree padding met it on placement estimates, but the west column's stations come out early once routed.
- 12 pins of the top are over the 320 ps slew limit at SS (up to 447.0 ps), 9 at TT and 8 at FF. The second routed repair pass now upsizes the drivers of the pins that its extraction shows over the limit (41 of 46 in `top_route_8`), but its detailed route leaves new ones.
- IR drop: the top's VSS drop is 2.51% against its 2.0% at a clock delay buffer near the west edge (1.77% in `so_top_7`), so VSS of both levels together is 3.24% against 3%. The cause is not analysed yet.
- Slice utilization is 52.56% in `slice_route_6` against the check's window of 51.5% to 52.5%. Any detailed route of the routed slice in a new session shows about 1,000 spacing violations on M1 and M2 in its first pass (`slice_route_5`), and an area recovery before routing (`flow/qm_slice/area.tcl`, not called by the Makefile) reached 52.3% in three trials but left setup at -215.6 ps or worse for a reason not yet found (`slice_route_7`).
- The mutants check passes at the top with two survivors (a constant bit of the BIST sequencer's count reset, and bit 3 of the table clear address), which change no output that the specification defines: the count is loaded before it is read, and the inverted bit only changes the order in which the 128 words are cleared. Two further survivors of `so_top_7` (a slice's bist_done set at the BIST clear, and the walk threshold compare) are caught since ec4f17e by a BIST run whose fault shows only in the march's last reads and by single-cell streams into a link bank beside four drop walks (the mutants check of the top run alone on the bench of ec4f17e, 28 of 30 caught, and again on the shortened bench of 6386fd5 with the same two survivors). The glitch that makes the last-read fault lands in a window of about eight cycles of the run, so a change to the BIST run's timing can lose it.
- `runs/signoff.csv` holds the figures of `so_slice_4` for the slice and of `so_top_8` for the top.
- The twelve bench runs take 39.9 s of CPU together (`signoff run --only bench` on 6386fd5, on a loaded machine), just under the 40 s they must stay under (60.7 s on ec4f17e). A slower CI machine may take longer. The BIST run (12.0 s, three marches) is the longest.
- The release run from an empty build folder has finished both levels: the slice as `slice_route_6` and the top on its views as `top_route_8`, whose drc was not completed. The scan and four-state project checks were not run on this top.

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
