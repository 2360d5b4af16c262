// Drop walk contexts

module qm_drop_walk #(
    parameter int DROP_WALKS = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start_valid,
    input  logic [6:0]  start_queue,
    input  logic [9:0]  start_cell,
    input  logic [2:0]  start_class,
    output logic        context_available,

    output logic        read_valid,
    output logic [9:0]  read_cell,
    input  logic        read_grant,
    input  logic [31:0] read_data,

    output logic [6:0]  state_queue,
    input  logic        state_one,
    output logic        state_decrement,
    output logic        state_unlock,
    output logic        state_discard_set,
    output logic        state_broken_set,

    output logic        decide_valid,
    output logic [6:0]  decide_queue,

    output logic        free_valid,
    output logic [9:0]  free_cell,
    output logic        post_valid,
    output logic [6:0]  post_queue,
    output logic [9:0]  post_head_cell,
    output logic        post_head_sop,
    output logic        post_head_eop,
    output logic [15:0] post_head_timestamp,
    output logic        post_next_valid,
    output logic [9:0]  post_next,
    output logic        clear_valid,
    output logic [6:0]  clear_queue,
    output logic        drop_valid,
    output logic [2:0]  drop_class,
    output logic        parity_error
);

    logic [DROP_WALKS-1:0]       walk_valid;
    logic [DROP_WALKS-1:0]       walk_busy;
    logic [DROP_WALKS-1:0]       walk_head_phase;
    logic [DROP_WALKS-1:0][6:0]  walk_queue;
    logic [DROP_WALKS-1:0][9:0]  walk_cell;
    logic [DROP_WALKS-1:0][2:0]  walk_class;
    logic [15:0]                 ready;
    logic [15:0]                 head_phase_all;
    logic [3:0]                  start_index;
    logic [3:0]                  turn;
    logic                        choose;
    logic [3:0]                  chosen;
    logic [4:0]                  candidate;

    logic                        request_valid;
    logic [3:0]                  request_index;
    logic                        request_head_phase;
    logic [6:0]                  request_queue;
    logic [9:0]                  request_cell;
    logic [2:0]                  request_class;

    logic                        granted_valid;
    logic [3:0]                  granted_index;
    logic                        granted_head_phase;
    logic [6:0]                  granted_queue;
    logic [9:0]                  granted_cell;
    logic [2:0]                  granted_class;

    logic                        word_valid;
    logic [3:0]                  word_index;
    logic                        word_head_phase;
    logic [6:0]                  word_queue;
    logic [9:0]                  word_cell;
    logic [2:0]                  word_class;
    logic [31:0]                 word;

    logic                        parity_bad;
    logic                        successor_null;
    logic                        again;
    logic                        free_now;
    logic                        finish;
    logic                        empty_now;
    logic                        drop_now;
    logic                        post_now;
    logic                        advance;
    logic                        chain;
    logic                        request_hold;

    // Take the lowest free context for a new walk
    always_comb begin
        start_index = 4'd0;
        for (int index = DROP_WALKS - 1; index >= 0; index--) begin
            if (!walk_valid[index]) begin
                start_index = 4'(index);
            end
        end
    end

    assign context_available = ~&walk_valid;

    // Choose one waiting context per cycle in turn
    assign ready = {{(16 - DROP_WALKS){1'b0}}, walk_valid & ~walk_busy};
    assign head_phase_all = {{(16 - DROP_WALKS){1'b0}}, walk_head_phase};

    always_comb begin
        choose = 1'b0;
        chosen = 4'd0;
        for (int step = DROP_WALKS - 1; step >= 0; step--) begin
            candidate = 5'(turn) + 5'(step);
            if (candidate >= 5'(DROP_WALKS)) begin
                candidate = candidate - 5'(DROP_WALKS);
            end
            if (ready[candidate[3:0]]) begin
                choose = 1'b1;
                chosen = candidate[3:0];
            end
        end
    end

    // Register the request on edge K, holding one that is not granted
    assign request_hold = request_valid & ~read_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= 4'd0;
            request_valid <= 1'b0;
            request_index <= 4'd0;
            request_head_phase <= 1'b0;
            request_queue <= 7'd0;
            request_cell <= 10'd0;
            request_class <= 3'd0;
        end else if (request_hold) begin
            request_valid <= 1'b1;
        end else if (chain) begin
            request_valid <= 1'b1;
            request_index <= word_index;
            request_head_phase <= again ? word_head_phase : word[11];
            request_queue <= word_queue;
            request_cell <= again ? word_cell : word[9:0];
            request_class <= word_class;
        end else begin
            if (choose) begin
                turn <= (32'(chosen) == DROP_WALKS - 1) ? 4'd0 : chosen + 4'd1;
            end
            request_valid <= choose;
            request_index <= chosen;
            request_head_phase <= head_phase_all[chosen];
            request_queue <= walk_queue[chosen];
            request_cell <= walk_cell[chosen];
            request_class <= walk_class[chosen];
        end
    end

    assign read_valid = request_valid;
    assign read_cell = request_cell;

    // Follow the granted read and register its word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted_valid <= 1'b0;
            granted_index <= 4'd0;
            granted_head_phase <= 1'b0;
            granted_queue <= 7'd0;
            granted_cell <= 10'd0;
            granted_class <= 3'd0;
            word_valid <= 1'b0;
            word_index <= 4'd0;
            word_head_phase <= 1'b0;
            word_queue <= 7'd0;
            word_cell <= 10'd0;
            word_class <= 3'd0;
            word <= 32'd0;
        end else begin
            granted_valid <= request_valid & read_grant;
            granted_index <= request_index;
            granted_head_phase <= request_head_phase;
            granted_queue <= request_queue;
            granted_cell <= request_cell;
            granted_class <= request_class;
            word_valid <= granted_valid;
            word_index <= granted_index;
            word_head_phase <= granted_head_phase;
            word_queue <= granted_queue;
            word_cell <= granted_cell;
            word_class <= granted_class;
            word <= read_data;
        end
    end

    // Tell the enqueue which queue is decided, so that it does not commit there
    assign decide_valid = word_valid;
    assign decide_queue = word_queue;

    // Decide from the word and the queue state
    assign state_queue = word_queue;
    assign parity_bad = ^{word[28], word[7:0]}
                      | ^{word[29], word[15:8]}
                      | ^{word[30], word[23:16]}
                      | ^{word[31], word[27:24]};
    assign successor_null = word[9:0] == word_cell;
    assign again = ~parity_bad & successor_null & ~state_one;
    assign advance = word_valid & ~again;

    assign free_now = advance & ~parity_bad & ~word_head_phase;
    assign empty_now = free_now & state_one;
    assign post_now = advance & ~parity_bad & word_head_phase;
    assign finish = advance & (parity_bad | word_head_phase | state_one);
    assign drop_now = advance & ((parity_bad & word_head_phase) | post_now | empty_now);

    // Send a walk that goes on back to the waiting contexts while a request is held
    assign chain = word_valid & ~finish & ~request_hold;

    // Commit to the queue state on edge K + 3
    assign state_decrement = free_now;
    assign state_unlock = finish;
    assign state_discard_set = empty_now & ~word[11];
    assign state_broken_set = advance & parity_bad;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= '0;
            walk_busy <= '0;
            walk_head_phase <= '0;
            walk_queue <= '0;
            walk_cell <= '0;
            walk_class <= '0;
        end else begin
            for (int index = 0; index < DROP_WALKS; index++) begin
                if (start_valid && start_index == 4'(index)) begin
                    walk_valid[index] <= 1'b1;
                    walk_head_phase[index] <= 1'b0;
                    walk_queue[index] <= start_queue;
                    walk_cell[index] <= start_cell;
                    walk_class[index] <= start_class;
                end else if (word_valid && word_index == 4'(index)) begin
                    if (finish) begin
                        walk_valid[index] <= 1'b0;
                    end
                    if (free_now) begin
                        walk_cell[index] <= word[9:0];
                        walk_head_phase[index] <= word[11];
                    end
                end
                if (choose && !chain && !request_hold && chosen == 4'(index)) begin
                    walk_busy[index] <= 1'b1;
                end else if (word_valid && !chain && word_index == 4'(index)) begin
                    walk_busy[index] <= 1'b0;
                end
            end
        end
    end

    // Free, post and report on edge K + 4
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            free_cell <= 10'd0;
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
            free_valid <= free_now;
            free_cell <= word_cell;
            post_valid <= post_now;
            post_queue <= word_queue;
            post_head_cell <= word_cell;
            post_head_sop <= word[10];
            post_head_eop <= word[11];
            post_head_timestamp <= word[27:12];
            post_next_valid <= ~state_one;
            post_next <= word[9:0];
            clear_valid <= empty_now;
            clear_queue <= word_queue;
            drop_valid <= drop_now;
            drop_class <= word_class;
            parity_error <= advance & parity_bad;
        end
    end

endmodule
