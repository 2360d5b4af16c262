# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_11.png" alt="Routed qm_top, top_route_11" width="720">

The picture is the placement density of the routed top of `top_route_11`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

Both levels are laid out on the RTL of c26aa13. The slice (`slice_route_11`, die 204.23 x 136.89 um) is signed off: SIGNOFF PASS in `so_slice_6b`. The top (`top_route_11`, die 867.02 x 346.95 um) is routed on the slice's hand-off views with 0 router violations, and its hand-off views are written; it is not signed off. Its sign-off run `so_top_9`, every check but drc, passes 24 checks, among them slack (setup and hold in every mode at every corner), LVS, routing, IR drop, power, equivalence, RTL, gate-level simulation, the bench, coverage and mutants; it fails on the open rows below, and on record, whose figures were of the earlier top until `runs/signoff.csv` took this run's after it. drc of this top was not run to its end. Flow runs are recorded in `runs/` (`runs/runs.csv` lists them, and `runs/top_route_11.rst` and `runs/slice_route_11.rst` give the released layouts). Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view; the project's flat timing check times both levels together. The flat timing of this release was run in the func mode only, as the clean run of the faults check of `so_top_9`; the top's scan shift was last run on the earlier release (`so_slice_4` and `so_top_8`, the top of `top_route_8` on the slice of `slice_route_6`).

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | met in every mode at SS, WNS +13.0 ps | so_slice_6b | 4b484e4 |
| Core clock, func mode, top | 850 MHz at SS | met in every mode at every corner, WNS +2.5 ps at SS | so_top_9 | 7d2e9a2 |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +6.2 ps at FF, +23.6 ps at SS; top +6.4 ps at FF, +14.3 ps at TT, +10.7 ps at SS | so_slice_6b, so_top_9 | 4b484e4, 7d2e9a2 |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | both levels meet setup and hold in both modes at every corner | so_slice_6b, so_top_9 | 4b484e4, 7d2e9a2 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints and met; not met: the port registers stand up to 73.1 ps from the mean clock arrival at SS against 58.8 ps (12 of 543) | so_top_9 | 7d2e9a2 |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists (the latency check in the faults check's clean run) and the bench | so_top_9 | 7d2e9a2 |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_6b, so_top_9 | 4b484e4, 7d2e9a2 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 646 cycles at both levels | so_slice_6b, so_top_9 | 4b484e4, 7d2e9a2 |
| Setup slack on macro paths | at least 40 ps | 181.8 ps into link bank 3 on the slice alone (extracted parasitics); 51.8 ps or more in every slice copy in flat timing (func mode) | macro margin check, flat timing in so_top_9 faults | 4b484e4, 7d2e9a2 |
| Slice utilization | 52% | 51.94%, inside the outline check's window of 51.5% to 52.5% (core 202.07 x 134.73 um, growth allowance 1.115) | slice_route_11, outline check | 54f8a95 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | slice 0.70% on VDD and 0.73% on VSS; top 1.15% on VDD and 1.29% on VSS; together 1.85% on VDD and 2.02% on VSS against 3% (IR split check passes) | so_slice_6b, so_top_9, IR split check | 4b484e4, 7d2e9a2 |
| SLVT share per level | at most 32% of cells | slice 4.9%, top 0.5% | slice_route_11, top_route_11, SLVT check | 54f8a95, 7d2e9a2 |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_9 bench | 7d2e9a2 |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,514 flops, shifted through the routed netlist of `slice_route_11`; top 4 of 958 with one lockup latch, shifted through the routed netlists of the earlier release (`slice_route_6`, `top_route_8`) | scan check | 4b484e4, 1a13a8f |
| Slice budgets | derived from the farthest placed position, held in every position | not met: in the func mode the margins against the slice budgets go down to -382.5 ps of setup (u_slice_4/ptr_error at SS) and -79.9 ps of hold (u_slice_7/ptr_sop at SS); shift and bist not run on this release (on the earlier release down to -515.1 ps at u_slice_7/scan_in[3] in shift) | flat timing in so_top_9 faults, flat timing on so_top_8 | 7d2e9a2, 1a13a8f |
| Flat timing | both levels with extracted parasitics, every mode and corner | not met: func mode at SS and FF, 24 misses, setup -17.7 ps at SS (u_slice_7/u_enqueue.input_descriptor[5]_reg/D), hold -2.5 ps at FF (a drop counter register) and +5.9 ps at SS; the mean register clock arrival of u_slice_1 is 1,075.3 ps at SS against 956.6 to 1,013.6 ps for the other slices; shift and bist not run on this release | flat timing in so_top_9 faults | 7d2e9a2 |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met: 84,597 cells per slice and 28,713 at the top after routing, about 705,500 in all | slice_route_11, top_route_11 | 54f8a95, 7d2e9a2 |
| Drop walks per slice | 4 to 16, 8 planned | 4 (design parameter, 56f8c42); the walks drain a held class at 1.55, 1.77 and 1.69 cells per cycle at 4, 8 and 16 walks with no other traffic, and at 1.17, 1.34 and 1.52 at 80% dequeue load; a class sent at one cell per cycle is dropped with no ingress wait | drop_rate_14, bench | 382a725 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 204.23 x 136.89 um (27,957 um2), aspect 1.492; top 867.02 x 346.95 um (300,813 um2), aspect 2.499, channels 8 um, slices in R0 | slice_route_11, top_route_11, outline check | 54f8a95, 7d2e9a2 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_6b, so_top_9 | 4b484e4, 7d2e9a2 |
| Sign-off | both levels in all three modes | slice signed off (SIGNOFF PASS in `so_slice_6b`); top not signed off: `so_top_9` (every check but drc) passes 24 checks; clocks fails on the port skew (73.1 ps) and on one register clock pin at 64.9 ps of slew at TT, electrical is open on the slew of 5 pins, and faults is open on the far_slice_wires fault, record failed on the earlier top's figures (since replaced), and ir and levels fail only on pending rows of the earlier release that nothing fails under any longer (taken out after the run) | so_slice_6b, so_top_9 | 4b484e4, 7d2e9a2 |

## Status

The bench passes all twelve runs at both levels, and coverage and mutants pass at both levels. The slice's RTL was mended for the faults of the free pointer rate, the drop walk rate, the held-off walk read and the enqueue stalls (`runs/slice_route_10.rst`), and again for consecutive free pointers of one bank after a pause in allocation (`runs/bench_15.rst`); the bench checks each. Both levels are laid out again on that RTL. The following is open, and `signoff/pending` lists each miss with its figure:

- Port skew: the registers on the lane ports stand up to 73.1 ps from the mean clock arrival at SS against 58.8 ps (12 of 543, so_top_9). The second routed pass, which trims the early leaves on the routed extraction, is not run: in `top_route_11` it read +19.9 ps of setup on its own view and -90.7 ps setup and -47.6 ps hold on the next extraction (`runs/top_route_11.rst`).
- Slew: 5 pins of the top are over the 320 ps limit at SS, up to 417.0 ps at wire11890/A, and 2 at TT and FF. The worst two are repeaters on one clock tree branch (driven by clkbuf_5_24_0_core_clk_regs), which the long-wire splits leave alone and which only the second routed pass upsized.
- Clock slew: column_cfg_data[61]_reg/CLK reads 64.9 ps at TT against 60 ps, at the far end of a 16-load tree net in the north-east corner; the second routed pass would have buffered it.
- Flat timing fails in the func mode on this release (24 misses: setup -17.7 ps, hold -2.5 ps, slice budget margins down to -382.5 ps), so the far_slice_wires fault stays open, since the clean design already fails the check that it must make fail. Slice 1's registers read about 100 ps later than the other slices' at SS in that run (1,075.3 ps against 956.6 to 1,013.6 ps), but not at FF; the cause is not read yet. Flat timing in the shift and bist modes and the top's scan shift were not run on this release.
- The mutants check passes at the top with 28 of 30 and 19 of 20 control mutants, and at the slice with 27 of 30 and 18 of 20 (`runs/bench_15m.rst`); each survivor is named there with why it changes no output that the specification defines, by reading of the RTL (not proved). Control survivor 90 (the drop walk's read-ahead stuck at 1) costs only link slots.
- The twelve bench runs take 50,783 core cycles, and sign-off reported 36.6 s of simulation for them (`top_mut`), under the 40 s that sign-off allows but close to it.
- The top's wire lies mostly on M2 to M4 (about 85% in global routing), the layers with the most resistance; the flow does not steer long nets up.
- The bench's sweep run drops no packet in its race phase, so a drop that races a dequeue is not exercised by that run.
- drc of this top is not known: its run (`so_top_9_drc`, `-j 3`) would have taken about four hours for its 609 windows, and it was stopped after 133 so that the session ends between runs.

The scripts of earlier ECOs that this layout does not need stay in the tree outside the build: `flow/qm_slice/eco_route.tcl` (an area recovery of the routed slice, run in `slice_route_5` at 19cf7d1), `flow/qm_slice/area.tcl` (an area recovery before routing, run in the trials of `slice_route_7`, recorded at 6fdd711) and the second routed pass of `flow/qm_top/eco_route.tcl` (`ECO_PASS=2`, run in `top_route_11` at 1b91144).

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
