// Link bank arbiter

module qm_link_arbiter #(
    parameter int DROP_WALKS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic             deq_read_valid,
    input  logic [9:0]       deq_read_cell,
    output logic [31:0]      deq_read_data,

    input  logic [DROP_WALKS-1:0]      walk_read_valid,
    input  logic [DROP_WALKS-1:0][9:0] walk_read_cell,
    output logic [DROP_WALKS-1:0]      walk_read_grant,
    output logic [3:0][31:0]           walk_read_data,

    input  logic [1:0]       write_valid,
    input  logic [1:0][9:0]  write_cell,
    input  logic [1:0][31:0] write_data,
    output logic [3:0][3:0]  buffer_count,

    output logic [3:0]       bank_enable,
    output logic [3:0]       bank_write,
    output logic [3:0][7:0]  bank_address,
    output logic [3:0][31:0] bank_write_data,
    input  logic [3:0][31:0] bank_read_data
);

    localparam int WALK_THRESHOLD = 7;
    localparam int WALK_PATIENCE = 16;
    localparam int INDEX = (DROP_WALKS > 2) ? $clog2(DROP_WALKS) : 1;

    logic [3:0]        deq_bank;
    logic [3:0]        walk_hit;
    logic [3:0]        walk_ahead;
    logic [3:0]        walk_bank;
    logic [3:0]        walk_candidate;
    logic [3:0][INDEX-1:0] walk_index;
    logic [3:0][7:0]   walk_address;
    logic [3:0][INDEX-1:0] walk_turn;
    logic [3:0][3:0]   walk_refused;
    logic [3:0]        walk_owed;
    logic [3:0]        drain_valid;
    logic [3:0][7:0]   drain_address;
    logic [3:0][31:0]  drain_data;
    logic [3:0]        lookup_hit;
    logic [3:0][31:0]  lookup_data;
    logic [1:0]        deq_bank_q;
    logic [3:0]        deq_hit_q;
    logic [3:0][31:0]  deq_bypass_q;
    logic [(1 << INDEX)-1:0] request;
    logic [INDEX:0]    candidate;

    // Decode the bank of the dequeue read
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            deq_bank[bank] = deq_read_valid & (deq_read_cell[9:8] == 2'(bank));
        end
    end

    // Pick one walk request per bank, in turn from the context after the last grant
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int index = 0; index < (1 << INDEX); index++) begin
                request[index] = (index < DROP_WALKS)
                               && walk_read_valid[index % DROP_WALKS]
                               && walk_read_cell[index % DROP_WALKS][9:8] == 2'(bank);
            end
            walk_candidate[bank] = 1'b0;
            walk_index[bank] = '0;
            for (int step = DROP_WALKS - 1; step >= 0; step--) begin
                candidate = (INDEX + 1)'(walk_turn[bank]) + (INDEX + 1)'(step);
                if (candidate >= (INDEX + 1)'(DROP_WALKS)) begin
                    candidate = candidate - (INDEX + 1)'(DROP_WALKS);
                end
                if (request[candidate[INDEX-1:0]]) begin
                    walk_candidate[bank] = 1'b1;
                    walk_index[bank] = candidate[INDEX-1:0];
                end
            end
            walk_address[bank] = walk_read_cell[walk_index[bank]][7:0];
        end
    end

    // Let the walk read go ahead of the oldest write while the buffer holds fewer than 7
    // entries. Above that the drain goes first, but only for 15 free slots in a row, so
    // that a walk never waits longer than the sixteenth. A walk whose address waits in
    // the buffer leaves the slot to the drain.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            walk_owed[bank] = walk_refused[bank] == 4'(WALK_PATIENCE - 1);
            walk_ahead[bank] = walk_candidate[bank]
                             & ~walk_hit[bank]
                             & ((buffer_count[bank] < 4'(WALK_THRESHOLD)) | walk_owed[bank]);
            walk_bank[bank] = walk_ahead[bank] & ~deq_bank[bank];
        end
        for (int index = 0; index < DROP_WALKS; index++) begin
            walk_read_grant[index] = 1'b0;
            for (int bank = 0; bank < 4; bank++) begin
                if (walk_bank[bank] && walk_index[bank] == INDEX'(index)) begin
                    walk_read_grant[index] = 1'b1;
                end
            end
        end
    end

    // Count the free slots that a waiting walk left to the drain
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_refused <= '0;
            walk_turn <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (walk_bank[bank]) begin
                    walk_refused[bank] <= 4'd0;
                    walk_turn[bank] <= (32'(walk_index[bank]) == DROP_WALKS - 1) ? '0 : walk_index[bank] + INDEX'(1);
                end else if (walk_candidate[bank] && !walk_hit[bank] && !deq_bank[bank]) begin
                    walk_refused[bank] <= walk_refused[bank] + 4'd1;
                end
            end
        end
    end

    // Buffer the enqueue writes of each bank
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [1:0] insert_valid;

        assign insert_valid[0] = write_valid[0] & (write_cell[0][9:8] == 2'(bank));
        assign insert_valid[1] = write_valid[1] & (write_cell[1][9:8] == 2'(bank));

        qm_write_buffer u_buffer (
            .clk            (clk),
            .rst_n          (rst_n),
            .test_enable    (test_enable),
            .insert_valid   (insert_valid),
            .insert_address ({write_cell[1][7:0], write_cell[0][7:0]}),
            .insert_data    (write_data),
            .drain_block    (deq_bank[bank] | walk_ahead[bank]),
            .drain_valid    (drain_valid[bank]),
            .drain_address  (drain_address[bank]),
            .drain_data     (drain_data[bank]),
            .lookup_address (deq_read_cell[7:0]),
            .lookup_hit     (lookup_hit[bank]),
            .lookup_data    (lookup_data[bank]),
            .walk_address   (walk_address[bank]),
            .walk_hit       (walk_hit[bank]),
            .count          (buffer_count[bank])
        );

        // Drive the bank: dequeue read, then the walk read or the buffer drain
        assign bank_enable[bank] = deq_bank[bank] | drain_valid[bank] | walk_bank[bank];
        assign bank_write[bank] = drain_valid[bank];
        assign bank_write_data[bank] = drain_data[bank];

        always_comb begin
            if (deq_bank[bank]) begin
                bank_address[bank] = deq_read_cell[7:0];
            end else if (walk_bank[bank]) begin
                bank_address[bank] = walk_address[bank];
            end else begin
                bank_address[bank] = drain_address[bank];
            end
        end
    end

    // Capture the bypass of every bank for the dequeue read. The bank is
    // selected after the register, because the lookup follows the head-table
    // read and has no time left for the select before the edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deq_bank_q <= 2'd0;
            deq_hit_q <= '0;
            deq_bypass_q <= '0;
        end else begin
            deq_bank_q <= deq_read_cell[9:8];
            deq_hit_q <= deq_bank & lookup_hit;
            deq_bypass_q <= lookup_data;
        end
    end

    // Return the words in the cycle after each read
    assign deq_read_data = deq_hit_q[deq_bank_q] ? deq_bypass_q[deq_bank_q] : bank_read_data[deq_bank_q];
    assign walk_read_data = bank_read_data;

endmodule
