// Thunersee-QM reference model

package qm_model_pkg;

    localparam int LANES = 8;
    localparam int QUEUES = 128;
    localparam int CELLS = 1024;
    localparam int CLASSES = 8;
    localparam int ENQ_CREDITS = 8;
    localparam int DEQ_CREDITS = 8;
    localparam int FREE_DEPTH_MAX = 31;
    localparam int DEQ_LATENCY = 6;
    localparam int REUSE_DISTANCE = 16;
    localparam int RETRY_WINDOW = 2;
    localparam int CLASS_LIMIT_MAX = 32767;
    localparam int TICK = 64;
    localparam int LIMIT_SETTLE = 8;
    localparam int BIST_CYCLES_MAX = 6000;
    localparam int NEVER = 32'h7fff_ffff;
    localparam int LONG_AGO = -1_000_000;

    // A write reaches the core before its acknowledge returns to the fabric,
    // so a new setting may act this many cycles before the completion that
    // the bench records.
    localparam int SETTING_LEAD = 16;

    // An enqueue links some cycles after it is sent, so dequeues launched
    // after it may still empty the queue first. One queue takes at most one
    // request in three cycles, so this many cover the enqueue path.
    localparam int LINK_REQUESTS = 6;

    // A drop counter read counts a dropped packet for certain only once its
    // cells have all come back and this many cycles have passed. The walk
    // reports the drop on the edge that frees its last cell, and the top
    // counts it two edges later, before that cell can reach free_.
    localparam int DROP_SETTLE = 16;

    // A parity status bit must be set this long after its error response.
    localparam int PARITY_SETTLE = 16;

    typedef enum int {
        CODE_CELL,
        CODE_EMPTY,
        CODE_ERROR,
        CODE_RETRY
    } code_e;

    typedef enum int {
        CELL_FREE,
        CELL_HELD,
        CELL_QUEUED,
        CELL_DELIVERED,
        CELL_DROPPED
    } cell_state_e;

    function automatic string code_name(code_e code);
        case (code)
            CODE_CELL: return "cell";
            CODE_EMPTY: return "empty";
            CODE_ERROR: return "error";
            default: return "retry";
        endcase
    endfunction

    function automatic code_e code_of(bit empty, bit error);
        if (empty && error) return CODE_RETRY;
        if (empty) return CODE_EMPTY;
        if (error) return CODE_ERROR;
        return CODE_CELL;
    endfunction

    // Error count and report
    class qm_log;
        static int errors = 0;
        static int shown_limit = 40;
        static int stop_limit = 200;
        static bit stop = 0;

        static function void error(int cycle, string text);
            errors++;
            if (errors >= stop_limit) stop = 1;
            if (errors <= shown_limit) begin
                $display("ERROR cycle %0d: %s", cycle, text);
            end else if (errors == shown_limit + 1) begin
                $display("ERROR cycle %0d: further errors are counted, not shown", cycle);
            end
        endfunction
    endclass

    // Register value over time, as epochs that start at write completion
    class qm_setting;
        int starts[$];
        int values[$];

        function void reset(int cycle, int value);
            starts.delete();
            values.delete();
            starts.push_back(cycle);
            values.push_back(value);
        endfunction

        function void write(int cycle, int value);
            starts.push_back(cycle);
            values.push_back(value);
        endfunction

        function int current();
            return values[values.size() - 1];
        endfunction

        function int epoch_from(int index);
            return (index == 0) ? starts[0] : starts[index] - SETTING_LEAD;
        endfunction

        function int epoch_until(int index);
            return (index == values.size() - 1) ? NEVER : starts[index + 1] + LIMIT_SETTLE;
        endfunction

        function bit may_be(int value, int from, int last_cycle);
            for (int index = 0; index < values.size(); index++) begin
                if (values[index] == value && epoch_from(index) <= last_cycle && epoch_until(index) >= from) begin
                    return 1;
                end
            end
            return 0;
        endfunction
    endclass

    // Settings shared by the slices, and the phase of the shared timestamp
    class qm_settings;
        qm_setting limit[CLASSES];
        qm_setting sweep;
        bit [TICK-1:0] phase_possible;
        bit phase_reported;

        function new();
            for (int index = 0; index < CLASSES; index++) begin
                limit[index] = new();
            end
            sweep = new();
            reset(0);
        endfunction

        function void reset(int cycle);
            for (int index = 0; index < CLASSES; index++) begin
                limit[index].reset(cycle, CLASS_LIMIT_MAX);
            end
            sweep.reset(cycle, 0);
            phase_possible = '1;
            phase_reported = 0;
        endfunction

        // Smallest limit a class may have had between two cycles
        function int limit_low(int class_index, int from, int last_cycle);
            qm_setting setting = limit[class_index];
            int lowest = CLASS_LIMIT_MAX;
            for (int index = 0; index < setting.values.size(); index++) begin
                if (setting.epoch_from(index) <= last_cycle && setting.epoch_until(index) >= from && setting.values[index] < lowest) begin
                    lowest = setting.values[index];
                end
            end
            return lowest;
        endfunction

        // A packet enqueued in first_time and dropped by last_cycle saw more ticks
        // than its limit in between. The ticks come every 64 cycles at one phase,
        // so each drop rules out the phases that give too few, and no phase left
        // means a packet was dropped before its age passed its limit.
        function bit ticks_seen(int first_time, int last_cycle, int class_main, int class_other);
            int needed = limit_low(class_main, first_time, last_cycle);
            if (class_other >= 0 && limit_low(class_other, first_time, last_cycle) < needed) needed = limit_low(class_other, first_time, last_cycle);
            needed++;
            for (int phase = 0; phase < TICK; phase++) begin
                int ticks = (last_cycle - phase + TICK) / TICK - (first_time - phase + TICK) / TICK;
                if (ticks < needed) phase_possible[phase] = 0;
            end
            if (phase_possible == 0 && !phase_reported) begin
                phase_reported = 1;
                return 0;
            end
            return 1;
        endfunction

        static function int saturate(int ticks);
            return (ticks > CLASS_LIMIT_MAX) ? CLASS_LIMIT_MAX : ticks;
        endfunction

        // Largest age a cell enqueued at the pins in first_time can show in cycle
        static function int age_max(int first_time, int cycle);
            if (cycle < first_time) return 0;
            return (cycle - first_time) / TICK + 1;
        endfunction

        function bit limit_exceeded(int class_index, int first_time, int cycle);
            qm_setting setting = limit[class_index];
            for (int index = setting.values.size() - 1; index >= 0; index--) begin
                int from = setting.epoch_from(index);
                int last_cycle = setting.epoch_until(index);
                int last;
                if (from > cycle) continue;
                if (last_cycle < first_time) break;
                last = (last_cycle < cycle) ? last_cycle : cycle;
                if (age_max(first_time, last) > setting.values[index]) return 1;
            end
            return 0;
        endfunction

        function string describe(int class_index, int first_time, int cycle);
            string text = $sformatf("age at most %0d ticks, sweep %s, limits", age_max(first_time, cycle),
                                    sweep.may_be(1, first_time, cycle) ? "on" : "off");
            foreach (limit[class_index].values[index]) begin
                text = {text, $sformatf(" %0d from %0d", limit[class_index].values[index], limit[class_index].starts[index])};
            end
            return text;
        endfunction

        function bit may_expire(int first_time, int class_main, int class_other, int cycle);
            if (!sweep.may_be(1, first_time, cycle)) return 0;
            if (limit_exceeded(class_main, first_time, cycle)) return 1;
            if (class_other >= 0 && limit_exceeded(class_other, first_time, cycle)) return 1;
            return 0;
        endfunction
    endclass

    class qm_packet;
        int id;
        int queue;
        int class_main;
        int class_other;
        int first_time;
        int cells[$];
        int enqueued;
        int outstanding;
        bit complete;
        bit started;
        bit dropped;
        int drop_time;
        int last_activity;
        bit parity_cut;

        function new(int id, int queue, int class_main, int class_other, int first_time);
            this.id = id;
            this.queue = queue;
            this.class_main = class_main;
            this.class_other = class_other;
            this.first_time = first_time;
            enqueued = 0;
            outstanding = 0;
            complete = 0;
            started = 0;
            dropped = 0;
            drop_time = NEVER;
            last_activity = first_time;
            parity_cut = 0;
        endfunction

        function bit has_class(int class_index);
            return class_main == class_index || class_other == class_index;
        endfunction
    endclass

    class qm_queue;
        qm_packet packets[$];
        qm_packet open_packet;
        int class_main;
        int class_other;
        int last_request;
        int inflight;
        bit tainted;
        bit taint_had_tail;
        bit dequeued_after_taint;
        bit broken;
        int broken_time;
        int drop_outstanding;
        int last_drop_time;
        int queued;

        function new();
            clear();
        endfunction

        function void clear();
            packets.delete();
            open_packet = null;
            class_main = -1;
            class_other = -1;
            last_request = LONG_AGO;
            inflight = 0;
            tainted = 0;
            taint_had_tail = 0;
            dequeued_after_taint = 0;
            broken = 0;
            broken_time = NEVER;
            drop_outstanding = 0;
            last_drop_time = LONG_AGO;
            queued = 0;
        endfunction

        // A walk may still hold the queue, so its occupancy is not known
        function bit drop_unsettled(int cycle);
            return drop_outstanding > 0 || cycle - last_drop_time < 64;
        endfunction

        // Count cells as packets gain and lose them, since the scheduler asks about every queue in every cycle
        function int pending();
            return queued;
        endfunction
    endclass

    typedef struct {
        int launch;
        int queue;
        bit retry_expected;
    } request_t;

    // Queues, cell ownership, responses and drops of one slice
    class qm_slice_model;
        int slice;
        qm_settings settings;
        qm_queue queues[QUEUES];

        cell_state_e state[CELLS];
        qm_packet cell_packet[CELLS];
        int cell_queue[CELLS];
        bit cell_sop[CELLS];
        bit cell_eop[CELLS];
        int cell_enqueue_time[CELLS];
        int cell_credit_time[CELLS];
        int cell_deliver_time[CELLS];
        bit cell_after_taint[CELLS];
        bit cell_is_taint[CELLS];
        bit cell_taint_tail[CELLS];
        bit cell_break_free[CELLS];
        bit cell_must_free[CELLS];

        int credit_waiting[$];
        int credit_grants;
        request_t requests[$];
        qm_packet dropped[$];
        int packet_count;
        bit taint_armed;
        bit tainted_since_reset;
        int parity_seen_time;

        int last_launch;
        bit pristine;
        int issued_in_bank[4];
        int last_issued_bank;
        int last_issued_cycle;
        int dropped_total;
        int queued_total;

        function new(int slice, qm_settings settings);
            this.slice = slice;
            this.settings = settings;
            for (int index = 0; index < QUEUES; index++) begin
                queues[index] = new();
            end
            reset(0);
        endfunction

        function void reset(int cycle);
            foreach (queues[index]) queues[index].clear();
            for (int pointer = 0; pointer < CELLS; pointer++) begin
                state[pointer] = CELL_FREE;
                cell_packet[pointer] = null;
                cell_queue[pointer] = -1;
                cell_sop[pointer] = 0;
                cell_eop[pointer] = 0;
                cell_enqueue_time[pointer] = 0;
                cell_credit_time[pointer] = NEVER;
                cell_deliver_time[pointer] = LONG_AGO;
                cell_after_taint[pointer] = 0;
                cell_is_taint[pointer] = 0;
                cell_taint_tail[pointer] = 0;
                cell_break_free[pointer] = 0;
                cell_must_free[pointer] = 0;
            end
            queued_total = 0;
            credit_waiting.delete();
            credit_grants = 0;
            requests.delete();
            dropped.delete();
            packet_count = 0;
            taint_armed = 0;
            tainted_since_reset = 0;
            parity_seen_time = NEVER;
            pristine = 1;
            foreach (issued_in_bank[bank]) issued_in_bank[bank] = 0;
            last_issued_bank = -1;
            last_issued_cycle = LONG_AGO;
        endfunction

        // Until a cell comes back the free counts are known, so the bank of each
        // pointer can be checked. The slice chooses by counts one cycle old, so
        // the pointer sent in the cycle before may not be counted yet.
        function void check_allocation(int cycle, int pointer);
            int bank = pointer / 256;
            bit fresh = 1;
            bit stale = 1;
            foreach (issued_in_bank[index]) begin
                int issued_then = issued_in_bank[index] - ((index == last_issued_bank && cycle == last_issued_cycle + 1) ? 1 : 0);
                int chosen_then = issued_in_bank[bank] - ((bank == last_issued_bank && cycle == last_issued_cycle + 1) ? 1 : 0);
                if (issued_in_bank[index] < issued_in_bank[bank]) fresh = 0;
                if (issued_then < chosen_then) stale = 0;
            end
            if (!fresh && !stale) begin
                error(cycle, $sformatf("free_ sent cell %0d of bank %0d after %0d, %0d, %0d and %0d cells of banks 0 to 3, not from a bank with the most free cells",
                                       pointer, bank, issued_in_bank[0], issued_in_bank[1], issued_in_bank[2], issued_in_bank[3]));
                pristine = 0;
            end
            issued_in_bank[bank]++;
            last_issued_bank = bank;
            last_issued_cycle = cycle;
        endfunction

        function void error(int cycle, string text);
            qm_log::error(cycle, $sformatf("slice %0d: %s", slice, text));
        endfunction

        function string describe(int pointer);
            return $sformatf("cell %0d (queue %0d, %s)", pointer, cell_queue[pointer], state[pointer].name());
        endfunction

        // Droppable packets at the head of a queue

        function bit packet_may_drop(qm_queue entry, qm_packet packet, int cycle);
            if (packet.started || packet.dropped) return 0;
            if (entry.broken && cycle - entry.broken_time > 64) return 0;
            return settings.may_expire(packet.first_time, packet.class_main, packet.class_other, cycle);
        endfunction

        // Whether a walk may have reached the packet by now: every packet ahead
        // of it may be dropped or taken by the requests still in flight.
        function bit packet_at_head(qm_queue entry, qm_packet packet, int cycle);
            int budget = entry.inflight;
            foreach (entry.packets[index]) begin
                qm_packet ahead = entry.packets[index];
                if (ahead == packet) return 1;
                if (packet_may_drop(entry, ahead, cycle)) continue;
                if (ahead.cells.size() <= budget && ahead.complete) begin
                    budget -= ahead.cells.size();
                    continue;
                end
                return 0;
            end
            return 0;
        endfunction

        function bit may_be_empty(qm_queue entry, int cycle, int later_requests = 0);
            int budget = entry.inflight + later_requests;
            foreach (entry.packets[index]) begin
                qm_packet packet = entry.packets[index];
                if (packet_may_drop(entry, packet, cycle)) continue;
                if (packet.cells.size() <= budget) begin
                    budget -= packet.cells.size();
                    continue;
                end
                return 0;
            end
            return 1;
        endfunction

        function void confirm_drop(qm_queue entry, qm_packet packet, int cycle);
            int index;
            pristine = 0;
            if (!settings.ticks_seen(packet.first_time, cycle, packet.class_main, packet.class_other)) begin
                error(cycle, $sformatf("packet %0d of queue %0d, enqueued in cycle %0d and gone by cycle %0d, leaves no timestamp phase under which every drop so far passed its limit",
                                       packet.id, packet.queue, packet.first_time, cycle));
            end
            packet.dropped = 1;
            packet.drop_time = cycle;
            packet.last_activity = cycle;
            foreach (packet.cells[position]) begin
                int pointer = packet.cells[position];
                if (entry.tainted && (cell_taint_tail[pointer] || (cell_after_taint[pointer] && !(cell_is_taint[pointer] && !entry.taint_had_tail))) && !cell_break_free[pointer]) begin
                    packet.parity_cut = 1;
                end else begin
                    state[pointer] = CELL_DROPPED;
                    packet.outstanding++;
                    entry.drop_outstanding++;
                end
            end
            count_queued(packet.queue, -packet.cells.size());
            packet.cells.delete();
            entry.last_drop_time = cycle;
            for (index = 0; index < entry.packets.size(); index++) begin
                if (entry.packets[index] == packet) break;
            end
            if (index < entry.packets.size()) entry.packets.delete(index);
            dropped.push_back(packet);
            dropped_total++;
            if (entry.packets.size() == 0 && (entry.open_packet == null || entry.open_packet == packet)) begin
                entry.class_other = -1;
            end
        endfunction

        // Enqueue link

        function void enqueue(int cycle, int queue, int pointer, bit sop, bit eop, int class_index);
            qm_queue entry = queues[queue];
            qm_packet packet;
            if (state[pointer] != CELL_HELD) begin
                error(cycle, $sformatf("bench sent %s that ingress does not hold", describe(pointer)));
            end

            if (sop) begin
                bit empty_now = entry.packets.size() == 0;
                if (entry.open_packet != null) begin
                    error(cycle, $sformatf("bench started a packet on queue %0d inside another", queue));
                end
                if (empty_now && entry.class_main >= 0 && entry.class_main != class_index && entry.drop_unsettled(cycle)) begin
                    entry.class_other = entry.class_main;
                    entry.class_main = class_index;
                end else if (empty_now) begin
                    entry.class_main = class_index;
                    entry.class_other = -1;
                end else if (class_index != entry.class_main && may_be_empty(entry, cycle, LINK_REQUESTS)) begin
                    entry.class_other = class_index;
                end
                packet = new(packet_count++, queue, entry.class_main, entry.class_other, cycle);
                entry.open_packet = packet;
                if (!entry.broken) entry.packets.push_back(packet);
            end else begin
                packet = entry.open_packet;
                if (packet == null) begin
                    error(cycle, $sformatf("bench continued a packet on queue %0d that it never started", queue));
                    return;
                end
            end

            cell_packet[pointer] = packet;
            cell_queue[pointer] = queue;
            cell_sop[pointer] = sop;
            cell_eop[pointer] = eop;
            cell_enqueue_time[pointer] = cycle;
            cell_credit_time[pointer] = NEVER;
            cell_after_taint[pointer] = 0;
            cell_is_taint[pointer] = 0;
            cell_taint_tail[pointer] = 0;
            cell_break_free[pointer] = 0;
            cell_must_free[pointer] = 0;
            packet.enqueued++;
            packet.last_activity = cycle;
            if (eop) begin
                packet.complete = 1;
                entry.open_packet = null;
            end
            credit_waiting.push_back(pointer);

            // Mark the injected enqueue and the old tail it rewrites
            if (taint_armed) begin
                taint_armed = 0;
                tainted_since_reset = 1;
                entry.tainted = 1;
                entry.dequeued_after_taint = 0;
                entry.taint_had_tail = 0;
                cell_is_taint[pointer] = 1;
                cell_after_taint[pointer] = 1;
                for (int index = entry.packets.size() - 1; index >= 0; index--) begin
                    qm_packet last = entry.packets[index];
                    int size = last.cells.size();
                    if (size > 0) begin
                        cell_taint_tail[last.cells[size - 1]] = 1;
                        entry.taint_had_tail = !may_be_empty(entry, cycle);
                        break;
                    end
                end
            end else if (entry.tainted) begin
                cell_after_taint[pointer] = 1;
                cell_break_free[pointer] = entry.broken || entry.dequeued_after_taint || head_may_drop(entry, cycle);
                cell_must_free[pointer] = entry.broken;
            end

            // Place the cell
            if (entry.broken || packet.dropped) begin
                pristine = 0;
                state[pointer] = CELL_DROPPED;
                entry.drop_outstanding++;
                if (packet.dropped) packet.outstanding++;
                if (entry.broken) cell_packet[pointer] = null;
            end else begin
                state[pointer] = CELL_QUEUED;
                packet.cells.push_back(pointer);
                count_queued(queue, 1);
            end
        endfunction

        function bit head_may_drop(qm_queue entry, int cycle);
            if (entry.packets.size() == 0) return 0;
            return packet_may_drop(entry, entry.packets[0], cycle);
        endfunction

        // Returns 1 for an initial grant, 0 for a returned FIFO entry
        function bit enqueue_credit(int cycle);
            if (credit_grants < ENQ_CREDITS) begin
                credit_grants++;
                return 1;
            end
            if (credit_waiting.size() == 0) begin
                error(cycle, "enq_credit returned with no enqueue outstanding");
                return 0;
            end
            cell_credit_time[credit_waiting.pop_front()] = cycle;
            return 0;
        endfunction

        // Free link

        function void free_cell(int cycle, int pointer);
            case (state[pointer])
                CELL_FREE: begin
                    if (pristine) check_allocation(cycle, pointer);
                    state[pointer] = CELL_HELD;
                end
                CELL_HELD: begin
                    error(cycle, $sformatf("free_ sent cell %0d while ingress holds it", pointer));
                end
                CELL_DELIVERED: begin
                    if (cycle < cell_deliver_time[pointer] + REUSE_DISTANCE) begin
                        error(cycle, $sformatf("free_ sent cell %0d %0d cycles after its delivery, reuse distance %0d",
                                               pointer, cycle - cell_deliver_time[pointer], REUSE_DISTANCE));
                    end
                    state[pointer] = CELL_HELD;
                end
                CELL_DROPPED: begin
                    qm_packet packet = cell_packet[pointer];
                    queues[cell_queue[pointer]].drop_outstanding--;
                    queues[cell_queue[pointer]].last_drop_time = cycle;
                    if (packet != null) begin
                        packet.outstanding--;
                        packet.last_activity = cycle;
                    end
                    state[pointer] = CELL_HELD;
                end
                CELL_QUEUED: begin
                    free_queued(cycle, pointer);
                end
            endcase
        endfunction

        function void free_queued(int cycle, int pointer);
            qm_queue entry = queues[cell_queue[pointer]];
            qm_packet packet = cell_packet[pointer];
            int position;
            pristine = 0;

            // Freed by an enqueue to a broken queue
            if (entry.tainted && cell_break_free[pointer]) begin
                remove_cell(packet, pointer);
                state[pointer] = CELL_HELD;
                return;
            end
            if (entry.tainted && (cell_taint_tail[pointer] || (cell_after_taint[pointer] && !(cell_is_taint[pointer] && !entry.taint_had_tail)))) begin
                error(cycle, $sformatf("free_ sent %s, whose link word may carry a parity error", describe(pointer)));
                state[pointer] = CELL_HELD;
                return;
            end
            if (packet == null || packet.dropped) begin
                error(cycle, $sformatf("free_ sent %s of no live packet", describe(pointer)));
                state[pointer] = CELL_HELD;
                return;
            end

            // Freed by a drop walk
            if (!packet_at_head(entry, packet, cycle)) begin
                error(cycle, $sformatf("free_ sent %s, whose packet %0d is not at the head of its queue", describe(pointer), packet.id));
                remove_cell(packet, pointer);
                state[pointer] = CELL_HELD;
                return;
            end
            if (!packet_may_drop(entry, packet, cycle)) begin
                error(cycle, $sformatf("free_ sent %s of packet %0d, class %0d (or %0d) enqueued in cycle %0d, %s",
                                       describe(pointer), packet.id, packet.class_main, packet.class_other, packet.first_time,
                                       packet.started ? "which has started" : settings.describe(packet.class_main, packet.first_time, cycle)));
                remove_cell(packet, pointer);
                state[pointer] = CELL_HELD;
                return;
            end
            confirm_drop(entry, packet, cycle);
            if (state[pointer] == CELL_DROPPED) begin
                packet.outstanding--;
                entry.drop_outstanding--;
            end
            state[pointer] = CELL_HELD;
        endfunction

        function void remove_cell(qm_packet packet, int pointer);
            if (packet == null) return;
            foreach (packet.cells[position]) begin
                if (packet.cells[position] == pointer) begin
                    packet.cells.delete(position);
                    count_queued(packet.queue, -1);
                    return;
                end
            end
        endfunction

        function void count_queued(int queue, int change);
            queues[queue].queued += change;
            queued_total += change;
        endfunction

        // Dequeue link

        function void dequeue_request(int cycle, int queue);
            qm_queue entry = queues[queue];
            request_t request;
            request.launch = cycle;
            request.queue = queue;
            request.retry_expected = cycle - entry.last_request <= RETRY_WINDOW;
            requests.push_back(request);
            entry.last_request = cycle;
            entry.inflight++;
            if (entry.tainted) entry.dequeued_after_taint = 1;
        endfunction

        function int believed(int queue);
            return queues[queue].pending() - queues[queue].inflight;
        endfunction

        function bit head_visible(int queue, int cycle);
            qm_queue entry = queues[queue];
            foreach (entry.packets[index]) begin
                if (entry.packets[index].cells.size() > 0) begin
                    return cell_credit_time[entry.packets[index].cells[0]] <= cycle;
                end
            end
            return 0;
        endfunction

        function void lost_request();
            request_t request = requests.pop_front();
            queues[request.queue].inflight--;
        endfunction

        // Launch cycle of the oldest request still waiting, or NEVER
        function int oldest_launch();
            return (requests.size() == 0) ? NEVER : requests[0].launch;
        endfunction

        // Returns the latency of the response, or -1 when no request was waiting
        function int response(int cycle, int queue, code_e code, int pointer, bit sop, bit eop);
            request_t request;
            qm_queue entry;
            if (requests.size() == 0) begin
                error(cycle, $sformatf("ptr_valid for queue %0d with no request outstanding", queue));
                return -1;
            end
            request = requests.pop_front();
            last_launch = request.launch;
            entry = queues[request.queue];
            entry.inflight--;
            if (cycle - request.launch != DEQ_LATENCY) begin
                error(cycle, $sformatf("response to the request of queue %0d launched in cycle %0d came after %0d cycles, not %0d",
                                       request.queue, request.launch, cycle - request.launch, DEQ_LATENCY));
            end
            if (queue != request.queue) begin
                error(cycle, $sformatf("ptr_queue is %0d for a request of queue %0d", queue, request.queue));
            end
            if (code != CODE_CELL && (pointer != 0 || sop || eop)) begin
                error(cycle, $sformatf("%s response for queue %0d carries cell %0d sop %0d eop %0d", code_name(code), request.queue, pointer, sop, eop));
            end
            if (request.retry_expected) begin
                if (code != CODE_RETRY) begin
                    error(cycle, $sformatf("queue %0d requested within %0d cycles of its last request got %s, not retry",
                                           request.queue, RETRY_WINDOW, code_name(code)));
                    if (code == CODE_CELL) deliver(cycle, request, entry, pointer, sop, eop);
                end
                return cycle - request.launch;
            end
            if (entry.broken && code != CODE_ERROR) begin
                error(cycle, $sformatf("broken queue %0d answered %s, not error", request.queue, code_name(code)));
                return cycle - request.launch;
            end
            case (code)
                CODE_CELL: deliver(cycle, request, entry, pointer, sop, eop);
                CODE_EMPTY: answer_empty(cycle, request, entry);
                CODE_ERROR: answer_error(cycle, request, entry);
                CODE_RETRY: answer_retry(cycle, request, entry);
            endcase
            return cycle - request.launch;
        endfunction

        function void deliver(int cycle, request_t request, qm_queue entry, int pointer, bit sop, bit eop);
            qm_packet packet;
            int skipped = 0;

            if (state[pointer] != CELL_QUEUED || cell_queue[pointer] != request.queue) begin
                error(cycle, $sformatf("queue %0d delivered %s", request.queue, describe(pointer)));
                if (state[pointer] == CELL_QUEUED) remove_cell(cell_packet[pointer], pointer);
                state[pointer] = CELL_DELIVERED;
                cell_deliver_time[pointer] = cycle;
                return;
            end
            packet = cell_packet[pointer];
            if (packet == null || packet.dropped) begin
                error(cycle, $sformatf("queue %0d delivered cell %0d of a dropped packet", request.queue, pointer));
                state[pointer] = CELL_DELIVERED;
                cell_deliver_time[pointer] = cycle;
                return;
            end

            // Find the cell behind whole packets that may have been dropped
            while (entry.packets.size() > 0 && entry.packets[0] != packet) begin
                qm_packet ahead = entry.packets[0];
                if (!packet_may_drop(entry, ahead, cycle)) begin
                    error(cycle, $sformatf("queue %0d delivered cell %0d of packet %0d ahead of cell %0d of packet %0d, which cannot have been dropped",
                                           request.queue, pointer, packet.id, (ahead.cells.size() > 0) ? ahead.cells[0] : -1, ahead.id));
                    break;
                end
                confirm_drop(entry, ahead, cycle);
                skipped++;
            end
            if (packet.cells.size() == 0 || packet.cells[0] != pointer) begin
                error(cycle, $sformatf("queue %0d delivered cell %0d out of order, expected cell %0d",
                                       request.queue, pointer, (packet.cells.size() > 0) ? packet.cells[0] : -1));
            end
            if (sop != cell_sop[pointer] || eop != cell_eop[pointer]) begin
                error(cycle, $sformatf("queue %0d delivered cell %0d with sop %0d eop %0d, enqueued with sop %0d eop %0d",
                                       request.queue, pointer, sop, eop, cell_sop[pointer], cell_eop[pointer]));
            end
            if (entry.tainted && entry.taint_had_tail && cell_after_taint[pointer]) begin
                error(cycle, $sformatf("queue %0d delivered cell %0d behind a link word with a parity error", request.queue, pointer));
            end
            foreach (dropped[index]) begin
                qm_packet later = dropped[index];
                if (later.queue == request.queue && later.id > packet.id && later.drop_time < request.launch && later.drop_time > packet.first_time) begin
                    error(cycle, $sformatf("packet %0d of queue %0d was dropped in cycle %0d while packet %0d was still ahead of it",
                                           later.id, request.queue, later.drop_time, packet.id));
                    later.drop_time = NEVER;
                end
            end

            remove_cell(packet, pointer);
            packet.started = 1;
            pristine = 0;
            state[pointer] = CELL_DELIVERED;
            cell_deliver_time[pointer] = cycle;
            if (packet.complete && packet.cells.size() == 0) begin
                foreach (entry.packets[index]) begin
                    if (entry.packets[index] == packet) begin
                        entry.packets.delete(index);
                        break;
                    end
                end
            end
            if (entry.packets.size() == 0 && entry.open_packet == null) begin
                entry.class_other = -1;
            end
        endfunction

        function void answer_empty(int cycle, request_t request, qm_queue entry);
            qm_packet gone[$];
            foreach (entry.packets[index]) begin
                qm_packet packet = entry.packets[index];
                if (packet.cells.size() == 0) continue;
                if (cell_credit_time[packet.cells[0]] > request.launch) break;
                if (!packet_may_drop(entry, packet, cycle)) begin
                    error(cycle, $sformatf("queue %0d answered empty while it holds cell %0d, enqueued in cycle %0d and credited in cycle %0d",
                                           request.queue, packet.cells[0], cell_enqueue_time[packet.cells[0]], cell_credit_time[packet.cells[0]]));
                    return;
                end
                gone.push_back(packet);
            end
            foreach (gone[index]) confirm_drop(entry, gone[index], cycle);
        endfunction

        function void answer_error(int cycle, request_t request, qm_queue entry);
            if (!entry.tainted) begin
                error(cycle, $sformatf("queue %0d answered error with no parity error injected into it", request.queue));
                return;
            end
            if (!entry.broken) begin
                entry.broken = 1;
                entry.broken_time = cycle;
                if (parity_seen_time == NEVER) parity_seen_time = cycle;
            end
        endfunction

        function void answer_retry(int cycle, request_t request, qm_queue entry);
            if (entry.tainted || entry.drop_unsettled(cycle)) return;
            foreach (entry.packets[index]) begin
                if (packet_may_drop(entry, entry.packets[index], cycle)) return;
                if (entry.packets[index].cells.size() > 0) break;
            end
            error(cycle, $sformatf("queue %0d answered retry with no drop walk possible on it", request.queue));
        endfunction

        // Drop counters

        function void drop_bounds(int class_index, int access_start, int access_end, output int lower, output int upper);
            lower = 0;
            upper = 0;
            foreach (dropped[index]) begin
                qm_packet packet = dropped[index];
                if (!packet.has_class(class_index)) continue;
                upper++;
                if (packet.class_other < 0 && !packet.parity_cut && packet.outstanding == 0 &&
                    packet.last_activity < access_start - DROP_SETTLE) begin
                    lower++;
                end
            end
            foreach (queues[queue]) begin
                foreach (queues[queue].packets[index]) begin
                    qm_packet packet = queues[queue].packets[index];
                    if (packet.has_class(class_index) && packet_may_drop(queues[queue], packet, access_end)) upper++;
                end
            end
        endfunction

        // Parity status

        function bit parity_must(int access_start);
            return parity_seen_time < access_start - PARITY_SETTLE;
        endfunction

        function bit parity_may();
            return tainted_since_reset;
        endfunction

        function void parity_cleared();
            parity_seen_time = NEVER;
        endfunction

        // Counts

        function int pending_total();
            return queued_total;
        endfunction

        // Cells still queued in queues that can be drained
        function int drainable_total();
            int count = 0;
            foreach (queues[queue]) begin
                if (!queues[queue].broken) count += queues[queue].pending();
            end
            return count;
        endfunction

        // Cells freed in the slice and not yet sent to ingress again
        function int cells_away();
            int count = 0;
            foreach (state[pointer]) count += state[pointer] inside {CELL_DELIVERED, CELL_DROPPED};
            return count;
        endfunction

        // Every cell accounted for once traffic has stopped, with ingress holding every free pointer.
        // With sent_only set, cells that the slice has not sent since its reset are left out.
        function void check_accounting(int cycle, bit sent_only = 0);
            int counts[5];
            foreach (counts[index]) counts[index] = 0;
            foreach (state[pointer]) begin
                counts[state[pointer]]++;
                case (state[pointer])
                    CELL_FREE: if (!sent_only && counts[CELL_FREE] <= 4) error(cycle, $sformatf("cell %0d never came back to ingress", pointer));
                    CELL_DELIVERED: if (counts[CELL_DELIVERED] <= 4) error(cycle, $sformatf("cell %0d, delivered in cycle %0d, never came back to ingress", pointer, cell_deliver_time[pointer]));
                    CELL_DROPPED: if (counts[CELL_DROPPED] <= 4) error(cycle, $sformatf("%s was dropped and never came back", describe(pointer)));
                    CELL_QUEUED: begin
                        qm_queue entry = queues[cell_queue[pointer]];
                        if (!entry.tainted) begin
                            error(cycle, $sformatf("%s is still queued after the drain", describe(pointer)));
                        end else if (cell_must_free[pointer]) begin
                            error(cycle, $sformatf("%s, enqueued to a broken queue, was never freed", describe(pointer)));
                        end
                    end
                    default: ;
                endcase
            end
            if (sent_only) counts[CELL_FREE] = 0;
            if (counts[CELL_FREE] + counts[CELL_DELIVERED] + counts[CELL_DROPPED] > 0) begin
                error(cycle, $sformatf("%0d cells missing from ingress: %0d free, %0d delivered, %0d dropped",
                                       counts[CELL_FREE] + counts[CELL_DELIVERED] + counts[CELL_DROPPED],
                                       counts[CELL_FREE], counts[CELL_DELIVERED], counts[CELL_DROPPED]));
            end
        endfunction
    endclass

    // Settings, drop counters and parity status of the top
    class qm_top_model;
        qm_settings settings;
        qm_slice_model slices[LANES];
        int control;

        function new();
            settings = new();
            for (int slice = 0; slice < LANES; slice++) begin
                slices[slice] = new(slice, settings);
            end
            control = 0;
        endfunction

        function void core_reset(int cycle);
            settings.reset(cycle);
            control = 0;
            foreach (slices[slice]) slices[slice].reset(cycle);
        endfunction

        function void write_limit(int cycle, int class_index, int ticks);
            settings.limit[class_index].write(cycle, qm_settings::saturate(ticks));
        endfunction

        function void write_control(int cycle, int value);
            control = value & 1;
            settings.sweep.write(cycle, control);
        endfunction

        function void write_inject(int cycle, int mask);
            foreach (slices[slice]) begin
                if (mask[slice]) slices[slice].taint_armed = 1;
            end
        endfunction

        function void write_parity_clear(int cycle, int mask);
            foreach (slices[slice]) begin
                if (mask[slice]) slices[slice].parity_cleared();
            end
        endfunction

        function void check_parity_status(int access_start, int value);
            foreach (slices[slice]) begin
                if (slices[slice].parity_must(access_start) && !value[slice]) begin
                    qm_log::error(access_start, $sformatf("PARITY_STATUS bit %0d is clear after an error response of that slice", slice));
                end
                if (value[slice] && !slices[slice].parity_may()) begin
                    qm_log::error(access_start, $sformatf("PARITY_STATUS bit %0d is set with no parity error injected", slice));
                end
            end
            if (value[31:8] != 0) begin
                qm_log::error(access_start, $sformatf("PARITY_STATUS reads %08h, above bit 7", value));
            end
        endfunction

        function void check_drop_count(int slice, int class_index, int access_start, int access_end, int value);
            int lower;
            int upper;
            slices[slice].drop_bounds(class_index, access_start, access_end, lower, upper);
            if (value < lower || value > upper) begin
                qm_log::error(access_start, $sformatf("DROP_COUNT of slice %0d class %0d reads %0d, expected %0d to %0d",
                                                      slice, class_index, value, lower, upper));
            end
        endfunction

        function void check_limit(int access_start, int class_index, int value);
            qm_setting setting = settings.limit[class_index];
            if (value[31:16] != 0 || value != setting.current()) begin
                qm_log::error(access_start, $sformatf("CLASS_LIMIT_%0d reads %0d, expected %0d", class_index, value, setting.current()));
            end
        endfunction
    endclass

endpackage
