// Head update store

module qm_head_update_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        post_valid,
    input  logic [6:0]  post_queue,
    input  logic        post_head,
    input  logic        post_next_valid,
    input  logic [9:0]  post_head_cell,
    input  logic        post_head_sop,
    input  logic        post_head_eop,
    input  logic [15:0] post_head_timestamp,
    input  logic [9:0]  post_next,

    input  logic        deq_clear_valid,
    input  logic [6:0]  deq_clear_queue,
    input  logic        deq_clear_head,
    input  logic        deq_clear_next,
    input  logic        sweep_clear_valid,
    input  logic [6:0]  sweep_clear_queue,
    input  logic        walk_clear_valid,
    input  logic [6:0]  walk_clear_queue,

    input  logic [6:0]  read_address,
    input  logic [37:0] table_word,
    output logic [9:0]  head_cell,
    output logic        head_sop,
    output logic        head_eop,
    output logic [15:0] head_timestamp,
    output logic [9:0]  head_next,
    output logic        entry_head_valid,
    output logic        entry_next_valid
);

    logic [127:0]       head_valid;
    logic [127:0]       next_valid;
    logic [127:0][27:0] head_fields;
    logic [127:0][9:0]  next_fields;
    logic               read_post;
    logic               read_clear_all;
    logic               snapshot_head_valid;
    logic               snapshot_next_valid;
    logic [27:0]        snapshot_head;
    logic [9:0]         snapshot_next;

    for (genvar queue = 0; queue < 128; queue++) begin : g_entry
        logic post_hit;
        logic clear_all;
        logic head_clock;
        logic next_clock;
        logic [27:0] head_entry;
        logic [9:0] next_entry;

        assign post_hit = post_valid & (post_queue == 7'(queue));
        assign clear_all = (sweep_clear_valid & (sweep_clear_queue == 7'(queue)))
                         | (walk_clear_valid & (walk_clear_queue == 7'(queue)));

        // Let a post win over a clear on the same edge
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_valid[queue] <= 1'b0;
                next_valid[queue] <= 1'b0;
            end else begin
                if (post_hit && post_head) begin
                    head_valid[queue] <= 1'b1;
                end else if (clear_all || (deq_clear_valid && deq_clear_head && deq_clear_queue == 7'(queue))) begin
                    head_valid[queue] <= 1'b0;
                end
                if (post_hit) begin
                    next_valid[queue] <= post_next_valid;
                end else if (clear_all || (deq_clear_valid && deq_clear_next && deq_clear_queue == 7'(queue))) begin
                    next_valid[queue] <= 1'b0;
                end
            end
        end

        // Write each field group behind its own clock gate
        qm_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (post_hit & post_head),
            .test_enable (test_enable),
            .gated_clock (head_clock)
        );

        always_ff @(posedge head_clock) begin
            head_entry <= {post_head_timestamp, post_head_eop, post_head_sop, post_head_cell};
        end

        assign head_fields[queue] = head_entry;

        qm_clock_gate u_next_gate (
            .clk         (clk),
            .enable      (post_hit & post_next_valid),
            .test_enable (test_enable),
            .gated_clock (next_clock)
        );

        always_ff @(posedge next_clock) begin
            next_entry <= post_next;
        end

        assign next_fields[queue] = next_entry;
    end

    // Take the entry of the queue being read as it will stand after the read edge, so that
    // the overlay comes from a register as early as the macro's own output.
    assign read_post = post_valid & (post_queue == read_address);
    assign read_clear_all = (sweep_clear_valid & (sweep_clear_queue == read_address))
                          | (walk_clear_valid & (walk_clear_queue == read_address));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_head_valid <= 1'b0;
            snapshot_next_valid <= 1'b0;
            snapshot_head <= 28'd0;
            snapshot_next <= 10'd0;
        end else begin
            if (read_post && post_head) begin
                snapshot_head_valid <= 1'b1;
                snapshot_head <= {post_head_timestamp, post_head_eop, post_head_sop, post_head_cell};
            end else begin
                snapshot_head_valid <= head_valid[read_address]
                                     & ~read_clear_all
                                     & ~(deq_clear_valid & deq_clear_head & (deq_clear_queue == read_address));
                snapshot_head <= head_fields[read_address];
            end
            if (read_post) begin
                snapshot_next_valid <= post_next_valid;
            end else begin
                snapshot_next_valid <= next_valid[read_address]
                                     & ~read_clear_all
                                     & ~(deq_clear_valid & deq_clear_next & (deq_clear_queue == read_address));
            end
            if (read_post && post_next_valid) begin
                snapshot_next <= post_next;
            end else begin
                snapshot_next <= next_fields[read_address];
            end
        end
    end

    // Overlay the entry on the head-table word, field group by field group
    assign entry_head_valid = snapshot_head_valid;
    assign entry_next_valid = snapshot_next_valid;

    always_comb begin
        if (snapshot_head_valid) begin
            {head_timestamp, head_eop, head_sop, head_cell} = snapshot_head;
        end else begin
            {head_timestamp, head_eop, head_sop, head_cell} = table_word[27:0];
        end
        if (snapshot_next_valid) begin
            head_next = snapshot_next;
        end else begin
            head_next = table_word[37:28];
        end
    end

endmodule
