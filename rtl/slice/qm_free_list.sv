// Free cell bitmaps and allocator

module qm_free_list (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       free_credit,
    output logic       free_valid,
    output logic [9:0] free_cell,

    input  logic       delivered_valid,
    input  logic [9:0] delivered_cell,
    input  logic       refused_valid,
    input  logic [9:0] refused_cell,
    input  logic [1:0]       dropped_valid,
    input  logic [1:0][9:0]  dropped_cell
);

    localparam int DELAY = 13;

    logic [3:0][255:0]     bitmap;
    logic [DELAY-1:0]      delay_valid;
    logic [DELAY-1:0][9:0] delay_cell;
    logic                  credit_q;
    logic [4:0]            credit_count;
    logic [3:0][15:0]      group_any;
    logic [3:0][15:0][3:0] group_first;
    logic [3:0][255:0]     available;
    logic [1023:0]         returned;
    logic [1023:0]         taken;
    logic [1:0]            chosen_bank;
    logic [1:0]            last_bank;
    logic [1:0]            previous_bank;
    logic [3:0]            bank_any;
    logic [15:0]           lfsr;
    logic [3:0]            round_used;
    logic [3:0]            round_now;
    logic [3:0]            candidates;
    logic                  round_end;
    logic [1:0]            choice;
    logic [15:0]           group_open;
    logic [3:0]            open_group;
    logic                  allocate;
    logic [9:0]            allocate_cell;

    // Hold delivered cells for the reuse distance
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= '0;
            delay_cell <= '0;
        end else begin
            delay_valid <= {delay_valid[DELAY-2:0], delivered_valid};
            delay_cell <= {delay_cell[DELAY-2:0], delivered_cell};
        end
    end

    // Decode the returns and the cell chosen in this cycle
    always_comb begin
        returned = '0;
        if (delay_valid[DELAY-1]) begin
            returned[delay_cell[DELAY-1]] = 1'b1;
        end
        if (refused_valid) begin
            returned[refused_cell] = 1'b1;
        end
        for (int port = 0; port < 2; port++) begin
            if (dropped_valid[port]) begin
                returned[dropped_cell[port]] = 1'b1;
            end
        end
        taken = '0;
        if (allocate) begin
            taken[allocate_cell] = 1'b1;
        end
    end

    // Update the bitmaps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bitmap <= '1;
        end else begin
            bitmap <= (bitmap & ~taken) | returned;
        end
    end

    // Leave the cell chosen in this cycle out of its group, so that every group register
    // is exact in the next cycle
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int group = 0; group < 16; group++) begin
                available[bank][16 * group +: 16] = bitmap[bank][16 * group +: 16];
                if (allocate && chosen_bank == 2'(bank) && open_group == 4'(group)) begin
                    available[bank][16 * group + 32'(group_first[bank][group])] = 1'b0;
                end
            end
        end
    end

    // Find the lowest free cell of every group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_any <= '0;
            group_first <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                for (int group = 0; group < 16; group++) begin
                    group_any[bank][group] <= |available[bank][16 * group +: 16];
                    group_first[bank][group] <= 4'd0;
                    for (int index = 15; index >= 0; index--) begin
                        if (available[bank][16 * group + index]) begin
                            group_first[bank][group] <= 4'(index);
                        end
                    end
                end
            end
        end
    end

    // Advance the LFSR that orders each round of banks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lfsr <= 16'hACE1;
        end else begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
    end

    // Choose the next bank. Allocation runs in rounds that take every bank with a free
    // cell once, in an order drawn from the LFSR, and a round never starts with the bank
    // that ended the last one, also when allocation pauses between the rounds. The banks
    // stay evenly used, consecutive pointers share a bank only when no other bank has a
    // free cell, and a flow that takes every fourth pointer still gets cells of every bank.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_any[bank] = |group_any[bank];
        end
        previous_bank = allocate ? chosen_bank : last_bank;
        round_now = round_used | ({3'd0, allocate} << chosen_bank);
        candidates = bank_any & ~round_now;
        round_end = candidates == 4'd0;
        if (round_end || round_now == 4'd0) begin
            candidates = bank_any & ~(4'd1 << previous_bank);
        end
        if (candidates == 4'd0) begin
            candidates = bank_any;
        end
        choice = previous_bank;
        for (int step = 3; step >= 0; step--) begin
            if (candidates[2'(lfsr[1:0] + 2'(step))]) begin
                choice = 2'(lfsr[1:0] + 2'(step));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chosen_bank <= 2'd0;
            last_bank <= 2'd3;
            round_used <= 4'd0;
        end else begin
            chosen_bank <= choice;
            last_bank <= previous_bank;
            round_used <= round_end ? 4'd0 : round_now;
        end
    end

    // Take the lowest free cell of the chosen bank
    always_comb begin
        group_open = group_any[chosen_bank];
        open_group = 4'd0;
        for (int group = 15; group >= 0; group--) begin
            if (group_open[group]) begin
                open_group = 4'(group);
            end
        end
        allocate = (|group_open) & (credit_count != 5'd0);
        allocate_cell = {chosen_bank, open_group, group_first[chosen_bank][open_group]};
    end

    // Send the cell while ingress has granted a credit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credit_count <= 5'd0;
            free_valid <= 1'b0;
            free_cell <= 10'd0;
        end else begin
            credit_q <= free_credit;
            credit_count <= credit_count + 5'(credit_q) - 5'(allocate);
            free_valid <= allocate;
            free_cell <= allocate ? allocate_cell : 10'd0;
        end
    end

endmodule
