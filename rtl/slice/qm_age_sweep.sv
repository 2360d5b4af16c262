// Age sweep

module qm_age_sweep (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,

    input  logic [127:0]     eligible,
    input  logic             slot_busy,
    output logic             read_valid,
    output logic [6:0]       read_queue,

    input  logic [9:0]       head_cell,
    input  logic             head_sop,
    input  logic             head_eop,
    input  logic [15:0]      head_timestamp,
    input  logic [9:0]       head_next,
    input  logic             entry_head_valid,
    input  logic             entry_next_valid,
    output logic [6:0]       class_queue,
    input  logic [2:0]       class_value,

    input  logic [15:0]      timestamp,
    input  logic [7:0][14:0] class_limit,

    input  logic             deq_request_valid,
    input  logic [6:0]       deq_request_queue,
    input  logic             deq_lookup_valid,
    input  logic [6:0]       deq_lookup_queue,
    input  logic             deq_link_valid,
    input  logic [6:0]       deq_link_queue,
    input  logic             post_valid,
    input  logic [6:0]       post_queue,

    output logic             drain_valid,
    output logic [6:0]       drain_queue,
    output logic [63:0]      drain_word,
    output logic             clear_valid,
    output logic [6:0]       clear_queue,

    input  logic             context_available,
    output logic             start_valid,
    output logic [6:0]       start_queue,
    output logic [9:0]       start_cell,
    output logic [2:0]       start_class
);

    logic [6:0]  pointer;
    logic        candidate_valid;
    logic [6:0]  candidate_queue;
    logic        issue;
    logic        candidate_current;
    logic        visit;
    logic [6:0]  scan_pointer;
    logic [7:0]  window;
    logic        found;
    logic [2:0]  found_index;

    logic        read_stage_valid;
    logic [6:0]  read_stage_queue;
    logic        read_stage_cancel;

    logic        compare_valid;
    logic [6:0]  compare_queue;
    logic        compare_cancel;
    logic        compare_keep;
    logic        compare_entry;
    logic [9:0]  compare_cell;
    logic        compare_sop;
    logic        compare_eop;
    logic [15:0] compare_timestamp;
    logic [9:0]  compare_next;
    logic [2:0]  compare_class;
    logic [15:0] age;
    logic        expired;
    logic        compare_dequeue;
    logic        compare_post;

    logic        start_stage_candidate;
    logic [6:0]  start_stage_queue;
    logic [9:0]  start_stage_cell;
    logic [2:0]  start_stage_class;
    logic        start_stage_clear;

    // Take a read slot that the dequeue leaves idle
    assign issue = enable & candidate_valid & ~slot_busy;

    // Drop the candidate without a read unless its queue is still eligible and no dequeue read
    // it on the two previous edges. The candidate may have waited for the slot, and such a
    // dequeue's head-table write is still to come.
    assign candidate_current = eligible[candidate_queue]
                             & ~(deq_lookup_valid && deq_lookup_queue == candidate_queue)
                             & ~(deq_link_valid && deq_link_queue == candidate_queue);
    assign visit = issue & candidate_current;
    assign read_valid = visit;
    assign read_queue = candidate_queue;

    // Scan one group of eight queues from the pointer the next cycle will hold
    always_comb begin
        if (issue) begin
            scan_pointer = candidate_queue + 7'd1;
        end else if (candidate_valid) begin
            scan_pointer = pointer;
        end else begin
            scan_pointer = {pointer[6:3] + 4'd1, 3'd0};
        end
        window = eligible[8 * scan_pointer[6:3] +: 8];
        found = 1'b0;
        found_index = 3'd0;
        for (int index = 7; index >= 0; index--) begin
            if (window[index] && 3'(index) >= scan_pointer[2:0]) begin
                found = 1'b1;
                found_index = 3'(index);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 7'd0;
            candidate_valid <= 1'b0;
            candidate_queue <= 7'd0;
        end else begin
            pointer <= scan_pointer;
            candidate_valid <= found;
            candidate_queue <= {scan_pointer[6:3], found_index};
        end
    end

    // Follow the read through edge S
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_stage_valid <= 1'b0;
            read_stage_queue <= 7'd0;
        end else begin
            read_stage_valid <= visit;
            read_stage_queue <= candidate_queue;
        end
    end

    assign read_stage_cancel = deq_request_valid && deq_request_queue == read_stage_queue;
    assign class_queue = read_stage_queue;

    // Register the overlaid head on edge S + 1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_queue <= 7'd0;
            compare_cancel <= 1'b0;
            compare_keep <= 1'b0;
            compare_entry <= 1'b0;
            compare_cell <= 10'd0;
            compare_sop <= 1'b0;
            compare_eop <= 1'b0;
            compare_timestamp <= 16'd0;
            compare_next <= 10'd0;
            compare_class <= 3'd0;
        end else begin
            compare_valid <= read_stage_valid;
            compare_queue <= read_stage_queue;
            compare_cancel <= read_stage_cancel;
            compare_keep <= post_valid && post_queue == read_stage_queue;
            compare_entry <= entry_head_valid | entry_next_valid;
            compare_cell <= head_cell;
            compare_sop <= head_sop;
            compare_eop <= head_eop;
            compare_timestamp <= head_timestamp;
            compare_next <= head_next;
            compare_class <= class_value;
        end
    end

    // Compare the age with the class limit
    assign age = timestamp - compare_timestamp;
    assign expired = age > {1'b0, class_limit[compare_class]};
    assign compare_dequeue = deq_request_valid && deq_request_queue == compare_queue;
    assign compare_post = post_valid && post_queue == compare_queue;

    // Drain the store entry into the free write slot of edge S + 2
    assign drain_valid = compare_valid & compare_entry;
    assign drain_queue = compare_queue;
    assign drain_word = {26'd0, compare_next, compare_timestamp, compare_eop, compare_sop, compare_cell};

    // Keep what the walk start and the drain clear need
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_stage_candidate <= 1'b0;
            start_stage_queue <= 7'd0;
            start_stage_cell <= 10'd0;
            start_stage_class <= 3'd0;
            start_stage_clear <= 1'b0;
        end else begin
            start_stage_candidate <= compare_valid & expired & compare_sop & ~compare_cancel & ~compare_dequeue;
            start_stage_queue <= compare_queue;
            start_stage_cell <= compare_cell;
            start_stage_class <= compare_class;
            start_stage_clear <= drain_valid & ~compare_keep & ~compare_post;
        end
    end

    // Lock the queue and clear the drained entry on edge S + 3
    assign start_valid = start_stage_candidate & context_available
                       & ~(deq_request_valid && deq_request_queue == start_stage_queue);
    assign start_queue = start_stage_queue;
    assign start_cell = start_stage_cell;
    assign start_class = start_stage_class;

    assign clear_valid = start_stage_clear;
    assign clear_queue = start_stage_queue;

endmodule
