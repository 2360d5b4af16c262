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

    // Choose the next bank in turn after the bank of the latest allocation, passing over
    // banks without a free cell, so that consecutive pointers share a bank only when no
    // other bank has a free cell
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_any[bank] = |group_any[bank];
        end
        previous_bank = allocate ? chosen_bank : last_bank;
        choice = previous_bank;
        for (int step = 3; step >= 1; step--) begin
            if (bank_any[2'(previous_bank + 2'(step))]) begin
                choice = 2'(previous_bank + 2'(step));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chosen_bank <= 2'd0;
            last_bank <= 2'd3;
        end else begin
            chosen_bank <= choice;
            last_bank <= previous_bank;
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
