// Head update store

module qm_head_update_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        enq_post_valid,
    input  logic [6:0]  enq_post_queue,
    input  logic        enq_post_head,
    input  logic        enq_post_next_valid,
    input  logic [9:0]  enq_post_cell,
    input  logic        enq_post_sop,
    input  logic        enq_post_eop,
    input  logic [15:0] enq_post_timestamp,

    input  logic        walk_post_valid,
    input  logic [6:0]  walk_post_queue,
    input  logic [9:0]  walk_post_cell,
    input  logic        walk_post_sop,
    input  logic        walk_post_eop,
    input  logic [15:0] walk_post_timestamp,
    input  logic        walk_post_next_valid,
    input  logic [9:0]  walk_post_next,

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
    logic [27:0]        enq_head_fields;
    logic [27:0]        walk_head_fields;
    logic               read_enq_post;
    logic               read_walk_post;
    logic               read_clear_all;
    logic               snapshot_head_valid;
    logic               snapshot_next_valid;
    logic [27:0]        snapshot_head;
    logic [9:0]         snapshot_next;

    assign enq_head_fields = {enq_post_timestamp, enq_post_eop, enq_post_sop, enq_post_cell};
    assign walk_head_fields = {walk_post_timestamp, walk_post_eop, walk_post_sop, walk_post_cell};

    // The two ports never post to one queue on one edge, because the enqueue stalls while a
    // walk commits on its queue. Each entry therefore takes at most one of them, and the
    // data of the two ports is merged with an OR, which is smaller than a multiplexer.
    for (genvar queue = 0; queue < 128; queue++) begin : g_entry
        logic enq_hit;
        logic walk_hit;
        logic post_hit;
        logic clear_all;
        logic head_clock;
        logic next_clock;
        logic [27:0] head_entry;
        logic [9:0] next_entry;

        assign enq_hit = enq_post_valid & (enq_post_queue == 7'(queue));
        assign walk_hit = walk_post_valid & (walk_post_queue == 7'(queue));
        assign post_hit = enq_hit | walk_hit;
        assign clear_all = (sweep_clear_valid & (sweep_clear_queue == 7'(queue)))
                         | (walk_clear_valid & (walk_clear_queue == 7'(queue)));

        // Let a post win over a clear on the same edge
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_valid[queue] <= 1'b0;
                next_valid[queue] <= 1'b0;
            end else begin
                if (walk_hit || (enq_hit && enq_post_head)) begin
                    head_valid[queue] <= 1'b1;
                end else if (clear_all || (deq_clear_valid && deq_clear_head && deq_clear_queue == 7'(queue))) begin
                    head_valid[queue] <= 1'b0;
                end
                if (post_hit) begin
                    next_valid[queue] <= walk_hit ? walk_post_next_valid : enq_post_next_valid;
                end else if (clear_all || (deq_clear_valid && deq_clear_next && deq_clear_queue == 7'(queue))) begin
                    next_valid[queue] <= 1'b0;
                end
            end
        end

        // Write each field group behind its own clock gate
        qm_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (walk_hit | (enq_hit & enq_post_head)),
            .test_enable (test_enable),
            .gated_clock (head_clock)
        );

        always_ff @(posedge head_clock) begin
            head_entry <= ({28{walk_hit}} & walk_head_fields) | ({28{enq_hit}} & enq_head_fields);
        end

        assign head_fields[queue] = head_entry;

        qm_clock_gate u_next_gate (
            .clk         (clk),
            .enable      ((walk_hit & walk_post_next_valid) | (enq_hit & enq_post_next_valid)),
            .test_enable (test_enable),
            .gated_clock (next_clock)
        );

        always_ff @(posedge next_clock) begin
            next_entry <= ({10{walk_hit}} & walk_post_next) | ({10{enq_hit}} & enq_post_cell);
        end

        assign next_fields[queue] = next_entry;
    end

    // Take the entry of the queue being read as it will stand after the read edge, so that
    // the overlay comes from a register as early as the macro's own output.
    assign read_enq_post = enq_post_valid & (enq_post_queue == read_address);
    assign read_walk_post = walk_post_valid & (walk_post_queue == read_address);
    assign read_clear_all = (sweep_clear_valid & (sweep_clear_queue == read_address))
                          | (walk_clear_valid & (walk_clear_queue == read_address));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_head_valid <= 1'b0;
            snapshot_next_valid <= 1'b0;
            snapshot_head <= 28'd0;
            snapshot_next <= 10'd0;
        end else begin
            if (read_walk_post) begin
                snapshot_head_valid <= 1'b1;
                snapshot_head <= walk_head_fields;
            end else if (read_enq_post && enq_post_head) begin
                snapshot_head_valid <= 1'b1;
                snapshot_head <= enq_head_fields;
            end else begin
                snapshot_head_valid <= head_valid[read_address]
                                     & ~read_clear_all
                                     & ~(deq_clear_valid & deq_clear_head & (deq_clear_queue == read_address));
                snapshot_head <= head_fields[read_address];
            end

            if (read_walk_post) begin
                snapshot_next_valid <= walk_post_next_valid;
            end else if (read_enq_post) begin
                snapshot_next_valid <= enq_post_next_valid;
            end else begin
                snapshot_next_valid <= next_valid[read_address]
                                     & ~read_clear_all
                                     & ~(deq_clear_valid & deq_clear_next & (deq_clear_queue == read_address));
            end

            if (read_walk_post && walk_post_next_valid) begin
                snapshot_next <= walk_post_next;
            end else if (read_enq_post && enq_post_next_valid) begin
                snapshot_next <= enq_post_cell;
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
