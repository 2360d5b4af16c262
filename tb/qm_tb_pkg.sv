// Thunersee-QM bench agents

package qm_tb_pkg;

    import qm_model_pkg::*;

    // Small seeded generator, so a run repeats whatever the simulator seed
    class qm_random;
        bit [31:0] state;

        function new(int seed);
            state = 32'h9e37_79b9 ^ seed;
            if (state == 0) state = 1;
            repeat (4) void'(next());
        endfunction

        function bit [31:0] next();
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        endfunction

        function int range(int low, int high);
            if (high <= low) return low;
            return low + int'(next() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return int'(next() % 100) < percent;
        endfunction
    endclass

    typedef enum int {
        OP_ENQ,
        OP_DEQ,
        OP_ENQDEQ,
        OP_PAUSE
    } op_kind_e;

    // An enqueue takes a pointer whose bits under pick_mask equal pick_value (mask 0 takes any)
    typedef struct {
        op_kind_e kind;
        int queue;
        bit sop;
        bit eop;
        int class_index;
        int pick_mask;
        int pick_value;
    } op_t;

    // Ingress, scheduler and egress of one lane
    class qm_lane;
        int lane;
        qm_slice_model model;
        qm_random random;

        // Ingress credits and free pointers
        int enq_credits;
        int enq_grants;
        int free_pool[$];
        int free_depth;
        bit free_granted;
        int free_uncredited;
        int free_credit_due;
        int free_credits_sent;
        int free_sent_before;
        int free_received;
        bit hoard;
        bit newest_first;
        int reserve_mask;
        int reserve_value;
        int pick_mask;
        int pick_value;

        // Scheduler credits
        int deq_credits;
        int deq_grants;

        // Own enqueue traffic
        bit enq_on;
        int enq_percent;
        int enq_accumulator;
        int flows[$];
        bit flows_random;
        int flow_index;
        int packet_min;
        int packet_max;
        int class_of[QUEUES];
        int flow_left[QUEUES];
        bit flow_finish;
        int enq_budget;

        // Bursts of appends to a few chased queues, sent beside own traffic
        int chase_first;
        int chase_count;
        int chase_class;
        int chase_mask;
        int chase_value;
        int chase_percent;
        int chase_burst_max;
        int chase_burst;
        int chase_queue;
        int chase_left[QUEUES];

        // Own dequeue traffic
        bit deq_on;
        int deq_percent;
        int deq_accumulator;
        bit hold[QUEUES];
        bit deq_visible_only;
        bit deq_beside_ops;
        bit deq_rotate;
        int deq_pointer;
        int last_request[QUEUES];

        // Directed operations and expected codes
        op_t ops[$];
        int ops_done;
        bit armed[QUEUES];
        code_e armed_code[QUEUES];
        int expect_launch[$];
        code_e expect_code[$];

        // Sweep probes in held queues
        bit probe_on;
        bit probe_measure;
        int probe_first;
        int probe_count;
        int probe_pointer;
        int probe_cell_of[QUEUES];
        int probe_sent[QUEUES];
        bit probe_counted[QUEUES];
        int probe_queue_of[CELLS];
        int probe_interval_max;
        int probe_samples;

        // Pins for this cycle
        bit out_enq_valid;
        int out_enq_queue;
        int out_enq_cell;
        bit out_enq_sop;
        bit out_enq_eop;
        int out_enq_class;
        bit out_deq_valid;
        int out_deq_queue;
        bit out_free_credit;

        // Counts
        int enq_sent;
        int deq_sent;
        int delivered;
        int empties;
        int error_codes;
        int retries;
        int latency_max;
        bit measuring;
        int window_cycles;
        int window_enq;
        int window_delivered;
        int window_stalls;
        int window_credit_stalls;
        int last_free_cycle;
        code_e last_code[QUEUES];
        int last_answer[QUEUES];

        // The first CELLS free pointers after a reset
        int stream_first;
        int stream_last;
        int stream_pauses;
        int stream_gap_max;
        int stream_held_low;
        int stream_free_at_pause;
        int stream_bank_count[4];
        int stream_last_bank;
        int stream_repeats;
        int stream_first_repeat;

        // Cells timed on their return to free_
        bit drain_watch[CELLS];
        int drain_seen;
        int drain_first;
        int drain_last;

        function new(int lane, qm_slice_model model, int seed);
            this.lane = lane;
            this.model = model;
            random = new(seed * 131 + lane);
            for (int queue = 0; queue < QUEUES; queue++) begin
                class_of[queue] = queue % CLASSES;
            end
            free_depth = FREE_DEPTH_MAX;
            probe_on = 0;
            probe_measure = 0;
            probe_first = 0;
            probe_count = 0;
            probe_pointer = 0;
            probe_interval_max = 0;
            probe_samples = 0;
            foreach (drain_watch[pointer]) drain_watch[pointer] = 0;
            drain_seen = 0;
            ops_done = 0;
            hoard = 0;
            newest_first = 0;
            reserve_mask = 0;
            reserve_value = 0;
            traffic_off();
            link_reset();
            clear_counts();
            latency_max = 0;
        endfunction

        function void traffic_off();
            enq_on = 0;
            deq_on = 0;
            enq_percent = 100;
            deq_percent = 100;
            enq_accumulator = 0;
            deq_accumulator = 0;
            flows.delete();
            flows_random = 0;
            flow_index = 0;
            packet_min = 1;
            packet_max = 1;
            flow_finish = 0;
            enq_budget = -1;
            pick_mask = 0;
            pick_value = 0;
            chase_count = 0;
            chase_burst = 0;
            deq_visible_only = 0;
            deq_beside_ops = 0;
            deq_rotate = 0;
            deq_pointer = 0;
            for (int queue = 0; queue < QUEUES; queue++) begin
                hold[queue] = 0;
            end
        endfunction

        function void clear_counts();
            enq_sent = 0;
            deq_sent = 0;
            delivered = 0;
            empties = 0;
            error_codes = 0;
            retries = 0;
            measuring = 0;
            window_cycles = 0;
            window_enq = 0;
            window_delivered = 0;
            window_stalls = 0;
            window_credit_stalls = 0;
        endfunction

        // Drop every credit and pointer, as the senders do in a core reset
        function void link_reset();
            enq_credits = 0;
            enq_grants = 0;
            free_pool.delete();
            free_granted = 0;
            free_uncredited = 0;
            free_credit_due = 0;
            free_credits_sent = 0;
            free_sent_before = 0;
            free_received = 0;
            chase_burst = 0;
            deq_credits = 0;
            deq_grants = 0;
            ops.delete();
            expect_launch.delete();
            expect_code.delete();
            for (int queue = 0; queue < QUEUES; queue++) begin
                flow_left[queue] = 0;
                chase_left[queue] = 0;
                last_request[queue] = LONG_AGO;
                last_code[queue] = CODE_EMPTY;
                last_answer[queue] = LONG_AGO;
                armed[queue] = 0;
                probe_cell_of[queue] = -1;
                probe_sent[queue] = 0;
                probe_counted[queue] = 0;
            end
            for (int pointer = 0; pointer < CELLS; pointer++) begin
                probe_queue_of[pointer] = -1;
            end
            last_free_cycle = LONG_AGO;
            stream_first = NEVER;
            stream_last = NEVER;
            stream_pauses = 0;
            stream_gap_max = 0;
            stream_held_low = NEVER;
            stream_free_at_pause = -1;
            foreach (stream_bank_count[bank]) stream_bank_count[bank] = 0;
            stream_last_bank = -1;
            stream_repeats = 0;
            stream_first_repeat = -1;
            out_enq_valid = 0;
            out_deq_valid = 0;
            out_free_credit = 0;
        endfunction

        function void error(int cycle, string text);
            qm_log::error(cycle, $sformatf("lane %0d: %s", lane, text));
        endfunction

        function bit ready();
            return enq_grants >= ENQ_CREDITS && deq_grants >= DEQ_CREDITS && free_granted;
        endfunction

        function void set_hoard(bit value);
            if (value) begin
                free_credit_due += free_uncredited;
                free_uncredited = 0;
            end
            hoard = value;
        endfunction

        function void set_flows(int first, int count);
            flows.delete();
            for (int queue = first; queue < first + count; queue++) flows.push_back(queue);
            flow_index = 0;
        endfunction

        function void hold_range(int first, int count, bit value);
            for (int queue = first; queue < first + count; queue++) hold[queue] = value;
        endfunction

        function bit open_packets();
            foreach (flows[index]) begin
                if (flow_left[flows[index]] > 0) return 1;
            end
            return 0;
        endfunction

        // Count pointers of the bank of the pointer before while another bank had a free cell.
        // Nothing returns during the stream, so a bank has free cells until it has sent its 256.
        function void stream_bank(int bank);
            bit other = 0;
            foreach (stream_bank_count[index]) if (index != bank && stream_bank_count[index] < CELLS / 4) other = 1;
            if (bank == stream_last_bank && other) begin
                stream_repeats++;
                if (stream_first_repeat < 0) stream_first_repeat = free_received;
            end
            stream_bank_count[bank]++;
            stream_last_bank = bank;
        endfunction

        // Take the sampled outputs of this lane

        function void observe(int cycle, bit enq_credit, bit deq_credit, bit free_valid, int free_cell,
                              bit ptr_valid, int ptr_cell, bit ptr_sop, bit ptr_eop, int ptr_queue,
                              bit ptr_empty, bit ptr_error);
            if (enq_credit) begin
                if (model.enqueue_credit(cycle)) enq_grants++;
                enq_credits++;
                if (enq_credits > ENQ_CREDITS) begin
                    error(cycle, $sformatf("enq_credit raised the sender's count to %0d, above %0d", enq_credits, ENQ_CREDITS));
                    enq_credits = ENQ_CREDITS;
                end
                if (!free_granted) begin
                    free_granted = 1;
                    free_credit_due += free_depth;
                end
            end

            if (deq_credit) begin
                deq_credits++;
                if (deq_grants < DEQ_CREDITS) deq_grants++;
                if (deq_credits > DEQ_CREDITS) begin
                    error(cycle, $sformatf("deq_credit raised the sender's count to %0d, above %0d", deq_credits, DEQ_CREDITS));
                    deq_credits = DEQ_CREDITS;
                end
            end

            if (free_valid) begin
                if (free_received >= free_sent_before) begin
                    error(cycle, $sformatf("free_ sent cell %0d without a credit (%0d received, %0d granted)",
                                           free_cell, free_received + 1, free_sent_before));
                    model.pristine = 0;
                end
                free_received++;
                last_free_cycle = cycle;
                model.free_cell(cycle, free_cell);
                free_pool.push_back(free_cell);
                if (probe_queue_of[free_cell] >= 0) probe_returned(cycle, free_cell);
                if (drain_watch[free_cell]) drain_returned(cycle, free_cell);
                if (hoard) free_credit_due++;
                else free_uncredited++;
            end

            // Time the stream of the first CELLS pointers. In a cycle without one, the slice holds
            // every credit sent two edges ago or earlier that it has not used.
            if (free_valid && free_received <= CELLS) begin
                if (free_received == 1) stream_first = cycle;
                else if (cycle - stream_last - 1 > stream_gap_max) stream_gap_max = cycle - stream_last - 1;
                stream_last = cycle;
                stream_bank(free_cell / (CELLS / 4));
            end else if (!free_valid && free_received > 0 && free_received < CELLS) begin
                stream_pauses++;
                if (free_sent_before - free_received < stream_held_low) stream_held_low = free_sent_before - free_received;
                if (stream_free_at_pause < 0) stream_free_at_pause = CELLS - free_received;
            end

            // A credit driven on one edge can return a pointer two edges later at the earliest
            free_sent_before = free_credits_sent;

            if (ptr_valid) begin
                code_e code = code_of(ptr_empty, ptr_error);
                int latency = model.response(cycle, ptr_queue, code, ptr_cell, ptr_sop, ptr_eop);
                check_expected(cycle, ptr_queue, code);
                last_code[ptr_queue] = code;
                last_answer[ptr_queue] = cycle;
                if (latency > latency_max) latency_max = latency;
                case (code)
                    CODE_CELL: begin
                        delivered++;
                        if (measuring) window_delivered++;
                    end
                    CODE_EMPTY: empties++;
                    CODE_ERROR: error_codes++;
                    default: retries++;
                endcase
            end else if (model.oldest_launch() != NEVER && model.oldest_launch() + DEQ_LATENCY + 8 < cycle) begin
                error(cycle, $sformatf("no response to the request launched in cycle %0d", model.oldest_launch()));
                model.lost_request();
            end
        endfunction

        // Choose the inputs of this lane for the next cycle

        function void decide(int cycle);
            bit enq_done = 0;
            bit deq_done = 0;
            out_enq_valid = 0;
            out_deq_valid = 0;
            out_free_credit = 0;

            if (free_credit_due > 0) begin
                out_free_credit = 1;
                free_credit_due--;
                free_credits_sent++;
            end

            // Run the front directed operation
            if (ops.size() > 0) begin
                op_t op = ops[0];
                case (op.kind)
                    OP_ENQ: begin
                        if (enq_credits > 0 && pick_pointer(op.pick_mask, op.pick_value) >= 0) begin
                            send_enqueue(cycle, op.queue, op.sop, op.eop, op.class_index, op.pick_mask, op.pick_value);
                            void'(ops.pop_front());
                            ops_done++;
                        end
                    end
                    OP_DEQ: begin
                        if (deq_credits > 0) begin
                            send_dequeue(cycle, op.queue);
                            void'(ops.pop_front());
                            ops_done++;
                        end
                    end
                    OP_ENQDEQ: begin
                        if (enq_credits > 0 && pick_pointer(op.pick_mask, op.pick_value) >= 0 && deq_credits > 0) begin
                            send_enqueue(cycle, op.queue, op.sop, op.eop, op.class_index, op.pick_mask, op.pick_value);
                            send_dequeue(cycle, op.queue);
                            void'(ops.pop_front());
                            ops_done++;
                        end
                    end
                    OP_PAUSE: begin
                        void'(ops.pop_front());
                        ops_done++;
                    end
                endcase

                // Fill the dequeue slot that the directed operation leaves free
                if (deq_beside_ops && deq_on && !out_deq_valid) void'(own_dequeue(cycle));
                if (measuring) window_cycles++;
                return;
            end

            if (chase_count > 0) enq_done = chase_enqueue(cycle);
            if (!enq_done && (enq_on || probe_on)) enq_done = own_enqueue(cycle);
            if (deq_on) deq_done = own_dequeue(cycle);
            if (measuring) begin
                window_cycles++;
                if (enq_done) window_enq++;
            end
        endfunction

        function void check_expected(int cycle, int queue, code_e code);
            if (expect_launch.size() > 0 && expect_launch[0] == model.last_launch) begin
                if (expect_code[0] != code) begin
                    error(cycle, $sformatf("queue %0d answered %s, the case expects %s", queue, code_name(code), code_name(expect_code[0])));
                end
                void'(expect_launch.pop_front());
                void'(expect_code.pop_front());
            end
        endfunction

        function void probe_returned(int cycle, int pointer);
            int queue = probe_queue_of[pointer];
            probe_queue_of[pointer] = -1;
            probe_cell_of[queue] = -1;
            if (probe_counted[queue]) begin
                probe_samples++;
                if (cycle - probe_sent[queue] > probe_interval_max) probe_interval_max = cycle - probe_sent[queue];
            end
        endfunction

        // Start timing the return of every cell queued in one class
        function void watch_class(int class_index);
            foreach (drain_watch[pointer]) drain_watch[pointer] = 0;
            drain_seen = 0;
            drain_first = NEVER;
            drain_last = NEVER;
            foreach (model.queues[queue]) begin
                foreach (model.queues[queue].packets[index]) begin
                    qm_packet packet = model.queues[queue].packets[index];
                    if (packet.class_main == class_index) begin
                        foreach (packet.cells[position]) drain_watch[packet.cells[position]] = 1;
                    end
                end
            end
        endfunction

        function void drain_returned(int cycle, int pointer);
            drain_watch[pointer] = 0;
            if (drain_seen == 0) drain_first = cycle;
            drain_last = cycle;
            drain_seen++;
        endfunction

        function bit send_probe(int cycle);
            if (enq_credits == 0 || free_pool.size() == 0) return 0;
            for (int step = 0; step < probe_count; step++) begin
                int queue = probe_first + (probe_pointer + step) % probe_count;
                if (probe_cell_of[queue] < 0 && model.queues[queue].pending() == 0 && model.queues[queue].open_packet == null) begin
                    int pointer = newest_first ? free_pool[free_pool.size() - 1] : free_pool[0];
                    probe_pointer = (probe_pointer + step + 1) % probe_count;
                    probe_cell_of[queue] = pointer;
                    probe_queue_of[pointer] = queue;
                    probe_sent[queue] = cycle;
                    probe_counted[queue] = probe_measure;
                    send_enqueue(cycle, queue, 1, 1, class_of[queue]);
                    return 1;
                end
            end
            return 0;
        endfunction

        // Longest wait of a probe still queued, or 0
        function int probe_oldest(int cycle);
            int oldest = 0;
            for (int queue = probe_first; queue < probe_first + probe_count; queue++) begin
                if (probe_cell_of[queue] >= 0 && cycle - probe_sent[queue] > oldest) oldest = cycle - probe_sent[queue];
            end
            return oldest;
        endfunction

        // Index in the pool of the pointer to send next, or -1. Without a pick mask, pointers
        // whose bits under reserve_mask equal reserve_value are passed over.
        function int pick_pointer(int mask, int value);
            if (mask == 0 && reserve_mask != 0) begin
                if (newest_first) begin
                    for (int index = free_pool.size() - 1; index >= 0; index--) if ((free_pool[index] & reserve_mask) != reserve_value) return index;
                end else begin
                    foreach (free_pool[index]) if ((free_pool[index] & reserve_mask) != reserve_value) return index;
                end
                return -1;
            end
            if (mask == 0) return (free_pool.size() == 0) ? -1 : (newest_first ? free_pool.size() - 1 : 0);
            if (newest_first) begin
                for (int index = free_pool.size() - 1; index >= 0; index--) if ((free_pool[index] & mask) == value) return index;
            end else begin
                foreach (free_pool[index]) if ((free_pool[index] & mask) == value) return index;
            end
            return -1;
        endfunction

        function void send_enqueue(int cycle, int queue, bit sop, bit eop, int class_index, int mask = 0, int value = 0);
            int index = pick_pointer(mask, value);
            int pointer = free_pool[index];
            free_pool.delete(index);
            out_enq_valid = 1;
            out_enq_queue = queue;
            out_enq_cell = pointer;
            out_enq_sop = sop;
            out_enq_eop = eop;
            out_enq_class = class_index;
            enq_credits--;
            enq_sent++;
            if (!hoard && free_uncredited > 0) begin
                free_uncredited--;
                free_credit_due++;
            end
            model.enqueue(cycle, queue, pointer, sop, eop, class_index);
        endfunction

        function void send_dequeue(int cycle, int queue);
            out_deq_valid = 1;
            out_deq_queue = queue;
            deq_credits--;
            deq_sent++;
            last_request[queue] = cycle;
            model.dequeue_request(cycle, queue);
            if (armed[queue]) begin
                armed[queue] = 0;
                expect_launch.push_back(cycle);
                expect_code.push_back(armed_code[queue]);
            end
        endfunction

        function bit own_enqueue(int cycle);
            int queue = -1;
            int size;
            if (!enq_on || flows.size() == 0 || enq_budget == 0) return probe_on ? send_probe(cycle) : 0;
            enq_accumulator += enq_percent;
            if (enq_accumulator < 100) return probe_on ? send_probe(cycle) : 0;
            if (enq_credits == 0 || pick_pointer(pick_mask, pick_value) < 0) begin
                if (measuring) window_stalls++;
                if (measuring && enq_credits == 0) window_credit_stalls++;
                enq_accumulator = 100;
                return 0;
            end

            // Pick the flow
            if (flows_random) begin
                queue = flows[random.range(0, flows.size() - 1)];
            end else begin
                queue = flows[flow_index];
                flow_index = (flow_index + 1) % flows.size();
            end
            if (flow_finish && flow_left[queue] == 0) begin
                queue = -1;
                foreach (flows[index]) begin
                    if (flow_left[flows[index]] > 0) begin
                        queue = flows[index];
                        break;
                    end
                end
                if (queue < 0) return 0;
            end
            enq_accumulator -= 100;

            // Start or continue its packet
            if (flow_left[queue] == 0) begin
                size = random.range(packet_min, packet_max);
                flow_left[queue] = size;
                send_enqueue(cycle, queue, 1, size == 1, class_of[queue], pick_mask, pick_value);
            end else begin
                send_enqueue(cycle, queue, 0, flow_left[queue] == 1, class_of[queue], pick_mask, pick_value);
            end
            flow_left[queue]--;
            if (enq_budget > 0) enq_budget--;
            return 1;
        endfunction

        // Append the next cell of a chased packet, and end the packet once its walk has freed every
        // cell sent so far, so that the next one starts a new walk
        function bit chase_enqueue(int cycle);
            qm_packet open;
            bit sop;
            if (chase_burst == 0) begin
                if (!random.chance(chase_percent)) return 0;
                chase_burst = random.range(1, chase_burst_max);
                chase_queue = chase_first + random.range(0, chase_count - 1);
            end
            if (enq_credits == 0 || pick_pointer(chase_mask, chase_value) < 0) return 0;
            open = model.queues[chase_queue].open_packet;
            sop = chase_left[chase_queue] == 0;
            if (sop) chase_left[chase_queue] = random.range(100, 300);
            else if (open != null && open.dropped && open.outstanding == 0) chase_left[chase_queue] = 1;
            chase_left[chase_queue]--;
            chase_burst--;
            send_enqueue(cycle, chase_queue, sop, chase_left[chase_queue] == 0, chase_class, chase_mask, chase_value);
            return 1;
        endfunction

        function bit eligible(int queue, int cycle);
            if (hold[queue] || cycle - last_request[queue] < 3) return 0;
            if (model.queues[queue].broken) return 0;
            if (model.believed(queue) <= 0) return 0;
            if (deq_visible_only && !model.head_visible(queue, cycle)) return 0;
            return 1;
        endfunction

        function bit own_dequeue(int cycle);
            deq_accumulator += deq_percent;
            if (deq_accumulator < 100) return 0;
            if (deq_credits == 0) begin
                deq_accumulator = 100;
                return 0;
            end
            // Request the flows in turn, whatever they hold
            if (deq_rotate) begin
                int queue = flows[deq_pointer % flows.size()];
                deq_pointer = (deq_pointer + 1) % flows.size();
                deq_accumulator -= 100;
                send_dequeue(cycle, queue);
                return 1;
            end
            if (model.pending_total() > 0) begin
                for (int step = 0; step < QUEUES; step++) begin
                    int queue = (deq_pointer + step) % QUEUES;
                    if (eligible(queue, cycle)) begin
                        deq_pointer = (queue + 1) % QUEUES;
                        deq_accumulator -= 100;
                        send_dequeue(cycle, queue);
                        return 1;
                    end
                end
            end
            deq_accumulator = 100;
            return 0;
        endfunction

        function int enq_per_kcycle();
            return (window_cycles == 0) ? 0 : (window_enq * 1000 + window_cycles / 2) / window_cycles;
        endfunction

        function int deq_per_kcycle();
            return (window_cycles == 0) ? 0 : (window_delivered * 1000 + window_cycles / 2) / window_cycles;
        endfunction
    endclass

endpackage
