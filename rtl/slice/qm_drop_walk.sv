// Drop walk contexts

module qm_drop_walk #(
    parameter int DROP_WALKS = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic                          enable,
    input  logic [15:0]                   timestamp,
    input  logic [7:0][14:0]              class_limit,

    input  logic                          start_valid,
    input  logic [6:0]                    start_queue,
    input  logic [9:0]                    start_cell,
    input  logic [2:0]                    start_class,
    output logic                          context_available,

    output logic [DROP_WALKS-1:0]         read_valid,
    output logic [DROP_WALKS-1:0][9:0]    read_cell,
    input  logic [DROP_WALKS-1:0]         read_grant,
    input  logic [3:0][31:0]              read_data,

    output logic [DROP_WALKS-1:0][6:0]    state_queue,
    input  logic [DROP_WALKS-1:0]         state_one,
    output logic [DROP_WALKS-1:0]         state_holding,
    output logic [DROP_WALKS-1:0]         state_decrement,
    output logic [6:0]                    state_port_queue,
    output logic                          state_unlock,
    output logic                          state_discard_set,
    output logic                          state_broken_set,

    input  logic                          enq_pending_valid,
    input  logic [6:0]                    enq_pending_queue,

    output logic [1:0]                    free_valid,
    output logic [1:0][9:0]               free_cell,
    output logic                          post_valid,
    output logic [6:0]                    post_queue,
    output logic [9:0]                    post_head_cell,
    output logic                          post_head_sop,
    output logic                          post_head_eop,
    output logic [15:0]                   post_head_timestamp,
    output logic                          post_next_valid,
    output logic [9:0]                    post_next,
    output logic                          clear_valid,
    output logic [6:0]                    clear_queue,
    output logic                          drop_valid,
    output logic [2:0]                    drop_class,
    output logic                          parity_error
);

    localparam int INDEX = (DROP_WALKS > 2) ? $clog2(DROP_WALKS) : 1;

    logic [DROP_WALKS-1:0]         walk_valid;
    logic [DROP_WALKS-1:0]         walk_head_phase;
    logic [DROP_WALKS-1:0][6:0]    walk_queue;
    logic [DROP_WALKS-1:0][9:0]    walk_cell;
    logic [DROP_WALKS-1:0][2:0]    walk_class;
    logic [DROP_WALKS-1:0]         read_busy;
    logic [DROP_WALKS-1:0][1:0]    read_bank;
    logic [DROP_WALKS-1:0]         read_keep;
    logic [DROP_WALKS-1:0]         word_valid;
    logic [DROP_WALKS-1:0][31:0]   word;
    logic [INDEX-1:0]              start_index;
    logic                          any_free;
    logic                          take_waiting;
    logic                          start_direct;
    logic                          waiting_valid;
    logic [6:0]                    waiting_queue;
    logic [9:0]                    waiting_cell;
    logic [2:0]                    waiting_class;

    logic [DROP_WALKS-1:0]         parity_bad;
    logic [DROP_WALKS-1:0]         expired;
    logic [DROP_WALKS-1:0]         cells_phase;
    logic [DROP_WALKS-1:0]         again;
    logic [DROP_WALKS-1:0]         free_now;
    logic [DROP_WALKS-1:0]         empty_now;
    logic [DROP_WALKS-1:0]         drop_now;
    logic [DROP_WALKS-1:0]         finish;
    logic [DROP_WALKS-1:0]         needs_port;
    logic [DROP_WALKS-1:0]         may_need_port;
    logic [DROP_WALKS-1:0]         decide;
    logic [DROP_WALKS-1:0]         free_grant;
    logic [1:0]                    free_taken;
    logic [1:0]                    free_has;
    logic [1:0][INDEX-1:0]         free_turn;
    logic [INDEX:0]                free_candidate;
    logic [1:0][INDEX-1:0]         free_owner;
    logic [(1 << INDEX)-1:0]       port_request;
    logic [INDEX-1:0]              port_turn;
    logic                          port_valid;
    logic                          port_used;
    logic [INDEX-1:0]              port_owner;
    logic [INDEX:0]                candidate;

    // Take the lowest free context for a new walk
    always_comb begin
        start_index = '0;
        for (int index = DROP_WALKS - 1; index >= 0; index--) begin
            if (!walk_valid[index]) begin
                start_index = INDEX'(index);
            end
        end
    end

    // Hold one start while every context is busy. Its queue is locked from the start, so
    // its head cannot change while it waits.
    assign any_free = ~&walk_valid;
    assign context_available = ~waiting_valid | any_free;
    assign take_waiting = waiting_valid & any_free;
    assign start_direct = start_valid & ~waiting_valid & any_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting_valid <= 1'b0;
            waiting_queue <= 7'd0;
            waiting_cell <= 10'd0;
            waiting_class <= 3'd0;
        end else if (start_valid && !start_direct) begin
            waiting_valid <= 1'b1;
            waiting_queue <= start_queue;
            waiting_cell <= start_cell;
            waiting_class <= start_class;
        end else if (take_waiting) begin
            waiting_valid <= 1'b0;
        end
    end

    // Ask for a link read from every context that holds no read. A context that holds a
    // word with a successor already asks for the successor while it decides, and keeps
    // that read only if the decision moves it there, so that a walk reads a cell every
    // two cycles.
    for (genvar index = 0; index < DROP_WALKS; index++) begin : g_request
        assign read_valid[index] = walk_valid[index] & ~read_busy[index]
                                 & (~word_valid[index] | (word[index][9:0] != walk_cell[index]));
        assign read_cell[index] = word_valid[index] ? word[index][9:0] : walk_cell[index];
    end

    // Decide every context from its word and the occupancy of its queue
    always_comb begin
        for (int index = 0; index < DROP_WALKS; index++) begin
            state_queue[index] = walk_queue[index];
            state_holding[index] = word_valid[index];
            parity_bad[index] = ^{word[index][28], word[index][7:0]}
                              | ^{word[index][29], word[index][15:8]}
                              | ^{word[index][30], word[index][23:16]}
                              | ^{word[index][31], word[index][27:24]};
            expired[index] = 16'(timestamp - word[index][27:12]) > {1'b0, class_limit[walk_class[index]]};
            cells_phase[index] = ~walk_head_phase[index]
                               | (enable & word[index][10] & expired[index] & ~parity_bad[index]);
            again[index] = ~parity_bad[index] & (word[index][9:0] == walk_cell[index]) & ~state_one[index];
            free_now[index] = ~again[index] & ~parity_bad[index] & cells_phase[index];
            empty_now[index] = free_now[index] & state_one[index];
            drop_now[index] = free_now[index] & (state_one[index] | word[index][11]);
            finish[index] = ~again[index] & (parity_bad[index] | ~cells_phase[index] | state_one[index]);
            needs_port[index] = word_valid[index] & (finish[index] | drop_now[index]);
            may_need_port[index] = word_valid[index]
                                 & (walk_head_phase[index] | word[index][11] | parity_bad[index]
                                    | (word[index][9:0] == walk_cell[index]));
        end
    end

    // Give the port of the store, the flags and the drop report to one context in turn.
    // The choice is made before the decisions, among the contexts whose word can need
    // the port (a decision that ends the walk or reports a drop always has EOP, a null
    // successor, a parity error or the head phase), so that it leaves the decisions
    // off the path to the queue state. A context that needs the port without owning it
    // decides again in the next cycle.
    assign port_request = (1 << INDEX)'(may_need_port);

    always_comb begin
        port_valid = 1'b0;
        port_owner = '0;
        for (int step = DROP_WALKS - 1; step >= 0; step--) begin
            candidate = (INDEX + 1)'(port_turn) + (INDEX + 1)'(step);
            if (candidate >= (INDEX + 1)'(DROP_WALKS)) begin
                candidate = candidate - (INDEX + 1)'(DROP_WALKS);
            end
            if (port_request[candidate[INDEX-1:0]]) begin
                port_valid = 1'b1;
                port_owner = candidate[INDEX-1:0];
            end
        end

        // Give each of the two free ports to one context of its half that holds a word,
        // the port owner first, then in turn from the context after the last one served
        for (int port = 0; port < 2; port++) begin
            free_has[port] = 1'b0;
            free_owner[port] = '0;
            for (int step = DROP_WALKS - 1; step >= 0; step--) begin
                free_candidate = (INDEX + 1)'(free_turn[port]) + (INDEX + 1)'(step);
                if (free_candidate >= (INDEX + 1)'(DROP_WALKS)) begin
                    free_candidate = free_candidate - (INDEX + 1)'(DROP_WALKS);
                end
                if (32'(free_candidate) % 2 == port && word_valid[free_candidate[INDEX-1:0]]) begin
                    free_has[port] = 1'b1;
                    free_owner[port] = free_candidate[INDEX-1:0];
                end
            end
            if (port_valid && 32'(port_owner) % 2 == port) begin
                free_has[port] = 1'b1;
                free_owner[port] = port_owner;
            end
        end
        for (int index = 0; index < DROP_WALKS; index++) begin
            free_grant[index] = free_has[index % 2] && free_owner[index % 2] == INDEX'(index);
        end

        // Leave a queue of one cell to an enqueue that may commit to it in this cycle. The
        // walk could free the cell that the enqueue links behind, and in the next cycle the
        // queue holds two cells or the enqueue still waits.
        for (int index = 0; index < DROP_WALKS; index++) begin
            decide[index] = word_valid[index]
                          & ~(state_one[index] & enq_pending_valid & (enq_pending_queue == walk_queue[index]))
                          & (~needs_port[index] | (port_valid && port_owner == INDEX'(index)))
                          & (~free_now[index] | free_grant[index]);
            state_decrement[index] = decide[index] & free_now[index];
        end
        for (int port = 0; port < 2; port++) begin
            free_taken[port] = free_has[port] & state_decrement[free_owner[port]];
        end
    end


    // Commit the port owner's flags
    assign port_used = port_valid & needs_port[port_owner] & decide[port_owner];
    assign state_port_queue = walk_queue[port_owner];
    assign state_unlock = port_used & finish[port_owner];
    assign state_discard_set = port_used & empty_now[port_owner] & ~word[port_owner][11];
    assign state_broken_set = port_used & parity_bad[port_owner];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_turn <= '0;
            free_turn <= '0;
        end else begin
            if (port_valid) begin
                port_turn <= (32'(port_owner) == DROP_WALKS - 1) ? '0 : port_owner + INDEX'(1);
            end
            for (int port = 0; port < 2; port++) begin
                if (free_taken[port]) begin
                    free_turn[port] <= (32'(free_owner[port]) == DROP_WALKS - 1) ? '0 : free_owner[port] + INDEX'(1);
                end
            end
        end
    end

    // Step each context through request, read and decision
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= '0;
            walk_head_phase <= '0;
            walk_queue <= '0;
            walk_cell <= '0;
            walk_class <= '0;
            read_busy <= '0;
            read_bank <= '0;
            read_keep <= '0;
            word_valid <= '0;
            word <= '0;
        end else begin
            for (int index = 0; index < DROP_WALKS; index++) begin
                read_busy[index] <= read_valid[index] & read_grant[index];
                read_keep[index] <= ~word_valid[index] | (decide[index] & free_now[index] & ~empty_now[index]);
                if (read_valid[index]) begin
                    read_bank[index] <= read_cell[index][9:8];
                end
                if (read_busy[index] && read_keep[index]) begin
                    word[index] <= read_data[read_bank[index]];
                end
                if (read_busy[index] && read_keep[index]) begin
                    word_valid[index] <= 1'b1;
                end else if (decide[index]) begin
                    word_valid[index] <= 1'b0;
                end
                if ((take_waiting || start_direct) && start_index == INDEX'(index)) begin
                    walk_valid[index] <= 1'b1;
                    walk_head_phase[index] <= 1'b1;
                    walk_queue[index] <= take_waiting ? waiting_queue : start_queue;
                    walk_cell[index] <= take_waiting ? waiting_cell : start_cell;
                    walk_class[index] <= take_waiting ? waiting_class : start_class;
                end else if (decide[index]) begin
                    if (finish[index]) begin
                        walk_valid[index] <= 1'b0;
                    end
                    if (free_now[index]) begin
                        walk_cell[index] <= word[index][9:0];
                        walk_head_phase[index] <= word[index][11];
                    end
                end
            end
        end
    end

    // Free, post and report one edge after the decision
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= '0;
            free_cell <= '0;
            post_valid <= 1'b0;
            post_queue <= 7'd0;
            post_head_cell <= 10'd0;
            post_head_sop <= 1'b0;
            post_head_eop <= 1'b0;
            post_head_timestamp <= 16'd0;
            post_next_valid <= 1'b0;
            post_next <= 10'd0;
            clear_valid <= 1'b0;
            clear_queue <= 7'd0;
            drop_valid <= 1'b0;
            drop_class <= 3'd0;
            parity_error <= 1'b0;
        end else begin
            for (int port = 0; port < 2; port++) begin
                free_valid[port] <= free_taken[port];
                free_cell[port] <= walk_cell[free_owner[port]];
            end
            post_valid <= port_used & ~parity_bad[port_owner] & ~cells_phase[port_owner];
            post_queue <= walk_queue[port_owner];
            post_head_cell <= walk_cell[port_owner];
            post_head_sop <= word[port_owner][10];
            post_head_eop <= word[port_owner][11];
            post_head_timestamp <= word[port_owner][27:12];
            post_next_valid <= ~state_one[port_owner];
            post_next <= word[port_owner][9:0];
            clear_valid <= port_used & empty_now[port_owner];
            clear_queue <= walk_queue[port_owner];
            drop_valid <= port_used & drop_now[port_owner];
            drop_class <= walk_class[port_owner];
            parity_error <= port_used & parity_bad[port_owner];
        end
    end

endmodule
