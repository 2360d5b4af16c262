// Table clear after reset

module qm_table_clear (
    input  logic       clk,
    input  logic       rst_n,

    output logic       clear_active,
    output logic [6:0] clear_address,
    output logic       clear_end,
    output logic       running
);

    // Walk every table address once
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_address <= 7'd0;
            clear_end <= 1'b0;
            running <= 1'b0;
        end else begin
            clear_end <= 1'b0;
            if (clear_active) begin
                clear_address <= clear_address + 7'd1;
                if (clear_address == 7'd127) begin
                    clear_active <= 1'b0;
                    clear_end <= 1'b1;
                    running <= 1'b1;
                end
            end
        end
    end

endmodule
