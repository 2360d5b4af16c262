# Thunersee-QM

Thunersee-QM is the packet-aging queue manager of one traffic-manager pipe in a data-center switch, built in ASAP7 for an 850 MHz core clock. Eight hardened slices each keep 128 queues of singly linked cells over 1,024 cells in four link banks, a head table and a tail table, take one enqueue and one dequeue per cycle, and drop packets whose head has aged past its class limit. The top holds the lane stations, an AHB-Lite register slave on a 400 MHz fabric clock, the timestamp, the drop counters and a memory BIST sequencer for all 48 SRAMs.

<img src="runs/top_route_8.png" alt="Routed qm_top, top_route_8" width="720">

The picture is the placement density of the routed top of `top_route_8`, with the eight slices in two rows of four and the lane stations, registers, counters and BIST sequencer in the strips around them.

## Targets and results

The slice of the mended RTL (c26aa13) is routed (`slice_route_11`) and signed off, SIGNOFF PASS in `so_slice_6b`, and the slice figures below come from it. The top has been laid out on it only as far as a trial route on its clocked views (`top_gr_11`), so the top's figures are still of the earlier slices. The top is not signed off. Bench figures come from the sign-off runs named in the table. Flow runs are recorded in `runs/`: `so_slice_5b` is the full sign-off run of the routed slice of `slice_route_9` (SIGNOFF PASS), with its scan chains ordered by clock leaf and a core of 193.64 x 129.06 um, and `so_slice_5c` the same full run on the bench of 449adf2 (SIGNOFF PASS), which the top's runs read. `so_slice_4` is the earlier sign-off run of the routed slice of `slice_route_6`, and `so_top_8` the sign-off run, with every check but drc, of the routed top of `top_route_8`, rebuilt on the views of `slice_route_6`. `so_top_8b` is the same run on `top_route_8b`, which is `top_route_8`'s routed database after the last Vt swap pass that the Makefile now runs (18 cells changed Vt, no wire moved). drc passed on the GDS of `top_route_8` (`so_top_8_drc2`, 572 of the die's 2,856 windows); it was not run again on `top_route_8b`. Rows that still name `so_top_7` or `top_route_7` are figures of the earlier top on the slice of `slice_route_4c`, where later runs did not measure them again. Timing figures rest on the SRAMs' typical-only views, so they are estimates. The top's sign-off times each slice from its Liberty view, and the project's flat timing times both levels together, with the slice-side wires stitched into each net that crosses a slice pin. The top's figures below still come from `top_route_8b`, on the slice of `slice_route_6`: `top_route_9`, a top release on `slice_route_6` with the new views, was lost in its second routed pass, and `top_route_10`, the top on the views of `slice_route_9` with the clock tree and global route changes of commits 22ebbf8, 9bc1a97 and 67fc6ef, is not signed off yet.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func mode, slice | 850 MHz at SS (0.63 V, 100 C), 5% OCV | setup passes in every mode at SS in sign-off, WNS +13.0 ps (slice of `slice_route_11`) | so_slice_6b | 4b484e4 |
| Core clock, func mode, top | 850 MHz at SS | met in sign-off, WNS +7.3 ps (-27.4 ps in `so_top_8` before the last Vt swap pass); not met in flat timing: -127.8 ps at SS on a scan input path into u_slice_7, whose top wire reaches the slice pin with 1,123 ps of slew | so_top_8b, flat timing on so_top_8 | 5a6a935, 1a13a8f |
| Hold, func mode | at SS and FF, 8 ps uncertainty | slice +6.2 ps at FF and +23.6 ps at SS in sign-off (`so_slice_6b`); top met in sign-off at SS (+10.4 ps), TT (+10.5 ps) and FF (+6.3 ps); not met in flat timing: -9.1 ps at SS (from u_slice_7 into ptr_cell[79]_reg, a register on the top's latest clock leaf) and -2.1 ps at FF (BIST results) | so_slice_6b, so_top_8b, flat timing on so_top_8 | 4b484e4, 5a6a935, 1a13a8f |
| Shift and bist modes | 100 MHz shift and 850 MHz bist, at SS and FF | slice passes both; top: setup and hold met in both modes at every corner | so_slice_6b, so_top_8b | 4b484e4, 5a6a935 |
| Port delays at the top pins | enq_ 470 ps, deq_ 590 ps, free_ 470 ps, ptr_ 530 ps, AHB-Lite 1.25 ns | in the top's constraints; met; the port registers stand up to 84.8 ps from the mean clock arrival at SS against 58.8 ps (174 of 543) | so_top_8b | 5a6a935 |
| Dequeue request to cell pointer | at most 9 core cycles, every slice | 6 cycles on every lane, from the netlists and the bench | so_top_8, latency check | 1a13a8f |
| Enqueues and dequeues per slice | one of each per cycle | 1,000 and 1,000 per 1,000 cycles | so_slice_6b | 4b484e4 |
| Age sweep at 80% dequeue load | every head at least once per 1,024 cycles | longest interval 646 cycles | so_slice_6b | 4b484e4 |
| Setup slack on macro paths | at least 40 ps | 181.8 ps into link bank 3 on the slice alone (final database of `slice_route_11`, extracted parasitics); in flat timing, on the slice of `slice_route_6`, 51.1 ps or more in every copy | macro margin check, flat timing | 4b484e4, 1a13a8f |
| Slice utilization | 52% | 51.94% in `slice_route_11`, inside the project check's window of 51.5% to 52.5%, with the scan chains ordered by clock leaf and a core of 202.07 x 134.73 um (growth allowance 1.115); `slice_route_9` had 51.86% and `slice_route_6` 52.56% | slice_route_11, outline check | 54f8a95, 4b484e4 |
| Static IR drop per rail, 2.0 mW per SRAM | 3% (slice 1.0%, top 2.0%) | not met: slice 0.70% on VDD and 0.73% on VSS (`so_slice_6b`); top 1.67% on VDD and 2.51% on VSS against its 2.0%, at the delay buffers in front of u_slice_4's clock pin, 7.4 um of rail from the nearest strap pair (1.77% in so_top_7); together 2.36% on VDD and 3.24% on VSS against 3% | so_slice_6b, so_top_8b, IR split check | 4b484e4, 5a6a935 |
| SLVT share per level | at most 32% of cells | slice 4.9%, top 0.5% | slice_route_11, top_route_8 | 54f8a95, 1a13a8f |
| Memory BIST | all 48 macros in at most 20,000 core cycles, result per macro over AHB-Lite | 5,130 cycles, all 48 macros pass as read over AHB-Lite | so_top_8, bist check | 1a13a8f |
| Scan chains | 8 per slice and 4 at the top, each within 10% of its level's longest | slice 8 of 1,514 flops, every chain shifted by the scan check through the routed netlist of slice_route_11 (chains ordered by clock leaf); top 4 of 958 with one lockup latch, every chain shifted through the routed netlists of slice_route_6 and top_route_8 (68 chains at the top, the slices' included) | slice_route_11, top_route_8, scan check | 4b484e4, 1a13a8f |
| Slice budgets | derived from the farthest placed position, held in every position | not met: flat timing on the slice of `slice_route_6` (640 ps in, 560 ps out on the lanes) finds margins down to -515.1 ps (setup, u_slice_7/scan_in[3] in shift; -398.6 ps at u_slice_4/ptr_queue[1] in func) and -65.2 ps (hold, u_slice_7/ptr_queue[0] in shift) | flat timing | 1a13a8f |
| Flat timing | both levels with extracted parasitics, every mode and corner | run on the netlists of so_slice_4 and so_top_8 in func, shift and bist at SS and FF, with the slice-side wires stitched into the 1,200 boundary nets: fails with 74 misses, setup -127.8 ps at SS (a scan input path inside u_slice_7), hold -9.1 ps at SS and -2.1 ps at FF, slice budget margins as above, macro paths 51.1 ps or more in every copy; the mean clock arrival at the slices' registers spreads over 100 ps at SS (862.0 to 962.0 ps) | flat timing | 1a13a8f |
| Size | about 24,000 cells and 6 SRAMs per slice, 14,000 cells at the top, 206,000 in all | not met, 84,597 cells per slice (`slice_route_11`) and 25,709 at the top (`top_route_8`) after routing, about 702,500 in all | slice_route_11, top_route_8 | 54f8a95, 1a13a8f |
| Drop walks per slice | 4 to 16, 8 planned | 4 (design parameter, 56f8c42); the walks drain a held class at 1.55, 1.77 and 1.69 cells per cycle at 4, 8 and 16 walks with no other traffic, and at 1.17, 1.34 and 1.52 at 80% dequeue load; a class sent at one cell per cycle is dropped with no ingress wait | drop_rate_14, bench | 382a725 |
| Outlines | top 5:2, channels at most 10 um, slice 3:2, never mirrored east to west | slice 204.23 x 136.89 um (27,957 um2), aspect 1.492; top 839.81 x 335.88 um (282,075 um2) on the earlier slice, channels 8 um, slices in R0; the top on this slice is floorplanned at 867.02 x 346.95 um (`top_gr_11`) | slice_route_11, top_route_7 | 54f8a95, fde6102 |
| Routing layers | slices M1 to M6, top up to M7, M8 and M9 power | slice on M2 to M6 and top on M2 to M7, both with 0 router violations and a passing routing check | so_slice_6b, so_top_8 | 4b484e4, 1a13a8f |
| Sign-off | both levels in all three modes | slice of the RTL of c26aa13 signed off, SIGNOFF PASS in `so_slice_6b` (the routed slice of `slice_route_11`; `so_slice_6` passed every check but record, whose figures were of the earlier slice); top not signed off, FAIL in `so_top_8b` with 23 checks passing (among them LVS, routing, power, equivalence, gate-level simulation, the bench, coverage and mutants), slack and record failing only on the pending rows and recorded figure of the old setup miss (both since updated), ir, clocks, electrical, levels and faults open; drc passed on `top_route_8`'s GDS | so_slice_6b, so_top_8b, so_top_8_drc2 | 4b484e4, 5a6a935, 1a13a8f |

## Status

The bench passes all twelve runs at both levels, coverage and mutants pass at both levels. The slice's RTL was mended for four faults found in simulation (free pointers paused while the slice held credit and free cells, drop walks freed about half a cell per cycle for a held class whatever DROP_WALKS was, a walk read could be held off for good beside a busy write buffer, and the enqueue stalled on buffer room with pointers used in order); the bench checks each and `runs/slice_route_10.rst` gives the figures before and after. The allocator was mended again for consecutive pointers of one bank after a pause in allocation (`runs/bench_15.rst`), and the occupancy clock gates now open on the walks' link words, which took the walk's decrement off the gates' enables. The slice of that RTL (c26aa13) is routed at a growth allowance of 1.115 on a die of 204.23 x 136.89 um (`slice_route_11`: 51.9%, detailed route with 0 violations, setup +13.0 ps and hold +6.2 ps at FF on its routed extraction after 14 Vt swaps, views written), and it is signed off (SIGNOFF PASS in `so_slice_6b`, 30 checks; the scan, outline, SLVT and macro margin checks pass on it too); the top on its views and the top's hand-off views are still to come. Both levels were routed to GDS with hand-off views before the change. The slice of `slice_route_9`, of the RTL before the mends, was signed off in `so_slice_5b` and `so_slice_5c`. The released top of `top_route_8b`, on the earlier slice of `slice_route_6`, passes its function, layout and logic checks, setup and hold in every mode at every corner in sign-off (`so_top_8b`), and drc on `top_route_8`'s GDS; the top on the signed-off slice (`top_route_10`) is in its second routed pass. The RTL is frozen (see below). The following is open, and `signoff/pending` lists each miss with its figure:

- Slew at the slice pins, found on `top_route_8`: the slices' timing views carried no slew limit, and OpenSTA does not apply a library's default limit to their pins, so neither the flow nor sign-off judged the slew that the top delivers into a slice. With the kit's 320 ps on every pin, 257 slice pins of `top_route_8` read over it at SS (broadcast configuration, timestamp, BIST and scan inputs, and a few lane pins; up to 1,620 ps at u_slice_7/test_mode). flow/views.tcl now writes the limit into every pin of the views, so the next top run repairs them and sign-off checks them; a global route trial with such views (`top_gr_9`) ended at -3.4 ps without overflow.
- Flat timing fails with 74 misses on `so_slice_4` and `so_top_8`: setup -127.8 ps at SS on the scan input path above (1,123 ps of slew at u_slice_7/scan_in[3]), hold -9.1 ps at SS from u_slice_7 into a register on the top's latest clock leaf and -2.1 ps at FF, and the slice budgets do not hold where the slices stand (down to -515.1 ps of setup margin on u_slice_7/scan_in[3] in shift and -398.6 ps on u_slice_4/ptr_queue[1] in func). The far_slice_wires fault stays open since the clean design already fails the check.
- Port skew: the registers on the lane ports stand up to 84.8 ps from the mean clock arrival at SS against 58.8 ps (174 of 543). On the flow's routed extraction their leaves spread from 888 ps (west column) to 1018 ps (north-east corner), while global route parasitics showed them within 30 ps. The clock trim and now also the second routed pass lift the early leaves (commits ede8279, 94f0c08); no routed run has used them yet.
- 10 pins of the top are over the 320 ps slew limit at SS (up to 447.0 ps), 8 at TT and 7 at FF, all at the far end of long wires that detour around the slices. The routed passes now split such wires half way (commit 5a6a935): in `top_route_9` the first pass split 109 wires and the second pass started with 2 pins over the limit, against 118 after the Vt swaps, but that run ended before sign-off. Some of the long wires are clock tree repeater wires (up to 325 um of M6 and M7 for 176 um between the pins), which the splits now leave alone (commit 22ebbf8), so their slew is open.
- IR drop: the top's VSS drop is 2.51% against its 2.0%, at the delay buffers in front of u_slice_4's clock pin, which the west strip's rails reach only from the strap pair 7.4 um away; VSS of both levels together is 3.24% against 3%. The floorplan now adds an M7 pair beside each slice's west edge and in the east strip (commit 5a6a935), checked at the floorplan, not yet routed.
- The slice's utilization window is met since `slice_route_9` (51.86%). Before it, the chains were stitched by location before the clock tree existed, so most links joined two leaves, and the 6,900 to 7,700 hold buffers on the scan inputs moved the cell area by about 1% between placements (`slice_route_6` at 52.56%, `slice_route_8`). The clock tree stage now orders each chain by leaf (commit 6b538fe), which left 1,646 hold buffers, and the core shrank to 193.64 x 129.06 um. The top's released figures still stand on `slice_route_6`, so the top's own runs, flat timing and the IR split do not cover this slice yet.
- The top's wire lies mostly on M2 to M4 (491 of 577 mm in `so_top_8b`), the layers with the most resistance, while M5 to M7 carry 87 mm and stay lightly used in global routing (under 4% of their capacity in `top_gr_9`); the flow does not steer long nets up yet.
- The mutants check passes at the top with 28 of 30 and 19 of 20 control mutants on the RTL of c26aa13 and the bench of cc789e7 (run `top_mut` in `runs/bench_15m.rst`). The two survivors are a constant bit of the BIST sequencer's count reset and bit 3 of the table clear address, which change no output that the specification defines: the count is loaded before it is read, and the inverted bit only changes the order in which the 128 words are cleared. The control survivor, the drop walk's read-ahead condition stuck at 1 (a read of the cell's own word when its successor is null, which the walk never keeps), costs only link slots: with it in every slice, all twelve bench runs and the drain-rate step printed the same lines as the clean RTL, cycle for cycle, and the interface bounds no walk's duration, so it stays a listed survivor. The head update store entry deaf to the walk's post (mutant 95, entry 43 of u_slice_5) is caught since cc789e7 by the aging run's walk post step, which drops an expired head and posts a young one in every queue of every lane. Two further survivors of `so_top_7` (a slice's bist_done set at the BIST clear, and the walk threshold compare) are caught since ec4f17e by a BIST run whose fault shows only in the march's last reads and by single-cell streams into a link bank beside four drop walks. The glitch that makes the last-read fault lands in a window of about eight cycles of the run, so a change to the BIST run's timing can lose it. Coverage on c26aa13 is 99.4% of lines and 99.4% of branches at the top (`rtl_top_mut12`) and 99.1% and 99.0% at the slice (`rtl_slice_mut12`), the same after the walk post step (`top_mut`).
- The mutants check passes at the slice with 27 of 30 (at least 85%) and 18 of 20 control mutants (at least 70%) on the RTL and bench of c26aa13 (run `rtl_slice_mut12`, the same survivors as `rtl_slice_mut11` on fa1a84b); the mended RTL changed the draw, so mutant numbers differ from earlier runs. Two steps of the aging run were added for survivors of the mended RTL. The walk re-check step holds four walks per slice on heads that were expired while a write buffer stays at its threshold, raises the class limit before their first read, and requires every walk to post its head and unlock, with both packets of each queue delivered; it catches the drop walk's age term inverted in context 3 (cells_phase). The stale word step lets a walk follow a 24-cell chain of reused cells whose new link words still wait in the write buffer over older words with other successors; it catches bank 0's walk-address compare stuck at 0 in slot 11, and a scratch copy of the RTL with that fault in each of the twelve slots was caught in all twelve. Its walk leads the appends by two or three cells, so a change to the run's earlier timing can make it stop testing the stale word without failing. The ordering run's reuse step takes the lowest cells of the lane's bank, and the traffic before it passes over that bank, since the allocator now gives a bank one pointer in four; at the end of the step 2 to 4 cells are left in each holder queue (2, 2 and 3 on lanes 2 and 6). The longpacket run times the lone walk that frees the 1,024-cell packet and fails above 3.25 cycles a cell; with the read-ahead the walk takes 2,045 cycles (3,068 before), so the check no longer tells a walk of two cycles a cell from one of three. Three survivors change no output that the specification defines, by reading of the RTL (not proved): the sweep's compare_entry reset value (read only together with compare_valid, which the same reset clears), the table clear's running flag stuck at 1 (it only gates the sweep, which finds every queue empty during the clear), and the sweep clear of head update store entry 109 (the entry keeps the word that the sweep has just written to the head table); so do the two control survivors, the class gate's reset term of queues 91 and 113 (the class is read only for an occupied queue, and the enqueue that fills a queue writes its class on the same edge).
- `runs/signoff.csv` holds the figures of `so_slice_6` for the slice (the slice of `slice_route_11`) and of `so_top_8b` for the top.
- The twelve bench runs take 50,783 core cycles together on the bench of cc789e7, and sign-off reports 36.6 s of simulation for them (run `top_mut` of `runs/bench_15m.rst`, on a loaded machine), under the 40 s that sign-off allows but close to it. The shallow run's free-pointer trickle step added 1,962 cycles and the aging run's walk post step 1,826. On the bench of fa1a84b the twelve runs took 46,995 cycles and 29.7 s (run `rtl_top_b11`, beside an 8-thread flow stage). The checks of the first slice mends added about 5,600 cycles: the free pointer stream after a core reset and the held class and walk steps of the shallow run, and the twelve flows requested in turn in the banks run; the aging run's walk re-check and stale word steps add 173 and 518, and the ordering run grew from 903 to 1,090 cycles under the new allocation order. Before them the twelve runs took 41,562 cycles on the bench of 449adf2 and 38.2 s when sign-off ran them one at a time (`bench_j1b`); the cycles came down from 43,198 on 01731b4 (commits b945ed3 to f25e4c0, 86da05d and 7968e2e). The three marches of the BIST run take 15,390 of the cycles and each is needed: a fail flag is valid only once BIST_STATUS.done is 1, a core reset clears the results, and every drop of mbist_mode clears the fail flags, so a march carries one injected fault and is judged at its end (the last-read fault, the solid-background fault and the clean march). A shorter warm-up of the shallow run lost the catch of a drop walk mutant at the top, and was taken back.
- The scan check (every chain of both levels shifted through the routed netlists of `slice_route_6` and `top_route_8`, and again for the slice of `slice_route_9`) and the four-state check (no unknown control output after reset, on the RTL) pass.
- `top_route_9` rebuilt the top on `slice_route_6` with the new views and the flow changes above. It routed clean and ran both routed passes, but the second pass's database was lost when the pass stopped on its own script, which had been changed on disk while it ran, and make deleted the failed target. Its routed extraction showed a clock branch 150 ps late at FF behind a detoured repeater wire, so the core_rst_n inputs of the reset stretch registers missed hold in shift mode by up to 142 ps. The first pass split that wire, timed it on estimates and left the miss (-126.2 ps after its route), and the second pass ended its repair at -12.4 ps. The clock tree stage had already left 13 tree nets over its 150 um cap there; it now repeats its long-wire repair until none is left (commit 9bc1a97, `top_cts_3`: WNS +44.9 ps after that stage against +16.4 ps), but no routed run has used it yet.
- A top trial on the clocked views of `slice_route_9` (`top_gr_10`, 4 threads) stopped in the global route stage's repair: the router, routing a net that the repair had just changed, ended the stage with GRT-0183 (a heap underflow in its 3D maze route) on a net running round a slice, and three ways round it inside the router failed too. The repair now reads the first route's parasitics back from SPEF over placement estimates and never calls the router (commit 67fc6ef). The trial then found 556 slew violations, inserted 542 buffers and 1,025 hold buffers, and ended the stage at -39.6 ps (TNS -120.9 ps) without overflow, where a repair on placement estimates alone found nothing and ended at -51.7 ps. The clock tree stage's four rounds left one tree net over 150 um, and the port registers spread 78 ps on global route parasitics (964.8 to 1043.2 ps). The trial was not routed in detail.
- `top_route_10` rebuilds the top on the hand-off views of `slice_route_9`. It placed at +66.8 ps, built its clock tree at +86.4 ps with no tree net over 150 um, ended global routing at -51.9 ps without overflow after 845 hold buffers, and routed in detail with 0 violations. The first routed pass split 292 long wires, inserted 1,084 hold buffers and its ECO route ended clean. On the next extraction setup read -93.1 ps (TNS -422.2 ps) and hold +1.7 ps. The second pass split 143 more wires and also routed clean, but its extraction read -121.2 ps setup and -76.8 ps hold, and the last Vt swap pass left 7 setup endpoints below 0 and 244 hold endpoints below its 6 ps margin, so the routed passes do not converge on this placement. The paths behind these figures are still to be read; the final stage, views and sign-off of this top are still to come. The port registers spread 114.5 ps on global route parasitics, so the port skew row is likely to stay open.
- `top_gr_11` took the top through global routing on the clocked views of `slice_route_11` (die 867.02 x 346.95 um, 4 threads). The routed passes of `top_route_10` timed every net they changed as a wire of no length, since they read the extraction with no estimate behind it, and placement estimated the long strip wires as M4 while the router lays them on M2 (2.3 times the resistance). The routed passes now estimate from placement before they read the extraction, the signal estimate is the mean of M2 and M4 across and M3 and M5 upright, M7 keeps its full capacity over the slices, and the global route stage splits long wires along their route before its repair. Global routing ended at -32.0 ps (TNS -140.0 ps) without overflow, with 16 pins over the slew limit and none on a slice; a 12-register leaf of port registers stands 64.5 ps late against 58.8 ps. A trial detailed route of that database (4 threads) ended with 0 violations, but its routed extraction read -90.4 ps of setup and -37.1 ps of hold, so the estimates still miss the routes by about 60 ps, and the first routed pass stopped with GRT-0703 in its setup repair, right after its splits, timing a new net against a global route that holds no segment for it. The routed passes have therefore not run on this top, and whether they converge is open. A top release on the hand-off views of `slice_route_11` (`top_route_11`, `make THREADS=8 SLICE_VIEWS=views global-route-top` at 8715e98) was started shortly before this landing and had not reached global routing.
- The bench's sweep run exercises the sweep candidate against dequeues, but its race phase drops no packet (none per lane at full dequeue rate, nor at 40%), so a drop that races a dequeue is not exercised by that run.

## RTL freeze

The RTL of both levels is frozen from commit 1fd70ad. The top's RTL has not changed since b97a09a. The slice's RTL changed in the merge of the mends (see Status and `runs/slice_route_10.rst`), for faults that the bench's free pointer, held class, walk and twelve-flow checks show, after 4541bc6, and again in c26aa13, for consecutive free pointers of one bank after a pause in allocation (the shallow run's trickle step, `runs/bench_15.rst`), with the occupancy clock gates opened on the walks' link words so that the slice meets its clock (`runs/slice_route_11.rst`). A later RTL change needs a reason from a report, a review or a failing test. The slice's signed-off outline is 195.80 x 131.22 um (25,693 um2), which the routed slice of `slice_route_9` fills to 51.86%; the slice of c26aa13 is floorplanned at 204.23 x 136.89 um (growth allowance 1.115, `slice_route_11`), and the top will grow with it. The top's floorplan on the previous slice's views (commit d370631) is 833.33 x 333.45 um (277,874 um2); the released top of `top_route_8b` is 839.81 x 335.88 um (282,075 um2).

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
