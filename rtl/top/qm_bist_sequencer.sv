// Memory BIST sequencer

module qm_bist_sequencer (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        mbist_mode,
    input  logic        start,

    output logic        bist_valid,
    output logic        bist_write,
    output logic [7:0]  bist_address,
    output logic [1:0]  bist_pattern,
    output logic        bist_clear,
    output logic        bist_end,
    input  logic [47:0] slice_bist_fail,
    input  logic [7:0]  slice_bist_done,

    output logic        busy,
    output logic        done,
    output logic        any_fail,
    output logic [47:0] result,
    output logic [15:0] cycles
);

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        MARCH,
        FINISH,
        COLLECT
    } state_t;

    state_t      state;
    logic        background;
    logic [2:0]  element;
    logic        step;
    logic [7:0]  address;
    logic        descending;
    logic        two_steps;
    logic        last_address;
    logic        operation_write;
    logic        operation_value;
    logic [15:0] count;
    logic [47:0] fail_return;
    logic [7:0]  done_return;
    logic [7:0]  done_seen;

    // Describe the March C- elements
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign two_steps = (element != 3'd0) && (element != 3'd5);
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign operation_write = step || (element == 3'd0);

    always_comb begin
        if (step) begin
            operation_value = (element == 3'd1) || (element == 3'd3);
        end else begin
            operation_value = (element == 3'd2) || (element == 3'd4);
        end
    end

    // Step through the run
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
            background <= 1'b0;
            element <= 3'd0;
            step <= 1'b0;
            address <= 8'd0;
        end else begin
            case (state)
                CLEAR: begin
                    state <= MARCH;
                end

                MARCH: begin
                    if (two_steps && !step) begin
                        step <= 1'b1;
                    end else begin
                        step <= 1'b0;
                        if (!last_address) begin
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end else begin
                            // Keep the address where the direction turns, so the
                            // next element starts on the word this one ended on.
                            if (element != 3'd2 && element != 3'd4) begin
                                address <= descending ? address - 8'd1 : address + 8'd1;
                            end
                            if (element != 3'd5) begin
                                element <= element + 3'd1;
                            end else if (!background) begin
                                element <= 3'd0;
                                background <= 1'b1;
                            end else begin
                                state <= FINISH;
                            end
                        end
                    end
                end

                FINISH: begin
                    state <= COLLECT;
                end

                COLLECT: begin
                    if (&done_seen) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    if (start && mbist_mode) begin
                        busy <= 1'b1;
                        done <= 1'b0;
                        background <= 1'b0;
                        element <= 3'd0;
                        step <= 1'b0;
                        address <= 8'd0;
                        state <= CLEAR;
                    end
                end
            endcase
        end
    end

    // Drive the broadcast bus
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            bist_valid <= 1'b0;
            bist_write <= 1'b0;
            bist_address <= 8'd0;
            bist_pattern <= 2'd0;
            bist_clear <= 1'b0;
            bist_end <= 1'b0;
        end else begin
            bist_valid <= state == MARCH;
            bist_write <= state == MARCH && operation_write;
            bist_address <= address;
            bist_pattern <= {background, operation_value};
            bist_clear <= state == CLEAR;
            bist_end <= state == FINISH;
        end
    end

    // Register the slice answers
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            done_return <= 8'd0;
        end else begin
            done_return <= slice_bist_done;
        end
    end

    always_ff @(posedge core_clk) begin
        fail_return <= slice_bist_fail;
    end

    // Take each slice's flags when it reports done
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            done_seen <= 8'd0;
            result <= 48'd0;
        end else if (state == CLEAR) begin
            done_seen <= 8'd0;
            result <= 48'd0;
        end else if (state == COLLECT) begin
            for (int slice = 0; slice < 8; slice++) begin
                if (done_return[slice] && !done_seen[slice]) begin
                    done_seen[slice] <= 1'b1;
                    result[6*slice +: 6] <= fail_return[6*slice +: 6];
                end
            end
        end
    end

    assign any_fail = |result;

    // Count the cycles of the run
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            count <= 16'd0;
            cycles <= 16'd0;
        end else if (state == IDLE) begin
            count <= 16'd1;
        end else begin
            count <= count + 16'd1;
            if (state == COLLECT && &done_seen) begin
                cycles <= count;
            end
        end
    end

endmodule
