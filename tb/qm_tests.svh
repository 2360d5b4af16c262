// Thunersee-QM bench runs

    // Wait for queues to empty
    task automatic wait_emptied(int first_lane, int lane_count, int first, int count, int timeout, string what);
        int waited = 0;
        forever begin
            bit busy = 0;
            for (int lane = first_lane; lane < first_lane + lane_count; lane++) begin
                for (int queue = first; queue < first + count; queue++) begin
                    qm_queue entry = lanes[lane].model.queues[queue];
                    if (entry.pending() > 0 || entry.drop_outstanding > 0) busy = 1;
                end
            end
            if (!busy) break;
            waited++;
            if (waited > timeout) begin
                for (int lane = first_lane; lane < first_lane + lane_count; lane++) begin
                    for (int queue = first; queue < first + count; queue++) begin
                        qm_queue entry = lanes[lane].model.queues[queue];
                        if (entry.pending() > 0 || entry.drop_outstanding > 0) begin
                            qm_log::error(cycle, $sformatf("lane %0d: %s: queue %0d still holds %0d cells and %0d dropped cells after %0d cycles",
                                                           lane, what, queue, entry.pending(), entry.drop_outstanding, timeout));
                        end
                    end
                end
                break;
            end
            wait_cycles(1);
        end
    endtask

    task automatic wait_queues_empty(int first, int count, int timeout, string what);
        wait_emptied(0, LANES, first, count, timeout, what);
    endtask

    task automatic wait_visible(int queue);
        int waited = 0;
        forever begin
            bit all = 1;
            foreach (lanes[lane]) begin
                if (lanes[lane].model.queues[queue].pending() > 0 && !lanes[lane].model.head_visible(queue, cycle)) all = 0;
            end
            if (all || waited > 200) break;
            waited++;
            wait_cycles(1);
        end
    endtask

    // Dequeue one queue on every lane
    task automatic dequeue_each(int queue, int times, int spacing);
        repeat (times) begin
            foreach (lanes[lane]) push_deq(lane, queue);
            wait_ops();
            wait_cycles(spacing - 1);
        end
    endtask

    task automatic check_credits_full(string what);
        foreach (lanes[lane]) begin
            if (lanes[lane].enq_credits != ENQ_CREDITS || lanes[lane].deq_credits != DEQ_CREDITS) begin
                qm_log::error(cycle, $sformatf("lane %0d: %s: sender holds %0d enq and %0d deq credits with the links idle",
                                               lane, what, lanes[lane].enq_credits, lanes[lane].deq_credits));
            end
        end
    endtask

    // Wait until ingress holds every cell that is not queued
    task automatic wait_free_stream();
        int waited = 0;
        forever begin
            bit all = 1;
            foreach (lanes[lane]) if (lanes[lane].free_pool.size() + lanes[lane].model.pending_total() < CELLS) all = 0;
            if (all || waited > 2000) break;
            waited++;
            wait_cycles(1);
        end
    endtask

    task automatic wait_sent(int timeout, string what);
        int waited = 0;
        forever begin
            bit all = 1;
            foreach (lanes[lane]) if (lanes[lane].enq_budget != 0) all = 0;
            if (all) break;
            waited++;
            if (waited > timeout) begin
                foreach (lanes[lane]) begin
                    if (lanes[lane].enq_budget != 0) qm_log::error(cycle, $sformatf("lane %0d: %s: %0d cells not sent after %0d cycles", lane, what, lanes[lane].enq_budget, timeout));
                end
                break;
            end
            wait_cycles(1);
        end
    endtask

    // Run full rate on every lane
    task automatic test_workload();
        watchdog_limit = 3000;
        wait_power_up();
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 32);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_on = 1;
        end
        $display("cycle %0d: workload: building a backlog on 32 queues per lane", cycle);
        fork
            write_ok(ADDRESS_CONTROL, 1);
            wait_cycles(120);
        join

        // Run both links at full rate
        foreach (lanes[lane]) begin
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
        end
        wait_cycles(40);
        $display("cycle %0d: workload: measuring", cycle);
        start_window();
        wait_cycles(1000);
        stop_window();
        report_rates("workload");

        drain("workload", 2000);
        wait_responses();
        check_credits_full("workload");
        $display("FIGURE enqueue_per_kcycle %0d", lowest_enq_rate());
        $display("FIGURE dequeue_per_kcycle %0d", lowest_deq_rate());
        $display("FIGURE dequeue_latency_max %0d", latency_max());
    endtask

    // Run short packets with one class held and dropped
    task automatic test_shallow();
        watchdog_limit = 3000;
        fork
            wait_power_up();
            begin
                wait_core_ready();
                write_limit(5, 1);
                write_ok(ADDRESS_CONTROL, 1);
            end
        join
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, QUEUES);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 3;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].hold[queue] = lanes[lane].class_of[queue] == 5;
        end
        $display("cycle %0d: shallow: 1 to 3 cell packets on 128 queues, class 5 held and dropped", cycle);
        wait_cycles(200);
        start_window();
        wait_cycles(800);
        stop_window();
        report_rates("shallow");
        foreach (lanes[lane]) $display("cycle %0d: shallow lane %0d: %0d packets dropped", cycle, lane, lanes[lane].model.dropped_total);

        // Check the rates
        if (lowest_enq_rate() < 990) qm_log::error(cycle, $sformatf("shallow: lowest enqueue rate %0d per 1000 cycles", lowest_enq_rate()));
        if (lowest_deq_rate() < 840) qm_log::error(cycle, $sformatf("shallow: lowest delivery rate %0d per 1000 cycles", lowest_deq_rate()));

        $display("cycle %0d: shallow: releasing class 5 and draining", cycle);
        drain("shallow", 3000);
        wait_responses();
        check_credits_full("shallow");

        shallow_free_trickle();
        shallow_free_stream();
        watchdog_limit = cycle + HELD_WARMUP + HELD_WINDOW + BUFFER_FILL + WALK_BOUND;
        fork
            shallow_held_class();
            shallow_walk_beside_buffer();
        join
        if ($test$plusargs("drain_rate")) shallow_drain_rate();
    endtask

    // A held class at limit 0 on lane 0. Ingress keeps four ticks of its traffic in reserve: cells
    // wait up to a tick to expire and about a tick more for their walks, so the reserve lasts
    // whenever the walks free one cell per cycle. The window opens after four ticks of traffic, and
    // no cycle in it may lack a credit or a pointer.
    localparam int HELD_CLASS = 5;
    localparam int HELD_RESERVE = 4 * TICK;
    localparam int HELD_WARMUP = 4 * TICK;
    localparam int HELD_WINDOW = 22 * TICK;

    // An expired packet beside a busy write buffer on lane 1. Its cells must be back within a tick
    // to expire, the 1,024 cycles in which the sweep visits every head, and 256 cycles for the walk,
    // about ten times what six link reads take.
    localparam int WALKED_CLASS = 2;
    localparam int WALKED_QUEUE = 82;
    localparam int WALKED_PACKET = 6;
    localparam int BUFFER_FILL = 4 * TICK;
    localparam int WALK_BOUND = TICK + 1024 + 256;

    // Grant a free-pointer depth of 1 to 3 after a core reset and return one credit for each pointer.
    // Allocation pauses for want of credit, often at the end of a round of banks, and the next
    // round must still start with another bank than the one that ended the last.
    localparam int TRICKLE_POINTERS = 300;

    task automatic shallow_free_trickle();
        int waited = 0;
        $display("cycle %0d: shallow: free pointers on a depth of 1 to 3 after a core reset", cycle);
        watchdog_limit = cycle + 16 * TRICKLE_POINTERS;
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].free_depth = 1 + lane % 3;
        end
        restart("shallow free trickle");
        forever begin
            bit all = 1;
            foreach (lanes[lane]) if (lanes[lane].free_received < TRICKLE_POINTERS) all = 0;
            if (all || waited > 12 * TRICKLE_POINTERS) break;
            waited++;
            wait_cycles(1);
        end
        foreach (lanes[lane]) begin
            qm_lane agent = lanes[lane];
            $display("cycle %0d: shallow free trickle lane %0d: depth %0d, %0d pointers, %0d of them from the bank of the pointer before",
                     cycle, lane, agent.free_depth, agent.free_received, agent.stream_repeats);
            if (agent.free_received < TRICKLE_POINTERS) begin
                qm_log::error(cycle, $sformatf("lane %0d: shallow free trickle: %0d of %0d pointers after %0d cycles",
                                               lane, agent.free_received, TRICKLE_POINTERS, waited));
            end
            if (agent.stream_repeats != 0) begin
                qm_log::error(cycle, $sformatf("lane %0d: shallow free trickle: %0d pointers came from the bank of the pointer before while another bank had a free cell, the first as pointer %0d",
                                               lane, agent.stream_repeats, agent.stream_first_repeat));
            end
            agent.free_depth = FREE_DEPTH_MAX;
        end
    endtask

    // Take every free pointer after a core reset, with no traffic and one credit returned for each.
    // The slice holds a credit in every cycle and has cells it has not sent yet, so the 1,024
    // pointers must come in 1,024 consecutive cycles.
    task automatic shallow_free_stream();
        int waited = 0;
        $display("cycle %0d: shallow: free pointer stream after a core reset", cycle);
        watchdog_limit = cycle + 2 * CELLS;
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
        end
        // Write the settings of the next steps meanwhile
        fork
            restart("shallow free stream");
            begin
                wait_core_restart();
                write_limit(HELD_CLASS, 0);
                write_limit(WALKED_CLASS, 0);
                write_ok(ADDRESS_CONTROL, 1);
            end
        join
        forever begin
            bit all = 1;
            foreach (lanes[lane]) if (lanes[lane].free_received < CELLS) all = 0;
            if (all || waited > CELLS + 256) break;
            waited++;
            wait_cycles(1);
        end
        foreach (lanes[lane]) begin
            qm_lane agent = lanes[lane];
            int span = (agent.free_received < CELLS) ? NEVER : agent.stream_last - agent.stream_first + 1;
            $display("cycle %0d: shallow free stream lane %0d: %0d pointers in %0d cycles, %0d cycles without one, longest gap %0d",
                     cycle, lane, agent.free_received, span, agent.stream_pauses, agent.stream_gap_max);
            if (agent.stream_repeats != 0) begin
                qm_log::error(cycle, $sformatf("lane %0d: shallow free stream: %0d pointers came from the bank of the pointer before while another bank had a free cell, the first as pointer %0d",
                                               lane, agent.stream_repeats, agent.stream_first_repeat));
            end
            if (span != CELLS) begin
                qm_log::error(cycle, $sformatf("lane %0d: shallow free stream: %0d pointers took %0d cycles, expected %0d; the first of %0d pauses came with %0d cells unsent, and the slice held %0d or more credits in each",
                                               lane, agent.free_received, span, CELLS, agent.stream_pauses, agent.stream_free_at_pause, agent.stream_held_low));
            end
        end
    endtask

    // Send a held class at full rate while the walks drop it
    task automatic shallow_held_class();
        qm_lane agent = lanes[0];
        int returned;
        $display("cycle %0d: shallow: lane 0 sends class %0d at limit 0 and full rate, %0d pointers in reserve", cycle, HELD_CLASS, HELD_RESERVE);

        // Set aside the newest pointers beyond the reserve
        while (agent.free_pool.size() > HELD_RESERVE) void'(agent.free_pool.pop_back());
        agent.set_hoard(0);
        for (int queue = HELD_CLASS; queue < QUEUES; queue += CLASSES) agent.flows.push_back(queue);
        agent.hold_range(0, QUEUES, 1);
        agent.flows_random = 1;
        agent.packet_min = 1;
        agent.packet_max = 8;
        agent.enq_on = 1;
        wait_cycles(HELD_WARMUP);
        returned = agent.free_received;
        start_window();
        wait_cycles(HELD_WINDOW);
        stop_window();
        returned = agent.free_received - returned;
        agent.enq_on = 0;
        $display("cycle %0d: shallow held class lane 0: %0d enqueues per 1000 cycles over %0d cycles, %0d cycles without a credit or pointer, %0d cells dropped and sent back (%0d per 1000 cycles)",
                 cycle, agent.enq_per_kcycle(), agent.window_cycles, agent.window_stalls, returned, (returned * 1000 + agent.window_cycles / 2) / agent.window_cycles);
        if (agent.window_stalls != 0) begin
            qm_log::error(cycle, $sformatf("lane 0: shallow held class: ingress waited in %0d of %0d cycles, expected none; the walks freed %0d cells, fewer than one per cycle",
                                           agent.window_stalls, agent.window_cycles, returned));
        end
    endtask

    // Keep the bank 3 write buffer busy with appends and dequeues of bank 3 cells while an expired
    // packet of bank 3 cells waits for its walk. A request could take the packet before its walk,
    // so the queue is left alone and its cells are watched on free_.
    task automatic shallow_walk_beside_buffer();
        qm_lane agent = lanes[1];
        qm_queue entry = agent.model.queues[WALKED_QUEUE];
        int last_cell;
        int linked;
        int enq_before;
        int delivered_before;
        int answered;
        $display("cycle %0d: shallow: lane 1 appends and dequeues bank 3 cells on 96 queues at 60%% dequeue load", cycle);
        for (int queue = 0; queue < QUEUES; queue++) begin
            if (!(agent.class_of[queue] inside {WALKED_CLASS, HELD_CLASS})) agent.flows.push_back(queue);
        end
        agent.flows_random = 1;
        agent.packet_min = 1;
        agent.packet_max = 4;
        agent.pick_mask = 'h300;
        agent.pick_value = 'h300;
        agent.hold[WALKED_QUEUE] = 1;
        agent.deq_percent = 60;
        agent.deq_visible_only = 1;
        agent.enq_on = 1;
        agent.deq_on = 1;
        wait_cycles(BUFFER_FILL);

        // Queue the packet that will expire and wait for its last cell to link
        for (int index = 0; index < WALKED_PACKET; index++) push_enq(1, WALKED_QUEUE, index == 0, index == WALKED_PACKET - 1, WALKED_CLASS, 'h300, 'h300);
        while (agent.ops.size() > 0) wait_cycles(1);
        last_cell = entry.packets[0].cells[WALKED_PACKET - 1];
        while (agent.model.cell_credit_time[last_cell] == NEVER) wait_cycles(1);
        linked = cycle;
        enq_before = agent.enq_sent;
        delivered_before = agent.delivered;
        $display("cycle %0d: shallow: six-cell packet of class %0d linked in queue %0d of lane 1", cycle, WALKED_CLASS, WALKED_QUEUE);

        // Wait for its cells
        while (entry.pending() + entry.drop_outstanding > 0 && cycle - linked <= WALK_BOUND) wait_cycles(1);
        $display("cycle %0d: shallow walk lane 1: %0d of %0d cells back on free_ %0d cycles after the link; beside it %0d enqueues and %0d cells delivered",
                 cycle, WALKED_PACKET - entry.pending() - entry.drop_outstanding, WALKED_PACKET, cycle - linked,
                 agent.enq_sent - enq_before, agent.delivered - delivered_before);

        // Request the queue once, which must answer empty
        answered = agent.last_answer[WALKED_QUEUE];
        agent.enq_on = 0;
        agent.deq_on = 0;
        push_deq(1, WALKED_QUEUE);
        while (agent.last_answer[WALKED_QUEUE] == answered) wait_cycles(1);
        $display("cycle %0d: shallow walk lane 1: queue %0d answered %s", cycle, WALKED_QUEUE, code_name(agent.last_code[WALKED_QUEUE]));
        if (entry.pending() + entry.drop_outstanding > 0 || agent.last_code[WALKED_QUEUE] != CODE_EMPTY) begin
            qm_log::error(cycle, $sformatf("lane 1: shallow walk: queue %0d answers %s and %0d of its expired cells are not back %0d cycles after their link, expected empty with every cell back within %0d",
                                           WALKED_QUEUE, code_name(agent.last_code[WALKED_QUEUE]), entry.pending() + entry.drop_outstanding, cycle - linked, WALK_BOUND));
        end
    endtask

    // Drain rate of the walks on lane 0, run only with +drain_rate. Sixteen held queues of one
    // class are filled at the largest limit, and the limit is then written as 0. Their cells
    // come back on free_ at one per cycle at most, so the drain is timed from the first cell on
    // free_ to the poll of the drop counter that counts the last packet. The step times the
    // drain once with no dequeue traffic and once with the scheduler on 80% of the dequeue
    // slots, on 32 queues of classes 0 to 3 that ingress keeps busy. It judges no rate.
    localparam int DRAIN_CLASS = 6;
    localparam int DRAIN_FILL = 800;
    localparam int DRAIN_BACKLOG = 128;
    localparam int DRAIN_TIMEOUT = 4000;
    localparam int DRAIN_RETURN_TIMEOUT = 8000;

    task automatic shallow_drain_rate();
        $display("cycle %0d: shallow: drain rate of the walks on lane 0", cycle);
        watchdog_limit = cycle + 600 + 2 * (2 * CELLS + 4 * TICK + DRAIN_RETURN_TIMEOUT) + 5000;
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
        end
        restart("shallow drain rate");
        for (int class_index = 0; class_index < CLASSES; class_index++) write_limit(class_index, CLASS_LIMIT_MAX);
        write_ok(ADDRESS_CONTROL, 1);
        shallow_drain_pass("no dequeue load", 0);
        shallow_drain_pass("80% dequeue load", 80);
        drain("shallow drain rate", 3000);
        wait_responses();
        check_cells("shallow drain rate");
    endtask

    task automatic shallow_drain_pass(string load, int deq_percent);
        qm_lane agent = lanes[0];
        int address = ADDRESS_DROP_COUNT + 4 * DRAIN_CLASS;
        int cells = 0;
        int packets = 0;
        int count_before;
        int value;
        int written;
        int middle;
        int previous_middle;
        int finished = NEVER;
        int delivered_before;
        int delivered_window = 0;
        int window = 0;
        int span;
        int pin_span;

        // Fill the class at the largest limit
        $display("cycle %0d: shallow drain rate, %s: filling 16 queues of class %0d", cycle, load, DRAIN_CLASS);
        write_limit(DRAIN_CLASS, CLASS_LIMIT_MAX);
        agent.traffic_off();
        agent.hold_range(0, QUEUES, 1);
        for (int queue = DRAIN_CLASS; queue < QUEUES; queue += CLASSES) agent.flows.push_back(queue);
        agent.flows_random = 1;
        agent.packet_min = 1;
        agent.packet_max = 8;
        agent.enq_on = 1;
        while (agent.model.pending_total() < DRAIN_FILL) wait_cycles(1);
        agent.flow_finish = 1;
        while (agent.open_packets()) wait_cycles(1);
        agent.traffic_off();
        agent.hold_range(0, QUEUES, 1);

        // Build a backlog on 32 other queues and run them at the load
        if (deq_percent > 0) begin
            for (int queue = 0; queue < 64; queue++) begin
                if (agent.class_of[queue] < 4) begin
                    agent.flows.push_back(queue);
                    agent.hold[queue] = 0;
                end
            end
            agent.flows_random = 1;
            agent.packet_min = 1;
            agent.packet_max = 4;
            agent.enq_budget = DRAIN_BACKLOG;
            agent.enq_on = 1;
            while (agent.enq_budget != 0) wait_cycles(1);
            agent.enq_budget = -1;
            agent.enq_percent = deq_percent;
            agent.deq_percent = deq_percent;
            agent.deq_visible_only = 1;
            agent.deq_on = 1;
        end

        // Let every cell of the class age past one tick
        wait_cycles(2 * TICK);
        for (int queue = DRAIN_CLASS; queue < QUEUES; queue += CLASSES) begin
            cells += agent.model.queues[queue].pending();
            packets += agent.model.queues[queue].packets.size();
        end
        agent.watch_class(DRAIN_CLASS);
        read_ok(address, count_before);
        top.check_drop_count(0, DRAIN_CLASS, ahb_start, ahb_end, count_before);

        // Expire the class and poll its drop counter until it has counted every packet
        write_limit(DRAIN_CLASS, 0);
        written = cycle;
        delivered_before = agent.delivered;
        previous_middle = ahb_end;
        while (cycle - written < DRAIN_TIMEOUT) begin
            read_ok(address, value);
            top.check_drop_count(0, DRAIN_CLASS, ahb_start, ahb_end, value);
            middle = (ahb_start + ahb_end) / 2;
            if (value - count_before >= packets) begin
                finished = (previous_middle + middle) / 2;
                delivered_window = agent.delivered - delivered_before;
                window = cycle - written;
                break;
            end
            previous_middle = middle;
        end
        // Wait for the cells on free_, which under load carries the delivered cells as well
        while (agent.drain_seen < cells && cycle - written < DRAIN_RETURN_TIMEOUT) wait_cycles(1);
        agent.deq_on = 0;
        agent.enq_on = 0;

        // Report
        if (finished == NEVER || agent.drain_seen < cells) begin
            qm_log::error(cycle, $sformatf("lane 0: shallow drain rate, %s: %0d of %0d packets counted and %0d of %0d cells back on free_ %0d cycles after the limit write",
                                           load, value - count_before, packets, agent.drain_seen, cells, cycle - written));
            return;
        end
        span = finished - agent.drain_first;
        pin_span = agent.drain_last - agent.drain_first + 1;
        $display("DRAIN RATE %s: %0d cells in %0d packets freed in %0d cycles (+-%0d), %0.2f cells per cycle; %0.2f cells delivered per cycle meanwhile; back on free_ in %0d cycles, %0.2f per cycle",
                 load, cells, packets, span, (middle - previous_middle + 1) / 2, real'(cells) / real'(span),
                 real'(delivered_window) / real'(window), pin_span, real'(cells) / real'(pin_span));
    endtask

    // Spread the banks, then hold 990 cells
    task automatic test_banks();
        watchdog_limit = 6000;
        wait_power_up();
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 12);
            lanes[lane].packet_min = 8;
            lanes[lane].packet_max = 8;
            lanes[lane].enq_on = 1;
        end
        $display("cycle %0d: banks: twelve flows interleaved cell by cell", cycle);
        wait_cycles(60);
        foreach (lanes[lane]) begin
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
        end
        wait_cycles(40);
        start_window();
        wait_cycles(400);
        stop_window();
        report_rates("banks interleave");
        if (lowest_enq_rate() < 990) qm_log::error(cycle, $sformatf("banks: lowest enqueue rate %0d per 1000 cycles", lowest_enq_rate()));
        if (lowest_deq_rate() < 990) qm_log::error(cycle, $sformatf("banks: lowest delivery rate %0d per 1000 cycles", lowest_deq_rate()));
        drain("banks interleave", 1000);

        // Fill 30 held queues with 33 cells each
        $display("cycle %0d: banks: holding 990 cells in 30 queues", cycle);
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_flows(12, 30);
            lanes[lane].hold_range(12, 30, 1);
            lanes[lane].packet_min = 33;
            lanes[lane].packet_max = 33;
            lanes[lane].enq_budget = 990;
            lanes[lane].enq_on = 1;
        end
        wait_sent(1200, "banks");

        // Run three live queues
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 3);
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_budget = -1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
        end
        wait_cycles(60);
        start_window();
        wait_cycles(400);
        stop_window();
        report_rates("banks three live queues");
        foreach (lanes[lane]) begin
            if (lanes[lane].window_enq < 200) qm_log::error(cycle, $sformatf("lane %0d: banks: only %0d enqueues in 400 cycles beside the held cells", lane, lanes[lane].window_enq));
        end

        // Return the held cells by a core reset. Delivering them would take 990 cycles of plain
        // dequeues. The check at the end of the walks then sees every cell come back after a core
        // reset with cells queued.
        foreach (lanes[lane]) lanes[lane].traffic_off();
        restart("banks reset");
        banks_chase();
        banks_walks();
        banks_long_flows();
    endtask

    // Run twelve flows of long packets at full rate, with the pointers used in the order they were
    // issued and the twelve queues requested in turn, one per cycle. Ingress must find an enqueue
    // credit and a pointer in every cycle. The banks of the allocated cells follow the dequeue
    // stream, and runs of one bank build up over a few thousand cycles, so each lane starts its
    // scheduler 20 cycles after the one before and ends up with its own bank pattern. The window
    // can be lengthened with +long_window=N.
    localparam int LONG_FLOWS = 12;
    localparam int LONG_FLOW_STAGGER = 20;
    int long_flow_window = 2400;

    task automatic banks_long_flows();
        void'($value$plusargs("long_window=%d", long_flow_window));
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(0);
            lanes[lane].newest_first = 0;
        end
        restart("banks long flows reset");
        $display("cycle %0d: banks: twelve flows of 40 to 200 cell packets in turn at full rate for %0d cycles, pointers in issue order",
                 cycle, long_flow_window);
        watchdog_limit = cycle + long_flow_window + 1200;
        foreach (lanes[lane]) begin
            for (int index = 0; index < LONG_FLOWS; index++) lanes[lane].flows.push_back(3 + 10 * index);
            lanes[lane].packet_min = 40;
            lanes[lane].packet_max = 200;
            lanes[lane].deq_rotate = 1;
            lanes[lane].enq_on = 1;
        end
        start_window();
        fork
            wait_cycles(long_flow_window);
            foreach (lanes[lane]) begin
                wait_cycles(LONG_FLOW_STAGGER);
                lanes[lane].deq_on = 1;
            end
        join
        stop_window();
        report_rates("banks long flows");
        foreach (lanes[lane]) begin
            if (lanes[lane].window_stalls != 0) begin
                qm_log::error(cycle, $sformatf("lane %0d: banks long flows: ingress had no enqueue credit in %0d and no free pointer in %0d of %0d cycles, expected an enqueue in every cycle",
                                               lane, lanes[lane].window_credit_stalls, lanes[lane].window_stalls - lanes[lane].window_credit_stalls, lanes[lane].window_cycles));
            end
        end

        // End every open packet with its next cell, so that the drain is short
        foreach (lanes[lane]) begin
            lanes[lane].deq_rotate = 0;
            foreach (lanes[lane].flows[index]) if (lanes[lane].flow_left[lanes[lane].flows[index]] > 1) lanes[lane].flow_left[lanes[lane].flows[index]] = 1;
        end
        drain("banks long flows", 1000);
        wait_responses();
    endtask

    // Chase bursts of appends to four expired queues with their drop walks. Every cell comes from bank 0,
    // so the walks and the dequeues of a backlog hold the bank while the enqueue writes wait in its write
    // buffer, and a walk often asks for the word of a cell appended a few cycles before.
    localparam int CHASE_FIRST = 120;
    localparam int CHASE_QUEUES = 4;
    localparam int CHASE_FILL = 200;
    localparam int CHASE_CYCLES = 600;

    task automatic banks_chase();
        $display("cycle %0d: banks: walks chasing appends in bank 0", cycle);
        watchdog_limit = cycle + 4000;
        write_limit(1, 0);
        write_ok(ADDRESS_CONTROL, 1);

        // Build a backlog of bank 0 cells
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].newest_first = 1;
            for (int index = 0; index < 32; index++) lanes[lane].class_of[index] = 0;
            lanes[lane].hold_range(CHASE_FIRST, CHASE_QUEUES, 1);
            lanes[lane].set_flows(0, 32);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 4;
            lanes[lane].packet_max = 8;
            lanes[lane].pick_mask = 'h300;
            lanes[lane].pick_value = 0;
            lanes[lane].enq_on = 1;
        end
        wait_cycles(CHASE_FILL);

        // Append in bursts of one to three cells while the backlog is dequeued
        foreach (lanes[lane]) begin
            lanes[lane].enq_on = 0;
            lanes[lane].deq_percent = 50;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            lanes[lane].chase_first = CHASE_FIRST;
            lanes[lane].chase_count = CHASE_QUEUES;
            lanes[lane].chase_class = 1;
            lanes[lane].chase_mask = 'h300;
            lanes[lane].chase_value = 0;
            lanes[lane].chase_percent = 30;
            lanes[lane].chase_burst_max = 3;
        end
        wait_cycles(CHASE_CYCLES);
        foreach (lanes[lane]) begin
            $display("cycle %0d: banks chase lane %0d: %0d packets dropped", cycle, lane, lanes[lane].model.dropped_total);
            lanes[lane].chase_count = 0;
        end
        drain("banks chase", 3000);
        wait_responses();
        check_sent_cells("banks chase");
    endtask

    // Stream single-cell packets into one link bank at full rate while four drop walks read the same
    // bank. A packet to an empty queue writes one link word, and one write per cycle is what the bank
    // can take. The walks must leave the bank to the write buffer once it holds 7 entries, so the
    // stream never waits for a credit. Lane s uses bank s mod 4, so every bank is tested on two slices.
    localparam int WALKED_FIRST = 100;
    localparam int WALKED_QUEUES = 4;
    localparam int WALKED_CELLS = 24;
    localparam int WALK_START = 16;
    localparam int STREAM_CELLS = 48;

    task automatic banks_walks();
        int stalls = 0;
        $display("cycle %0d: banks: single-cell streams beside four walks in the same bank, lane s in bank s mod 4", cycle);
        watchdog_limit = cycle + 2000;
        write_limit(4, CLASS_LIMIT_MAX);
        write_limit(3, CLASS_LIMIT_MAX);

        // Queue four packets in the lane's bank
        foreach (lanes[lane]) begin
            int bank = lane % 4;
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].hold_range(0, QUEUES, 1);
            for (int queue = WALKED_FIRST; queue < WALKED_FIRST + WALKED_QUEUES; queue++) begin
                for (int index = 0; index < WALKED_CELLS; index++) begin
                    push_enq(lane, queue, index == 0, index == WALKED_CELLS - 1, 3, 'h300, bank << 8);
                end
            end
        end
        wait_ops();
        wait_cycles(TICK);

        // Keep a pointer of the bank in hand for every packet of the stream
        foreach (lanes[lane]) begin
            int bank = lane % 4;
            int held = 0;
            foreach (lanes[lane].free_pool[index]) if (lanes[lane].free_pool[index] >> 8 == bank) held++;
            if (held < STREAM_CELLS) begin
                qm_log::error(cycle, $sformatf("lane %0d: banks walks: ingress holds %0d pointers of bank %0d for %0d packets", lane, held, bank, STREAM_CELLS));
            end
        end

        // Expire the packets and start the stream once their walks run
        write_limit(3, 0);
        wait_cycles(WALK_START);
        foreach (lanes[lane]) begin
            for (int queue = 0; queue < STREAM_CELLS; queue++) lanes[lane].class_of[queue] = 4;
            lanes[lane].set_flows(0, STREAM_CELLS);
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 1;
            lanes[lane].pick_mask = 'h300;
            lanes[lane].pick_value = (lane % 4) << 8;
            lanes[lane].enq_budget = STREAM_CELLS;
            lanes[lane].enq_on = 1;
        end
        start_window();
        wait_sent(400, "banks walks");
        stop_window();
        foreach (lanes[lane]) stalls += lanes[lane].window_stalls;
        $display("cycle %0d: banks walks: streamed %0d packets per lane with %0d credit stalls in all", cycle, STREAM_CELLS, stalls);
        foreach (lanes[lane]) begin
            if (lanes[lane].window_stalls != 0) begin
                qm_log::error(cycle, $sformatf("lane %0d: banks walks: the stream into bank %0d waited %0d cycles for a credit beside the walks",
                                               lane, lane % 4, lanes[lane].window_stalls));
            end
        end

        // Let the walks finish and empty the stream's queues
        wait_emptied(0, LANES, WALKED_FIRST, WALKED_QUEUES, 1024 + 2 * TICK, "banks walks");
        drain("banks walks", 1000);
        wait_responses();
        check_cells("banks walks");
    endtask

    // Measure the sweep interval
    task automatic test_sweep();
        int interval = 0;
        int oldest = 0;
        watchdog_limit = 6000;

        // Take the free stream from the first credit, since the probes below wait for its end
        foreach (lanes[lane]) lanes[lane].set_hoard(1);
        wait_power_up();
        write_limit(0, CLASS_LIMIT_MAX);
        write_limit(1, 0);
        write_limit(2, 0);
        write_ok(ADDRESS_CONTROL, 1);

        // Race expired heads with dequeues while the free cells stream in
        $display("cycle %0d: sweep: two expiring queues dequeued every third cycle", cycle);
        foreach (lanes[lane]) begin
            lanes[lane].class_of[5] = 2;
            lanes[lane].class_of[6] = 2;
            lanes[lane].set_flows(5, 2);
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 3;
            lanes[lane].enq_percent = 50;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
        end
        wait_cycles(250);
        drain("sweep race", 2000);
        wait_responses();
        foreach (lanes[lane]) begin
            $display("cycle %0d: sweep race lane %0d: %0d cells delivered, %0d packets dropped", cycle, lane, lanes[lane].delivered, lanes[lane].model.dropped_total);
        end

        // Build a backlog on 96 live queues and let ingress take every free cell
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].class_of[queue] = (queue >= 96) ? 1 : 0;
            lanes[lane].set_flows(0, 96);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 3;
            lanes[lane].enq_budget = 320;
            lanes[lane].enq_on = 1;
            lanes[lane].hold_range(96, 32, 1);
            lanes[lane].probe_first = 96;
            lanes[lane].probe_count = 32;
        end
        $display("cycle %0d: sweep: backlog on 96 live queues while ingress takes every free cell", cycle);
        wait_sent(1000, "sweep backlog");
        wait_free_stream();

        // The figure is the longest time from a probe's enqueue at the west pins to its cell's return on free_.
        // A probe is a single-cell packet of class 1 (limit 0) in a held queue, and ingress holds every other
        // free cell, so the probe's cell comes back as soon as its walk frees it. A probe cannot expire before
        // it is enqueued, so the figure bounds from above how long an expired head waits for a visit, with up
        // to one tick of stamping and the walk and free_ latency added. With probes kept in 32 queues beside
        // 96 occupied live queues, the expiry ticks fall at every phase of the round, and the longest wait
        // approaches the interval between two visits of one head.
        foreach (lanes[lane]) begin
            lanes[lane].enq_budget = -1;
            lanes[lane].enq_percent = 80;
            lanes[lane].deq_percent = 80;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            lanes[lane].probe_on = 1;
        end
        wait_cycles(100);
        $display("cycle %0d: sweep: measuring probes at 80%% load", cycle);
        foreach (lanes[lane]) lanes[lane].probe_measure = 1;
        start_window();
        wait_cycles(1300);
        stop_window();
        // Stop the enqueues but keep dequeuing at 80% while the last probes wait, so that they see
        // the same load and the backlog is mostly gone before the drain
        foreach (lanes[lane]) begin
            lanes[lane].probe_on = 0;
            lanes[lane].probe_measure = 0;
            lanes[lane].enq_on = 0;
        end
        for (int waited = 0; waited < 1300; waited++) begin
            int left = 0;
            foreach (lanes[lane]) left += lanes[lane].probe_oldest(cycle) > 0;
            if (left == 0) break;
            wait_cycles(1);
        end
        foreach (lanes[lane]) begin
            $display("cycle %0d: sweep lane %0d: %0d probes, longest %0d cycles", cycle, lane, lanes[lane].probe_samples, lanes[lane].probe_interval_max);
            if (lanes[lane].probe_interval_max > interval) interval = lanes[lane].probe_interval_max;
            if (lanes[lane].probe_oldest(cycle) > oldest) oldest = lanes[lane].probe_oldest(cycle);
            if (lanes[lane].probe_samples < 32) qm_log::error(cycle, $sformatf("lane %0d: sweep: only %0d probes came back", lane, lanes[lane].probe_samples));
        end
        if (oldest > 0) qm_log::error(cycle, $sformatf("sweep: a probe has waited %0d cycles and is still queued", oldest));
        if (interval > 1024 + TICK + 64) qm_log::error(cycle, $sformatf("sweep: a probe waited %0d cycles for its drop", interval));
        report_rates("sweep");
        if (lowest_deq_rate() < 780) qm_log::error(cycle, $sformatf("sweep: lowest delivery rate %0d per 1000 cycles, below the 80%% load", lowest_deq_rate()));

        drain("sweep", 2000);
        wait_responses();
        check_cells("sweep");
        $display("FIGURE sweep_interval_max %0d", interval);
    endtask

    // Check limits, drops and counters
    bit aging_class_4_final = 0;
    bit aging_held_settled = 0;
    bit aging_counts_read = 0;

    task automatic test_aging();
        int limits[CLASSES] = '{CLASS_LIMIT_MAX, 0, 1, 2, 3, 4, 5, 6};
        int saturating[3] = '{40000, 'hFFFF, CLASS_LIMIT_MAX + 1};
        int dropped_before[LANES];
        watchdog_limit = 8000;

        // Write the limits during the table clear, while one packet of class 1 to 7 goes into every
        // queue. The classes go in from the highest limit down, so that the last class to expire is
        // queued first.
        $display("cycle %0d: aging: class limit registers, one packet of class 1 to 7 in every queue", cycle);
        foreach (lanes[lane]) begin
            lanes[lane].set_hoard(1);
            lanes[lane].hold_range(0, QUEUES, 1);
            for (int class_index = CLASSES - 1; class_index >= 1; class_index--) begin
                for (int queue = 0; queue < QUEUES; queue++) if (1 + queue % 7 == class_index) push_packet(lane, queue, 1, class_index);
            end
        end
        fork
            wait_power_up();
            begin
                wait_core_ready();
                check_limits();
                for (int class_index = 0; class_index < CLASSES; class_index++) write_limit(class_index, limits[class_index]);
                expect_read(ADDRESS_CONTROL, 0, "CONTROL after reset");
            end
        join
        wait_ops();

        // Drop one packet from every queue. Meanwhile saturate CLASS_LIMIT_7 and read the counters of
        // class 0, which no packet uses.
        write_ok(ADDRESS_CONTROL, 1);
        fork
            wait_queues_empty(0, QUEUES, 1024 + 8 * TICK + 300, "aging every queue");
            begin
                // Restore the limit long before the class 7 packets expire at 7 ticks
                foreach (saturating[index]) begin
                    write_limit(7, saturating[index]);
                    expect_read(ADDRESS_CLASS_LIMIT + 4 * 7, CLASS_LIMIT_MAX, "CLASS_LIMIT_7 after a write above the maximum");
                end
                write_limit(7, limits[7]);
                check_class_drop_counts(0);
            end
        join
        write_ok(ADDRESS_CONTROL, 0);
        wait_cycles(LIMIT_SETTLE);

        // Lower the limits of classes 4 to 7 to 2 ticks while the cells pass, so that every held
        // packet below has expired after 3 ticks
        fork
            for (int class_index = 4; class_index < CLASSES; class_index++) write_limit(class_index, 2);
        join_none

        // Pass one cell through every queue, since each walk must have unlocked its queue. The
        // scheduler dequeues each queue once its cell is visible, while ingress sends the next.
        $display("cycle %0d: aging: one cell through every queue after its drop", cycle);
        foreach (lanes[lane]) begin
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].class_of[queue] = 0;
            lanes[lane].set_flows(0, QUEUES);
            lanes[lane].enq_budget = QUEUES;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            lanes[lane].hold_range(0, QUEUES, 0);
        end
        wait_sent(400, "aging one cell per queue");
        wait_queues_empty(0, QUEUES, 100, "aging one cell per queue");
        wait_responses();
        foreach (lanes[lane]) lanes[lane].traffic_off();
        foreach (lanes[lane]) begin
            for (int queue = 0; queue < QUEUES; queue++) begin
                if (lanes[lane].model.queues[queue].pending() != 0) qm_log::error(cycle, $sformatf("lane %0d: aging: queue %0d kept its cell after its drop", lane, queue));
            end
        end

        // Hold packets of every class
        foreach (lanes[lane]) begin
            lanes[lane].set_hoard(1);
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].class_of[queue] = 0;
            lanes[lane].set_flows(0, 16);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_percent = 50;
            lanes[lane].deq_percent = 50;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            lanes[lane].hold_range(0, 64, 0);
            lanes[lane].hold_range(64, 64, 1);
            for (int class_index = 1; class_index < CLASSES; class_index++) begin
                repeat (3) push_packet(lane, 64 + class_index, lanes[lane].random.range(1, 3), class_index);
            end

            // Keep the class of the first enqueue
            push_packet(lane, 80, 2, 3);
            push_packet(lane, 80, 1, 6);
            push_packet(lane, 80, 3, 6);

            // Protect a started packet
            push_packet(lane, 90, 3, 1);
        end
        $display("cycle %0d: aging: held packets of every class, sweep disabled", cycle);
        wait_ops();
        wait_visible(90);
        foreach (lanes[lane]) push_deq(lane, 90);
        wait_ops();

        // Check for drops while disabled, and read back the limits meanwhile
        foreach (lanes[lane]) dropped_before[lane] = lanes[lane].model.dropped_total;
        fork
            wait_cycles(3 * TICK);
            check_limits();
        join
        foreach (lanes[lane]) begin
            if (lanes[lane].model.dropped_total != dropped_before[lane]) qm_log::error(cycle, $sformatf("lane %0d: aging: drops with the sweep disabled", lane));
        end

        $display("cycle %0d: aging: sweep enabled", cycle);
        write_ok(ADDRESS_CONTROL, 1);
        expect_read(ADDRESS_CONTROL, 1, "CONTROL");

        // Read each counter once its class has had its last drop. The reads share the bus with the
        // steps below, which only need their writes in order. Queue 80 holds packets of classes 3 and 6.
        fork
            begin
                $display("cycle %0d: aging: reading the drop counters of classes 1 to 3, 5 and 6 as their queues empty", cycle);
                for (int class_index = 1; class_index < CLASSES; class_index++) begin
                    if (class_index == 4 || class_index == 7) continue;
                    wait_emptied(0, LANES, 64 + class_index, 1, 1024 + 8 * TICK + 300, "aging");
                    if (class_index == 3 || class_index == 6) wait_emptied(0, LANES, 80, 1, 1024 + 8 * TICK + 300, "aging");
                    if (!aging_held_settled) wait_cycles(DROP_SETTLE);
                    check_class_drop_counts(class_index);
                end
                wait (aging_class_4_final);
                check_class_drop_counts(4);
                aging_counts_read = 1;
            end
        join_none

        wait_queues_empty(65, 7, 1024 + 8 * TICK + 300, "aging");
        wait_queues_empty(80, 1, 100, "aging");
        foreach (lanes[lane]) begin
            if (lanes[lane].model.queues[90].pending() != 2) qm_log::error(cycle, $sformatf("lane %0d: aging: the started packet lost cells", lane));
        end
        fork
            begin
                wait_cycles(DROP_SETTLE);
                aging_held_settled = 1;
            end
        join_none

        // Lower a limit under held packets
        $display("cycle %0d: aging: lowering a limit under held packets", cycle);
        write_limit(4, CLASS_LIMIT_MAX);
        foreach (lanes[lane]) push_packet(lane, 100, 2, 4);
        wait_ops();
        wait_cycles(3 * TICK);
        foreach (lanes[lane]) begin
            if (lanes[lane].model.queues[100].pending() != 2) qm_log::error(cycle, $sformatf("lane %0d: aging: packet dropped under the maximum limit", lane));
        end
        write_limit(4, 1);
        wait_queues_empty(100, 1, 1024 + 4 * TICK + 300, "aging lowered limit");
        fork
            begin
                wait_cycles(DROP_SETTLE);
                aging_class_4_final = 1;
            end
        join_none

        // Age a head packet ahead of a young one
        $display("cycle %0d: aging: expired head dropped ahead of a young packet", cycle);
        write_ok(ADDRESS_CONTROL, 0);
        write_limit(7, 4);
        wait_cycles(LIMIT_SETTLE);
        foreach (lanes[lane]) push_packet(lane, 83, 1, 7);
        wait_ops();
        wait_cycles(6 * TICK);
        foreach (lanes[lane]) push_packet(lane, 83, (lane < 4) ? 3 : 1, 7);
        wait_ops();
        wait_visible(83);
        write_ok(ADDRESS_CONTROL, 1);

        // Wait for the walk to free the old head
        begin
            int waited = 0;
            forever begin
                bit settled = 1;
                foreach (lanes[lane]) begin
                    qm_queue entry = lanes[lane].model.queues[83];
                    if (entry.packets.size() != 1 || entry.drop_unsettled(cycle)) settled = 0;
                end
                if (settled) break;
                waited++;
                if (waited > 1024 + 2 * TICK) begin
                    qm_log::error(cycle, "aging: the expired head of queue 83 was not dropped");
                    break;
                end
                wait_cycles(1);
            end
        end

        // Deliver the new head and its successors
        $display("cycle %0d: aging: dequeuing queue 83 behind the dropped head", cycle);
        for (int lane = 4; lane < LANES; lane++) push_packet(lane, 83, 2, 7);
        wait_ops();
        wait_visible(83);
        dequeue_each(83, 3, 3);
        wait_responses();
        foreach (lanes[lane]) begin
            if (lanes[lane].model.queues[83].pending() != 0) begin
                qm_log::error(cycle, $sformatf("lane %0d: aging: queue 83 kept %0d cells behind the dropped head", lane, lanes[lane].model.queues[83].pending()));
            end
        end

        // Drain the class 0 traffic, then hold four walks of class 7 on their first word
        foreach (lanes[lane]) lanes[lane].enq_on = 0;
        drain("aging", 1500);
        wait_responses();
        aging_first_word();
        aging_stale_words();
        aging_walk_posts();

        // Read the counters of class 7 while the cells come back
        fork
            begin
                wait (aging_counts_read);
                $display("cycle %0d: aging: reading the drop counters of class 7", cycle);
                check_class_drop_counts(7);
            end
            check_cells("aging");
        join
    endtask

    // Start a walk in every context on an expired head with a young packet behind it, and raise the
    // class limit before the walks read their first word. Each walk must check its head again with
    // the raised limit, post it and unlock, so both packets of every walk queue are delivered and no
    // drop is counted. The walks are held by the dequeues of three holder queues in the heads' bank,
    // which take one slot in two while the sweep starts the walks and every slot otherwise. The words
    // that link the young packets wait in the bank's write buffer behind older writes, and appends to
    // the holders keep 7 entries or more in it, so no walk reads until the holders stop. Lane s puts
    // the heads in bank s mod 4 and the young packets in bank s + 2 mod 4.
    localparam int FIRST_WORD_QUEUE = 120;
    localparam int FIRST_WORD_WALKS = 4;
    localparam int FIRST_WORD_HOLDER = 124;
    localparam int FIRST_WORD_HOLDER_CELLS = 36;
    localparam int FIRST_WORD_FILLERS = 4;
    localparam int FIRST_WORD_START = 36;
    localparam int FIRST_WORD_LIMIT = 2;
    localparam int FIRST_WORD_LEAD = 40;

    task automatic aging_first_word();
        int dropped_before[LANES];
        int heads_sent;
        int young_sent;
        int raised;
        int fewest = NEVER;
        $display("cycle %0d: aging: %0d walks held on their first word while their class limit rises, lane s in bank s mod 4",
                 cycle, FIRST_WORD_WALKS);

        // Queue the heads, then fill the holders with single-cell packets
        foreach (lanes[lane]) begin
            int bank = lane % 4;
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].hold_range(0, QUEUES, 1);
            dropped_before[lane] = lanes[lane].model.dropped_total;
            for (int queue = FIRST_WORD_QUEUE; queue < FIRST_WORD_QUEUE + FIRST_WORD_WALKS; queue++) begin
                push_enq(lane, queue, 1, 1, 7, 'h300, bank << 8);
            end
            for (int index = 0; index < 3 * FIRST_WORD_HOLDER_CELLS; index++) begin
                push_enq(lane, FIRST_WORD_HOLDER + index % 3, 1, 1, 0, 'h300, bank << 8);
            end
        end
        heads_sent = cycle + FIRST_WORD_WALKS;
        wait_ops();
        while (cycle < heads_sent + (FIRST_WORD_LIMIT + 1) * TICK - FIRST_WORD_LEAD) wait_cycles(1);

        // Dequeue the holders in every cycle, and buffer a few appends to them behind the reads
        foreach (lanes[lane]) begin
            for (int queue = FIRST_WORD_HOLDER; queue < FIRST_WORD_HOLDER + 3; queue++) lanes[lane].class_of[queue] = 0;
            lanes[lane].set_flows(FIRST_WORD_HOLDER, 3);
            lanes[lane].hold_range(FIRST_WORD_HOLDER, 3, 0);
            lanes[lane].pick_mask = 'h300;
            lanes[lane].pick_value = (lane % 4) << 8;
            lanes[lane].deq_beside_ops = 1;
            lanes[lane].deq_on = 1;
        end
        wait_cycles(8);
        foreach (lanes[lane]) begin
            lanes[lane].enq_budget = FIRST_WORD_FILLERS;
            lanes[lane].enq_on = 1;
        end
        wait_sent(100, "aging first word");

        // Let the heads expire, and append the young packets behind them
        write_limit(7, FIRST_WORD_LIMIT);
        young_sent = cycle;
        foreach (lanes[lane]) begin
            for (int queue = FIRST_WORD_QUEUE; queue < FIRST_WORD_QUEUE + FIRST_WORD_WALKS; queue++) begin
                push_enq(lane, queue, 1, 1, 7, 'h300, ((lane + 2) % 4) << 8);
            end
        end

        // Wait until the heads have seen three ticks
        while (cycle < heads_sent + (FIRST_WORD_LIMIT + 1) * TICK + 8) wait_cycles(1);

        // Leave one dequeue slot in two to the sweep while the appends keep the buffer full
        foreach (lanes[lane]) begin
            lanes[lane].enq_budget = -1;
            lanes[lane].deq_percent = 50;
        end
        wait_cycles(FIRST_WORD_START);
        foreach (lanes[lane]) begin
            lanes[lane].enq_on = 0;
            lanes[lane].deq_percent = 100;
        end

        // Raise the limit, and check that a walk holds every walk queue
        write_limit(7, CLASS_LIMIT_MAX);
        raised = ahb_end;
        wait_cycles(LIMIT_SETTLE);
        foreach (lanes[lane]) begin
            for (int queue = FIRST_WORD_QUEUE; queue < FIRST_WORD_QUEUE + FIRST_WORD_WALKS; queue++) begin
                lanes[lane].armed[queue] = 1;
                lanes[lane].armed_code[queue] = CODE_RETRY;
                push_deq(lane, queue);
            end
        end
        wait_ops();

        // Let the walks read, and check that the holders read the bank up to here
        foreach (lanes[lane]) begin
            for (int queue = FIRST_WORD_HOLDER; queue < FIRST_WORD_HOLDER + 3; queue++) begin
                if (lanes[lane].model.queues[queue].pending() < 2) begin
                    qm_log::error(cycle, $sformatf("lane %0d: aging first word: holder queue %0d ran dry before the limit rose", lane, queue));
                end
                if (lanes[lane].model.queues[queue].pending() < fewest) fewest = lanes[lane].model.queues[queue].pending();
            end
            lanes[lane].deq_on = 0;
        end
        $display("cycle %0d: aging: limit raised %0d cycles after the young packets were sent, walks released with %0d cells left in the shortest holder",
                 cycle, raised - young_sent, fewest);
        if (raised + LIMIT_SETTLE - young_sent >= FIRST_WORD_LIMIT * TICK) begin
            qm_log::error(cycle, $sformatf("aging first word: the young packets saw the lowered limit for %0d cycles, so they may have expired",
                                           raised + LIMIT_SETTLE - young_sent));
        end

        // Deliver both packets of every walk queue
        drain("aging first word", 500);
        wait_responses();
        foreach (lanes[lane]) begin
            if (lanes[lane].model.dropped_total != dropped_before[lane]) begin
                qm_log::error(cycle, $sformatf("lane %0d: aging first word: %0d packets dropped after their limit rose under the waiting walks",
                                               lane, lanes[lane].model.dropped_total - dropped_before[lane]));
            end
        end
    endtask

    // Drop a packet whose link words wait in the write buffer over older words of the same cells. The
    // chain cells first carry a packet in one order and are delivered, so the bank keeps their words
    // with other successors. They are then appended in reverse order behind an expired head, one every
    // STALE_SPACING cycles, while three holder queues read the bank in two cycles of three. The walk
    // then asks for most chain words while they still wait in the buffer, a few entries behind the
    // appends and with fewer than 7 entries held, so it passes every buffer entry in turn. It must free
    // the head and every chain cell exactly once. Lane s uses bank s mod 4, with bit 3 of the address
    // set in the chain cells.
    localparam int STALE_QUEUE = 112;
    localparam int STALE_FIRST_QUEUE = 113;
    localparam int STALE_CELLS = 24;
    localparam int STALE_SPACING = 7;
    localparam int STALE_HOLDER_CELLS = 50;
    localparam int STALE_LEAD = 20;

    task automatic aging_stale_words();
        int chain[LANES][$];
        int dropped_before[LANES];
        $display("cycle %0d: aging: walk over %0d buffered words of reused cells, lane s in bank s mod 4", cycle, STALE_CELLS);

        // Expire class 7 at once, with the sweep stopped until the chain has started
        write_ok(ADDRESS_CONTROL, 0);
        write_limit(7, 0);

        // Queue the first use of the chain cells, then the holders and the head
        foreach (lanes[lane]) begin
            int bank = lane % 4;
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].hold_range(0, QUEUES, 1);
            dropped_before[lane] = lanes[lane].model.dropped_total;
            foreach (lanes[lane].free_pool[index]) begin
                int pointer = lanes[lane].free_pool[index];
                if ((pointer & 'h308) == ((bank << 8) | 'h8) && chain[lane].size() < STALE_CELLS) chain[lane].push_back(pointer);
            end
            if (chain[lane].size() < STALE_CELLS) begin
                qm_log::error(cycle, $sformatf("lane %0d: aging stale words: ingress holds only %0d chain cells", lane, chain[lane].size()));
            end
            foreach (chain[lane][index]) push_enq(lane, STALE_FIRST_QUEUE, index == 0, index == chain[lane].size() - 1, 0, 'h3FF, chain[lane][index]);
            for (int index = 0; index < 3 * STALE_HOLDER_CELLS; index++) begin
                push_enq(lane, FIRST_WORD_HOLDER + index % 3, 1, 1, 0, 'h300, bank << 8);
            end
            push_enq(lane, STALE_QUEUE, 1, 0, 7, 'h300, bank << 8);
        end
        wait_ops();

        // Deliver the first use
        wait_visible(STALE_FIRST_QUEUE);
        dequeue_each(STALE_FIRST_QUEUE, STALE_CELLS, 3);
        wait_responses();

        // Append the chain in reverse order while the holders take two cycles in three
        foreach (lanes[lane]) begin
            for (int queue = FIRST_WORD_HOLDER; queue < FIRST_WORD_HOLDER + 3; queue++) lanes[lane].class_of[queue] = 0;
            lanes[lane].set_flows(FIRST_WORD_HOLDER, 3);
            lanes[lane].hold_range(FIRST_WORD_HOLDER, 3, 0);
            lanes[lane].deq_beside_ops = 1;
            lanes[lane].deq_percent = 67;
            lanes[lane].deq_on = 1;
            for (int index = chain[lane].size() - 1; index >= 0; index--) begin
                push_enq(lane, STALE_QUEUE, 0, index == 0, 7, 'h3FF, chain[lane][index]);
                push_pause(lane, STALE_SPACING - 1);
            end
        end

        // Start the walk once the first chain cells are linked
        wait_cycles(STALE_LEAD);
        write_ok(ADDRESS_CONTROL, 1);
        wait_ops();
        wait_queues_empty(STALE_QUEUE, 1, 300, "aging stale words");

        // Check that the holders read the bank up to the end of the walk
        foreach (lanes[lane]) begin
            for (int queue = FIRST_WORD_HOLDER; queue < FIRST_WORD_HOLDER + 3; queue++) begin
                if (lanes[lane].model.queues[queue].pending() < 2) begin
                    qm_log::error(cycle, $sformatf("lane %0d: aging stale words: holder queue %0d ran dry before the walk ended", lane, queue));
                end
            end
            lanes[lane].deq_on = 0;
            if (lanes[lane].model.dropped_total != dropped_before[lane] + 1) begin
                qm_log::error(cycle, $sformatf("lane %0d: aging stale words: %0d packets dropped, not one",
                                               lane, lanes[lane].model.dropped_total - dropped_before[lane]));
            end
        end
        $display("cycle %0d: aging: walk over the reused cells ended", cycle);
        drain("aging stale words", 500);
        wait_responses();
    endtask

    // Drop an expired single-cell packet from the head of every queue of every lane, with a young
    // packet of two cells behind it. Each walk frees the old packet, finds the young head within the
    // limit and posts it with its successor to the head update store, and the young cells must then
    // be delivered. The old packets are queued with the sweep stopped, and the young ones
    // POST_GAP cycles later, so that at the limit of POST_LIMIT ticks every old head has expired
    // when the sweep starts and no young head expires before the limit rises again.
    localparam int POST_GAP = 700;
    localparam int POST_LIMIT = 13;
    localparam int POST_YOUNG_CELLS = 2;

    task automatic aging_walk_posts();
        int dropped_before[LANES];
        int old_sent;
        int young_first;
        int enabled;
        int raised;
        int waited = 0;
        $display("cycle %0d: aging: an expired head and a young packet in each of the %0d queues, walks post the young heads",
                 cycle, QUEUES);

        // Stop the sweep and queue the old packets
        write_ok(ADDRESS_CONTROL, 0);
        write_limit(7, POST_LIMIT);
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].hold_range(0, QUEUES, 1);
            dropped_before[lane] = lanes[lane].model.dropped_total;
            for (int queue = 0; queue < QUEUES; queue++) push_packet(lane, queue, 1, 7);
        end
        wait_ops();
        old_sent = cycle;

        // Append the young packets and start the sweep
        while (cycle < old_sent + POST_GAP) wait_cycles(1);
        young_first = cycle;
        foreach (lanes[lane]) begin
            for (int queue = 0; queue < QUEUES; queue++) push_packet(lane, queue, POST_YOUNG_CELLS, 7);
        end
        wait_ops();
        wait_visible(QUEUES - 1);
        write_ok(ADDRESS_CONTROL, 1);
        enabled = ahb_end;
        $display("cycle %0d: aging: sweep started %0d ticks after the last old packet and %0d after the first young one",
                 cycle, (enabled - old_sent) / TICK, (enabled - young_first) / TICK);

        // Wait for every old cell on free_
        forever begin
            bit settled = 1;
            foreach (lanes[lane]) begin
                if (lanes[lane].model.dropped_total < dropped_before[lane] + QUEUES) settled = 0;
                for (int queue = 0; queue < QUEUES; queue++) begin
                    if (lanes[lane].model.queues[queue].drop_outstanding > 0) settled = 0;
                end
            end
            if (settled) break;
            waited++;
            if (waited > 1024 + 2 * TICK) begin
                foreach (lanes[lane]) begin
                    qm_log::error(cycle, $sformatf("lane %0d: aging walk posts: %0d of %0d old packets dropped after %0d cycles",
                                                   lane, lanes[lane].model.dropped_total - dropped_before[lane], QUEUES, waited));
                end
                break;
            end
            wait_cycles(1);
        end
        write_limit(7, CLASS_LIMIT_MAX);
        raised = ahb_end;
        $display("cycle %0d: aging: old packets dropped %0d cycles after the sweep started, limit raised %0d ticks after the first young packet",
                 cycle, raised - enabled, (raised - young_first) / TICK);

        // Expect every young packet still queued
        foreach (lanes[lane]) begin
            if (lanes[lane].model.dropped_total != dropped_before[lane] + QUEUES) begin
                qm_log::error(cycle, $sformatf("lane %0d: aging walk posts: %0d packets dropped, expected %0d",
                                               lane, lanes[lane].model.dropped_total - dropped_before[lane], QUEUES));
            end
            for (int queue = 0; queue < QUEUES; queue++) begin
                if (lanes[lane].model.queues[queue].pending() != POST_YOUNG_CELLS) begin
                    qm_log::error(cycle, $sformatf("lane %0d: aging walk posts: queue %0d holds %0d cells behind its dropped head, expected %0d",
                                                   lane, queue, lanes[lane].model.queues[queue].pending(), POST_YOUNG_CELLS));
                end
            end
        end

        // Deliver every young cell
        drain("aging walk posts", 600);
        wait_responses();
        $display("cycle %0d: aging: young packets delivered behind the posted heads", cycle);
    endtask

    // Reset each domain alone
    task automatic test_resets();
        int value;
        bit error;
        watchdog_limit = 6000;

        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 64);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_percent = 90;
            lanes[lane].deq_visible_only = 1;
        end
        fork
            wait_power_up();
            begin
                wait_core_ready();
                write_limit(2, 100);
                write_limit(3, 777);
                write_ok(ADDRESS_CONTROL, 1);
            end
        join
        $display("cycle %0d: resets: traffic on every lane", cycle);
        wait_cycles(20);

        // Reset the core in mid-traffic
        $display("cycle %0d: resets: core reset in mid-traffic", cycle);
        @(negedge core_clk);
        #(core_period / 3.0);
        core_rst_n = 0;
        wait_cycles(4);
        reg_read(ADDRESS_CLASS_LIMIT, value, error);
        if (!error) qm_log::error(cycle, "CLASS_LIMIT_0 read in core reset got OKAY");
        reg_write(ADDRESS_CLASS_LIMIT + 4, 5, error);
        if (!error) qm_log::error(cycle, "CLASS_LIMIT_1 write in core reset got OKAY");
        read_ok(ADDRESS_STATUS, value);
        if (value[0]) qm_log::error(cycle, "STATUS.core_ready is set in core reset");
        expect_read(ADDRESS_ID, ID_VALUE, "ID in core reset");
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
        end
        @(negedge core_clk);
        #(core_period / 5.0);
        core_rst_n = 1;

        // Use the first credits at once, and read the registers during the table clear
        foreach (lanes[lane]) begin
            push_deq(lane, 3);
            push_enq(lane, 4, 1, 1, 4);
        end
        fork
            begin
                wait_ops();
                wait_ready("core reset");
                wait_visible(4);
                foreach (lanes[lane]) push_deq(lane, 4);
                wait_ops();
                wait_responses();
                foreach (lanes[lane]) begin
                    if (lanes[lane].delivered == 0) qm_log::error(cycle, $sformatf("lane %0d: resets: first enqueue after core reset not delivered", lane));
                end
            end
            begin
                wait_core_restart();
                check_limits();
                expect_read(ADDRESS_CONTROL, 0, "CONTROL after core reset");
            end
        join
        check_credits_full("after core reset");

        // Restart the traffic
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 64);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_percent = 90;
            lanes[lane].deq_visible_only = 1;
        end
        write_limit(3, 777);
        write_ok(ADDRESS_CONTROL, 1);
        wait_cycles(20);

        // Reset the fabric in mid-traffic
        $display("cycle %0d: resets: fabric reset in mid-traffic", cycle);
        @(posedge fabric_clk);
        fabric_rst_n <= #0.05 0;
        repeat (3) @(posedge fabric_clk);
        fabric_rst_n <= #0.05 1;
        ahb(0, ADDRESS_ID, 0, 2, 1, value, error);
        if (error || value != ID_VALUE) qm_log::error(cycle, $sformatf("ID read in the first cycle after fabric reset: %08h, error %0d", value, error));
        @(posedge fabric_clk);
        fabric_rst_n <= #0.05 0;
        repeat (2) @(posedge fabric_clk);
        fabric_rst_n <= #0.05 1;
        ahb(0, ADDRESS_CLASS_LIMIT + 12, 0, 2, 1, value, error);
        if (error || value != 777) qm_log::error(cycle, $sformatf("CLASS_LIMIT_3 read in the first cycle after fabric reset: %0d, error %0d", value, error));
        @(posedge fabric_clk);
        fabric_rst_n <= #0.05 0;
        repeat (2) @(posedge fabric_clk);
        fabric_rst_n <= #0.05 1;
        ahb(1, ADDRESS_CLASS_LIMIT + 8, 200, 2, 1, value, error);
        if (error) qm_log::error(cycle, "CLASS_LIMIT_2 write in the first cycle after fabric reset got ERROR");
        else apply_write(ADDRESS_CLASS_LIMIT + 8, 200, ahb_end);

        // Let the queues run down from here, since the checks below need no traffic
        foreach (lanes[lane]) lanes[lane].enq_on = 0;

        // Reset the fabric during writes
        for (int offset = 0; offset < 5; offset++) begin
            int old_value = top.settings.limit[4].current();
            int new_value = 1000 + offset;
            fork
                begin
                    bit unused;
                    reg_write(ADDRESS_CLASS_LIMIT + 16, new_value, unused);
                end
                begin
                    repeat (offset + 1) @(posedge fabric_clk);
                    fabric_rst_n <= #0.05 0;
                    repeat (2) @(posedge fabric_clk);
                    fabric_rst_n <= #0.05 1;
                end
            join
            wait_cycles(8);
            read_ok(ADDRESS_CLASS_LIMIT + 16, value);
            if (value != old_value && value != new_value) begin
                qm_log::error(cycle, $sformatf("CLASS_LIMIT_4 reads %0d after a fabric reset during the write of %0d over %0d", value, new_value, old_value));
            end
            if (value != top.settings.limit[4].current()) top.write_limit(ahb_start, 4, value);
        end

        // Send IDLE and BUSY transfers, then check that neither they, the fabric resets nor the cut
        // writes changed a setting. The write of CLASS_LIMIT_2 in the first cycle must have landed.
        ahb_idle(ADDRESS_CLASS_LIMIT + 20, 0);
        ahb_idle(ADDRESS_CONTROL, 1);
        check_limits();
        expect_read(ADDRESS_CONTROL, 1, "CONTROL after the fabric resets and the IDLE and BUSY transfers");

        // Check the cells used since the reset
        drain("resets", 2000);
        wait_responses();
        check_sent_cells("resets");
        check_credits_full("resets");

        // Reset the core during a read
        $display("cycle %0d: resets: core reset during an AHB read", cycle);
        fork
            begin
                reg_read(ADDRESS_DROP_COUNT, value, error);
                if (!error) qm_log::error(cycle, "DROP_COUNT read in flight at core reset got OKAY");
            end
            begin
                @(posedge fabric_clk);
                @(posedge fabric_clk);
                #(0.2);
                core_rst_n = 0;
            end
        join
        wait_cycles(6);
        core_rst_n = 1;
        fork
            wait_ready("core reset during an AHB read");
            begin
                wait_core_restart();
                check_limits();
            end
        join
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 16);
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
        end
        wait_cycles(30);

        // Pulse the reset for under a cycle
        $display("cycle %0d: resets: core reset pulse shorter than a cycle", cycle);
        write_limit(6, 66);
        @(negedge core_clk);
        #(core_period / 8.0);
        core_rst_n = 0;
        #(core_period / 4.0);
        core_rst_n = 1;
        wait_cycles(1);
        fork
            wait_ready("short core reset pulse");
            begin
                wait_core_restart();
                check_limits();
            end
        join
        wait_cycles(30);
        drain("resets", 1000);
        wait_responses();

        // Reset again halfway through the table clear, which must then start over. Release the
        // second reset in test mode, where the pin bypasses the synchronizer.
        $display("cycle %0d: resets: core reset during the table clear, released in test mode", cycle);
        core_reset_pulse(4);
        fork
            wait_cycles(TABLE_CLEAR_CYCLES / 2);
            begin
                wait_core_restart();
                write_limit(6, 66);
            end
        join
        @(negedge core_clk);
        core_rst_n = 0;
        wait_cycles(2);
        test_mode = 1;
        wait_cycles(6);
        core_rst_n = 1;
        fork
            wait_ready("core reset during the table clear, in test mode");
            begin
                wait_core_restart();
                check_limits();
            end
        join

        // Leave test mode through another core reset
        @(negedge core_clk);
        core_rst_n = 0;
        wait_cycles(2);
        test_mode = 0;
        wait_cycles(6);
        core_rst_n = 1;
        // Read the parity status and the drop counters that the core resets cleared during the table
        // clear, when the bus is otherwise idle. No packet of this run can age past its limit.
        fork
            begin
                wait_ready("core reset leaving test mode");
                foreach (lanes[lane]) begin
                    lanes[lane].set_flows(0, 16);
                    lanes[lane].enq_on = 1;
                    lanes[lane].deq_on = 1;
                end
                wait_cycles(30);
                drain("resets after test mode", 1000);
                wait_responses();
            end
            begin
                wait_core_restart();
                check_parity_status();
                check_drop_counts(0, 1);
            end
        join
    endtask

    // Drop mbist_mode in mid-march, against the mode rules, because nothing else at the pins makes a
    // macro fail. The collars lose those cycles' operations and each slice's table clear writes zeros
    // into the tables. Drop it for two cycles where the checkerboard r1 w0 element starts, near word
    // 253. Each link bank keeps one inverted word there, which only the last few reads of the final up
    // r0 element see, just before bist_end. A slice that reports done before those compares land loses
    // its link bank flags. The table zeros of the same two cycles fail r1 well before the end. Offsets
    // count from the end of the start write.
    localparam int BIST_GLITCH_LAST_READS = 4352;
    localparam int BIST_GLITCH_LAST_READS_CYCLES = 2;

    // In the solid down r0 w1 element (near word 205) the link banks lose writes of 1 and the table
    // zeros are what r0 expects, so only the link bank flags may read 1
    localparam int BIST_GLITCH_SOLID = 1380;
    localparam int BIST_GLITCH_CYCLES = 8;

    function automatic logic [47:0] bist_link_banks();
        logic [47:0] mask = '0;
        for (int slice = 0; slice < LANES; slice++) mask[6 * slice +: 4] = 4'hF;
        return mask;
    endfunction

    // Read BIST_STATUS back to back until it shows done, and return that value
    task automatic wait_bist_done(output int value);
        int polls = 0;
        value = 0;
        while (!value[1] && polls < 1000) begin
            read_ok(ADDRESS_BIST_STATUS, value);
            polls++;
        end
    endtask

    task automatic bist_glitch_run(int offset, int length, logic [47:0] expected, string what);
        int value;
        write_ok(ADDRESS_BIST_CONTROL, 1);
        wait_cycles(offset - (cycle - ahb_end));
        mbist_mode = 0;
        wait_cycles(length);
        mbist_mode = 1;
        wait_bist_done(value);
        if (value != 6) qm_log::error(cycle, $sformatf("BIST_STATUS reads %08h after a %s, expected 00000006", value, what));
        expect_read(ADDRESS_BIST_FAIL_LOW, expected[31:0], {"BIST_FAIL_LOW after a ", what});
        expect_read(ADDRESS_BIST_FAIL_HIGH, {16'd0, expected[47:32]}, {"BIST_FAIL_HIGH after a ", what});
    endtask

    // Run the memory BIST
    task automatic test_bist();
        int value;
        int fail_low;
        int fail_high;
        logic [47:0] fail_map;
        int cycles;
        int started;
        watchdog_limit = 22000;
        wait_power_up();

        // Start outside BIST mode, with traffic running
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 32);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_percent = 90;
        end
        write_ok(ADDRESS_BIST_CONTROL, 1);
        expect_read(ADDRESS_BIST_STATUS, 0, "BIST_STATUS after a start in func mode");
        expect_read(ADDRESS_BIST_CONTROL, 0, "BIST_CONTROL");

        // Enter BIST through a core reset, with credits and pointers held
        $display("cycle %0d: bist: entering BIST mode", cycle);
        @(negedge core_clk);
        #(core_period / 3.0);
        core_rst_n = 0;
        wait_cycles(4);
        mbist_mode = 1;
        wait_cycles(4);
        core_rst_n = 1;
        foreach (lanes[lane]) lanes[lane].traffic_off();
        wait_core_ready();
        read_ok(ADDRESS_STATUS, value);
        if (value[1:0] != 2'b11) qm_log::error(cycle, $sformatf("STATUS reads %08h in BIST mode", value));

        // Break every macro of every slice, the link banks only in the last reads, then check that the
        // next run clears the flags
        $display("cycle %0d: bist: march with mbist_mode dropped for the last reads of the link banks", cycle);
        bist_glitch_run(BIST_GLITCH_LAST_READS, BIST_GLITCH_LAST_READS_CYCLES, {48{1'b1}}, "march broken in the last reads");

        // Run the march, with a second start ignored while it is busy
        $display("cycle %0d: bist: clean march", cycle);
        write_ok(ADDRESS_BIST_CONTROL, 1);
        started = ahb_end;
        expect_read(ADDRESS_BIST_STATUS, 1, "BIST_STATUS while the march runs");
        write_ok(ADDRESS_BIST_CONTROL, 1);
        wait_bist_done(value);
        cycles = cycle - started;
        $display("cycle %0d: bist: done within %0d cycles of the start", cycle, cycles);
        if (value != 2) qm_log::error(cycle, $sformatf("BIST_STATUS reads %08h after the march, expected 00000002", value));

        // Print each macro's result as read over AHB-Lite
        read_ok(ADDRESS_BIST_FAIL_LOW, fail_low);
        if (fail_low != 0) qm_log::error(cycle, $sformatf("BIST_FAIL_LOW reads %08h, expected 00000000", fail_low));
        read_ok(ADDRESS_BIST_FAIL_HIGH, fail_high);
        if (fail_high != 0) qm_log::error(cycle, $sformatf("BIST_FAIL_HIGH reads %08h, expected 00000000", fail_high));
        fail_map = {fail_high[15:0], fail_low};
        for (int macro = 0; macro < 48; macro++) begin
            $display("BIST macro %0d %s", macro, fail_map[macro] ? "fail" : "pass");
        end
        read_ok(ADDRESS_BIST_CYCLES, value);
        if (value < 5120 || value > BIST_CYCLES_MAX || value > cycles) begin
            qm_log::error(cycle, $sformatf("BIST_CYCLES reads %0d, with the march seen done within %0d cycles", value, cycles));
        end
        if (bist_noise != 0) qm_log::error(cycle, $sformatf("bist: %0d cycles with a credit, free pointer or response in BIST mode", bist_noise));
        $display("FIGURE bist_cycles %0d", value);

        // Break the link banks alone, in the solid background
        $display("cycle %0d: bist: march with mbist_mode dropped in the solid background", cycle);
        bist_glitch_run(BIST_GLITCH_SOLID, BIST_GLITCH_CYCLES, bist_link_banks(), "march broken in the solid background");

        // Leave BIST through a core reset
        $display("cycle %0d: bist: leaving BIST mode", cycle);
        @(negedge core_clk);
        #(core_period / 3.0);
        core_rst_n = 0;
        wait_cycles(4);
        mbist_mode = 0;
        wait_cycles(4);
        core_rst_n = 1;
        // Dequeue every cleared queue while the results are read
        fork
            begin
                wait_ready("BIST exit");
                for (int queue = 0; queue < QUEUES; queue++) begin
                    foreach (lanes[lane]) push_deq(lane, queue);
                end
                wait_ops();
                wait_responses();
            end
            begin
                wait_core_restart();
                expect_read(ADDRESS_BIST_STATUS, 0, "BIST_STATUS after BIST exit");
                expect_read(ADDRESS_BIST_FAIL_LOW, 0, "BIST_FAIL_LOW after BIST exit");
                expect_read(ADDRESS_BIST_CYCLES, 0, "BIST_CYCLES after BIST exit");
            end
        join

        foreach (lanes[lane]) begin
            lanes[lane].set_flows(0, 32);
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
        end
        wait_cycles(30);
        drain("bist", 1000);
        wait_responses();
        check_credits_full("bist");
    endtask

    // Inject parity errors
    task automatic test_parity();
        int walk_cells[LANES][$];
        int value;
        watchdog_limit = 4000;

        fork
            wait_power_up();
            begin
                wait_core_ready();
                write_limit(1, CLASS_LIMIT_MAX);
                write_ok(ADDRESS_CONTROL, 1);
            end
        join
        foreach (lanes[lane]) begin
            lanes[lane].set_hoard(1);
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].class_of[queue] = 0;
            lanes[lane].set_flows(0, 32);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 4;
            lanes[lane].enq_percent = 60;
            lanes[lane].deq_percent = 60;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            lanes[lane].hold_range(40, 2, 1);
            if (lane < 4) push_packet(lane, 40, 3, 0);
            else for (int index = 0; index < 5; index++) push_enq(lane, 41, index == 0, 0, 1);
        end
        wait_ops();
        wait_cycles(60);

        // Inject with every enqueue stopped, so the next enqueue is the one chosen
        $display("cycle %0d: parity: injecting into every slice", cycle);
        foreach (lanes[lane]) lanes[lane].enq_on = 0;
        wait_cycles(12);
        write_ok(ADDRESS_PARITY_INJECT, 'hFF);
        expect_read(ADDRESS_PARITY_INJECT, 0, "PARITY_INJECT");
        wait_cycles(32);
        foreach (lanes[lane]) begin
            if (lane < 4) push_enq(lane, 40, 1, 1, 0);
            else push_enq(lane, 41, 0, 0, 1);
        end
        wait_ops();
        for (int lane = 4; lane < LANES; lane++) begin
            for (int index = 0; index < 4; index++) walk_cells[lane].push_back(lanes[lane].model.queues[41].packets[0].cells[index]);
            for (int index = 0; index < 4; index++) push_enq(lane, 41, 0, index == 3, 1);
        end
        wait_ops();
        foreach (lanes[lane]) lanes[lane].enq_on = 1;

        // Dequeue lanes 0 to 3 into the bad word, and let a walk reach it on lanes 4 to 7
        $display("cycle %0d: parity: dequeues on lanes 0 to 3, a drop walk on lanes 4 to 7", cycle);
        for (int step = 0; step < 6; step++) begin
            for (int lane = 0; lane < 4; lane++) push_deq(lane, 40);
            wait_ops();
            wait_cycles(4);
        end
        wait_responses();
        write_limit(1, 0);
        wait_queues_empty(41, 1, 1024 + 3 * TICK + 200, "parity walk");
        for (int lane = 4; lane < LANES; lane++) push_deq(lane, 41);
        wait_ops();
        wait_responses();
        foreach (lanes[lane]) begin
            int queue = (lane < 4) ? 40 : 41;
            if (!lanes[lane].model.queues[queue].broken) qm_log::error(cycle, $sformatf("lane %0d: parity: queue %0d never answered error", lane, queue));
            foreach (walk_cells[lane][index]) begin
                if (lanes[lane].model.state[walk_cells[lane][index]] != CELL_HELD) begin
                    qm_log::error(cycle, $sformatf("lane %0d: parity: cell %0d ahead of the bad word was not freed by the walk", lane, walk_cells[lane][index]));
                end
            end
        end

        // Read and clear the status and read the counters while the other queues deliver. The walks
        // have ended, and no packet is dropped from here, since class 0 keeps the maximum limit.
        fork
            begin
                wait_cycles(PARITY_SETTLE);
                check_parity_status();
                expect_read(ADDRESS_PARITY_STATUS, 'hFF, "PARITY_STATUS after the errors");
                write_ok(ADDRESS_PARITY_STATUS, 'h0F);
                expect_read(ADDRESS_PARITY_STATUS, 'hF0, "PARITY_STATUS after clearing bits 0 to 3");
                write_ok(ADDRESS_PARITY_STATUS, 'h00);
                expect_read(ADDRESS_PARITY_STATUS, 'hF0, "PARITY_STATUS after writing 0");
                write_ok(ADDRESS_PARITY_STATUS, 'hF0);
                expect_read(ADDRESS_PARITY_STATUS, 0, "PARITY_STATUS after clearing every bit");
                for (int lane = 0; lane < LANES; lane++) begin
                    read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * lane + ((lane < 4) ? 0 : 1)), value);
                    top.check_drop_count(lane, (lane < 4) ? 0 : 1, ahb_start, ahb_end, value);
                end
            end
            begin
                // Deliver from every other queue
                $display("cycle %0d: parity: one cell through each of queues 42 to 127", cycle);
                foreach (lanes[lane]) begin
                    for (int queue = 42; queue < QUEUES; queue++) push_packet(lane, queue, 1, 0);
                end
                wait_ops();
                wait_visible(QUEUES - 1);
                foreach (lanes[lane]) begin
                    for (int queue = 42; queue < QUEUES; queue++) push_deq(lane, queue);
                end
                wait_ops();
                wait_responses();
                foreach (lanes[lane]) begin
                    for (int queue = 42; queue < QUEUES; queue++) begin
                        if (lanes[lane].model.queues[queue].pending() != 0) begin
                            qm_log::error(cycle, $sformatf("lane %0d: parity: queue %0d did not deliver after the error in queue %0d", lane, queue, (lane < 4) ? 40 : 41));
                        end
                    end
                end

                // Enqueue to the broken queues
                foreach (lanes[lane]) push_packet(lane, (lane < 4) ? 40 : 41, 2, 0);
                wait_ops();
                drain("parity", 1500);
                wait_responses();
                check_sent_cells("parity");
            end
        join

        // Use the broken queues again after a core reset
        $display("cycle %0d: parity: core reset clears the broken queues", cycle);
        fork
            restart("parity reset");
            begin
                wait_core_restart();
                expect_read(ADDRESS_PARITY_STATUS, 0, "PARITY_STATUS after core reset");
            end
        join
        foreach (lanes[lane]) push_packet(lane, (lane < 4) ? 40 : 41, 2, 0);
        wait_ops();
        wait_visible(40);
        wait_visible(41);
        drain("parity after reset", 1000);
        wait_responses();
        check_credits_full("parity after reset");
    endtask

    // A lone walk reads about one cell in three cycles, so the long packet's walk may take at most
    // 3.25 cycles a cell from its first freed cell to its last
    localparam int LONG_WALK_CYCLES = CELLS * 13 / 4;

    int long_walk_first[4];

    // Note the cycle of each long packet's first freed cell
    task automatic watch_long_walk();
        long_walk_first = '{LONG_AGO, LONG_AGO, LONG_AGO, LONG_AGO};
        for (int waited = 0; waited < 2000; waited++) begin
            bit all = 1;
            for (int lane = 0; lane < 4; lane++) begin
                if (long_walk_first[lane] == LONG_AGO) long_walk_first[lane] = lanes[lane].model.queues[7].last_drop_time;
                if (long_walk_first[lane] == LONG_AGO) all = 0;
            end
            if (all) break;
            wait_cycles(1);
        end
    endtask

    // Drop long and open packets
    task automatic test_longpacket();
        int total;
        watchdog_limit = 7000;

        // Send a 1,024-cell packet on lanes 0 to 3 and fill every cell on lanes 4 to 7
        $display("cycle %0d: longpacket: a 1024-cell packet on lanes 0 to 3, every cell queued on lanes 4 to 7", cycle);
        foreach (lanes[lane]) begin
            lanes[lane].set_hoard(1);
            if (lane < 4) begin
                lanes[lane].class_of[7] = 3;
                lanes[lane].set_flows(7, 1);
                lanes[lane].hold[7] = 1;
                lanes[lane].packet_min = CELLS;
                lanes[lane].packet_max = CELLS;
            end else begin
                for (int queue = 16; queue < 80; queue++) lanes[lane].class_of[queue] = 4;
                lanes[lane].set_flows(16, 64);
                lanes[lane].hold_range(16, 64, 1);
                lanes[lane].packet_min = 4;
                lanes[lane].packet_max = 4;
            end
            lanes[lane].enq_budget = CELLS;
            lanes[lane].enq_on = 1;
        end
        fork
            watch_long_walk();
        join_none

        // Enable the sweep during the table clear, since the long packet's walk starts one tick after
        // its first cell and frees one cell in about three cycles, which sets the length of the run
        fork
            wait_power_up();
            begin
                wait_core_ready();
                write_limit(3, 0);
                write_ok(ADDRESS_CONTROL, 1);
                write_limit(4, CLASS_LIMIT_MAX);
                write_limit(5, 1);
            end
        join
        wait_sent(1500, "longpacket");
        foreach (lanes[lane]) lanes[lane].enq_on = 0;
        for (int lane = 4; lane < LANES; lane++) begin
            total = lanes[lane].model.pending_total();
            if (total != CELLS) qm_log::error(cycle, $sformatf("lane %0d: longpacket: %0d cells queued, expected every cell", lane, total));
        end

        fork
            // Expire every head of lanes 4 to 7, then drop an open packet there
            begin
                $display("cycle %0d: longpacket: every head of lanes 4 to 7 expired", cycle);
                write_limit(4, 0);
                wait_emptied(4, 4, 16, 64, 3000, "longpacket every walk busy");

                $display("cycle %0d: longpacket: open packet dropped on lanes 4 to 7, the rest discarded", cycle);
                for (int lane = 4; lane < LANES; lane++) begin
                    lanes[lane].hold[100] = 1;
                    for (int index = 0; index < 10; index++) push_enq(lane, 100, index == 0, 0, 5);
                end
                wait_ops();
                wait_emptied(4, 4, 100, 1, 1024 + 3 * TICK + 300, "longpacket open packet");
                for (int lane = 4; lane < LANES; lane++) begin
                    for (int index = 0; index < 10; index++) push_enq(lane, 100, 0, index == 9, 5);
                    push_enq(lane, 100, 1, 1, 5);
                end
                wait_ops();
                wait_visible(100);
                for (int lane = 4; lane < LANES; lane++) push_deq(lane, 100);
                wait_ops();
                wait_responses();
                for (int lane = 4; lane < LANES; lane++) begin
                    if (lanes[lane].model.queues[100].pending() != 0) qm_log::error(cycle, $sformatf("lane %0d: longpacket: packet after the discard not delivered", lane));
                end

                // Read the counters of lanes 4 to 7, which have had their last drop
                wait_emptied(4, 4, 100, 1, 1024 + 3 * TICK + 300, "longpacket discard");
                wait_cycles(DROP_SETTLE);
                for (int lane = 4; lane < LANES; lane++) begin
                    for (int class_index = 4; class_index <= 5; class_index++) begin
                        int value;
                        read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * lane + class_index), value);
                        top.check_drop_count(lane, class_index, ahb_start, ahb_end, value);
                    end
                end
            end

            // Time the long packet's walk from its first freed cell to its last, then reuse its queue
            begin
                wait_emptied(0, 4, 7, 1, 5000, "longpacket");
                for (int lane = 0; lane < 4; lane++) begin
                    int span = lanes[lane].model.queues[7].last_drop_time - long_walk_first[lane];
                    $display("cycle %0d: longpacket lane %0d: the walk freed %0d cells in %0d cycles", cycle, lane, CELLS, span);
                    if (long_walk_first[lane] == LONG_AGO || span > LONG_WALK_CYCLES) begin
                        qm_log::error(cycle, $sformatf("lane %0d: longpacket: the walk took %0d cycles for %0d cells, over %0d", lane, span, CELLS, LONG_WALK_CYCLES));
                    end
                end
                $display("cycle %0d: longpacket: long packet dropped on lanes 0 to 3, reusing its queue", cycle);
                for (int lane = 0; lane < 4; lane++) begin
                    if (lanes[lane].model.dropped_total != 1) qm_log::error(cycle, $sformatf("lane %0d: longpacket: %0d packets dropped, expected 1", lane, lanes[lane].model.dropped_total));
                    lanes[lane].hold[7] = 0;
                    push_packet(lane, 7, 2, 3);
                end
                wait_ops();
                wait_visible(7);
                for (int lane = 0; lane < 4; lane++) push_deq(lane, 7);
                wait_ops();
                wait_cycles(2);
                for (int lane = 0; lane < 4; lane++) push_deq(lane, 7);
                wait_ops();
                wait_responses();
            end
        join

        fork
            begin
                drain("longpacket", 1000);
                wait_responses();
                check_cells("longpacket");
            end
            begin
                wait_cycles(DROP_SETTLE);
                for (int lane = 0; lane < 4; lane++) begin
                    int value;
                    read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * lane + 3), value);
                    top.check_drop_count(lane, 3, ahb_start, ahb_end, value);
                end
            end
        join
    endtask

    localparam int HOLDER_QUEUE = 50;
    localparam int HOLDER_CELLS = 12;
    localparam int BUFFERED_QUEUE = 56;
    localparam int BUFFERED_CELLS = 20;
    localparam int REUSE_HOLDER = 60;
    localparam int REUSE_HOLDER_CELLS = 23;
    localparam int REUSE_CHAIN = 63;
    localparam int REUSE_TAIL = 64;
    localparam int REUSE_EMPTY = 65;
    localparam int REUSE_FIRST_CELLS = 8;
    localparam int REUSE_SECOND_CELLS = 3;
    localparam int REUSE_BEFORE_DRAINS = 4;
    localparam int REUSE_CELLS = REUSE_FIRST_CELLS + 2 + REUSE_SECOND_CELLS;

    int reuse_cells[LANES][$];
    int reuse_phase[LANES];

    // Race requests on one queue
    task automatic test_ordering();
        watchdog_limit = 3000;
        foreach (lanes[lane]) begin
            lanes[lane].set_hoard(1);
            lanes[lane].newest_first = 1;
        end
        wait_power_up();

        // Enqueue back to back
        $display("cycle %0d: ordering: back-to-back enqueues", cycle);
        foreach (lanes[lane]) begin
            push_packet(lane, 10, 4, 2);
            push_packet(lane, 10, 1, 2);
            push_packet(lane, 10, 3, 2);
        end
        wait_ops();
        wait_visible(10);
        dequeue_each(10, 8, 3);

        // Enqueue and dequeue together
        $display("cycle %0d: ordering: enqueue and dequeue in one cycle", cycle);
        foreach (lanes[lane]) push_packet(lane, 11, 1, 1);
        wait_ops();
        wait_visible(11);
        foreach (lanes[lane]) push_enqdeq(lane, 11, 1, 1, 1);
        wait_ops();
        wait_cycles(3);
        wait_visible(11);
        dequeue_each(11, 1, 3);

        // Append during a last dequeue
        $display("cycle %0d: ordering: last cell dequeued during an append", cycle);
        for (int offset = 0; offset < 3; offset++) begin
            foreach (lanes[lane]) push_packet(lane, 12, 1, 1);
            wait_ops();
            wait_visible(12);
            foreach (lanes[lane]) push_deq(lane, 12);
            wait_ops();
            wait_cycles(offset);
            foreach (lanes[lane]) push_packet(lane, 12, 1, 1);
            wait_ops();
            wait_cycles(3);
            dequeue_each(12, 1, 3);
            wait_responses();
            wait_visible(12);
            dequeue_each(12, 1, 3);
            wait_responses();
        end

        // Dequeue before the first credit
        $display("cycle %0d: ordering: dequeue racing the first enqueue", cycle);
        foreach (lanes[lane]) begin
            push_enq(lane, 17, 1, 1, 0);
            push_deq(lane, 17);
        end
        wait_ops();
        wait_cycles(3);
        wait_visible(17);
        dequeue_each(17, 1, 3);
        wait_responses();
        dequeue_each(17, 1, 3);

        // Reuse a cell in another queue
        $display("cycle %0d: ordering: cell reuse in another queue", cycle);
        foreach (lanes[lane]) push_packet(lane, 13, 1, 0);
        wait_ops();
        wait_visible(13);
        dequeue_each(13, 1, 3);
        wait_responses();
        wait_cycles(REUSE_DISTANCE + 12);
        foreach (lanes[lane]) begin
            push_packet(lane, 14, 1, 0);
            push_packet(lane, 13, 1, 0);
        end
        wait_ops();
        wait_visible(13);
        dequeue_each(13, 1, 3);
        wait_visible(14);
        dequeue_each(14, 1, 3);
        wait_responses();

        // Dequeue a packet while its link words wait in a write buffer. Every cell is in the lane's bank
        // (lane s in bank s mod 4), and the dequeues of a second queue in that bank keep the buffer from
        // draining, so each append rewrites a word that is still buffered and the next-head reads are
        // served from the buffer.
        $display("cycle %0d: ordering: dequeues behind buffered appends, lane s in bank s mod 4", cycle);
        foreach (lanes[lane]) begin
            for (int index = 0; index < HOLDER_CELLS; index++) begin
                push_enq(lane, HOLDER_QUEUE, index == 0, index == HOLDER_CELLS - 1, 2, 'h300, (lane % 4) << 8);
            end
        end
        wait_ops();
        wait_visible(HOLDER_QUEUE);
        foreach (lanes[lane]) begin
            lanes[lane].set_flows(BUFFERED_QUEUE, 1);
            lanes[lane].packet_min = BUFFERED_CELLS;
            lanes[lane].packet_max = BUFFERED_CELLS;
            lanes[lane].pick_mask = 'h300;
            lanes[lane].pick_value = (lane % 4) << 8;
            lanes[lane].enq_budget = BUFFERED_CELLS;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
        end
        wait_sent(200, "ordering buffered appends");
        wait_emptied(0, LANES, BUFFERED_QUEUE, 1, 200, "ordering buffered appends");
        wait_emptied(0, LANES, HOLDER_QUEUE, 1, 200, "ordering buffered appends");
        foreach (lanes[lane]) lanes[lane].traffic_off();
        wait_responses();

        // Send three cells over old words. From here on, traffic without a pick mask leaves the lane's
        // bank to the reuse step, which needs about 90 of its cells while the slice sends one pointer in
        // four from each bank.
        $display("cycle %0d: ordering: three-cell packet after traffic", cycle);
        foreach (lanes[lane]) begin
            lanes[lane].reserve_mask = 'h300;
            lanes[lane].reserve_value = (lane % 4) << 8;
            lanes[lane].set_flows(20, 24);
            lanes[lane].flows_random = 1;
            lanes[lane].packet_min = 1;
            lanes[lane].packet_max = 5;
            lanes[lane].enq_on = 1;
            lanes[lane].deq_on = 1;
        end
        wait_cycles(100);
        foreach (lanes[lane]) begin
            lanes[lane].enq_on = 0;
            lanes[lane].deq_on = 0;
        end
        wait_responses();
        foreach (lanes[lane]) push_packet(lane, 15, 3, 3);
        wait_ops();
        wait_visible(15);
        dequeue_each(15, 3, 3);

        // Request inside three cycles
        $display("cycle %0d: ordering: retry codes", cycle);
        foreach (lanes[lane]) push_packet(lane, 16, 5, 1);
        wait_ops();
        wait_visible(16);
        foreach (lanes[lane]) begin
            push_deq(lane, 16);
            push_deq(lane, 16);
        end
        wait_ops();
        wait_cycles(4);
        foreach (lanes[lane]) push_deq(lane, 16);
        wait_ops();
        wait_cycles(1);
        foreach (lanes[lane]) push_deq(lane, 16);
        wait_ops();
        wait_cycles(5);
        dequeue_each(16, 1, 3);
        foreach (lanes[lane]) push_deq(lane, 18);
        wait_ops();
        wait_responses();
        foreach (lanes[lane]) begin
            if (lanes[lane].retries != 2) qm_log::error(cycle, $sformatf("lane %0d: ordering: %0d retry codes, expected 2", lane, lanes[lane].retries));
        end

        // Reuse cells over their own buffered words. Three holder queues take every free dequeue slot,
        // so the bank is read in every cycle and its write buffer drains only on the empty dequeues below.
        // Each chain cell is delivered, comes back on free_ and is appended to the tail queue while its old
        // word still waits, and the tail queue's next dequeue reads that word. Nine chain words and the
        // rewritten word of the tail queue's second cell fill ten of the twelve entries, and three drains
        // and three more chain cells carry the test round the other two. The holders are sized for the
        // step as this design allocates, with two to four cells left at its end.
        $display("cycle %0d: ordering: cells reused over their buffered words, lane s in bank s mod 4", cycle);
        foreach (lanes[lane]) begin
            choose_reused(lane);
            for (int holder = 0; holder < 3; holder++) begin
                push_packet_in_bank(lane, REUSE_HOLDER + holder, REUSE_HOLDER_CELLS, 'h300, (lane % 4) << 8);
            end
        end
        wait_ops();
        foreach (lanes[lane]) begin
            foreach (reuse_cells[lane][index]) lanes[lane].free_pool.push_back(reuse_cells[lane][index]);
            push_enq(lane, REUSE_TAIL, 1, 1, 3, 'h3ff, reuse_cells[lane][REUSE_FIRST_CELLS]);
            push_enq(lane, REUSE_TAIL, 1, 1, 3, 'h3ff, reuse_cells[lane][REUSE_FIRST_CELLS + 1]);
        end
        wait_ops();
        wait_visible(REUSE_TAIL);
        wait_cycles(4);

        // Start the holders and fill the buffer with the chain
        foreach (lanes[lane]) begin
            for (int queue = 0; queue < QUEUES; queue++) lanes[lane].hold[queue] = !(queue inside {[REUSE_HOLDER:REUSE_HOLDER + 2]});
            lanes[lane].deq_on = 1;
            lanes[lane].deq_visible_only = 1;
            lanes[lane].deq_beside_ops = 1;
            for (int index = 0; index < REUSE_FIRST_CELLS; index++) push_enq(lane, REUSE_CHAIN, 1, 1, 3, 'h3ff, reuse_cells[lane][index]);
            reuse_phase[lane] = 0;
        end

        // Move each lane on as soon as its own operations are done
        for (int waited = 0; waited < 2000; waited++) begin
            bit busy = 0;
            foreach (lanes[lane]) begin
                if (reuse_phase[lane] < 3 && lanes[lane].ops.size() == 0) begin
                    reuse_step(lane);
                    reuse_phase[lane]++;
                end
                if (reuse_phase[lane] < 3) busy = 1;
            end
            if (!busy) break;
            wait_cycles(1);
        end
        foreach (lanes[lane]) begin
            if (reuse_phase[lane] < 3) begin
                qm_log::error(cycle, $sformatf("lane %0d: ordering: reused cells not back after 2000 cycles", lane));
                lanes[lane].ops.delete();
                lanes[lane].traffic_off();
            end
        end
        wait_responses();

        drain("ordering", 2000);
        wait_responses();
        check_sent_cells("ordering");
    endtask

    // Queue the next operations of the reuse step on one lane. The cells to append again are the first
    // chain cells and the tail queue's second cell, in the order in which they go out.
    function automatic void reuse_step(int lane);
        int again[$];
        again = reuse_cells[lane][0:REUSE_FIRST_CELLS - 2];
        again.push_back(reuse_cells[lane][REUSE_FIRST_CELLS + 1]);
        case (reuse_phase[lane])
            0: begin
                // Deliver all chain cells but the last, and append the first four again
                for (int index = 0; index < REUSE_FIRST_CELLS - 1; index++) begin
                    push_deq(lane, REUSE_CHAIN);
                    push_pause(lane, 2);
                end
                for (int index = 0; index < REUSE_BEFORE_DRAINS; index++) begin
                    push_reuse(lane, again[index], index == 0);
                    if (index < REUSE_BEFORE_DRAINS - 1) push_pause(lane, 2);
                end

                // Drain the three oldest words and add three chain cells
                for (int index = 0; index < REUSE_SECOND_CELLS; index++) push_deq(lane, REUSE_EMPTY + index);
                for (int index = 0; index < REUSE_SECOND_CELLS; index++) begin
                    push_enq(lane, REUSE_CHAIN, 1, 1, 3, 'h3ff, reuse_cells[lane][REUSE_FIRST_CELLS + 2 + index]);
                end
            end
            1: begin
                // Append the rest again beside the last chain deliveries
                for (int index = REUSE_BEFORE_DRAINS; index < again.size(); index++) begin
                    push_reuse(lane, again[index], 0);
                    push_deq(lane, REUSE_CHAIN);
                    push_pause(lane, 1);
                end
                for (int index = REUSE_FIRST_CELLS - 1; index < REUSE_CELLS; index++) begin
                    if (index == REUSE_FIRST_CELLS || index == REUSE_FIRST_CELLS + 1) continue;
                    push_reuse(lane, reuse_cells[lane][index], 0, index == REUSE_CELLS - 1);
                    push_pause(lane, 2);
                end
                push_deq(lane, REUSE_TAIL);
            end
            default: begin
                // Check that the holders read the bank up to the last dequeue
                for (int holder = REUSE_HOLDER; holder < REUSE_HOLDER + 3; holder++) begin
                    if (lanes[lane].model.queues[holder].pending() == 0) begin
                        qm_log::error(cycle, $sformatf("lane %0d: ordering: holder queue %0d ran dry before the reused cells were read", lane, holder));
                    end
                end
                lanes[lane].traffic_off();
            end
        endcase
    endfunction

    // Set aside the cells that go out and come back, the lowest that ingress holds in the lane's bank.
    // This design sends the lowest free cell of a bank and takes each bank with a free cell once per
    // round, so a returned cell waits behind every lower free cell of its bank at one in four pointers.
    // The chain cells that come back last therefore take the lowest numbers, ahead of the second returns
    // of the first chain cells and of the tail queue's cells, and the holders take higher cells. Nothing
    // checks that order.
    function automatic void choose_reused(int lane);
        int cells[$];
        int roles[$];
        foreach (lanes[lane].free_pool[index]) begin
            if (lanes[lane].free_pool[index] >> 8 == lane % 4) cells.push_back(lanes[lane].free_pool[index]);
        end
        cells.sort();

        // Give the lowest cells to the second chain pass
        roles.push_back(REUSE_FIRST_CELLS - 1);
        for (int index = REUSE_FIRST_CELLS + 2; index < REUSE_CELLS; index++) roles.push_back(index);
        for (int index = 0; index < REUSE_FIRST_CELLS - 1; index++) roles.push_back(index);
        roles.push_back(REUSE_FIRST_CELLS + 1);
        roles.push_back(REUSE_FIRST_CELLS);
        reuse_cells[lane] = {};
        repeat (REUSE_CELLS) reuse_cells[lane].push_back(-1);
        foreach (roles[rank]) begin
            if (rank < cells.size()) reuse_cells[lane][roles[rank]] = cells[rank];
        end
        if (cells.size() < REUSE_CELLS) begin
            qm_log::error(cycle, $sformatf("lane %0d: ordering: ingress holds too few cells of bank %0d", lane, lane % 4));
        end

        // Keep them out of the holders
        foreach (reuse_cells[lane][taken]) begin
            foreach (lanes[lane].free_pool[index]) begin
                if (lanes[lane].free_pool[index] == reuse_cells[lane][taken]) begin
                    lanes[lane].free_pool.delete(index);
                    break;
                end
            end
        end
    endfunction

    // Append a cell that came back on free_ to the tail queue's packet, dequeuing the queue's head. Its
    // word then differs from the old one in SOP or EOP, since every chain cell is a packet of its own.
    function void push_reuse(int lane, int pointer, bit first, bit last = 0);
        push_enqdeq(lane, REUSE_TAIL, first, last, 3, 'h3ff, pointer);
    endfunction

    function void push_packet_in_bank(int lane, int queue, int size, int pick_mask, int pick_value);
        for (int index = 0; index < size; index++) begin
            push_enq(lane, queue, index == 0, index == size - 1, 3, pick_mask, pick_value);
        end
    endfunction

    // Replay the case files
    task automatic test_cases();
        int list;
        string line;
        int count = 0;
        string words[$];
        wait_power_up();
        list = $fopen({case_folder, "/index"}, "r");
        if (list == 0) begin
            qm_log::error(cycle, $sformatf("cases: %s/index cannot be read", case_folder));
            return;
        end
        while ($fgets(line, list) > 0) begin
            split_words(line, words);
            if (words.size() == 0) continue;
            run_case(words[0], count == 0);
            count++;
        end
        $fclose(list);
        if (count == 0) qm_log::error(cycle, "cases: the index lists no case");
        $display("cycle %0d: cases: %0d files replayed", cycle, count);
    endtask

    // Words of a line, none for a blank or comment line
    function automatic void split_words(string line, ref string words[$]);
        int start = -1;
        words.delete();
        for (int index = 0; index <= line.len(); index++) begin
            bit space = index == line.len() || line.getc(index) inside {8'h20, 8'h09, 8'h0A, 8'h0D};
            if (!space && start < 0) start = index;
            if (space && start >= 0) begin
                words.push_back(line.substr(start, index - 1));
                start = -1;
            end
        end
        if (words.size() > 0 && words[0].getc(0) == "#") words.delete();
    endfunction

    function automatic int parse_number(string text);
        int value = 0;
        if (text.len() > 2 && text.substr(0, 1) == "0x") begin
            void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
        end else begin
            void'($sscanf(text, "%d", value));
        end
        return value;
    endfunction

    bit case_drained = 0;

    task automatic run_case(string name, bit after_power_up);
        string path = {case_folder, "/", name, ".case"};
        int file;
        int number = 0;
        string line;
        int errors_before = qm_log::errors;

        file = $fopen(path, "r");
        if (file == 0) begin
            qm_log::error(cycle, $sformatf("cases: %s cannot be read", path));
            return;
        end
        $display("cycle %0d: cases: %s", cycle, path);
        watchdog_limit = cycle + 4000;
        // The power-up reset serves the first file
        if (!after_power_up) restart({"case ", name});
        case_drained = 0;
        foreach (lanes[lane]) begin
            lanes[lane].traffic_off();
            lanes[lane].set_hoard(1);
            lanes[lane].newest_first = 1;
            lanes[lane].deq_on = 1;
            lanes[lane].hold_range(0, QUEUES, 1);
        end

        while ($fgets(line, file) > 0) begin
            string words[$];
            bit understood;
            number++;
            split_words(line, words);
            if (words.size() == 0) continue;
            run_operation(name, number, words, understood);
            if (!understood) begin
                qm_log::error(cycle, $sformatf("%s line %0d cannot be read: %s", path, number, line));
                break;
            end
        end
        $fclose(file);

        // A file that ends on a drain has already been checked
        if (!case_drained) begin
            drain({"case ", name}, 3000);
            wait_responses();
            check_sent_cells({"case ", name});
        end
        if (qm_log::errors != errors_before) $display("cycle %0d: cases: %s failed", cycle, path);
    endtask

    function automatic bit lane_queue(string lane_text, string queue_text, output int lane, output int queue);
        lane = parse_number(lane_text);
        queue = parse_number(queue_text);
        return lane >= 0 && lane < LANES && queue >= 0 && queue < QUEUES;
    endfunction

    task automatic run_operation(string name, int number, string words[$], output bit understood);
        int lane;
        int queue;
        int value;
        int count = words.size();
        string operation = words[0];
        understood = 1;
        case_drained = operation == "drain" && count == 1;
        if (operation == "wait" && count == 2) begin
            wait_cycles(parse_number(words[1]));
        end else if ((operation == "enq" || operation == "enqdeq") && count == 6) begin
            if (!lane_queue(words[1], words[2], lane, queue)) understood = 0;
            else begin
                if (operation == "enq") push_enq(lane, queue, parse_number(words[3]) != 0, parse_number(words[4]) != 0, parse_number(words[5]) & 7);
                else push_enqdeq(lane, queue, parse_number(words[3]) != 0, parse_number(words[4]) != 0, parse_number(words[5]) & 7);
                wait_ops();
            end
        end else if (operation == "deq" && count == 3) begin
            if (!lane_queue(words[1], words[2], lane, queue)) understood = 0;
            else begin
                push_deq(lane, queue);
                wait_ops();
            end
        end else if (operation == "limit" && count == 3) begin
            write_limit(parse_number(words[1]) & 7, parse_number(words[2]));
        end else if (operation == "sweep" && count == 2) begin
            write_ok(ADDRESS_CONTROL, parse_number(words[1]) & 1);
        end else if (operation == "inject" && count == 2) begin
            write_ok(ADDRESS_PARITY_INJECT, parse_number(words[1]) & 'hFF);
        end else if (operation == "hold" && count == 4) begin
            if (!lane_queue(words[1], words[2], lane, queue)) understood = 0;
            else lanes[lane].hold[queue] = parse_number(words[3]) != 0;
        end else if (operation == "core_reset" && count == 1) begin
            restart("case core reset");
            foreach (lanes[lane]) lanes[lane].set_hoard(1);
        end else if (operation == "fabric_reset" && count == 1) begin
            fabric_reset_pulse(3);
        end else if (operation == "drain" && count == 1) begin
            bit held[LANES][QUEUES];
            foreach (lanes[lane]) for (int index = 0; index < QUEUES; index++) held[lane][index] = lanes[lane].hold[index];
            drain({"case ", name}, 3000);
            wait_responses();
            check_sent_cells({"case ", name});
            foreach (lanes[lane]) begin
                lanes[lane].deq_on = 1;
                for (int index = 0; index < QUEUES; index++) lanes[lane].hold[index] = held[lane][index];
            end
        end else if (operation == "expect" && count == 4) begin
            if (!lane_queue(words[1], words[2], lane, queue)) understood = 0;
            else if (words[3] == "cell") expect_code(lane, queue, CODE_CELL);
            else if (words[3] == "empty") expect_code(lane, queue, CODE_EMPTY);
            else if (words[3] == "error") expect_code(lane, queue, CODE_ERROR);
            else if (words[3] == "retry") expect_code(lane, queue, CODE_RETRY);
            else understood = 0;
        end else if (operation == "drops" && count == 4) begin
            int slice = parse_number(words[1]);
            int class_index = parse_number(words[2]);
            if (slice < 0 || slice >= LANES || class_index < 0 || class_index >= CLASSES) understood = 0;
            else begin
                wait_cycles(DROP_SETTLE);
                read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * slice + class_index), value);
                top.check_drop_count(slice, class_index, ahb_start, ahb_end, value);
                if (value != parse_number(words[3])) begin
                    qm_log::error(cycle, $sformatf("case %s line %0d: DROP_COUNT of slice %0d class %0d reads %0d, the case expects %s",
                                                   name, number, slice, class_index, value, words[3]));
                end
            end
        end else if (operation == "parity" && count == 2) begin
            wait_cycles(PARITY_SETTLE);
            read_ok(ADDRESS_PARITY_STATUS, value);
            top.check_parity_status(ahb_start, value);
            if (value != parse_number(words[1])) begin
                qm_log::error(cycle, $sformatf("case %s line %0d: PARITY_STATUS reads %02h, the case expects %s", name, number, value, words[1]));
            end
        end else begin
            understood = 0;
        end
    endtask

    // The code applies to the next deq line of that queue
    function void expect_code(int lane, int queue, code_e code);
        lanes[lane].armed[queue] = 1;
        lanes[lane].armed_code[queue] = code;
    endfunction

    // Run mixed random traffic
    bit random_pause = 0;

    task automatic test_random();
        int epochs = 4;
        bit running = 1;
        bit drained = 0;
        int counter_classes[LANES][2];
        watchdog_limit = 6000;

        fork
            wait_power_up();
            begin
                wait_core_ready();
                write_ok(ADDRESS_CONTROL, 1);
            end
        join
        fork
            begin
                for (int epoch = 0; epoch < epochs; epoch++) begin
                    $display("cycle %0d: random: epoch %0d", cycle, epoch);
                    random_epoch(epoch);
                end
                running = 0;
            end
            begin
                while (running) random_access();
            end
        join
        // Draw the counters to read
        foreach (lanes[lane]) begin
            foreach (counter_classes[lane][index]) counter_classes[lane][index] = random.range(0, CLASSES - 1);
        end

        // Read the counters of classes 0 to 3 during the drain, since their limits stay at the maximum
        // and they never drop. The others are read once the drain ends, while the cells come back.
        fork
            begin
                drain("random", 3000);
                wait_responses();
                drained = 1;
                check_sent_cells("random");
            end
            begin
                foreach (lanes[lane]) begin
                    foreach (counter_classes[lane][index]) if (counter_classes[lane][index] < 4) check_one_drop_count(lane, counter_classes[lane][index]);
                end
                wait (drained);
                wait_cycles(DROP_SETTLE);
                foreach (lanes[lane]) begin
                    foreach (counter_classes[lane][index]) if (counter_classes[lane][index] >= 4) check_one_drop_count(lane, counter_classes[lane][index]);
                end
            end
        join
    endtask

    task automatic check_one_drop_count(int lane, int class_index);
        int value;
        read_ok(ADDRESS_DROP_COUNT + 4 * (CLASSES * lane + class_index), value);
        top.check_drop_count(lane, class_index, ahb_start, ahb_end, value);
    endtask

    task automatic random_epoch(int epoch);
        foreach (lanes[lane]) begin
            qm_lane agent = lanes[lane];
            int first = agent.random.range(0, 96);
            agent.traffic_off();
            agent.set_hoard(1);
            agent.newest_first = agent.random.chance(50);
            agent.set_flows(first, agent.random.range(1, 31));
            agent.flows_random = agent.random.chance(70);
            agent.packet_min = 1;
            agent.packet_max = agent.random.range(1, 8);
            agent.enq_percent = agent.random.range(40, 100);
            agent.deq_percent = agent.random.range((agent.enq_percent > 60) ? agent.enq_percent - 10 : 50, 100);
            agent.deq_visible_only = agent.random.chance(50);
            agent.enq_on = 1;
            agent.deq_on = 1;
            for (int queue = 0; queue < QUEUES; queue++) begin
                agent.class_of[queue] = (queue * 5 + epoch) % CLASSES;
                agent.hold[queue] = agent.random.chance(15);
            end
        end
        for (int class_index = 4; class_index < CLASSES; class_index++) begin
            write_limit(class_index, random.range(0, 6));
        end
        if (epoch == 1) begin
            wait_cycles(random.range(50, 150));
            $display("cycle %0d: random: core reset", cycle);
            random_pause = 1;
            while (ahb_busy) wait_cycles(1);
            core_reset_pulse(random.range(2, 12));
            fork
                wait_ready("random core reset");
                begin
                    wait_core_restart();
                    write_ok(ADDRESS_CONTROL, 1);
                    for (int class_index = 4; class_index < CLASSES; class_index++) write_limit(class_index, random.range(0, 6));
                end
            join
            foreach (lanes[lane]) begin
                lanes[lane].enq_on = 1;
                lanes[lane].deq_on = 1;
            end
            random_pause = 0;
        end
        if (epoch == 3) begin
            wait_cycles(random.range(50, 200));
            $display("cycle %0d: random: fabric reset", cycle);
            random_pause = 1;
            while (ahb_busy) wait_cycles(1);
            fabric_reset_pulse(random.range(1, 4));
            random_pause = 0;
        end
        wait_cycles(random.range(100, 250));
        foreach (lanes[lane]) lanes[lane].hold_range(0, QUEUES, 0);
        wait_cycles(60);
    endtask

    task automatic random_access();
        int choice = random.range(0, 10);
        int value;
        bit error;
        wait_cycles(random.range(5, 60));
        if (random_pause || !core_rst_n || !fabric_rst_n) return;
        case (choice)
            0: expect_read(ADDRESS_ID, ID_VALUE, "ID");
            1: begin
                read_ok(ADDRESS_STATUS, value);
                if (value[31:1] != 0) qm_log::error(cycle, $sformatf("STATUS reads %08h", value));
            end
            2: begin
                int class_index = random.range(0, CLASSES - 1);
                reg_read(ADDRESS_CLASS_LIMIT + 4 * class_index, value, error);
                if (!error) top.check_limit(ahb_start, class_index, value);
            end
            3: begin
                int slice = random.range(0, LANES - 1);
                int class_index = random.range(0, CLASSES - 1);
                reg_read(ADDRESS_DROP_COUNT + 4 * (CLASSES * slice + class_index), value, error);
                if (!error) top.check_drop_count(slice, class_index, ahb_start, ahb_end, value);
            end
            4: begin
                int addresses[6] = '{'h008, 'h00C, 'h01C, 'h054, 'h200, 'hFFC};
                expect_error(random.chance(50), addresses[random.range(0, 5)], 2, "access to an unlisted address");
            end
            5: expect_error(random.chance(50), ADDRESS_CLASS_LIMIT + 4 * random.range(0, 7), random.range(0, 1), "transfer of another size");
            6: expect_error(0, ADDRESS_CLASS_LIMIT + 1 + random.range(0, 2), 2, "unaligned access");
            7: begin
                write_ok(ADDRESS_ID, 0);
                expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
                write_ok(ADDRESS_BIST_FAIL_LOW, -1);
                expect_read(ADDRESS_BIST_FAIL_LOW, 0, "BIST_FAIL_LOW after a write");
            end
            8: begin
                reg_read(ADDRESS_PARITY_STATUS, value, error);
                if (!error) top.check_parity_status(ahb_start, value);
            end
            9: begin
                int class_index = random.range(0, CLASSES - 1);
                ahb_idle(ADDRESS_CLASS_LIMIT + 4 * class_index, random.chance(50));
                reg_read(ADDRESS_CLASS_LIMIT + 4 * class_index, value, error);
                if (!error) top.check_limit(ahb_start, class_index, value);
            end
            default: begin
                reg_read(ADDRESS_CONTROL, value, error);
                if (!error && value != top.control) qm_log::error(cycle, $sformatf("CONTROL reads %08h, expected %0d", value, top.control));
            end
        endcase
    endtask
