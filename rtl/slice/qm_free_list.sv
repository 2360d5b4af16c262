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
    input  logic       dropped_valid,
    input  logic [9:0] dropped_cell
);

    localparam int DELAY = 13;

    logic [3:0][255:0]     bitmap;
    logic [3:0][8:0]       free_count;
    logic [DELAY-1:0]      delay_valid;
    logic [DELAY-1:0][9:0] delay_cell;
    logic                  credit_q;
    logic [4:0]            credit_count;
    logic [15:0]           lfsr;
    logic [3:0][15:0]      group_any;
    logic [3:0][15:0][3:0] group_first;
    logic [1:0]            chosen_bank;
    logic                  chosen_valid;
    logic                  previous_valid;
    logic [5:0]            previous_group;
    logic [63:0]           set_group_a;
    logic [15:0]           set_bit_a;
    logic [63:0]           set_group_b;
    logic [15:0]           set_bit_b;
    logic [63:0]           set_group_c;
    logic [15:0]           set_bit_c;
    logic [63:0]           clear_group;
    logic [15:0]           clear_bit;
    logic [3:0]            is_max;
    logic [1:0]            choice;
    logic [15:0]           group_mask;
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

    // Decode the three returns and the clear by group of 16 cells
    always_comb begin
        for (int group = 0; group < 64; group++) begin
            set_group_a[group] = delay_valid[DELAY-1] & (delay_cell[DELAY-1][9:4] == 6'(group));
            set_group_b[group] = refused_valid & (refused_cell[9:4] == 6'(group));
            set_group_c[group] = dropped_valid & (dropped_cell[9:4] == 6'(group));
            clear_group[group] = free_valid & (free_cell[9:4] == 6'(group));
        end
        for (int index = 0; index < 16; index++) begin
            set_bit_a[index] = delay_cell[DELAY-1][3:0] == 4'(index);
            set_bit_b[index] = refused_cell[3:0] == 4'(index);
            set_bit_c[index] = dropped_cell[3:0] == 4'(index);
            clear_bit[index] = free_cell[3:0] == 4'(index);
        end
    end

    // Update the bitmaps and the free counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bitmap <= '1;
            free_count <= {4{9'd256}};
        end else begin
            for (int group = 0; group < 64; group++) begin
                for (int index = 0; index < 16; index++) begin
                    if ((set_group_a[group] && set_bit_a[index])
                            || (set_group_b[group] && set_bit_b[index])
                            || (set_group_c[group] && set_bit_c[index])) begin
                        bitmap[group / 16][16 * (group % 16) + index] <= 1'b1;
                    end else if (clear_group[group] && clear_bit[index]) begin
                        bitmap[group / 16][16 * (group % 16) + index] <= 1'b0;
                    end
                end
            end
            for (int bank = 0; bank < 4; bank++) begin
                free_count[bank] <= free_count[bank]
                                  + 9'(delay_valid[DELAY-1] && delay_cell[DELAY-1][9:8] == 2'(bank))
                                  + 9'(refused_valid && refused_cell[9:8] == 2'(bank))
                                  + 9'(dropped_valid && dropped_cell[9:8] == 2'(bank))
                                  - 9'(allocate && allocate_cell[9:8] == 2'(bank));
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
                    group_any[bank][group] <= |bitmap[bank][16 * group +: 16];
                    group_first[bank][group] <= 4'd0;
                    for (int index = 15; index >= 0; index--) begin
                        if (bitmap[bank][16 * group + index]) begin
                            group_first[bank][group] <= 4'(index);
                        end
                    end
                end
            end
        end
    end

    // Advance the tie-break LFSR
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lfsr <= 16'hACE1;
        end else begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
    end

    // Choose the bank with the most free cells
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            is_max[bank] = free_count[bank] != 9'd0;
            for (int other = 0; other < 4; other++) begin
                if (free_count[other] > free_count[bank]) begin
                    is_max[bank] = 1'b0;
                end
            end
        end
        choice = lfsr[1:0];
        for (int step = 3; step >= 0; step--) begin
            if (is_max[2'(lfsr[1:0] + 2'(step))]) begin
                choice = 2'(lfsr[1:0] + 2'(step));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chosen_bank <= 2'd0;
            chosen_valid <= 1'b0;
        end else begin
            chosen_bank <= choice;
            chosen_valid <= |is_max;
        end
    end

    // Pass over the groups of the last two allocations, whose bits are not yet cleared
    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_mask[group] = (free_valid && free_cell[9:8] == chosen_bank && free_cell[7:4] == 4'(group))
                              || (previous_valid && previous_group == {chosen_bank, 4'(group)});
        end
        group_open = group_any[chosen_bank] & ~group_mask;
        open_group = 4'd0;
        for (int group = 15; group >= 0; group--) begin
            if (group_open[group]) begin
                open_group = 4'(group);
            end
        end
        allocate = chosen_valid & (|group_open) & (credit_count != 5'd0);
        allocate_cell = {chosen_bank, open_group, group_first[chosen_bank][open_group]};
    end

    // Send the cell while ingress has granted a credit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credit_count <= 5'd0;
            free_valid <= 1'b0;
            free_cell <= 10'd0;
            previous_valid <= 1'b0;
            previous_group <= 6'd0;
        end else begin
            credit_q <= free_credit;
            credit_count <= credit_count + 5'(credit_q) - 5'(allocate);
            free_valid <= allocate;
            free_cell <= allocate ? allocate_cell : 10'd0;
            previous_valid <= free_valid;
            previous_group <= free_cell[9:4];
        end
    end

endmodule
