# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_12.png" alt="Routed qm_top, top_route_12" width="720">

The picture is the placement density of the routed top of `top_route_12`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

Both levels are laid out on the RTL of c26aa13. The slice (`slice_route_11`, die 204.23 x 136.89 um) is signed off: SIGNOFF PASS in `so_slice_6b`. The top (`top_route_12`, die 867.02 x 346.95 um: the layout of `top_route_11` with three more routed passes) is routed on the slice's hand-off views with 0 router violations, and its hand-off views are written; it is not signed off. Its sign-off run `so_top_10`, every check but drc, passes 25 checks, among them LVS, routing, IR drop, power, equivalence, RTL, gate-level simulation, the bench, coverage and mutants, and setup in every mode at every corner; slack (hold at FF), clocks (port skew), electrical (one slew) and faults are open on the rows below, and record wrote its figures to `runs/signoff.csv`. drc was not run to its end (see Status). Flow runs are recorded in `runs/` (`runs/runs.csv` lists them, and `runs/top_route_12.rst` and `runs/slice_route_11.rst` give the released layouts). Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view; the project's flat timing check times both levels together. The flat timing of this release was run in the func mode as the clean run of the faults check of `so_top_10`, and in the shift and bist modes by the project's flat timing check (`MODES=shift`, then `MODES=bist`). The top's scan shift passes on this release's netlists (4 chains of 958 flops with one lockup latch, and the 64 slice chains of 1,514 flops shifted through the netlist of `slice_route_11`).

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | met in every mode at SS, WNS +13.0 ps | so_slice_6b | 4b484e4 |
| Core clock, func mode, top | 850 MHz at SS | met in every mode at every corner, WNS +5.1 ps at SS | so_top_10 | 4eca839 |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +6.2 ps at FF, +23.6 ps at SS; top not met: 13 slice input pins short at FF, down to -4.4 ps (u_slice_4/timestamp[12]), met at SS and TT | so_slice_6b, so_top_10 | 4b484e4, 4eca839 |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | slice meets setup and hold in both modes at every corner; the top meets setup in both and misses hold at FF on the same 13 pins as in func | so_slice_6b, so_top_10 | 4b484e4, 4eca839 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints and met; not met: the port registers stand up to 60.2 ps from the mean clock arrival at SS against 58.8 ps (31 of 543, late side), 59.9 and 61.0 ps at TT and FF | so_top_10 | 4eca839 |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists (the latency check in the faults check's clean run) and the bench | so_top_10 | 4eca839 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_6b, so_top_10 | 4b484e4, 4eca839 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 646 cycles at both levels | so_slice_6b, so_top_10 | 4b484e4, 4eca839 |
| Setup slack on macro paths | at least 40 ps | 181.8 ps into link bank 3 on the slice alone (extracted parasitics); 51.8 ps or more in every slice copy in flat timing (func mode) | macro margin check, flat timing in so_top_10 faults | 4b484e4, 4eca839 |
| Slice utilization | 52% | 51.94%, inside the outline check's window of 51.5% to 52.5% (core 202.07 x 134.73 um, growth allowance 1.115) | slice_route_11, outline check | 54f8a95 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | slice 0.70% on VDD and 0.73% on VSS; top 1.06% on VDD and 1.29% on VSS; together 1.76% on VDD and 2.02% on VSS against 3% (IR split check passes) | so_slice_6b, so_top_10, IR split check | 4b484e4, 4eca839 |
| SLVT share per level | at most 32% of cells | slice 4.9%, top 0.5% | slice_route_11, top_route_12, SLVT check | 54f8a95, 4eca839 |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_10 bench | 4eca839 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,514 flops, shifted through the routed netlist of `slice_route_11`; top 4 of 958 with one lockup latch, shifted through the routed netlists of `top_route_12` and `slice_route_11` | scan check | 4b484e4, 4eca839 |
| Slice budgets | derived from the farthest placed position, held in every position | not met: in the func mode the margins against the slice budgets go down to -410.7 ps of setup (u_slice_4/ptr_error at SS) and -69.5 ps of hold (u_slice_7/ptr_sop at SS); in the shift mode down to -526.6 ps of setup (u_slice_7/scan_in[7] at SS) and -67.7 ps of hold; in bist the same as in func | flat timing in so_top_10 faults, flat timing check (shift, bist) on so_top_10 | 4eca839 |
| Flat timing | both levels with extracted parasitics, every mode and corner | not met in any mode: func mode at SS and FF, 24 misses, setup -24.8 ps at SS (u_slice_7/u_enqueue.input_descriptor[5]_reg/D), hold -7.8 ps at FF (u_slice_5/u_config.data_q[0]_reg/D) and +4.2 ps at SS; the mean register clock arrival of u_slice_1 is 1,091.8 ps at SS against 973.4 to 1,030.2 ps for the other slices; shift mode 23 misses (hold -7.8 ps at FF at the same register, budget margins down to -526.6 ps); bist mode the same 24 misses as func | flat timing in so_top_10 faults, flat timing check (shift, bist) on so_top_10 | 4eca839 |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met: 84,597 cells per slice and 28,808 at the top after routing, about 705,600 in all | slice_route_11, top_route_12 | 54f8a95, 4eca839 |
| Drop walks per slice | 4 to 16, 8 planned | 4 (design parameter, 56f8c42); the walks drain a held class at 1.55, 1.77 and 1.69 cells per cycle at 4, 8 and 16 walks with no other traffic, and at 1.17, 1.34 and 1.52 at 80% dequeue load; a class sent at one cell per cycle is dropped with no ingress wait | drop_rate_14, bench | 382a725 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 204.23 x 136.89 um (27,957 um2), aspect 1.492; top 867.02 x 346.95 um (300,813 um2), aspect 2.499, channels 8 um, slices in R0 | slice_route_11, top_route_12, outline check | 54f8a95, 4eca839 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_6b, so_top_10 | 4b484e4, 4eca839 |
| Sign-off | both levels in all three modes | slice signed off (SIGNOFF PASS in `so_slice_6b`); top not signed off: `so_top_10` (every check but drc) passes 25 checks, with slack open on hold at FF (13 pins, -4.4 ps), clocks open on the port skew (60.2 ps), electrical open on one slew (332.9 ps) and faults open on the far_slice_wires fault; drc not known | so_slice_6b, so_top_10 | 4b484e4, 4eca839 |

## Status

The bench passes all twelve runs at both levels, and coverage and mutants pass at both levels. The slice's RTL was mended for the faults of the free pointer rate, the drop walk rate, the held-off walk read and the enqueue stalls (`runs/slice_route_10.rst`), and again for consecutive free pointers of one bank after a pause in allocation (`runs/bench_15.rst`); the bench checks each. Both levels are laid out again on that RTL. The following is open, and `signoff/pending` lists each miss with its figure:

- Hold at FF: 13 slice input pins of the top are short of hold in every mode, down to -4.4 ps at u_slice_4/timestamp[12] (12 of them on u_slice_4), after the routed hold pass of `top_route_12`, which buffered 88 other slice pins; the flow's FF view had put these 3.5 ps or more above the limit before that pass, and why they moved was not read (`runs/top_route_12.rst`).
- Port skew: the registers on the lane ports stand up to 60.2 ps from the mean clock arrival at SS against 58.8 ps (31 of 543, so_top_10), now on the late side (ptr_queue[44]_reg); the routed pass of `top_route_12` lifted the three early leaves (73.1 ps early in so_top_9), and the late leaves moved 6 to 7 ps later at TT and FF in the hold pass. A faster Vt for the late leaf buffers was tried in a scratch folder and killed for memory before its route ended; nothing of it is judged.
- Slew: one slice input (u_slice_1/enq_cell[9]) reads 332.9 ps at SS against 320 ps, behind an RVT INVx1; it was within the limit before the routed hold pass, and which edit of that pass moved it was not read. The clock wires of so_top_9 (417.0 ps) are split, and no register clock pin is over 60 ps any longer.
- Flat timing fails in the func mode on this release (24 misses: setup -24.8 ps at SS at u_slice_7/u_enqueue.input_descriptor[5]_reg/D, hold -7.8 ps at FF at u_slice_5/u_config.data_q[0]_reg/D, slice budget margins down to -410.7 ps; the faults check of so_top_10), so the far_slice_wires fault stays open, since the clean design already fails the check that it must make fail. In the shift mode flat timing has 23 misses (hold -7.8 ps at FF at the same register, slice budget margins down to -526.6 ps at u_slice_7/scan_in[7] at SS; setup +4,377.2 ps); in the bist mode the same 24 misses as in func.
- Fourteen delay buffers in front of u_slice_1's clock pin are RVT where the other slices' are LVT; the pin reads 807.8 ps at SS against 683.4 to 742.7 ps for the others (probe of the release of `top_route_11`, whose clock tree this layout keeps), which is why u_slice_1's registers read about 100 ps late at SS only in flat timing. The step that made them RVT was not traced; the Vt swaps of `flow/eco.tcl`, which do not spare clock tree cells, are the likely one.
- The flow's own two-corner timing reads the port paths against another reference register than sign-off (-79.5 ps of setup in the final report of `top_route_12`, where sign-off reads +5.1 ps), so the flow's final figure is not a sign-off estimate at the top; the routed passes time one corner a session.
- The mutants check passes at the top with 28 of 30 and 19 of 20 control mutants, and at the slice with 27 of 30 and 18 of 20 (`runs/bench_15m.rst`); each survivor is named there with why it changes no output that the specification defines, by reading of the RTL (not proved). Control survivor 90 (the drop walk's read-ahead stuck at 1) costs only link slots.
- The twelve bench runs take 50,783 core cycles, and sign-off reported 36.6 s of simulation for them (`top_mut`), under the 40 s that sign-off allows but close to it.
- The top's wire lies mostly on M2 to M4 (about 85% in global routing), the layers with the most resistance; the flow does not steer long nets up.
- The bench's sweep run drops no packet in its race phase, so a drop that races a dequeue is not exercised by that run.
- drc of this top is not known: the full run of `so_top_10` with drc at 8 jobs was stopped by the machine for memory (as was a first one beside the flat timing check), and the run that passed the other checks left drc out. The second full run used all of the machine's 47 GB before it was stopped, and the run at 5 jobs without drc peaked at about 45 GB; drc needs a run of its own on an otherwise idle machine.

The scripts of earlier ECOs that this layout does not need stay in the tree outside the build: `flow/qm_slice/eco_route.tcl` (an area recovery of the routed slice, run in `slice_route_5` at 19cf7d1), `flow/qm_slice/area.tcl` (an area recovery before routing, run in the trials of `slice_route_7`, recorded at 6fdd711) and the second routed pass of `flow/qm_top/eco_route.tcl` (`ECO_PASS=2`, run in `top_route_11` at 1b91144), which the targeted pass `flow/qm_top/eco_touch.tcl` replaces.

## RTL freeze

The RTL of both levels is frozen. The top's RTL has not changed since b97a09a, and the slice's since c26aa13, which mended the faults named in Status. A later RTL change needs a reason from a report, a review or a failing test.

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
make handoff    # GDS, LEF, Liberty, netlist, SPEF, SDC of each mode and scan chain list of both levels
scripts/drop_rate.sh   # drain rate of the drop walks at DROP_WALKS 4, 8 and 16, into build/drop_rate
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
