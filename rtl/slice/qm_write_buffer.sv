// Link bank write buffer

module qm_write_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic [1:0]       insert_valid,
    input  logic [1:0][7:0]  insert_address,
    input  logic [1:0][31:0] insert_data,

    input  logic             drain_block,
    output logic             drain_valid,
    output logic [7:0]       drain_address,
    output logic [31:0]      drain_data,

    input  logic [7:0]       lookup_address,
    output logic             lookup_hit,
    output logic [31:0]      lookup_data,

    input  logic [7:0]       walk_address,
    output logic             walk_hit,

    output logic [3:0]       count
);

    localparam int DEPTH = 12;

    logic [DEPTH-1:0]        slot_valid;
    logic [DEPTH-1:0][7:0]   slot_address;
    logic [DEPTH-1:0][31:0]  slot_data;
    logic [3:0]              read_pointer;
    logic [3:0]              write_pointer;
    logic [1:0][DEPTH-1:0]   match;
    logic [1:0]              append;
    logic [3:0]              second_pointer;
    logic [1:0][3:0]         append_pointer;
    logic [1:0][DEPTH-1:0]   slot_write;
    logic [DEPTH-1:0]        slot_drain;
    logic [DEPTH-1:0]        lookup_match;
    logic [DEPTH-1:0]        walk_match;
    logic [DEPTH-1:0]        newer_match;
    logic [31:0]             newer_data;
    logic [3:0]              count_next;

    // Drain the oldest entry unless a read holds the bank
    assign drain_valid = (count != 4'd0) & ~drain_block;
    assign drain_address = slot_address[read_pointer];
    assign drain_data = slot_data[read_pointer];

    // Merge a write into a waiting entry of the same address. The oldest entry is never
    // merged, because whether it drains depends on the dequeue read of this cycle, and
    // that decision comes too late from the head table.
    always_comb begin
        for (int port = 0; port < 2; port++) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                match[port][slot] = insert_valid[port]
                                  & slot_valid[slot]
                                  & (slot_address[slot] == insert_address[port])
                                  & (read_pointer != 4'(slot));
            end
            append[port] = insert_valid[port] & ~|match[port];
        end
    end

    // Place new entries behind the newest one
    assign second_pointer = (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
    assign append_pointer[0] = write_pointer;
    assign append_pointer[1] = append[0] ? second_pointer : write_pointer;

    always_comb begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            slot_drain[slot] = drain_valid & (read_pointer == 4'(slot));
            for (int port = 0; port < 2; port++) begin
                slot_write[port][slot] = match[port][slot]
                                       | (append[port] & (append_pointer[port] == 4'(slot)));
            end
        end
    end

    // Keep the valid bits and pointers
    assign count_next = count - 4'(drain_valid) + 4'(append[0]) + 4'(append[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
            count <= 4'd0;
        end else begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (slot_write[0][slot] || slot_write[1][slot]) begin
                    slot_valid[slot] <= 1'b1;
                end else if (slot_drain[slot]) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
            if (drain_valid) begin
                read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
            end
            if (append[0] && append[1]) begin
                write_pointer <= (second_pointer == 4'(DEPTH - 1)) ? 4'd0 : second_pointer + 4'd1;
            end else if (append[0] || append[1]) begin
                write_pointer <= second_pointer;
            end
            count <= count_next;
        end
    end

    // Store each entry behind its own clock gate
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic slot_clock;
        logic [7:0] address_entry;
        logic [31:0] data_entry;

        qm_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[0][slot] | slot_write[1][slot]),
            .test_enable (test_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            if (slot_write[1][slot]) begin
                address_entry <= insert_address[1];
                data_entry <= insert_data[1];
            end else begin
                address_entry <= insert_address[0];
                data_entry <= insert_data[0];
            end
        end

        assign slot_address[slot] = address_entry;
        assign slot_data[slot] = data_entry;
    end

    // Look up the dequeue's read address, preferring a newer entry over the oldest one
    always_comb begin
        newer_data = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            lookup_match[slot] = slot_valid[slot] & (slot_address[slot] == lookup_address);
            if (lookup_match[slot] && read_pointer != 4'(slot)) begin
                newer_data = newer_data | slot_data[slot];
            end
            newer_match[slot] = lookup_match[slot] & (read_pointer != 4'(slot));
        end
    end

    assign lookup_hit = |lookup_match;
    assign lookup_data = (|newer_match) ? newer_data : slot_data[read_pointer];

    // Look up the walk's read address in every entry
    always_comb begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            walk_match[slot] = slot_valid[slot] & (slot_address[slot] == walk_address);
        end
    end

    assign walk_hit = |walk_match;

endmodule
