// Timestamp counter

module qm_timestamp (
    input  logic        core_clk,
    input  logic        core_reset_n,
    output logic [15:0] timestamp
);

    logic [5:0] prescale;

    // Advance one tick every 64 cycles
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            prescale <= 6'd0;
            timestamp <= 16'd0;
        end else begin
            prescale <= prescale + 6'd1;
            if (prescale == 6'd63) begin
                timestamp <= timestamp + 16'd1;
            end
        end
    end

endmodule
