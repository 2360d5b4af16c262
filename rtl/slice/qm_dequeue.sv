// Dequeue head loop

module qm_dequeue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        deq_valid,
    input  logic [6:0]  deq_queue,
    output logic        deq_credit,
    input  logic        credit_grant,

    output logic [6:0]  state_queue,
    input  logic        state_zero,
    input  logic        state_one,
    input  logic        state_locked,
    input  logic        state_broken,
    output logic        state_decrement,
    output logic        broken_set,
    output logic [6:0]  broken_queue,

    output logic        table_read_valid,
    output logic [6:0]  table_read_queue,
    input  logic [9:0]  head_cell,
    input  logic        head_sop,
    input  logic        head_eop,
    input  logic [9:0]  head_next,
    input  logic        entry_head_valid,
    input  logic        entry_next_valid,

    output logic        table_write_valid,
    output logic [6:0]  table_write_queue,
    output logic [63:0] table_write_word,

    output logic        link_read_valid,
    output logic [9:0]  link_read_cell,
    input  logic [31:0] link_read_data,

    input  logic        post_valid,
    input  logic [6:0]  post_queue,
    input  logic        post_head,
    output logic        clear_valid,
    output logic [6:0]  clear_queue,
    output logic        clear_head,
    output logic        clear_next,

    output logic        ptr_valid,
    output logic [9:0]  ptr_cell,
    output logic        ptr_sop,
    output logic        ptr_eop,
    output logic [6:0]  ptr_queue,
    output logic        ptr_empty,
    output logic        ptr_error,
    output logic        delivered_valid,

    output logic        request_valid,
    output logic [6:0]  request_queue,
    output logic        request_deliver,
    output logic        lookup_valid,
    output logic [6:0]  lookup_queue,
    output logic        link_valid,
    output logic [6:0]  link_queue,
    output logic        parity_error
);

    logic        retry;
    logic        lookup_deliver;
    logic        lookup_empty;
    logic        lookup_error;
    logic        lookup_last;
    logic        link_deliver;
    logic        link_read_q;
    logic [9:0]  link_cell;
    logic        link_used_head;
    logic        link_used_next;
    logic        link_keep_head;
    logic        link_keep_next;
    logic        parity_good;
    logic [3:0]  owed;

    // Register the request on edge 1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_queue <= 7'd0;
        end else begin
            request_valid <= deq_valid;
            request_queue <= deq_queue;
        end
    end

    // Choose the response code from the queue state
    assign state_queue = request_queue;
    assign retry = (lookup_valid && lookup_queue == request_queue)
                || (link_valid && link_queue == request_queue);
    assign request_deliver = request_valid & ~retry & ~state_broken & ~state_locked & ~state_zero;
    assign state_decrement = request_deliver;

    // Take the read slot for every request
    assign table_read_valid = request_valid;
    assign table_read_queue = request_queue;

    // Send the head on edge 3 and read the next head's link word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_queue <= 7'd0;
            lookup_deliver <= 1'b0;
            lookup_empty <= 1'b0;
            lookup_error <= 1'b0;
            lookup_last <= 1'b0;
        end else begin
            lookup_valid <= request_valid;
            lookup_queue <= request_queue;
            lookup_deliver <= request_deliver;
            lookup_empty <= request_valid & (retry | (~state_broken & (state_locked | state_zero)));
            lookup_error <= request_valid & (retry | state_broken | state_locked);
            lookup_last <= state_one;
        end
    end

    assign link_read_valid = lookup_deliver & ~lookup_last;
    assign link_read_cell = head_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ptr_valid <= 1'b0;
            ptr_cell <= 10'd0;
            ptr_sop <= 1'b0;
            ptr_eop <= 1'b0;
            ptr_queue <= 7'd0;
            ptr_empty <= 1'b0;
            ptr_error <= 1'b0;
            delivered_valid <= 1'b0;
        end else begin
            ptr_valid <= lookup_valid;
            ptr_cell <= lookup_deliver ? head_cell : 10'd0;
            ptr_sop <= lookup_deliver & head_sop;
            ptr_eop <= lookup_deliver & head_eop;
            ptr_queue <= lookup_valid ? lookup_queue : 7'd0;
            ptr_empty <= lookup_empty;
            ptr_error <= lookup_error;
            delivered_valid <= lookup_deliver;
        end
    end

    // Note what the overlay used and what was posted since
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            link_queue <= 7'd0;
            link_deliver <= 1'b0;
            link_read_q <= 1'b0;
            link_cell <= 10'd0;
            link_used_head <= 1'b0;
            link_used_next <= 1'b0;
            link_keep_head <= 1'b0;
            link_keep_next <= 1'b0;
        end else begin
            link_valid <= lookup_valid;
            link_queue <= lookup_queue;
            link_deliver <= lookup_deliver;
            link_read_q <= link_read_valid;
            link_cell <= head_next;
            link_used_head <= lookup_deliver & entry_head_valid;
            link_used_next <= lookup_deliver & entry_next_valid;
            link_keep_head <= post_valid & post_head & (post_queue == lookup_queue);
            link_keep_next <= post_valid & (post_queue == lookup_queue);
        end
    end

    // Check the next head's word and write it as the new head
    assign parity_good = ~^{link_read_data[28], link_read_data[7:0]}
                       & ~^{link_read_data[29], link_read_data[15:8]}
                       & ~^{link_read_data[30], link_read_data[23:16]}
                       & ~^{link_read_data[31], link_read_data[27:24]};

    assign table_write_valid = link_read_q & parity_good;
    assign table_write_queue = link_queue;
    assign table_write_word = {26'd0, link_read_data[9:0], link_read_data[27:12], link_read_data[11],
                               link_read_data[10], link_cell};

    assign broken_set = link_read_q & ~parity_good;
    assign broken_queue = link_queue;
    assign parity_error = broken_set;

    // Clear the store fields this dequeue used, unless posted again
    assign clear_valid = link_deliver;
    assign clear_queue = link_queue;
    assign clear_head = link_used_head & ~link_keep_head;
    assign clear_next = link_used_next & ~link_keep_next;

    // Return a credit for every request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 4'd0;
            deq_credit <= 1'b0;
        end else begin
            owed <= owed + (credit_grant ? 4'd8 : 4'd0) - 4'(!request_valid && owed != 4'd0);
            deq_credit <= request_valid | (owed != 4'd0);
        end
    end

endmodule
